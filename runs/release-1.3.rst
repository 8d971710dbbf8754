Release 1.3
===========

Release 1.3 is commit f03a1e0. It keeps the RTL, the bench and the targets of
release 1.2 (34601f4) at the core period of 0.909 ns, and removes the layout's
hold repair at its causes: 2,787 hold buffers in the tile and 7,739 at the top
became 372 and 575. A fresh clone of f03a1e0, with an empty build folder, ran

::

    make signoff THREADS=14 SIGNOFF_FLAGS=--release

which built both levels from the sources to GDS, signed each off with the
release bars, ran the project's own checks and built the hand-off views.
make exited 0 after 47 minutes (2,801 s). The thread count is pinned at 14, the count of every run of this
layout, so the clean clone rebuilt the layout that the record run measured.
The release is named by its commit only; the repository holds no tag.

::

    signoff run signoff/sbe_tile.toml -j 14 --release
    SIGNOFF PASS sbe_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run signoff/sbe_engine.toml -j 14 --release
    SIGNOFF PASS sbe_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports carry ``"release": true`` and nothing in ``not_run``, and
``tb/pending`` is empty. The goals check passed on both levels (the outline
goals and ``period_ns`` at most 0.909), and the record check passed on every
figure of ``runs/signoff.csv`` (16 at the tile, 17 at the top), which the
record run record-1.3 had written from the same layout: the clean clone's
finished tile DEF has the same sum as the working build's. The own checks
passed after sign-off:

::

    SCAN SHIFT PASS: 4 chains, 1064 shift cycles
    SCAN SHIFT PASS: 6 chains, 8400 shift cycles
    RESET X PASS: case both, 246 checks, 21208 gated edges in reset
    frame count: 65600 frames, 65600 steps, count 64 at the end, 0 errors
    check_targets: all targets met
    memory list: 5 lists and 84 netlists checked
    flat timing: all four mode and corner sessions pass
    hand-off sdc: PASS


What changed
------------

* Causes first. ``make hold-causes`` (``flow/lib/hold_causes.tcl`` and
  ``scripts/hold_causes.py``) lists every hold buffer with the worst hold path
  through it and sorts them into classes; ``runs/hold-causes.rst`` gives
  release 1.2's table, written before any flow change, with the stage counts
  and the estimate errors behind the fixes.
* Hold repair pads only ends that miss its margin (a hook of the router, see
  ``tools/README.rst``); in release 1.2 half the tile's and two thirds of the
  top's hold buffers were surplus on the finished layout.
* Each chain is ordered again after the clock tree, leaf by leaf, keeping its
  flops, scan pins, lockup latch and the first and last flop of each part
  (``doc/floorplan.rst``, Scan). Hops between leaves: tile 1,291 to 212, top
  2,006 to 201.
* The macros' leaf buffers hang one level higher in the tile's tree, so the
  macros are clocked about 10 ps ahead of the registers that write them
  instead of 10 to 18 ps after.
* Hold repair alone may use the kit's LVT delay cells HB1xp67 to HB4xp67.
* The hold margin of each stage follows from how far that stage's wires read
  a hold path from the extracted layout (``doc/floorplan.rst``, Hold
  margins): tile 8, 7 and 10 ps at the clock tree, routing and ECO; top -6,
  -21 and 8 ps, so the top repairs most of its hold on extracted wires, with a
  second ECO round.
* The routed tile fell to 47.3% with the old outline, below the 47.5% to
  48.5% of the target, so the outline was derived again at 48% with the
  growth that the routed tile now shows (20%): tile 94.608 x 172.800 um, block
  412.416 x 400.320 um. The die-area goals stay as they were.
* The scan shift runs the finished netlists (``make scan-shift``), since the
  chains change after placement.
* The integration notes say that the kit gives one parasitic set, so the slow
  and fast SPEF are one extraction under two names, and what a chip-level run
  should assume about them.
* A review of the clock and scan change against the requirements and the
  specification (RH-1 to RH-9 in ``doc/design_review.rst``) led to the walk
  checks of the reorder, ``scan_en`` left as the placement buffered it, and
  the LVT delay cells only.


Hold buffers by class
---------------------

``make hold-causes`` on release 1.2's layout (``runs/hold-causes.rst``) and on
this layout, fast corner, functional SDC with ``scan_en`` free. Surplus counts
the buffers that the worst path through them could give up and keep 10 ps.

