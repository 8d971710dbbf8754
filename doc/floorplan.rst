SBE tile floorplan
==================

The tile is a tall strip. Its eight coupling macros stand in two columns, 0 to 3
on the west edge and 4 to 7 on the east edge, each column stacked from south to
north, and all the logic lives in the band between them. The west macros are
mirrored (MY) so that their pins, which sit on the macro's left edge on M4, face
east into the band. The east macros stay in R0 and face west. Each group sum of
the T1 stage is therefore a few microns from the read data it adds up, and the
long wires of the tile fall in the T2 stage, where two half sums are formed from
four group sums each and there is most of a cycle to spare.

The ring pins are on the west (``ring_in_*``) and east (``ring_out_*``) edges,
and every other pin is on the south edge of the band, facing the top's strip of
shared logic. The state macro sits in the band a quarter of the way up, next to
the update unit.

The numbers below come from the synthesized netlist of ``sbe_tile`` (9,205
cells, 2,093 registers, 25 clock gates and 9 macros) and from the routed tile
of run route-4. The outline follows the netlist, so it moves a little with each
synthesis.


Outline
-------

The height is fixed by the macro column and the supply pitch. A column of four
fakeram_256x64 is 4 x 42.0 = 168.0 um, plus three gaps of 0.54 um between the
macros, so it needs 169.62 um. The core is 630 rows of 0.27 um (170.10 um), and
a margin of 1.35 um above and below gives a die height of 172.80 um, which is 20
times the M6 strap pitch of 8.64 um (see below).

The width follows from the cell area. The target is 48% of the core for the
routed tile, cells, taps and macros together. We count the standard cells of
the netlist by their footprint and add what the layout adds to them: scan
flops in place of plain ones, the clock tree, and the setup and hold repair.
Up to release 1.2 that was 30% (route-3 grew from 1,411 um2 of cells to
1,808 um2), and the width was held at the outline goal of 95.472 um. Release
1.3 repairs hold with about a seventh of the cells (``runs/hold-causes.rst``),
and the same outline left the routed tile at 47.3%, below the 47.5% to 48.5%
of the target, so the outline was derived again with the growth that the
routed tile now shows, 20% (1,447.3 um2 synthesized, 1,731.5 um2 routed). We
then add the taps and the macros and divide by 48% of the core height:

==============================  ===============
item                            area (um2)
==============================  ===============
standard cells (netlist)        1,447.3
growth, 20%                     289.5
taps, estimated                 73.5
8 x fakeram_256x64              5,617.9
1 x fakeram7_64x28              87.8
total                           7,516.0
==============================  ===============

7,516.0 / (0.48 x 170.10) = 92.05 um, rounded up to a multiple of 0.432 um (a
whole number of sites and of M5 tracks) gives a core of 92.448 um. With 1.08 um
on each side the die is 94.608 x 172.800 um. The routed tile of release 1.3's
layout has 1,731.5 um2 of cells, 56.1 um2 of taps and 5,705.7 um2 of macros
on 15,725.4 um2 of core, which is 47.7% (``make check-targets``). The plan's
first guess of 105 x 172 um assumed about 23,000 cells; the netlist has 9,621,
so the tile came out narrower.

==================  ==========================================
figure              value
==================  ==========================================
die                 94.608 x 172.800 um
core                (1.080, 1.350) to (93.528, 171.450) um
core area           15,725.4 um2
center band         x = 19.960 to 74.648 um (54.7 um wide)
rows                630, 0.27 um, site asap7sc7p5t
==================  ==========================================


Macros
------

The coupling macros are found by their master and the index in their instance
path (``u_coupling_mem.u_macroN.u_macro``), so a renamed hierarchy does not
move them. Each column sits flush against the core edge, because rows beside a
macro that are narrower than 14 um get no tap cell.

==================  ===========  =========  ======================
macro               x (um)       y (um)     orientation, pins face
==================  ===========  =========  ======================
0                   1.080        1.632      MY, east
1                   1.080        44.160     MY, east
2                   1.080        86.688     MY, east
3                   1.080        129.216    MY, east
4                   76.808       1.632      R0, west
5                   76.808       44.160     R0, west
6                   76.808       86.688     R0, west
7                   76.808       129.216    R0, west
state (64x28)       39.989       37.104     R0
==================  ===========  =========  ======================

Rows are kept 2.16 um away from the macros in x and 1.08 um in y. This channel
leaves room for the hold buffers that every macro input will need (about 50 ps
at each corner) and for the pin escapes on M4. Beside the state macro, the row
pieces are 17.9 um wide on both sides, so both get taps.

