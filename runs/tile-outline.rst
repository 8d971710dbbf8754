Tile outline for 48%
====================

The routed tile of route-1 was over the 48% target. The outline is now set from
the routed tile, as the specification asks at RTL freeze, and the target check
counts cells, taps and macros over the whole core box, which is what "cells
and macros over the core" means.

First attempt
-------------

route-1 had been judged on the rows and the macros only, which leaves out the
halos beside the macro columns, and gave 52.1%. Read back onto the whole core
box, that figure turned into 2,334 um2 of cells and taps, an allowance of 60%
for what the layout adds to the synthesized cells. The tile of 22471fb was
built with it: a core of 98.496 x 170.100 um.

Its whole sign-off (tile-2, ``--record``) passed every layout check: placement,
grid, structure, crossings, parasitics, electrical, slack (setup +62.9 ps, hold
+9.0 ps), corners, lvs, equiv, routing, macros, clocks, sdc, constrained,
exceptions, power, ir and drc. It failed design and gatesim on a bench that
was being extended in the same tree (a checker bound into the loader), and
record on its pending row; both bench faults are fixed (``interface-cases.rst``).

On the whole core box that tile came out at 45.2% (1,807.5 um2 of cells, 56.1
um2 of taps, 5,705.7 um2 of macros over 16,754.2 um2). The growth from the
synthesized 1,411 um2 was 28%, not 60%: the 60% had mixed the two bases.

Second attempt
--------------

With 30% (53f262e) the core is 93.312 x 170.100 um and the die 95.472 x
172.800 um:

==========================  ==============  ==============
figure                      route-3         route-4
                            (22471fb)       (53f262e)
==========================  ==============  ==============
core width                  98.496 um       93.312 um
cells, routed               1,807.5 um2     1,819.7 um2
taps                        56.1 um2        56.1 um2
macros                      5,705.7 um2     5,705.7 um2
core                        16,754.2 um2    15,872.4 um2
utilization                 45.2%           47.8%
setup, slow, routed         +60.0 ps        +49.8 ps
hold, fast, routed          +9.3 ps         +9.0 ps
==========================  ==============  ==============

``make check-targets`` now holds the routed tile to 48% within one point and
prints the areas. On the placed tile of route-4 (46.3%) it fails, as it
should. The placement check holds the placed tile between 40% and 48%, since
the tree and the hold buffers still come after it. The top follows the tile:
415.872 x 400.320 um with the 8.64 um channels.
