Release 1.1
===========

Release 1.1 is commit 78d8c73, the 1.1 GHz speed grade: the core clock at
0.909 ns at the slow corner, everything else as in release 1.0. A fresh clone
of it, with an empty build folder, ran

::

    make signoff THREADS=14 SIGNOFF_FLAGS=--release

which built both levels from the sources to GDS, signed each off with the
release bars, ran the project's own checks and built the hand-off views. The
release is named by its commit only; the repository holds no tag. CI
(``.ci/run``, three threads, empty HOME) passed on a fresh clone of the same
commit: 12 passed, 0 failed.

::

    signoff run signoff/sbe_tile.toml -j 14 --release
    SIGNOFF PASS sbe_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run signoff/sbe_engine.toml -j 14 --release
    SIGNOFF PASS sbe_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports carry ``"release": true`` and nothing in ``not_run``.
``tb/pending`` is empty. The goals check passed on both levels (the outline
goals and ``period_ns`` at most 0.909), and the record check passed on every
figure of ``runs/signoff.csv`` (16 at the tile, 17 at the top). make exited
0 after the own checks and the hand-off. The run took about 46 minutes on 14
threads.

An earlier clean-clone run of 508e5e9 (release-1.1a), the same layout, gave
SIGNOFF PASS on the tile and every check of the top but the record, which
lacked the top's power figure: the figure-group record of 692a434 had left
the power check out. 78d8c73 records it, and changes nothing else.

Main figures against release 1.0
--------------------------------