The state macro was first placed in the middle of the band. The placer then put
the update unit about 40 um further south, near the port registers of
``sched_k*``, and the write data paths missed by 44 ps. A quarter of the way up
the band it sits beside the update unit. From there it is moved to the nearest
pair of M6 straps, so that its centre lies between the VSS strap at 39.910 um
and the VDD strap at 40.294 um (see the supply grid below). That is 3.8 um south
of the quarter height. Timing stayed met: the routed tile has +58.0 ps of setup
slack at the slow corner, and its worst path now starts at the macro's read
data.

Each group sum register, the 16 sign select bits of its group and, for the local
block, the self mask bits are held in an 8 um strip of the band beside their
macro (a placement region). Left free, the placer pulled the group sum
registers toward the half sums, up to 80 um away from the read data, and the
worst T1 path lost about 140 ps.


Pins
----

==================================  ======  ===================================
pins                                layer   place
==================================  ======  ===================================
``ring_in_valid``, ``ring_in_*``    M6      west edge, between the M6 straps
``ring_out_valid``, ``ring_out_*``  M6      east edge, at the height of ring_in
``scan_in[k]``, ``scan_out[k]``     M5      south edge, below chain k's strip
all others                          M5      south edge, within the center band
==================================  ======  ===================================

``ring_in_data[i]`` and ``ring_out_data[i]`` share a height, so a hop between
neighbours in a block row is a straight M6 wire across the 8.64 um channel. The
65 ring pins of each edge are spread over the free M6 tracks of four strap
periods around the tile's middle (y = 69.1 to 103.2 um), away from the supply
straps by at least one track plus the spacing.

The other south pins were first spread by the pin placer. Since the top is built
against the tile's abstract, they are now frozen at the places the placer gave
them then: ``south_pin_places`` in the tile's settings lists the x of each pin
centre, and only a pin missing from the list goes to the pin placer. This
matters because the placer takes the rows into account, and moving the state
macro by 3.8 um, which recuts the rows beside it, shifted 223 of the 225 pins
by up to a few microns.


Supply grid
-----------

==========  =======  =========  =========  ==========  ========================
layer       width    spacing    pitch      offset      role
==========  =======  =========  =========  ==========  ========================
M1, M2      0.018    n/a        0.54       rows        follow-pin rails
M5          0.120    0.072      2.70       1.50        straps over the whole core
M5          0.120    0.072      1.08       0.20        straps over the state macro
M6          0.288    0.096      8.64       4.00        straps, the tile's pins
==========  =======  =========  =========  ==========  ========================

The core's M5 straps run over the coupling macros as well as the band, since the
macros' supply pins are M4 bars across their whole width, and every coupling
macro is crossed by at least five strap pairs. The offsets count from the core
origin and each pair starts with VSS, so the M6 straps are centred at
y = 5.350 um (VSS) and 5.734 um (VDD) from the die origin, and every 8.64 um
above. The state macro has a grid of its own (below), whose offset counts from
the macro's west edge. The grid is checked in both stages: every supply pin is
on its net and each net is in one piece.

M6 pitch and the block rows. The top's M8 straps are horizontal like the M6
straps, so they connect only where they lie over one. The tile is 172.80 um
tall, which is 20 x 8.64 um. With a channel of 8.64 um between the two block
rows (within the 8 to 10 um allowed), the row pitch is 181.44 um = 21 x 8.64 um.
Row 1 is mirrored about the vertical axis, which keeps every strap at its
height, so the M6 straps of both rows lie on one grid of 8.64 um. Any M8 pitch of
n x 8.64 um then lands on M6 straps in both rows, as long as its offset is the
row 0 origin plus 5.734 um (VDD) or 5.350 um (VSS). The top puts its M8 VSS
strap over one period and its VDD strap over the next, at a pair pitch of
17.28 um (n = 2), as the grid table below gives.

M5 pitch and IR drop. The tile's share of the drop is 1.0% of 0.7 V, that is
7.0 mV per rail. The macros draw 8 x 2.0 + 0.5 = 16.5 mW. The logic drew about
26 mW at placement in a vectorless estimate (20% input activity, typical
corner), and we take 30 mW with the clock tree. Spread over the band
(8,860 um2) that is 4.8 uA/um2, but the placed logic fills only the southern
60% of the band, so the local density is about 14 uA/um2.