=====  ===================================  =========  =========  ===============================================
level  class                                1.2        1.3        what was done
=====  ===================================  =========  =========  ===============================================
tile   scan hops within a clock-gate group  131        35         order by leaf; missed ends only
tile   scan hops across groups or trees     1,211      91         order by leaf (212 hops between leaves left)
tile   port inputs                          432        164        one delay cell a port where a chain stood
tile   macro inputs                         594        66         macro leaves one level higher
tile   register inputs                      419        16         missed ends only
tile   all (surplus at 10 ps)               2,787      372 (8)    at most 1,393 wanted
                                            (1,321)
top    scan hops within a clock-gate group  64         2          order by leaf; missed ends only
top    scan hops across groups or trees     3,353      89         order by leaf (201 hops between leaves left)
top    port inputs                          861        337        repaired on extracted wires, delay cells
top    port outputs                         458        0          margins from the estimates' errors
top    top-to-tile hops                     1,040      5          no repair on global-route wires
top    register inputs                      1,963      142        missed ends only, extracted wires
top    all (surplus at 10 ps)               7,739      575 (32)   at most 3,869 wanted
                                            (5,059)
=====  ===================================  =========  =========  ===============================================

In release 1.3 the tile's macro inputs are clocked a median 9.8 ps before
their launching registers (9.9 ps after them in 1.2); the 66 buffers left
there serve 57 macro pins, 60 of them on write data, whose paths had a median
of +1.6 ps and at worst -8.5 ps without them. The top's port inputs remain
the largest class: the derates on the clock path that the stream registers
do not share with the reference register (below) leave each input short of
hold without its delay cell. The five top-to-tile buffers left were inserted
by the ECO on results and scan paths that the extracted wires read below its
8 ps margin.


Judged before routing
---------------------

Each change was judged at the clock tree and global route before detailed
routing, from the stage logs of the working build:

=====  =====================  =========  =========  ==============================
level  stage                  inserted   inserted   slack in 1.3 (flow's timer,
                              in 1.2     in 1.3     setup and hold, ps)
=====  =====================  =========  =========  ==============================
tile   clock tree             1,587      259        +0.3, +2.4 (placement wires)
tile   routing                615        35         +4.9, +4.5 (extracted)
tile   ECO                    609        91         +4.9, +10.1
top    clock tree             2,928      333        +1.0, -5.3 (placement wires)
top    routing                3,823      37         +19.9, -9.3 (extracted)
top    ECO                    1,284      205        +13.4, +8.1 after two rounds
=====  =====================  =========  =========  ==============================

The top's slack before its ECO reads negative hold by design: its margins
before the ECO are -6 and -21 ps, and the ECO repairs the rest on extracted
wires.


Development runs
----------------

The runs on the way to the release, each from the stage that had changed
(rows of ``runs/README.rst``):

* hold-tile-1. The first reorder took each chain's leaves in nearest-neighbour
  order from its scan input. The chains then ended far from their scan
  outputs, and the clock tree stage read -66.5 ps of setup on
  ``scan_out[0]``, whose budget leaves 150 ps inside the tile. Ending each
  chain on its flop nearest to the scan output, in a leaf of its own, gave
  +0.6 ps at that stage, 434 hold buffers and sign-off's +4.0 ps setup and
  +6.5 ps hold, but the routed tile was at 47.3% with the old outline.
* hold-tile-2. The outline derived again at 48% (core 92.448 um) gave 47.7%
  and 376 hold buffers, but setup fell to +1.2 ps on ``scan_in[2]`` into the
  chain's new first flop, ``u_update.k1[2]``, which sits under a clock gate
  with one buffer below it; in that setup path its clock came 31 ps before
  the reference register's.
* hold-tile-3. Each part now keeps its first and last flop as stitched, whose
  port paths had been closed with them: +11.0 ps setup, +9.9 ps hold, 369
  hold buffers.
* hold-top-1. The top on that tile: 1,103 hold buffers, but +0.5 ps of setup
  on the stream inputs, whose hold cells the ECO added after its setup repair.
* hold-top-2. A second ECO round, which takes out hold cells that setup misses
  can spare and repairs setup again: +1.4 ps setup, +7.6 ps hold, 1,177 hold
  buffers.
