Hold buffers of release 1.2 by cause (hold-causes)
==================================================

What was run
------------

``make hold-causes`` at commit 4aa212b, in the clean clone of release 1.2
(34601f4) whose build folder holds that release's layout (the release run of
``runs/release-1.2.rst``); the commit adds only the two scripts and the make
target, so no stage was redone. For every hold buffer (an instance named
``hold<N>``, as the repair names them) ``flow/lib/hold_causes.tcl`` takes the
worst hold path through it at the fast corner, with the level's final
extracted wires (``final/LEVEL_fast.spef``) and the functional SDC with
``scan_en`` left free, as the repair saw the paths. It writes the launch and
capture points, the rising clock arrival at each end (midway between early and
late), the first instance that the two clock paths share, the first clock gate
and the leaf on each side, the slack now and the slack without the delay of
the hold buffers on that path (their cell delay only; the wire stays).
``scripts/hold_causes.py`` sorts the lines into classes, checks the count
against the routed netlist and counts the surplus: the buffers that the worst
path through them could give up, largest first, and still keep 10 ps.

The fast corner holds every buffer's worst path: the same table at the slow
corner gave a higher slack for all 2,787 tile and all 7,739 top buffers.

Skew is the capture arrival minus the launch arrival. For a tile pin at the
top, the arrival is the one at the tile's clock pin; the tile's own insertion
delay of about 95 ps lies inside its timing view, so the skew of that class
reads about 95 ps high and is not a skew between registers. Port paths take
the port's arrival (the reference register's, at the mean) for launch, and
the mean arrival for capture.

Tile (sbe_tile), 2,787 hold buffers
-----------------------------------

===================================  =======  =========  =============  =========  ===============  =========  ========================================
class                                buffers  endpoints  skew ps        slack now  slack before     surplus    by kind
                                                         (median, max)  (median)   (median, min)    at 10 ps
===================================  =======  =========  =============  =========  ===============  =========  ========================================
scan hops within a clock-gate group  131      129        +0.1, +3.7     +22.5      +10.2, +0.8      81         other leaf 84, same leaf 47
scan hops across groups or trees     1,211    909        +1.0, +8.9     +23.9      +2.3, -6.2       394        other gate 1,211
port inputs                          432      199        +8.7, +11.7    +21.9      -6.0, -22.4      105        data input 421, scan input 11
macro inputs                         594      210        +9.9, +17.8    +43.8      -5.7, -33.9      325        wd_in 506, addr_in 59, we_in 21, ce_in 8
register inputs                      419      414        -3.8, +8.4     +25.7      +14.8, +8.1      416        register 419
all                                  2,787    1,861                                                 1,321
===================================  =======  =========  =============  =========  ===============  =========  ========================================

Top (sbe_engine), 7,739 hold buffers
------------------------------------

===================================  =======  =========  =============  =========  ===============  =========  ==========================================
class                                buffers  endpoints  skew ps        slack now  slack before     surplus    by kind
                                                         (median, max)  (median)   (median, min)    at 10 ps
===================================  =======  =========  =============  =========  ===============  =========  ==========================================
scan hops within a clock-gate group  64       64         +0.3, +1.9     +24.3      +12.0, +6.6      57         other leaf 64
scan hops across groups or trees     3,353    1,305      +0.4, +11.3    +45.8      -3.3, -19.6      2,007      other gate 3,353
port inputs                          861      307        +11.0, +22.4   +13.3      -19.3, -33.0     37         data input 853, scan input 8
port outputs                         458      256        +4.6, +6.9     +43.9      +19.6, +9.1      456        data output 458
top-to-tile hops                     1,040    285        (see above)    +95.7      +48.7, +17.0     1,040      results 565, sign vector 471, scan chain 4
register inputs                      1,963    734        +0.8, +8.2     +44.4      +2.9, -9.5       1,464      register 1,963
all                                  7,739    2,950                                                 5,059
===================================  =======  =========  =============  =========  ===============  =========  ==========================================

The table reads the functional SDC with ``scan_en`` free, so the eight top
port buffers on ``scan_in`` ports and a few scan hops show slacks down to
-20 ps that the shift mode's SDC, which sign-off reads, does not give; sign-off's
worst hold of release 1.2 is +9.7 ps in the tile and +8.6 ps at the top.

What the repair did, stage by stage
-----------------------------------

Counts of the repair's own messages in the release run's logs (endpoints
below the margin, buffers inserted):

=====  ==============================  ==============================  ==========================
level  clock tree (placement wires)    routing (global-route wires)    ECO (extracted wires)
=====  ==============================  ==============================  ==========================
tile   1,173 endpoints, 1,545 buffers  86 endpoints, 594 buffers       20 endpoints, 609 buffers
top    1,735 endpoints, 2,889 buffers  902 endpoints, 3,733 buffers    27 endpoints, 1,284 buffers
=====  ==============================  ==============================  ==========================