A first-order model of one rail between two straps (M1 and M2 in parallel,
27.9 ohm/um), the M2 to M5 via stack (about 20 ohm) and the M5 strap between M6
straps (3.9 ohm/um) gives a drop that grows with the pitch p:

    drop = j (0.54 x 27.9 x p^2 / 8 + 0.54 x p x 20 + p x 3.9 x 8.64^2 / 8)

At p = 5.4 um and 14 uA/um2 this gives about 4.3 mV, inside the share. The
static grid analysis of the placed tile (vectorless power as above, with the
macros at their Liberty power of 25.5 mW, more than the budget) read much more:

==========  ================  ==============  ==============================
M5 pitch    worst drop (mV)   share of 0.7 V  busiest routing spot (placement)
==========  ================  ==============  ==============================
10.8 um     44.3              6.3%            87%
5.4 um      26.4              3.8%            92%
2.7 um      12.5              1.8%            100%
2.16 um     12.0              1.7%            99%
1.62 um     9.4               1.3%            102%
==========  ================  ==============  ==============================

We chose 2.7 um. Below it the drop falls slowly while M5 and the via stacks
crowd the macro pin edges, so the rest of the drop is in the rails under the
densest logic, not in the straps. The worst point is under the update unit at
(36.6, 37.8) um; half of all cells see less than 0.7 mV. This estimate is above
the 1.0% share, but the sign-off run with the workload's activity put the logic
at 1.96 mV at most. Only the state macro was over the share there.

State macro grid. The sign-off analysis feeds a macro's whole current (3.3 mW
for the state macro, its Liberty power and the 0.5 mW budget) into one node on
each of its M4 supply bars, near the macro's centre. In the first layout the
macro lay between two M6 pairs (y = 40.9 to 46.9 um, straps at 39.9 and
48.6 um), so that current crossed a short piece of M4 bar, one two-cut V4 via
every 2.7 um and up to 2 um of M5 before it reached M6. The drop was 7.91 mV
on VDD and 8.2 mV on VSS (1.13% and 1.17%), all of it inside the macro's own
supply path.

Two changes shorten that path. The macro is centred on the nearest M6 pair
(see Macros), so both straps cross it, and it gets M5 straps at 1.08 um, four
times the core's density, joined down to its M4 bars and up to that pair. The
macro grid takes the place of the core's M5 straps over the macro and its
halo, so it reaches the rest of the grid only through M6, and a state macro
that lies under no M6 pair leaves its supply cut off, which the grid check
reports. The straps take 22% of the M5 tracks over the 14.6 um of the macro.
The same analysis, run on the floorplans with the power of the first sign-off
run, gave these drops at the macro:

=============================================  ========  ========
grid at the state macro                        VDD (mV)  VSS (mV)
=============================================  ========  ========
first layout, between the M6 pairs             7.91      8.20
on the M6 pair, core M5 straps only            5.25      5.39
on the M6 pair, macro straps at 1.35 um        3.80      4.05
on the M6 pair, macro straps at 1.08 um        3.63      3.63
on the M6 pair, macro straps at 0.54 um        2.44      2.44
=============================================  ========  ========

We chose 1.08 um, about half of the share, and the sign-off run read 3.62 mV
(0.52%) on both nets. Wider straps (0.216 um) at 1.08 um read 2.37 mV, but
the router's rule for them makes a wide V4 cut that the rest of the grid does
not use and the sign-off deck has not seen, so they were left out.


Taps
----

Taps are placed every 25 um in a checkerboard, with an endcap at both ends of
every row piece, which gives 603 taps and 1,260 endcaps. The farthest cell is
12.5 um from a tap along either of its wells, against the kit's 30 um.


Scan
----

After the floorplan, every DFFHQNx1, x2 and x3 is replaced by the SDFHx1, x2 or
x3 of the same threshold. The flops of ``sbe_reset_sync`` and the first stage
of every synchronizer are kept as they are; the tile has neither, so all 2,000
registers became scan flops. After the first global placement the flops are
cut into four strips of equal count by x, one chain a strip. Each chain climbs
the west half of its strip and comes back down the east half, so that it starts
and ends near its pins on the south edge. The chains invert, because the scan
flops have only QN.

=====  ========  ================================================
chain  flops     ports
=====  ========  ================================================
0      500       ``scan_in[0]`` to ``scan_out[0]``
1      500       ``scan_in[1]`` to ``scan_out[1]``
2      500       ``scan_in[2]`` to ``scan_out[2]``
3      500       ``scan_in[3]`` to ``scan_out[3]``
=====  ========  ================================================