Release 1.0 is 7122a4a at 1.0 ns. The 1.0 ns column of the same 1.1 layout is
the timing run grade-1000 (``make grade-timing`` on the layout of 2f6f64d,
sign-off's timing groups with the core period set to 1,000 ps).

==========================================  ================  ================  ================
figure                                      release 1.0       release 1.1       1.1 at 1.0 ns
==========================================  ================  ================  ================
core period                                 1.0 ns            0.909 ns          1.0 ns
tile setup, SS                              +59.0 ps          +5.3 ps           +5.3 ps
top setup, SS                               +8.1 ps           +20.9 ps          +111.9 ps
tile hold                                   +8.2 ps           +9.7 ps           +9.7 ps
top hold                                    +6.6 ps           +8.6 ps           +8.6 ps
flat timing, setup and hold                 +9.1, +9.0 ps     +4.0, +2.1 ps     not run
tile power, workload at TT (estimate)       44.9 mW           47.7 mW
block power (estimate)                      360.6 mW          383.4 mW
IR drop, tile and top (estimate)            0.52%, 0.74%      0.56%, 0.79%
synthesized cells, tile and top             9,196, 8,452      9,621, 8,523
routed logic cells, tile and top            11,997, 20,879    13,428, 22,107
SLVT share, tile and top                    7.4%, 15.1%       18.6%, 7.7%
tile utilization                            47.8%             48.5%
coverage, tile (lines, branches)            98.9%, 98.4%      98.9%, 98.4%
coverage, top                               100%, 100%        100%, 100%
mutants, all and control, tile              27/30, 20/20      27/30, 20/20
mutants, all and control, top               27/30, 20/20      27/30, 19/20
==========================================  ================  ================  ================

Why the main figures moved. Every slack moved with the period and the
changes of ``runs/grade-1.1.rst``. The tile keeps 270 ps inside its ports at
any period and 150 ps on its scan ports, so its worst path, a scan input into
the first flop of a chain, has the same +5.3 ps at both periods, and its
internal paths lost the 91 ps. The top's input paths gained from the result
stage's refill cycle, the control gate and the flow's view of the ports.
Synthesis at 0.909 ns built 425 more tile cells and upsized, and the repairs
used more SLVT cells in the tile and, with the don't-use list now set in the
ECO, fewer at the top, where the ECO of release 1.0 had placed 2,912 delay
cells. Power and IR drop follow the clock, and their macro share still takes
the limits' macro power at 1 GHz, so at 1.1 GHz they are about 10% low there.

The top at 0.909 ns by path group in the functional mode (ps,
``scripts/margin_table.py`` on the release run):

============================  ========  =======  ========  =======
group                         SS setup  SS hold  FF setup  FF hold
============================  ========  =======  ========  =======
register to register          +21.8     +37.2    +378.0    +15.2
inputs to registers           +20.9     +12.3    +109.7    +8.9
registers to outputs          +75.2     +102.2   +138.3    +48.9
crossings (max-delay bounds)  +453.8    --       +474.3    --
strip to tiles                +74.2     +119.4   +418.4    +56.7
tiles to strip                +195.5    +74.4    +460.4    +40.4
ring hops                     +507.7    +80.9    +677.7    +46.6
fold hops                     +197.3    +218.2   +471.0    +146.7
scan                          +23.2     +26.4    +106.7    +8.6
============================  ========  =======  ========  =======

In the shift mode, sign-off's worst setup (+453.8 ps) is the recovery of
``rst_n`` into its synchronizer under its 500 ps max-delay bound; the scan
group has +4,688.6 ps.

What changed in the RTL, and why
--------------------------------

* The result stage offers each beat after a refill cycle: a taken beat drops
  ``m_axis_tvalid`` for one cycle while the next beat loads, so the clock
  gate of the 256 data flops is enabled by registers. ``m_axis_tready`` into
  that gate missed 0.909 ns by 83.1 ps. A packet takes five cycles under a
  ready sink instead of three; the interface and the review (RG-1 to RG-6 of
  ``doc/design_review.rst``) give the timing.
* ``packet_sent``, a flop beside the port, ends the scheduler's busy, whose
  waveform is unchanged, and the fabric crossing takes the busy flop itself.
* The result unit's control flops, DONE and the interrupt sit on a clock gate
  of their own, so that they track the gated banks that set the mean arrival
  at both corners.

The locked bench passes unchanged: all 12 runs, on the RTL and on the
synthesized and routed netlists of both levels.

Release deliverables
--------------------

The memory list. ``flow/setup.mk`` selects the fakeram views by query and
leaves fakeram_256x128 out. The run's own step printed::

    memory list: 5 lists and 84 netlists checked
    memory list: PASS

The sustained workload. The ``test=workload`` runs of the bench on the RTL,
under sign-off's bench check of both levels, print::

    FIGURE read_to_field_cycles 5
    FIGURE cycles_per_step 256

Own checks
----------

=====================  ====================================================
check                  result
=====================  ====================================================
scan shift             tile: 4 chains of 523 and 524 flops, 0 wrong bits;
                       block: 6 chains (4,184 to 4,192 and 1,589 flops),
                       0 wrong
four-state reset       PASS in the cases core, fabric and both
frame count            65,600 frames, 65,600 one-bit steps, 0 errors
targets                all met; block 129,531 cells, 17,142 taps, 72 SRAM
                       macros; tile 48.5% utilization
flat timing            all four sessions pass: func +4.0 ps setup and +2.1
                       ps hold (slow), +5.5 ps hold (fast)
memory list            PASS
hand-off SDC           8 of 8 equal to the routed slacks, PASS; the files
                       carry ``core_clk`` at 909 ps
=====================  ====================================================

The mean clock arrivals that sign-off read, at SS, TT and FF: ``core_clk``
423.7, 311.5 and 248.1 ps and ``fabric_clk`` 485.9, 351.2 and 272.4 ps at
the top, ``core_clk`` 170.1, 125.4 and 100.5 ps in the tile.

DRC beyond the sample
---------------------

Sign-off's deck checks 36 of the tile's 180 windows of 10 um and 345 of the
top's 1,722, drawn at random; ``--seed`` draws others. The drc check alone,
``signoff run ... --only drc --seed N``, ran on the layout of this release
(built from 2f6f64d, the same GDS) with further seeds, two at a time:

======================  =======  ===========  ===========  ==============
tile draw               windows  new windows  seen so far  judged markers
======================  =======  ===========  ===========  ==============
release run (default)   36       36           36           0
seed 101                35       14           50           0
seed 102                36       9            59           0
seed 103                34       5            64           0
seed 104                36       8            72           0
seed 105                36       4            76           0
seed 106                36       8            84           0
seed 107                36       3            87           0
seed 108                36       2            89           0
seed 109                34       1            90           0
======================  =======  ===========  ===========  ==============

The tile's GDS of the release run and of the build that the seeds read have
the same sum (398649b1eeef8efc2bed597761d5f300). ``scripts/drc_windows.py``
counts the windows from the clips that each run keeps; two windows over an
empty fakeram macro can share a box, so a draw of 36 can show 34 or 35 and the
count of 90 distinct tile windows is a lower bound. Seed 110 was stopped
unfinished. The top was checked on the release run's own draw of 345 windows
only.

The draws overlap heavily, so nine further seeds reached 90 of the tile's
180 windows, not every one. No judged marker was found in any draw; the markers of the rule
classes that stock blocks also break are counted by sign-off and not judged.
Further top seeds were not run, because one top draw takes about 40 minutes
on eight threads (a seed started on three threads was stopped unfinished to
free the cores for this run). The tile seeds 101 to 106 also ran on the
layout of release 1.0, with no judged marker.

Hand-off
--------

``build/handoff/`` holds 13 files a level. ``COMMIT`` reads 78d8c73 in both,
and the SDC files carry ``core_clk`` at 909 ps. The GDS sums equal those of
the earlier run release-1.1a and of the build that the DRC seeds read.

::

    hand-off MD5SUMS of sbe_tile
    03977124a70a664e742ee5e21f9ffdd8  COMMIT
    398649b1eeef8efc2bed597761d5f300  sbe_tile.gds
    b5c9be93228a0e2038e94ae71fa457e9  sbe_tile.lef
    8fef90c3cd8a456bf94e564d337129dd  sbe_tile.v
    4938b88c63dd687f1c3f049288e87272  sbe_tile_fast.lib
    7101502a9d89744807d12ec22aeb766e  sbe_tile_fast.spef
    35a8c4f6172c0e03789168c06e13c025  sbe_tile_func_fast.sdc
    2211d0595b009cb7fb1193b5decc56d9  sbe_tile_func_slow.sdc
    b05dc82b1d638449ffdb90859b6317cb  sbe_tile_shift_fast.sdc
    48ccfd9c5e26faae1536399d996035c3  sbe_tile_shift_slow.sdc
    72ab44c8e53bc49373aeebb772fe115c  sbe_tile_slow.lib
    7101502a9d89744807d12ec22aeb766e  sbe_tile_slow.spef
    467f1edbc68ac19a5539d17eaac0b15c  sbe_tile_typical.lib
    hand-off MD5SUMS of sbe_engine
    03977124a70a664e742ee5e21f9ffdd8  COMMIT
    b3456f19fea4471387062bfaf45c6663  sbe_engine.gds
    8077165f20db43becd6462e3c3150fd3  sbe_engine.lef
    7201df1113d6abfd25dda506d34d228f  sbe_engine.v
    e5da1fb247dcd0d482a11b56a00661db  sbe_engine_fast.lib
    032816de3806e236b72c83cd171a96b0  sbe_engine_fast.spef
    ae745a651616073844982a2f1001a61e  sbe_engine_func_fast.sdc
    d400023164f5e4c4b69353ebd391e4da  sbe_engine_func_slow.sdc
    53331b1a1bbf7ec7b502899b71324033  sbe_engine_shift_fast.sdc
    27fce654d4c94626a4619d84a2bffac6  sbe_engine_shift_slow.sdc
    d358f1904aabca54b0cc6fca4b344815  sbe_engine_slow.lib
    032816de3806e236b72c83cd171a96b0  sbe_engine_slow.spef
    8239df714b099b1cc83d19fb23d2d7d2  sbe_engine_typical.lib

Skipped or estimated
--------------------

* The fakeram views are typical only, so every timing and power figure that
  involves a macro is an estimate, with a 10% derate on the macros.
* The block's power (383.4 mW) and IR drop (0.79%) see the tiles only through
  their runs and views, and are estimates. The macro power that the IR check
  takes is the locked limits' figure at 1 GHz, about 10% low at 1.1 GHz.
* DRC ran on the windows that sign-off draws and the further tile draws
  above; the kit has no antenna rules and no LVS deck.
* Sign-off's rtl check of the tile is not a full proof: 431 of its 7,074
  compare points (the state macro's write data
  ``u_update.u_state_macro.u_macro/wd_in`` and others) rest on 20,000 random
  cycles. The check compares with ``scan_en`` = 0 and leaves the scan
  outputs out.
* Three mutants of the full draw survive at each level (the tile's 12, 15
  and 27, the top's 11, 29 and 32), as in release 1.0, and the top's control
  draw leaves 93 (``u_result.beat[1]`` held at 0 in the refill branch). The
  bench is locked, so no test was added; 93 stands as a known weakness.
* The margins are thin in places: the tile's scan inputs (+5.3 ps of setup),
  the flat hold at the slow corner (+2.1 ps).