* hold-review. After the review: ``scan_en`` as the placement buffered it
  (the reorder had tied every SE pin to the port net, which left the
  placement's ``scan_en`` buffers without loads), the LVT delay cells only,
  and the walk
  checks. Tile +5.6 and +9.9 ps with 372 hold buffers; top +11.1 and +8.1 ps
  with 575. This is the released layout.


Before and after
----------------

Release 1.2 from its release run; release 1.3 from the record run of the same
layout (record-1.3, whole sign-off of each level with ``--record``), with
utilization, SLVT share and routed cells from ``make check-targets`` and
``make flow-cells``. Power, IR drop and every figure through a macro rest on
the typical-only fakeram views and are estimates.

================================  ===================  ===================
figure                            release 1.2          release 1.3
================================  ===================  ===================
tile hold buffers                 2,787                372
top hold buffers                  7,739                575
tile routed cells                 13,428               10,955
top routed cells                  22,107               14,849
tile cell area                    1,939.0 um2          1,728.6 um2
top cell area                     2,894.9 um2          2,301.1 um2
tile outline                      95.472 x 172.800 um  94.608 x 172.800 um
block outline                     415.872 x 400.320    412.416 x 400.320
tile utilization (routed)         48.5%                47.6%
tile SLVT share                   18.6%                20.9%
top SLVT share                    7.7%                 14.1%
tile power, workload, TT          47.68 mW             47.58 mW
block power, workload, TT         383.44 mW            382.57 mW
tile power without macros         3.30 mW              3.20 mW
tile IR drop                      0.56%                0.56%
top IR drop                       0.79%                0.79%
tile wire length                  107,438 um           100,608 um
top wire length                   421,795 um           393,562 um
================================  ===================  ===================

Worst slacks, sign-off's timer, in ps:

=====  =====  ======  ============  ============  ============  ============
level  mode   corner  setup 1.2     setup 1.3     hold 1.2      hold 1.3
=====  =====  ======  ============  ============  ============  ============
tile   func   SS      +5.3          +5.6          +27.4         +23.2
tile   func   TT      +49.6         +50.7         +16.4         +15.4
tile   func   FF      +70.7         +72.9         +9.7          +9.9
tile   shift  SS      +5,825.3      +5,825.6      +27.4         +23.2
tile   shift  TT      +5,869.6      +5,870.7      +16.4         +15.4
tile   shift  FF      +5,890.7      +5,892.9      +9.7          +9.9
top    func   SS      +20.9         +11.1         +12.3         +19.5
top    func   TT      +77.5         +74.5         +11.1         +14.3
top    func   FF      +106.7        +103.2        +8.6          +8.1
top    shift  SS      +453.8        +403.5        +12.3         +19.5
top    shift  TT      +468.8        +433.8        +11.1         +14.3
top    shift  FF      +474.3        +447.5        +8.6          +8.1
=====  =====  ======  ============  ============  ============  ============

Flat hierarchy with the hand-off SDC (``make flat-timing``), in ps:

=====  ======  ============  ============  ============  ============
mode   corner  setup 1.2     setup 1.3     hold 1.2      hold 1.3
=====  ======  ============  ============  ============  ============
func   slow    +4.0          +13.5         +10.9         +15.2
func   fast    +108.2        +106.3        +7.2          +8.1
shift  slow    +435.3        +381.0        +6.1          +4.7
shift  fast    +464.3        +435.9        +3.8          +0.9
=====  ======  ============  ============  ============  ============

The same layout at 1.0 ns (``make grade-timing``): tile +5.6 ps setup and
+9.9 ps hold, top +102.1 ps and +8.1 ps, every timing group passing.

Figures below release 1.2's, with the path and the reason:

* Top setup at SS, +11.1 ps (+20.9): ``s_axis_tdata[43]`` to
  ``u_loader.port_data[43]``, and the TT and FF figures, +74.5 and +103.2 ps,
  on ``m_axis_tready`` to ``u_result.done``. The stream inputs count their
  650 ps from the SDC's reference register, ``u_energy.signs[120]``, which
  shares only the first levels of the tree with the stream registers behind
  ``u_loader.u_port_gate``. Both sit at the same mean arrival (393.6 and
  390.9 ps at SS, 232.9 and 228.8 ps at FF), but the 5% derates act on the
  unshared clock path: setup at SS sees the reference late and the register
  early (421.5 against 363.1 ps), hold at FF the other way round (217.4
  against 244.0 ps). With the 0 ps minimum input delay each input then needs
  a delay cell at FF that costs about 1.8 times its delay at SS. Release 1.2's
  worst setup was on the same paths; there the repairs before routing had
  padded them and two later setup repairs had sized around the padding, here
  the ECO pads them last and its second round gives back part of the setup.
  Planning the stream registers' clock earlier, which the 50 ps rule would
  allow (sign-off reads every port register within 18.5 ps of its mean),
  would not widen this window: their clock path scales between the corners
  as the delay cells do, so each picosecond gained for hold at FF costs about
  as much setup at SS as a delay cell of that size.
* Top hold at FF, +8.1 ps (+8.6): ``u_loader.g_entry[1].data[41]`` to
  ``u_loader.g_entry[0].data[49]``, a scan hop between two clock gates that
  the ECO repaired to its 8 ps margin and no further.
* Top shift-mode setup figure, +403.5 ps (+453.8): ``rst_n`` into
  ``u_core_reset.sync_rst_n`` under its 500 ps max-delay bound, through four
  buffers (112 ps) in the narrower strip. The scan paths themselves have
  4.70 ns.
* Tile hold at SS and TT, +23.2 and +15.4 ps (+27.4 and +16.4):
  ``u_ctrl.perf_latency[0]`` to ``u_update.k2[11]``, a scan hop that carries
  no padding beyond the missed ends' margin; hold at FF, which binds, is
  +9.9 ps.
* Flat hold in the shift mode, +4.7 ps slow and +0.9 ps fast (+6.1 and
  +3.8): ``s_axis_tdata[128]`` to ``u_loader.port_data[128]``, the same
  stream inputs, timed from the hand-off SDC's shift-mode reference register
  ``u_sched.cycle[4]`` with the derate spread above.
* Flat setup at the fast corner and in the shift mode: the same reset and
  stream paths as above.
* The tile's SLVT share rose to 20.9% and the top's to 14.1%, within the 32%
  bound: the top has 2,097 SLVT cells against 1,702, from the setup repair of
  the stream inputs after their delay cells.


Targets
-------

================================  ====================  =====================
target                            wanted                release 1.3
================================  ====================  =====================
hold buffers, tile                at most 1,393         372
hold buffers, top                 at most 3,869         575
power, tile (TT, workload)        below 47.68 mW        47.58 mW (estimate)
power, block (TT, workload)       below 383.44 mW       382.57 mW (estimate)
routed cells                      lower at both levels  10,955 and 14,849
tile utilization, routed          47.5% to 48.5%        47.6%
worst setup and hold              positive everywhere   yes, lowest flat hold
                                                        +0.9 ps (shift, fast)
1.0 ns                            times clean           grade-timing passes
================================  ====================  =====================

The power figures fall by little, because the macros draw 44.4 of the tile's
47.6 mW; without them the tile's logic, clock and leakage fell from 3.30 to
3.20 mW.


Layout pictures
---------------

``doc/images/sbe_engine_finish.png`` and ``doc/images/sbe_tile_finish.png``,
drawn by ``make pictures`` from the finished DEF files of this layout.


DRC
---

The release run drew 36 of the tile's 180 windows and 345 of the top's 1,722,
with no judged marker at either level (18,684 and 218,050 markers in the rule
classes that stock blocks also break, which sign-off does not judge). More
draws ran on the release's clean-clone build (``signoff run ... --only drc
--seed N -j 6``), and ``scripts/drc_windows.py`` counted the distinct windows:

=========  =====================  ===============  ==============  ======
level      draw                   windows (new)    total so far    time
=========  =====================  ===============  ==============  ======
tile       release run            36 (36)          36              425 s
tile       seed 101               35 (12)          48              259 s
tile       seed 102               36 (10)          58              274 s
tile       seed 103               34 (6)           64              259 s
tile       seed 104               36 (8)           72              298 s
top        release run            345 (345)        345             1,500 s
top        seed 101               344 (200)        545             2,137 s
top        seed 102               345 (149)        694             2,197 s
=========  =====================  ===============  ==============  ======

Every draw passed with no judged marker. The delay cells, which the platform
bars, were the reason for the draws: all 489 HB cells of the tile (367 hold
cells, and 122 port and repair buffers that the hold repair sized to a delay
cell) lie inside windows that these draws checked, and 587 of the top's 601
(557 and 44), counted by placing each cell's origin in the drawn windows'
boxes. The GDS sums of the draws' build are those of the
hand-off below.


Hand-off
--------

``make signoff`` ended with ``make handoff`` and ``make check-handoff``,
which loaded each hand-off SDC in a fresh timing session and gave the routed
slacks again (8 of 8 compared). ``COMMIT`` holds f03a1e0. As the integration
notes say, the slow and fast SPEF of each level are one extraction under two
names, and their sums are equal.