``scan_en`` reaches the SE pins of the 2,000 flops and 24 clock gates through a
buffer tree of at most 24 pins a net. The tree is built by the design rule
repair of the placement stage, in which the fanout is capped and ``scan_en`` is
left free of its case analysis for that reason.

Stitched by location, the neighbours on a chain sit under different clock
gates and leaves, because the tree does not exist yet: 1,291 of the 2,089 hops
crossed from one leaf to another, their clock paths parted near the root, and
the derates of 60 to 100 ps of unshared clock path left most of them short of
hold (``runs/hold-causes.rst``). Once the tree is built, the clock tree stage
orders each chain again (``restitch_scan_chains_by_leaf`` in
``flow/lib/scan.tcl``). A chain keeps its flops, its scan pins and its first
and last flop as stitched, whose port paths were closed with them. The flops
between are grouped by the leaf that drives their clock pin; the leaves
follow the strip order of their centres (west half up, east half down), from
the end nearer to the first flop and starting with the first flop's own leaf,
and within a leaf the flops follow in nearest-neighbour order from where the
last leaf ended. A hop within a leaf then shares its whole clock path, and only
the hops from one leaf to the next see skew: 212 in all (51, 65, 53 and 43 in
chains 0 to 3). Scan nets and buffers that no scan input reads any more are
removed. ``make scan-shift`` shifts every chain of the finished netlists.


Placement
---------

Placement is timing driven with the functional constraints, at a target
density of 0.6, followed by the scan stitching, design rule repair and detailed
placement. With parasitics estimated from the placement at the slow corner:

===========================  ===================
figure                       value
===========================  ===================
utilization                  47.64%
worst setup slack            +11.1 ps
total negative slack         0
global routing demand        8.4%, no overflow
===========================  ===================

These are the figures of run place-6. The first placement missed by 113 ps
over 54 endpoints, in the T1 group sums, the damping product, the energy
accumulators and the momentum update. The RTL changes and the synthesis margin
that closed them are recorded in ``runs/tile-timing.rst`` and
``runs/synthesis-margin.rst``.

The picture of the placed tile is ``build/sbe_tile/2_place.png``.


Clock tree and hold repair
--------------------------

The tree is built for the registers and clock gates with the macros' clock
pins taken off it; each macro then gets a leaf buffer of its own (BUFx4).
Up to release 1.2 that buffer hung on the parent net of the nearest register
leaf, and the macros were clocked 10 to 18 ps after the registers that write
them. The fakeram views ask for 50 ps of hold at every pin, so 594 hold
buffers stood in front of the macros. The buffer now hangs one level higher
(``clock_macro_levels_up`` in ``flow/sbe_tile/clock.tcl``), and the macros are
clocked ahead of those registers. The read data leave the macros earlier too,
which the T1 stage can use.

Hold repair takes only the ends that miss its margin, in every stage, and may
use the kit's delay cells HB1xp67 to HB4xp67 (``HOLD_CELLS`` in
``flow/setup.mk``), which give 12 to 32 ps at the fast corner in one cell
against 14 ps for a BUFx2 of about the same area. The platform's don't-use
pattern ``*xp*_ASAP7*`` bars them everywhere else: they are freed for the hold
repair alone and barred again after it. Their pin access is judged by the
router's markers (none left in either level) and by sign-off's DRC.

Hold margins
~~~~~~~~~~~~

Each stage repairs hold on its own estimate of the wires: placement wires
after the clock tree, global-route wires in the routing stage, and extracted
wires in the ECO, which reads the parasitics as sign-off extracts them. A
margin kept at every stage is paid once for each estimate, and where an
estimate reads a path short it buys buffers that the routed layout does not
need. The margins therefore follow from how far each estimate is off. The
finished netlists of release 1.2 were timed once with each estimate and once
with the extracted wires, at the fast corner, on the 1,861 tile and 2,690 top
endpoints of hold-buffered paths (``runs/hold-causes.rst``). Extracted slack
minus estimated slack:

=====  ================  ======  ==========  ==========
level  estimate          median  10% below   10% above
=====  ================  ======  ==========  ==========
tile   placement         +0.5    -1.7        +2.4
tile   global route      +0.7    -1.3        +2.7
top    placement         +3.4    -5.0        +14.2
top    global route      +0.1    -12.7       +29.2
=====  ================  ======  ==========  ==========

The ECO's margin is what sign-off needs on top of the flow's own reading of
the routed layout. For the tile it is 10 ps: the flat hierarchy read hold inside
a block 4 to 6 ps worse than the block alone, and the tile's paths are in the
flat check. For the top it is 8 ps: sign-off read the top's internal hold paths
up to 3 ps worse than the flow, and the ECO's legalization moves cells by a
few sites. A stage before the ECO takes the ECO's margin less the 90th
percentile of its estimate's error, so that a path that it pads is seldom
padded beyond what the ECO would ask, and the ECO repairs the rest on
extracted wires:

