Top sign-off, first run
=======================

This is the first whole sign-off of the routed top ``sbe_engine``, run as
``signoff run signoff/sbe_engine.toml -j 8 -D tile_views=...`` on the top's
``5_finish.def`` and ``5_finish.gds``. The tile's LEF, GDS and timing views
were copied to a folder of their own before the run and named with
``tile_views``, because the tile was being rebuilt beside it. The layout came
from the new clock tree, routing and finish stages of the top, with the tile's
GDS merged into the top's stream.

Verdict
-------

::

    SIGNOFF FAIL sbe_engine (not signed off): 23 passed; failed: structure,
    crossings, placement, slack, constrained, levels, record; not applicable:
    frozen, antenna, rebuilt, faults

==============  ==========================================================
check           first run
==============  ==========================================================
placement       fail legal: check_placement, region placement, 85 hold
                buffers (``hold12271``, ``hold12306`` and 83 more)
structure       fail unread_input: 19 inputs not listed (``ahb_haddr[1:0]``,
                ``ahb_htrans[0]``, ``ahb_hwdata[31:16]``)
slack           fail hold/shift/SS: -309.5 ps, ``u_cdc.u_sync_fabric.sync_out[4]``
                to ``u_cdc.cfg_cscale_core[1]/SI``, 79 of 7,843 endpoints;
                output_hold/shift/SS: -164.0 ps, ``u_regs.ahb_hrdata[23]`` to
                ``scan_out[4]``; the same at TT and FF
crossings       fail unlisted/func: ``u_regs.ahb_hrdata[23]`` (fabric_clk) to
                ``scan_out[4]`` (core_clk)
constrained     fail crossings/func: no bound on the paths from core_clk to
                ``u_regs.ahb_hresp/SI``
levels          no run of the tile's own has judged the tile's GDS
record          error: ``runs/signoff.csv`` has no row for ``sbe_engine``
==============  ==========================================================

Timing in the functional mode, clocks, electrical limits, routing, grid, IR
drop, power, LVS, DRC, equivalence, the RTL check, the bench, gate-level
simulation, coverage, mutants and the goals passed. The DRC deck ran on 337 of
the die's 1,681 windows and took 72 minutes of the run's 75. Power is 1.72 mW,
which counts the tiles only as far as their Liberty views state, so power and
IR drop are estimates.


Clock tree
----------

The tree builder balances a tile's ``clk`` pin against the latest register
in the tile (``max_clock_tree_path`` of the view, 188 ps at the slow corner),
not against its mean. The strip then came out at 465 ps and the tiles' own
registers 25 to 48 ps ahead of it. The clock stage now puts BUFx2 cells in
front of each tile's ``clk`` pin, one at a time while that brings the tile's
mean arrival (the midpoint of its two tree-path arcs, 163 ps slow and 99 ps
fast) nearer the strip's mean at the worse of the two corners. Row 1 needs
fewer, since its long branch is slower at the fast corner than at the slow one.

The SDC picks the register nearest the mean arrival as its reference. It was
read before any wires were estimated, and picked a register 34 ps off the
mean. The clock and route stages now estimate the wires first, and the route
stage reads the SDC again after extraction. Setup is now repaired with
``scan_en`` at 0, since the shift paths run at 10 ns, and hold with it free.
Both changes are in the shared stages, so the tile changes too. The tile as
built now, with the new place of its state macro as well, has +53.5 ps of
setup slack and +9.2 ps of hold slack after routing, against +44.1 and +8.1 ps
in its first sign-off record. The two causes were not measured apart.


What was fixed
--------------

Placement. The stream register and register file guides kept their groups
after placement, and repair added hold buffers to those groups, which the
legalizer put outside the full guides. The top drops the guides at the clock
stage (``keep_placement_guides 0``). The check passes.

Unread inputs. The register map decodes neither the byte address bits nor
``htrans[0]``, and every field is 16 bits or less, so these 19 inputs are
listed under ``[[allow]]`` in ``signoff/sbe_engine.toml``. The check passes.

Scan ports. Chain 4 is stitched by location and starts and ends in the
register file, so ``scan_in[4]`` and ``scan_out[4]`` meet fabric_clk flops
while their budgets are on core_clk. The crossing bound of 1000 ps counted the
tree's latency of about 450 ps on top of the 650 ps budget, a miss of 132 ps at
the routed top on a path that captures only while shifting. The SDC now bounds
the scan inputs into fabric_clk at 2000 ps, and the configuration lists both
ends as crossings of scheme ``other``. The first run had a setup false path
there instead, which left the crossing with no bound (the constrained item).
Crossings and constrained pass.