``build/handoff/sbe_tile/MD5SUMS``::

    a88a386d16c790b79d83980cbc412d0d  COMMIT
    8b99f2f224432c23de9ddf91a2a557f6  sbe_tile.gds
    05f4c33fc51bfac2a412cdec8c159daa  sbe_tile.lef
    b81c838bd178d3c26e11872326a078a9  sbe_tile.v
    cd1b9bc9339edef3cae502ff46f6bce9  sbe_tile_fast.lib
    6477ea511bfc44f1fc2ce16bc3763d19  sbe_tile_fast.spef
    16cd8810363cd222c78bf19520c4d430  sbe_tile_func_fast.sdc
    fdac34055fd9acf5b4fbc69b82696679  sbe_tile_func_slow.sdc
    3f866237ef68e464feeb9433cb056d46  sbe_tile_shift_fast.sdc
    a23a1ac855199f33e7b5194e238a7ef5  sbe_tile_shift_slow.sdc
    6f9f5c98799139809e52f3e2084d37be  sbe_tile_slow.lib
    6477ea511bfc44f1fc2ce16bc3763d19  sbe_tile_slow.spef
    af66399d1753580c8f4676fdeb8fb03a  sbe_tile_typical.lib

``build/handoff/sbe_engine/MD5SUMS``::

    a88a386d16c790b79d83980cbc412d0d  COMMIT
    925e601489f04b2fe30b7eeed7f4a7a0  sbe_engine.gds
    0d126030b9e3e4db6fb0e057bdfc4bea  sbe_engine.lef
    ad8498b27f1d2bd3ab172f2361fa18d4  sbe_engine.v
    cd203fee435d0151018072bf85133050  sbe_engine_fast.lib
    bc1647eb6ed7cc40122e9089903fb22a  sbe_engine_fast.spef
    6a9c5cbdd324e859d91b03df45adf150  sbe_engine_func_fast.sdc
    79ff3b294408415a59ed4fbc336b1ffa  sbe_engine_func_slow.sdc
    d5c798368799d4806153378d0cf99a26  sbe_engine_shift_fast.sdc
    33867104e7d5bbd3b3624adf4838861c  sbe_engine_shift_slow.sdc
    fc1c45aa8034f717ebf6ef3f80036e02  sbe_engine_slow.lib
    bc1647eb6ed7cc40122e9089903fb22a  sbe_engine_slow.spef
    e42d764cfd0d979a85c68e97f6075ad6  sbe_engine_typical.lib


Checks seen to fail
-------------------

* The reorder's walk check: a scratch run on the tile's clock tree database
  fed one scan input through an inverter and called the reorder, which
  stopped with ``scan chain 0: the walk from scan_in ends at
  u_update.k2[7]$_SDFF_PP0_, which does not drive scan_out[0]``.
* ``scripts/hold_causes.py``: see ``runs/hold-causes.rst``.


Skipped or estimated
--------------------

* Power, IR drop and every path through a macro rest on the typical-only
  fakeram views and are estimates; the top's power and drop see the tiles
  through their views, and the drop takes the macro power at 1 GHz.
* The slack without the hold buffers in the cause tables counts the buffers'
  cell delay only; the wire stays.
* The cause tables read the functional SDC with ``scan_en`` free, as the
  repair does; the shift mode's SDC was not tabled.
* The delay cells' pin access rests on the router (no marker left in either
  level) and on the DRC windows that sign-off drew, not on every window.
* Six mutants stay not shown, as in release 1.2 (``runs/mutant-proofs.rst``);
  no proof was run again.