=====  ===============  ===============  =====================
level  clock tree       routing          ECO (extracted wires)
=====  ===============  ===============  =====================
tile   10 - 2.4 = 8     10 - 2.7 = 7     10
top    8 - 14.2 = -6    8 - 29.2 = -21   8
=====  ===============  ===============  =====================

A margin is the slack that the stage asks of an end after the 8 ps of hold
uncertainty that every check carries, so the stage pads an end whose hold
before uncertainty is below the margin plus 8 ps. The tile's margins and the
top's ECO margin ask for more than the uncertainty (15 to 18 ps before it).
The top's -6 and -21 ps ask for less than a met check: the clock tree stage
pads only ends that its estimate reads below +2 ps before uncertainty, and the
routing stage only ends below -13 ps. An end between those and a met check is
left to the ECO, which times it on extracted wires with the full 8 ps and a
margin of 8 ps on top. No check carries less uncertainty, and sign-off reads
every end with it. At the top the repair before routing thus keeps off the tile hops,
which the global-route wires read up to 30 ps short, and most of the top's
hold repair is done in the ECO; a second ECO round there gives back the setup
that the hold cells on the stream inputs take (``flow/sbe_engine/eco.tcl``).


Timing views
------------

The top times the tiles through three Liberty views, ``sbe_tile_slow.lib``,
``sbe_tile_typical.lib`` and ``sbe_tile_fast.lib`` in ``build/sbe_tile/``, made
by ``make sbe_tile-views``. Each is written in a session of its own with one
corner loaded (the SS, TT or FF cells, and the typical fakeram views in all
three), because with several corners loaded every view would take the slow
clock-to-output. They come from the same stage as the abstract
(``TILE_VIEW_STAGE``, which follows ``TILE_ABSTRACT_STAGE``), and from a copy of
the functional constraints without the ``set_driving_cell`` lines, since the
model would count that driver into every arc and the top puts its own drivers
on the pins.

Views written from the placed tile are estimates. The wires are estimated from
the placement and the clock is ideal, so the arcs carry no clock insertion
delay. They stand until the tile is routed and its views are written again from
the routed stage with extracted wires.

Each view holds one cell with 363 pins. Every input but ``clk`` and ``scan_en``
has a setup and a hold check against ``clk`` (199 of each), and every output has
a clock-to-output arc. ``scan_en`` has no check because the functional
constraints hold it at 0. For ``ring_out_data[5]`` at its smallest load the
arc is 84 ps slow, 60 ps typical and 46 ps fast.


Block
=====

The top ``sbe_engine`` is two rows of four tiles above a strip of shared
logic along the south edge. Row 0 holds ``u_tile0`` to ``u_tile3`` from west to
east in R0. Row 1 holds ``u_tile7`` to ``u_tile4`` from west to east, mirrored
about the vertical axis (MY), so each tile's ``ring_out`` pins face the
``ring_in`` pins of the next tile across a channel. The ring runs east in row 0
and west in row 1, and the two fold links (tile 3 to 4 on the east side, tile 7
to 0 on the west side) are vertical runs of about 180 um on M7. The top routes
signals on M2 to M7 and reaches the south pins of row 1 over row 0 on M7. M8 and
M9 carry only the supply.

The tiles are read as the abstract ``build/sbe_tile/sbe_tile.lef`` and, from
placement on, as the slow timing view, both written from the placed tile for
now and from the routed tile later. It keeps the
tile's real pin shapes (M6 ring pins on the west and east edges, M5 pins on the
south edge of the band, and the M6 supply straps as VDD and VSS pins) and
blocks M1 to M6 over the whole tile. The tiles are found by master and by the
index in their name (``u_tileN``), and every size below is taken from the
abstract, so a tile that changes width moves the row with it.

The outline figures below follow the current tile (route-5 top, 53f262e,
with a netlist of 8,452 standard cells and 3,181 registers). The placement
figures come from run place-6 of the top (b5c9b0b+), whose netlist had 8,175
standard cells and 3,115 registers, before the tile took its final width.


Outline
-------

The width follows from the tile row. The tile abstract of release 1.3 is
94.608 x 172.800 um (95.472 um up to release 1.2). With channels of 8.64 um
between the tiles and 4.032 um outside the outer tiles for the fold links:

    4 x 94.608 + 3 x 8.64 + 2 x 4.032 = 412.416 um