The top's repair stopped twice at its buffer cap. In the tile's ECO, the 609
new buffers sit on 609 different endpoints, each one buffer, where the repair
had found 20 endpoints below the 10 ps margin: the repair also pads ends that
meet the margin narrowly (the router's notes in ``tools/README.rst``). Those
609 paths now have +18 to +28 ps.

The same final netlists, timed once with each estimate and once with the
extracted wires (1,861 tile and 2,690 top endpoints of hold-buffered paths,
fast corner), show how far each stage's wires are off. Extracted slack minus
estimated slack, in ps:

=====  ==================  =====  =====  =====  ======  =====  =====  =====
level  estimate            1%     5%     10%    median  90%    95%    99%
=====  ==================  =====  =====  =====  ======  =====  =====  =====
tile   placement           -13.1  -4.0   -1.7   +0.5    +2.4   +3.7   +7.6
tile   global route        -4.7   -2.0   -1.3   +0.7    +2.7   +4.9   +10.5
top    placement           -56.5  -12.0  -5.0   +3.4    +14.2  +16.7  +21.7
top    global route        -25.8  -16.9  -12.7  +0.1    +29.2  +34.4  +39.0
=====  ==================  =====  =====  =====  ======  =====  =====  =====

In the tile both estimates are close to the extraction. At the top the global
route reads a tenth of these paths 29 ps or more too short, the tile hops among
them: ``u_tile0/result_energy[17]`` into ``u_energy.partial[0][17]`` had
+28.2 ps with placement wires and +8.4 ps with global-route wires before the
routing stage, took six hold buffers there (about 62 ps), and has +95.7 ps
with them on the extracted layout.

Causes and the change for each class
------------------------------------

Padding of ends that already meet (every class). The repair keeps slack in
hand at ends that meet the margin narrowly, and each of three stages adds its
own margin on its own estimate. Half of the tile's and two thirds of the top's
buffers are surplus at the final layout. Change: the repair pads only ends
that miss the margin, and each stage's margin follows from the table above
(derivation in ``doc/floorplan.rst``): the top repairs hold before routing only
where a path misses by more than its estimate can be off, and repairs the rest
on extracted wires.

Scan hops (tile 1,342, top 3,417). The chains are stitched by location after
global placement, before the tree exists; 1,211 of the tile's and 3,353 of the
top's buffers serve hops between flops under different clock gates, and in the
tile only 47 sit on a hop within one leaf. Across leaves, the clock paths part
near the root, so the derates act on 60 to 100 ps of unshared clock path; the
median hop had +2.3 ps (tile) and -3.3 ps (top) before repair against a 10 ps
margin. Change: each chain is ordered again after the tree, leaf by leaf, so
that a hop shares its clock path to the leaf.

Macro inputs (tile 594). The fakeram views ask 50 ps of hold at every pin, and
each macro's clock pin is driven by a leaf of its own that lies one level below
the registers' leaves' parent and arrives 10 to 18 ps after the launching
registers. Change: the macros' leaf buffers hang one level higher in the tree,
so that the macros are clocked ahead of the registers that write them.

Port inputs (tile 432, top 861). The input's minimum delay is 0 ps from the
reference register at the mean arrival, and the port registers are clocked a
median 8.7 ps (tile) and 11 ps (top) after that mean. Answered with the repair
cells: a hold buffer from the kit's HB delay cells, one a port, in place of a
chain of plain buffers (see below). The port registers' arrival is left to the
tree; the 50 ps rule would allow planning it earlier.

Port outputs (top 458) and register inputs (tile 419, top 1,963). Every tile
register input and every top port output met the margin or nearly before
repair (slack before at least +8.1 and +9.1 ps); their buffers are the padding
above.

Top-to-tile hops (top 1,040). All have +17 ps or more without their buffers:
the buffers came from the routing stage's repair on global-route wires, which
read these paths up to 30 ps short. Change: the top's repair before routing
keeps off them (the margin above); the tiles' clock pins stay as balanced.

Repair cells. The don't-use pattern ``*xp*_ASAP7*`` also bars the kit's delay
cells HB1xp67 to HB4xp67, so every buffer above is a plain BUFx2 or BUFx4 of
about 10 to 14 ps at the fast corner. HB4xp67 gives about 30 ps for 1.4 times
a BUFx2's area. Change: hold repair alone may use them; the router's markers and
sign-off's DRC judge their pin access.

A check that can fail
---------------------

``scripts/hold_causes.py`` was run on a copy of the tile's table with one
slack changed to ``n/a`` (exit 1: ``slack 'n/a' is not a number``), on the
top's table against the tile's netlist (exit 1: the counts differ), and on
the top's table against a stale netlist of another layout in the working
build (exit 1: 4,156 hold buffers in the netlist, 7,739 in the table).