Shift hold. The tester shifts with both clocks in phase, but the fabric_clk
tree was 276 to 338 ps shorter than the core_clk tree, and chain 4 changes
clock between the two. The clock stage now delays the fabric_clk tree at its
root (16 BUFx2 at ``hclk``) until its mean arrival is within 16 ps of the
core_clk mean. This took the worst shift hold from -309.5 to -97.9 ps.


After the fixes
---------------

The layout was rebuilt with these fixes and with the tile as committed, and
checked again with ``--only placement,structure,slack,clocks,electrical,
constrained,crossings,routing``. All passed but slack, whose functional items
all passed:

::

    FAIL  slack  39 of 42 items passed
      fail hold/shift/SS: -97.9 ps, scan_in[4] to u_regs.ahb_hresp/SI; 55 of 7843 endpoints, 2.33 ns in all
      fail hold/shift/TT: -70.5 ps; 53 endpoints, 1.51 ns in all
      fail hold/shift/FF: -49.0 ps; 52 endpoints, 1.04 ns in all

The sdc, exceptions, grid and macros checks passed on the build just before
this one, which had the same constraints and grid.

====================================  ================  ================
figure                                first run         after the fixes
====================================  ================  ================
setup WNS after the tree, slow        -64.8 ps          -41.3 ps
setup TNS after the tree, slow        -239.5 ps         -164.9 ps
setup WNS after the tree, fast        +48.6 ps          +35.8 ps
hold after the tree, slow / fast      +26.2 / +10.1 ps  +22.3 / +9.9 ps
setup WNS after routing, slow         +11.8 ps          +28.2 ps
setup WNS after routing, fast         +142.6 ps         +143.1 ps
hold after routing, slow / fast       +22.3 / +7.7 ps   +19.0 / +2.7 ps
strip mean arrival, slow / fast       437.5 / 256.2 ps  401.3 / 234.6 ps
port registers from the mean          at most 14.6 ps   at most 10.5 ps
tile registers from the mean, slow    -15.5 to +13.7    -33.4 to +25.2
tile registers from the mean, fast    +3.0 to +11.6     +0.9 to +24.1
fabric_clk mean from core_clk         about -300 ps     +16 ps (tree)
worst shift hold, SS                  -309.5 ps         -97.9 ps
wire length                           410,480 um        404,850 um
router markers, overflow              0, none           0, none
====================================  ================  ================

Figures after the tree use estimated wires, those after routing extracted
ones, each corner timed alone. The setup misses after the tree are the scan
outputs of ``u_tile7`` on their 650 ps budget, which routing repair closes.

Ring hops after routing, setup at the slow corner and hold at the fast one:

====================  ==============  ==============
hop                   setup           hold
====================  ==============  ==============
in a row (6 hops)     +562 to +613    +55 to +81
``u_tile3`` to 4      +352.7 ps       +119.9 ps
``u_tile7`` to 0      +275.0 ps       +106.2 ps
====================  ==============  ==============


Open items
----------

Shift hold is still missed by up to 98 ps at 55 endpoints. The two trees share
no buffer, so the derates count in full on about 440 ps of latency at each
end of a hop between them, and the functional SDC, which the repair reads,
does not time those hops for hold. A hold repair in the shift mode is needed.
One trial added the shift mode as scenes of their own in the clock and route
stages. It repaired the shift hold, but the repair then added 4,500 hold
buffers at the tree and 5,900 more at routing, and the scan outputs of
``u_tile7`` missed setup by 23 to 29 ps, so it was taken out again.

After routing the tiles' registers drift from the strip's mean by up to
33 ps at the slow corner, since the branches are balanced on estimated wires.
The same balance after routing would need the tree to be evened out on the
routed design.

The ``levels`` check wants a whole tile run that passed on the same GDS, and
``record`` a row in ``runs/signoff.csv``. The tile's last whole run is on an
older layout and failed, so the top cannot pass these two until the tile
does.

The GDS merge writes both the tile's and the top's via cells under the same
names (``VIA_VIA12`` to ``VIA_VIA56``), so those cells hold each shape twice.
The shapes are identical and LVS passed, but the merge should keep one copy.

Hold repair adds about 4,070 buffers to a top of 3,115 registers, most of
them on scan hops (QN to SI) and the stream inputs.