The height stacks the strip, the two rows and the channel between them. The
strip holds 147 rows of 0.27 um (39.69 um) above a margin of 1.35 um, and row 0
starts 2.16 um above it, at y = 43.20 um. The row pitch is 172.80 + 8.64 =
181.44 um, which is 21 M6 strap periods, and 2.88 um are left above row 1:

    1.35 + 39.69 + 2.16 + 2 x 172.80 + 8.64 + 2.88 = 400.32 um

==========================  ==============================================
figure                      value
==========================  ==============================================
die                         412.416 x 400.320 um
core                        (1.080, 1.350) to (411.336, 398.970) um
strip (rows)                x = 1.080 to 411.336 um, y = 1.350 to 41.040 um
channels                    8.64 um between tiles and between the rows
rows                        147 in the strip, 24 in the channel between the
                            tile rows (y = 217.080 to 223.560 um)
taps                        1,400 taps and 342 endcaps, every 25 um
==========================  ==============================================

The channel between the tile rows keeps 24 rows, 1.08 um clear of the tiles
above and below. They hold repeaters for the wires that cross row 0 to reach
the south pins of row 1, and for the two fold links, which pass through that
channel halfway. Without them the nearest row to a row 1 pin is the strip, at
least 183 um away, and a tile output has to drive that whole wire. A placement
blockage covers the channel until the design rule repair and the first
legalization are done, so the global placer and the repair of the strip's own
nets keep to the strip. The setup repair that follows may then use the channel
rows. The channels between the tiles of a row have no rows: they are too
narrow for taps, and the ring hops across them are straight M6 wires.


Tiles
-----

Every tile origin lies on the M5 track pitch (0.048 um), so the tile's south
pins, which sit on its own M5 tracks, also sit on the top's tracks. The tile
width is a whole number of M5 pitches, and so is the step of 103.248 um from
one tile to the next. A mirrored tile maps its tracks onto the top's only with
a shift of half a pitch, because the M5 tracks start 0.012 um in from the tile's
west edge and 0.036 um in from its east edge. Row 1 is therefore 0.024 um east
of row 0.

====  =========  ====================  ===========
tile  instance   origin (um)           orientation
====  =========  ====================  ===========
0     u_tile0    (4.032, 43.200)       R0
1     u_tile1    (107.280, 43.200)     R0
2     u_tile2    (210.528, 43.200)     R0
3     u_tile3    (313.776, 43.200)     R0
4     u_tile4    (313.800, 224.640)    MY
5     u_tile5    (210.552, 224.640)    MY
6     u_tile6    (107.304, 224.640)    MY
7     u_tile7    (4.056, 224.640)      MY
====  =========  ====================  ===========

Both row origins are multiples of 8.64 um in y, and mirroring keeps every strap
at its height, so the M6 straps of all eight tiles lie on one grid with a VSS
strap at 5.350 um and a VDD strap at 5.734 um above each multiple of 8.64 um.


Pins
----

==========================================  ======  ===========================
pins                                        layer   place
==========================================  ======  ===========================
``scan_in[4:0]``, ``scan_out[4]``           M5      south, at the west end of
                                                    the strip
``scan_out[3:0]``                           M4      west, in the channel
                                                    between the tile rows
``s_axis_tdata``, ``s_axis_tvalid``,        M5      south, spread evenly over
``s_axis_tlast``, ``s_axis_tready``                 the west half
``clk``, ``rst_n``, ``scan_en``,            M5      south, in the middle
``scan_in[5]``, ``scan_out[5]``
``m_axis_tvalid``, ``m_axis_tlast``,        M5      south, spread evenly over
``m_axis_tready``, ``irq_done``,                    the east half
``m_axis_tdata``
``hclk``, ``hresetn``, ``ahb_*``            M4      west, over the height of
                                                    the strip
``VDD``, ``VSS``                            M9      the M9 straps
==========================================  ======  ===========================

The tile chains end in tile 7, the west tile of the upper row, so their scan
outputs leave on the west edge in the channel between the tile rows, 2.16 um
apart. From the south edge they crossed tile 0 in one hop of about 230 um of
M7, with no row for a repeater under it, and the flat timing of the top at
0.909 ns missed on them (``runs/grade-1.1.rst``).

The south pins start 24 um east of the west edge, past the register file. The
stream data pins are 0.64 um (input) or 0.69 um (output) apart, and every
stream data register is held in a guide under the pins of its 32 bits, 8.1 um
tall at the bottom of the strip. At placement the farthest stream register is 19.8 um across and
27.6 um in all from its pin, well within the 100 um that the stream budget
allows. The register file (``u_regs``) is held in the west 24 um of the strip
next to the AHB pins.


