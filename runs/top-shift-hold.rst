Top shift-mode hold and the ECO stage
=====================================

The first whole sign-off of the top (``engine-signoff-1.rst``) left shift-mode
hold at -97.9 ps (SS) on 55 endpoints. Top chain 4 was stitched by location
alone, so it changed between ``fabric_clk`` and ``core_clk`` flops at many
hops, and the flow's hold repair, which uses the functional constraints, never
saw those hops because the two clocks are false paths for hold there.

Chains by clock
---------------

The stitching now traces each scan flop's clock pin back through the clock
gates and buffers to its port and fills the top's chains clock by clock
(94fb418). Chain 4 takes the 241 ``fabric_clk`` flops first, then a lockup
latch ``scan_lockup_4`` (DLLx1_ASAP7_75t_L, open while ``hclk`` is low), then
1,347 ``core_clk`` flops. Chain 5 holds the other 1,589 ``core_clk`` flops.
``scan_in[4]`` is timed against ``fabric_clk``. The floorplan check fails a
chain that changes clock without a latch; on a placement stitched the old way
it printed::

    MISS chain 4 changes clock 68 times without a lockup latch, first after flop 39
    MISS chain 4 starts with 39 hclk flops of 241

With the chains by clock, 54 shift-mode hold misses were left (-58 ps at SS),
all on the data pins of the ``core_clk`` to ``fabric_clk`` synchronizers, which
a scan flop does not capture while shifting. No chain runs from ``core_clk`` to
``fabric_clk`` any more, so the shift constraints release hold in that
direction, with the reason written beside it. The ``fabric_clk`` to
``core_clk`` direction stays timed, for the latch.

Hold at the stream inputs
-------------------------

The next routed top missed functional hold by 26.3 ps on 22 to 24 stream
inputs (``s_axis_tdata`` to ``u_loader.port_data``). The port budgets count
from the register nearest the mean clock arrival, which the constraints pick
again after extraction. After detailed routing that register's early arrival
was 53 ps below the late arrival of the port registers, and the hold repair
had been done at global routing, before the final pick. The flow now has an
ECO stage (``flow/lib/eco.tcl``, c45a750) between routing and finish. It
extracts the routed wires, reads the constraints again, repairs setup and hold
with 10 ps in hand, legalizes only the new and resized cells and routes again
only the nets on them.

==========================  ============  ============  ============
figure (slow corner setup,  route-4 top,  after ECO     route-5 top
fast corner hold)           at routing                  after ECO
==========================  ============  ============  ============
worst setup slack           +3.2 ps       +16.5 ps      +10.3 ps
worst hold slack            -26.3 ps      +14.0 ps      +13.7 ps
cells changed               --            1,331         n/r
==========================  ============  ============  ============

route-4 is the top of c45a750 with the 100.656 um tile, route-5 that of
53f262e with the 95.472 um tile.

Sign-off
--------

``signoff run ... --only`` on the route-4 top after the ECO (engine-2check)
passed placement, size, structure, equiv, grid, parasitics, electrical,
slack, crossings, corners, macros, rtl, constrained, clocks, exceptions, sdc,
lvs, routing, power and ir. Slack failed only because the pending rows for the
shift-mode hold no longer matched anything, and they were removed. The levels
check stays open until the tile has a whole passing run on the same GDS.

Flat timing of the same layout (``make flat-timing``) met setup and hold in
both modes at both corners: functional setup +5.6 ps at the slow corner and
hold +9.3 ps at the fast corner, shift hold +24.1 ps (slow) and +9.3 ps (fast).

Not checked here: DRC of the top (run apart, ``engine-drc1``), and the scan
shift of route-5 (``make scan-shift`` ran on the route-4 stitching).
