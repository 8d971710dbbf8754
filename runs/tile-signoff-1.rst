Tile sign-off, first run
========================

This is the first whole sign-off of the routed tile (``5_finish.def`` and
``5_finish.gds``), run as ``signoff run signoff/sbe_tile.toml -j 8``. The
layout came from the new clock tree, routing and finish stages, with the
macros' clock pins taken off the tree while it was built and the slow and fast
corners loaded for repair. The run failed on four checks:

::

    SIGNOFF FAIL sbe_tile (not signed off): 24 passed; failed: ir, drc, clocks, record
    FAIL  clocks  fail slew/func/TT: 93.601 ps (at most 60), u_field_tree.self_mask[61]$_SDFF_PP0_/CLK; 169 of 2093 pins over
    FAIL  ir      fail drop/VDD: 1.1301 % (at most 1), 7.91 mV at u_update.u_state_macro.u_macro (46.44, 44.016)
                  fail drop/VSS: 1.1709 % (at most 1), 8.2 mV at u_update.u_state_macro.u_macro (46.44, 43.632)
    FAIL  drc     fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 ...' at (46.30, 80.05)
    ERROR record  error run: runs/signoff.csv has no row for sbe_tile

Timing, electrical limits, port buffers, LVS, routing, placement, grid,
equivalence, power and the bench all passed. Setup slack was +59.4 ps (slow
corner) and hold slack +9.6 ps (fast corner).


Clock slew
----------

All 169 slow clock pins sat on the nine leaf nets on which the macros' clock
pins had been hung after the tree was built. Each of those leaves is a BUFx4
with about 20 registers, and the added macro pin came with 6 to 47 um of wire,
which slowed the edge at every register of the leaf. The clock stage now gives
each macro clock pin a buffer of its own (``clkbuf_macro_N``), driven from the
same net as the nearest register leaf and placed between the two, so the macro
keeps the latency of the registers around it without loading their leaf.


Router marker
-------------

The detailed router was allowed M1 for signal wires, and one wire on M1 next
to a cell's V0 broke the deck's V0 width rule, which the router's own checker
does not know. Routing now starts at M2 (``min_routing_layer``), and M1 is used
only inside the pins. The routed tile has no M1 wire left.


Results after the fixes
-----------------------

The checks that the fixes touch were run again with ``--only
clocks,drc,routing,slack,electrical,placement,grid`` on the new layout. All
seven passed. Setup slack fell by 11 ps and hold slack by 3.6 ps with the new
clock buffers and route, and both are still met.

==============================  ===============  ===============
figure                          first run        after the fixes
==============================  ===============  ===============
clock slew at TT, worst         93.6 ps          34.7 ps
clock pins over 60 ps           169              0
clock skew                      53.6 ps          29.8 ps
drc markers judged              1                0
M1 signal wire                  184 um           0 um
setup slack, slow corner        +59.4 ps         +48.5 ps
hold slack, fast corner         +9.6 ps          +6.0 ps
==============================  ===============  ===============


Open items
----------

IR drop is 1.13% on VDD and 1.17% on VSS against the tile's share of 1.0%.
Both worst points are the state macro alone (7.9 and 8.2 mV). The next worst
node is a cell at 1.96 mV, and the coupling macros see 1.6 mV. The analysis
puts the state macro's whole current (3.3 mW, its Liberty power and the
0.5 mW budget) into one node on one of its M4 supply bars. From there the
current reaches the M5 straps only through the few two-cut V4 vias on that
bar, every 2.7 um, so the drop sits in the macro's own pin metal and vias. No
M6 strap passes over the macro (it spans y = 40.9 to 46.9 um, between the
straps at 39.9 and 48.6 um). A finer M5 pitch over the state macro (a macro
grid of its own) or a place for the macro under an M6 strap would shorten that
path. Both change the floorplan and the placement, so they are left for a
later run.

The ``record`` check wants a row for ``sbe_tile`` in ``runs/signoff.csv``,
written by a run with ``--record`` and committed with it.

The deck ran on 36 of the die's 180 windows, so the rest of the die has not
been checked for the markers that stock blocks do not show. The fakeram macros
ship no GDS, so they stay black boxes in the stream and in LVS, as sign-off
allows for a kit's macros.

The layout after the fixes was not put through the whole run again, so power,
IR drop, LVS, equivalence and the bench were last judged on the first layout.
Its new macro clock buffers, port buffers and hold buffers change no logic, but
the IR drop at the state macro is expected to stay as it was.

Hold repair adds 1,735 buffers, 15% of the tile's cells. Of these, 960 lead
to a scan input, where each flop's QN drives the next flop's SI directly
across up to 30 ps of skew, 115 to macro inputs and 660 to other register
inputs.