Supply grid
-----------

==========  =======  ========  =========  ==========================================
layer       width    pitch     offset     role
==========  =======  ========  =========  ==========================================
M1, M2      0.018    rows      rows       follow-pin rails in the strip
M7          0.288    5.40      1.35       straps over the whole core, VSS and VDD
                                          2.70 um apart
M8          1.600    17.28     see below  straps over the tiles' M6 straps
M9          1.600    17.28     6.00       straps and supply pins, VSS and VDD
                                          8.64 um apart
==========  =======  ========  =========  ==========================================

The M7 straps cross the tiles' M6 supply pins every 8.64 um and the strip's M2
rails every row, so they join the tiles and the strip to the mesh above. The
M8 straps lie exactly over tile straps of their own net: a VSS strap over the
VSS strap of one period and a VDD strap over the VDD strap of the next, which
gives VSS at y = 5.350 um and VDD at 14.374 um above each multiple of 17.28 um.
The offsets are taken from the pins of the lowest tile when the grid is built.
Every M7 strap then meets the M6 and M8 straps of its net at one place, and a
via stack from M6 to M8 needs no jog on M7. The connections are:

==========  ==========================================================
layers      cuts
==========  ==========================================================
M1 to M2    along the rails
M2 to M7    a stack at every crossing of a rail and a strap
M6 to M7    cut pitch 0.078 um, which the router's deck needs on V6;
            the grid builder widens it to 0.322 by 0.078 um
M7 to M8    cut pitch 0.078 um
M8 to M9    cut pitch 0.114 um
==========  ==========================================================

Twenty M7 straps overlap a tile edge by only 0.03 um and get no M6 via there
(warning PDN-0110). They are joined at the next period.

The top's share of the drop is 1.5% of 0.7 V, that is 10.5 mV. The platform
gives M8 and M9 no resistance, so the analysis sets them to 8.4e-3 and
8.9e-3 kohm/um. Each tile draws its budget of 46.5 mW (16.5 mW of macros and
about 30 mW of logic and clock tree), which the analysis lumps at one node of
the tile, and the strip draws its vectorless power (7 mW). The grid is fed
over the whole M9 layer.

==========  ===============  ===============  ============================
M7 straps   VDD worst drop   VSS worst drop   where
==========  ===============  ===============  ============================
0.544/10.8  12.2 mV (1.74%)  10.1 mV (1.44%)  strip, under the buffers at
                                              its north edge
0.544/5.4   4.9 mV (0.70%)   4.9 mV (0.70%)   strip
0.288/5.4   5.7 mV (0.81%)   5.2 mV (0.74%)   strip, (153.8, 40.5) um
==========  ===============  ===============  ============================

We chose 0.288 um at 5.4 um. It uses the same share of M7 as the first
try (about 11% of the tracks), and the worst drop is in the strip's rails and
via stacks, not in the mesh. The tiles' nodes see under 0.6%. This estimate
does not see the drop inside a tile, which the tile's own share covers, and
the final figure comes from the sign-off run with the real activity.


Scan
----

After the floorplan every DFFHQNx1 of the top is replaced by its SDFHx1 (3,111
flops). The four flops of ``u_core_reset`` and ``u_fabric_reset`` keep their
asynchronous clear and stay off the chains. After the first global placement
the scan flops are cut by x into two strips of equal count, and each chain
runs east through the south half of its strip and back west through the north
half, so it starts and ends near its pins. A chain may not end on the first
stage of a synchronizer (``stage1`` of ``sbe_sync``): the last flop that is not
one moves to the end.

=====  ========  ==============================  ===============================
chain  flops     ports                           runs through
=====  ========  ==============================  ===============================
0..3   --        ``scan_in[3:0]`` to             the chains of tiles 0 to 7, in
                 ``scan_out[3:0]``               the RTL
4      1,555     ``scan_in[4]`` to               the west half of the strip,
                 ``scan_out[4]``                 register file included
5      1,556     ``scan_in[5]`` to               the east half of the strip
                 ``scan_out[5]``
=====  ========  ==============================  ===============================

Chain 4 holds the register file and the fabric side of the crossings, so it
changes clock between ``fabric_clk`` and ``core_clk``. Both clocks run in
phase while shifting, and hold between them must be repaired after the clock
tree.

