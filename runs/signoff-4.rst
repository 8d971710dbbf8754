Closure run: both levels with the outline goals
===============================================

A fresh clone of b69cd5d, with an empty build folder and an empty HOME, ran
``make signoff THREADS=8``. Against signoff-2 (ea17691) the run brings the
locked outline goals on ``die_area_um2``, the memory list in
``flow/setup.mk``, the bench parts ``start_before_last_frame`` and
``sr5_exact``, the routed size count in ``make check-targets``, and the last
steps of ``make signoff``: the memory-list check, the hand-off views with
their standalone SDC files and ``make check-handoff``. The RTL and the layout
scripts did not change. The run took about 57 minutes, 37 of them in the top's DRC.

::

    SIGNOFF PASS sbe_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sbe_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The goals check passed on both levels (tile 16,497.6 um2 against 16,498, the
block 166,482 against 166,482, each from its die), and the record check
passed on all of ``runs/signoff.csv`` (16 figures of the tile, 17 of the top).
Nothing was re-recorded.

Figures
-------

Every figure of the record is equal to signoff-2's, because the synthesized
netlists (9,196 and 8,452 cells) and the layouts are the same: the memory
list resolves to the same text, and the flow's stamps did not change.

======================================  =================  ==================
figure                                  sbe_tile           sbe_engine
======================================  =================  ==================
worst setup slack, SS                   +59.0 ps           +8.1 ps
worst hold slack (FF, any mode)         +8.2 ps            +6.6 ps
port registers from the mean (SS)       14.1 ps            23.6 ps (core_clk),
                                                           12.0 ps (fabric_clk)
mean clock arrival (SS, TT, FF)         166.4, 122.3,      core_clk 440.1,
                                        97.6 ps            324.2, 258.1 ps;
                                                           fabric_clk 493.6,
                                                           356.2, 275.6 ps
static IR drop, worst rail              0.52%              0.74%
power, workload run at TT               44.9 mW            360.6 mW
die                                     16,497.6 um2       166,482 um2
synthesized cells                       9,196              8,452
routed logic cells                      11,997             20,879 (116,855
                                                           in the block)
coverage, lines and branches            98.9%, 98.4%       100%, 100%
mutants, all and control                27 of 30, 20/20    27 of 30, 20/20
cycles per step, read-to-field          256, 5             256, 5
======================================  =================  ==================

The top's power and drop count the tiles only as their views state, and the
fakeram views are typical only, so those figures are estimates. The DRC deck
ran on 36 of the tile's 180 windows and on 345 of the top's 1,722. The
surviving mutants are the tile's 12, 15 and 27 (``tile-mutants.rst``) and the
top's 11, 29 and 32 (``bench-2.rst``), matched by their source lines. Both
runs of the tile's bench, ``workload`` and ``interface_cases`` (now with the
two new parts), passed in RTL and in the gate-level runs of both netlists.
``runs/margin.rst`` gives the slack by path group of this run.

Own checks
----------

=====================  ====================================================
check                  result
=====================  ====================================================
scan shift             tile: 4 chains of 523 and 524 flops, 0 wrong bits;
                       block: 6 chains (4,184 to 4,192 through the tiles,
                       1,588 and 1,589 at the top), 0 wrong
four-state reset       PASS in the cases core, fabric and both
frame count            65,600 frames, 65,600 one-bit steps, count 64
targets                tile SLVT 7.4%, utilization 47.8%, 11,997 cells and
                       9 macros; top SLVT 15.1%, 20,879 cells; block
                       116,855 cells, 17,142 taps, 72 SRAM macros; 8 ring
                       hops through buffers alone
flat timing            func +9.1 ps setup (slow), +9.0 ps hold (fast);
                       shift met, as in signoff-2
memory list            5 lists and 82 netlists and DEF files, PASS
hand-off SDC           8 of 8 equal to the routed slacks, PASS
=====================  ====================================================

The hand-off folders hold 12 files each. Their sums are printed at the end of
the run. The GDS files of this run still carried write time stamps, so their
sums differ from one build to the next; 85fc894 writes them without stamps.
