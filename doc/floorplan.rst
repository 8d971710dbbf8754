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

The numbers below come from the synthesized netlist of ``sbe_tile`` (8,800
cells, 2,000 registers, 24 clock gates and 9 macros) and from the placed
database ``build/sbe_tile/2_place.odb``.


Outline
-------

The height is fixed by the macro column and the supply pitch. A column of four
fakeram_256x64 is 4 x 42.0 = 168.0 um, plus three gaps of 0.54 um between the
macros, so it needs 169.62 um. The core is 630 rows of 0.27 um (170.10 um), and
a margin of 1.35 um above and below gives a die height of 172.80 um, which is 20
times the M6 strap pitch of 8.64 um (see below).

The width follows from the cell area. We count the standard cells by their
footprint, add 15% for scan, the clock tree and repair, add the taps and the
macros, and divide by 48% of the core height:

==============================  ===============
item                            area (um2)
==============================  ===============
standard cells (netlist)        1,341.7
growth, 15%                     201.3
taps, estimated                 73.5
8 x fakeram_256x64              5,617.9
1 x fakeram7_64x28              87.8
total                           7,322.1
==============================  ===============

7,322.1 / (0.48 x 170.10) = 89.68 um, rounded up to a multiple of 0.432 um (a
whole number of sites and of M5 tracks) gives a core of 89.856 um. With 1.08 um
on each side the die is 92.016 x 172.800 um. The plan's first guess of 105 x 172
um assumed about 23,000 cells; the netlist has 8,800, so the tile came out
narrower.

==================  ==========================================
figure              value
==================  ==========================================
die                 92.016 x 172.800 um
core                (1.080, 1.350) to (90.936, 171.450) um
core area           15,284.5 um2
center band         x = 19.960 to 72.056 um (52.1 um wide)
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
4                   74.216       1.632      R0, west
5                   74.216       44.160     R0, west
6                   74.216       86.688     R0, west
7                   74.216       129.216    R0, west
state (64x28)       38.693       40.896     R0
==================  ===========  =========  ======================

Rows are kept 2.16 um away from the macros in x and 1.08 um in y. This channel
leaves room for the hold buffers that every macro input will need (about 50 ps
at each corner) and for the pin escapes on M4. Beside the state macro, the row
pieces are 16.6 um wide on both sides, so both get taps.

The state macro was first placed in the middle of the band. The placer then put
the update unit about 40 um further south, near the port registers of
``sched_k*``, and the write data paths missed by 44 ps. A quarter of the way up
the band it sits beside the update unit.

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


Supply grid
-----------

==========  =======  =========  =========  ==========  ========================
layer       width    spacing    pitch      offset      role
==========  =======  =========  =========  ==========  ========================
M1, M2      0.018    n/a        0.54       rows        follow-pin rails
M5          0.120    0.072      2.70       1.50        straps over the whole core
M6          0.288    0.096      8.64       4.00        straps, the tile's pins
==========  =======  =========  =========  ==========  ========================

The M5 straps run over the macros as well as the band, since the macros' supply
pins are M4 bars across their whole width, and every macro is crossed by at
least five strap pairs. The offsets count from the core origin and each pair
starts with VSS, so the M6 straps are centred at y = 5.350 um (VSS) and
5.734 um (VDD) from the die origin, and every 8.64 um above. The grid is checked
in both stages: every supply pin is on its net and each net is in one piece.

M6 pitch and the block rows. The top's M8 straps are horizontal like the M6
straps, so they connect only where they lie over one. The tile is 172.80 um
tall, which is 20 x 8.64 um. With a channel of 8.64 um between the two block
rows (within the 8 to 10 um allowed), the row pitch is 181.44 um = 21 x 8.64 um.
Row 1 is mirrored about the vertical axis, which keeps every strap at its
height, so the M6 straps of both rows lie on one grid of 8.64 um. Any M8 pitch of
n x 8.64 um then lands on M6 straps in both rows, as long as its offset is the
row 0 origin plus 5.734 um (VDD) or 5.350 um (VSS). For example, the top can put
an M8 VDD strap over one period and its VSS strap over the next, 8.64 um apart,
at a pair pitch of 25.92 um (n = 3).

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
the 1.0% share, and the sign-off run with the workload's activity and the
budgeted macro power decides it. If it fails there, the next steps are to spread
the update unit (a lower placement density near the state macro) or to add M3
straps over the band.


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


Placement
---------

Placement is timing driven with the functional constraints, at a target
density of 0.6, followed by the scan stitching, design rule repair and detailed
placement. With parasitics estimated from the placement at the slow corner:

===========================  ===================
figure                       value
===========================  ===================
utilization                  47.64%
worst setup slack            -113.0 ps
total negative slack         -1,716.8 ps
failing endpoints            54
worst hold slack (ideal)     -7.4 ps
global routing demand        8.1%, no overflow
===========================  ===================

The failing endpoints are the T1 group sums (17, worst -113 ps, a chain of ten
full adders from the sign select register), the damping product of the update
unit (13, -61 ps, behind a decode of the control word with a fanout of 17),
the energy accumulators (8, -37 ps), the new momentum (15, -14 ps) and one write
data bit of the state macro (-12 ps). These are logic depth and gate size, which
this stage does not repair; synthesis already estimated -69 ps before layout. A
trial timing repair on the placed tile reached +48.7 ps, so the placement leaves
the timing repair after the clock tree enough room.

The picture of the placed tile is ``build/sbe_tile/2_place.png``.