Once the tree is built the chains are ordered again leaf by leaf, as in the
tile: each chain keeps its flops, its scan pins, its first and last flop, and
chain 4 its lockup latch with the ``fabric_clk`` flop before it, and each part
between them follows the leaves. The hops between leaves fell from 2,029 to
207 (109 in chain 4, 98 in chain 5), and 23 scan nets that only a moved scan
input had read were removed with their buffers.


Placement
---------

Placement reads the tile's slow view, so the paths from the strip to the 1,608
tile inputs, from the 1,296 tile outputs to the strip and the ring hops are all
timed. It is timing driven with the functional constraints at a target density
of 0.6, followed by the scan stitching, design rule repair and a first
legalization with the channel rows still blocked. Then the blockage is lifted,
setup is repaired (``place_repair_setup`` in the top's settings), the design
rules are repaired once more and the cells are legalized again. The tile's
placement has no blockage and no setup repair, so its results do not change.
With parasitics estimated from the placement at the slow corner:

================================  ======================================
figure                            value
================================  ======================================
cells                             1,834 um2 in the strip (11.5%), 258 um2
                                  in the channel rows (2,093 cells, 9.9%)
worst setup slack, core_clk       +10.8 ps
total negative slack              0.0 ps
worst setup slack, fabric_clk     +875.0 ps
worst hold slack (ideal clocks)   +1.4 ps
max slew violations               18, no capacitance violations
global routing demand             7.4%, no overflow
================================  ======================================

The setup repair is done here because the top's worst paths are wires that are
known once the tiles and the strip are placed. With the views read and without
the channel rows and the setup repair, the placement missed by 184.7 ps:

==============================  ===============  ================  ==========
endpoints                       abstract only    views             views,
                                                                   channel
                                                                   rows, repair
==============================  ===============  ================  ==========
core_clk worst setup slack      -36.8 ps         -184.7 ps         +10.8 ps
core_clk total negative slack   -90.4 ps         -1,345.9 ps       0.0 ps
``scan_out[3:0]``               not timed        -184.7 ps         +10.8 ps
``u_tile*/rst_n``               not timed        -143.4 ps         +74.5 ps
``u_energy.pair_sum``           --               -166.4 ps         +40.9 ps
slew violations                 294 nets         961 pins          18 pins
==============================  ===============  ================  ==========

The four worst endpoints are the scan outputs of ``u_tile7``. The top's
``scan_out[3:0]`` are driven straight by the tile, 225 um below its pins, under
the 650 ps output budget of the scan ports. Without a row near the pins the tile
drove the whole wire (55.6 fF, 329 ps inside the tile and 176 ps on the wire).
A BUFx12f in the channel rows now takes the wire, and the tile's arc is 125 ps.
The synchronized core reset reaches the tiles through the same buffer tree as
the 3,100 strip registers. Before the repair, ``u_tile6/rst_n`` was reached by a
BUFx12f in the strip over 250 um of wire, with a slew of 407 ps at the pin,
which also raised the tile's setup check on ``rst_n`` by about 50 ps. The
repair upsizes the tree and ends each tile's branch with a repeater in the
channel rows or at the top of the strip. The energy tracker's pair sums are
24-bit ripple adds from the registered partials, which the repair sizes up.
They are the worst path inside the strip (+40.9 ps) and are the first
candidates for a faster adder if the clock tree or routing costs more than that.

The ring hops are each a register in one tile and a register in the next. At
the slow corner with estimated wires:

====================  ===============  ========================================
hop                   worst slack      route
====================  ===============  ========================================
tile t to t+1, rows   +719.3 ps        straight M6 wire across the 8.64 um
                                       channel, no buffer
``u_tile3`` to 4      +253.3 ps        east fold, buffered in the channel rows
``u_tile7`` to 0      +247.2 ps        west fold, buffered in the channel rows
                                       and the strip
====================  ===============  ========================================

Most of the 18 slew violations left are at the fold links. The ``ring_out`` pins of
``u_tile7`` (and the buffers they drive) sit 70 to 100 um from the channel
rows, which is more wire than the tile's output flops can drive within the
320 ps limit of the view. The tile's constraints load its outputs with 5 fF
only, so the tile does not size those drivers for the folds.

The tightest place for the global router is the top of the strip near
(154, 41) um (114% of what detailed routing can fill), where the wires to the
tiles leave the strip. Less than 1% of the die is over 100%.

The picture of the placed top is ``build/sbe_engine/2_place.png``, and
``scripts/check_top_floorplan.tcl`` checks the placed top against this
section (``make sbe_engine-check-floorplan``).
