Release 1.2
===========

Release 1.2 is commit 34601f4. It keeps the RTL and the layout of release 1.1
(78d8c73) and extends what checks them: five bench parts for the interface
cases that had not been run, proofs tried on the surviving mutants, four more
DRC draws of the top, a count of the cells that the flow adds, and flat timing
with the hand-off SDC's reference registers. A fresh clone of 34601f4, with an
empty build folder, ran

::

    make signoff THREADS=14 SIGNOFF_FLAGS=--release

which built both levels from the sources to GDS, signed each off with the
release bars, ran the project's own checks and built the hand-off views. make
exited 0 after 42 minutes. The release is named by its commit only; the
repository holds no tag. CI (``.ci/run``, eight threads, empty HOME) passed
on a fresh clone of the same commit: 12 passed, 0 failed.

::

    signoff run signoff/sbe_tile.toml -j 14 --release
    SIGNOFF PASS sbe_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run signoff/sbe_engine.toml -j 14 --release
    SIGNOFF PASS sbe_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports carry ``"release": true`` and nothing in ``not_run``, and
``tb/pending`` is empty. The goals check passed on both levels (the outline
goals and ``period_ns`` at most 0.909), and the record check passed on every
figure of ``runs/signoff.csv`` (16 at the tile, 17 at the top), so each
recorded figure came out as in release 1.1. The own checks passed after
sign-off:

::

    SCAN SHIFT PASS: 4 chains, 1064 shift cycles
    SCAN SHIFT PASS: 6 chains, 8400 shift cycles
    RESET X PASS: case both, 246 checks, 21208 gated edges in reset
    frame count: 65600 frames, 65600 steps, count 64 at the end, 0 errors
    check_targets: all targets met
    memory list: 5 lists and 84 netlists checked
    hand-off sdc: PASS

No new check failed on the design, so no functional ECO was needed and the
RTL and layout are those of release 1.1. The GDS, netlist, LEF, Liberty, SPEF
and SDC sums of the hand-off equal release 1.1's at both levels. Only
``COMMIT`` differs.

The bench
---------

Five parts joined the ``+test=interface_cases`` run, which now ends with 792
checks (``runs/interface-cases.rst``). Each failed on a scratch mutant outside
the repository and passes on the design.

=======================  ===================================================
part                     case it closes
=======================  ===================================================
``start_race``           a first beat offered in each cycle around START's
                         arrival in the core domain
``held_coupling_row``    a coupling row held back while START is written
``packet_cut_beat1``     a result packet cut by a core reset after beat 1
``packet_cut_refill``    a result packet cut in the refill cycle after beat
                         0 and after beat 1
``last_beat_stall``      back-pressure on the first cycle of each beat,
                         which kills the top's control mutant 93
=======================  ===================================================

In its first form ``start_race`` failed at the one offset where the header is
taken on the clock edge at which START reaches the core. The design accepts
the start there and keeps the beat until the run ends, and the interface had
not said which way that edge goes. The interface now says so (a39df55) and
the RTL did not change. A review of that text against the requirements and
the specification (RS-1 to RS-4 in ``doc/design_review.rst``) made it name
the commit edge, from which RUN_CYCLES counts, and say when
``s_axis_tready`` falls. That wording came after the release commit and
changes no check. All twelve runs took 12.1 s in sign-off's simulator
(``rtl_simulation_s``), against a limit of 40 s.

Mutants
-------

The release run's draws caught 27 of 30 and 20 of 20 at the tile, and 27 of 30
and 20 of 20 at the top, where release 1.1 caught 19 of 20 in the control
draw. ``runs/mutant-proofs.rst`` gives the proofs.

=========  ======================  =======================================================
mutant     change                  verdict
=========  ======================  =======================================================
tile 12    reset value of local    not shown: different at the tile's ports under inputs
           buffer 0, bit 21        that the engine never drives, undecided at the engine
                                   (600 s)
tile 15    no reset of the pass    not shown, as 12, and undecided again with a longer
           counter                 search (1,917 s on 14 threads)
tile 27    reset value of receive  not shown, as 12
           block 5, bit 15
top 11     state capture bank      not shown, as 12, with the proof copies of the macro
           clocked every cycle     wrappers
top 29     ``field_valid`` of      not shown, as 11
           tile 3 held at 1
top 32     ``local_part`` of tile  not shown, as 11
           0 loaded every cycle
top 93     ``beat[1]`` held at 0   killed by ``interface_cases`` (``last_beat_stall``)
           in the refill branch
=========  ======================  =======================================================

The proof script answered "not equivalent" on two mutants that the bench
kills, one at each level, before its other answers were read. The six not
shown keep the reasons of ``runs/bench-2.rst`` and ``runs/tile-mutants.rst``,
which rest on reading the RTL and on random comparisons, not on a proof.
``make mutant-proofs`` exits 1 while they stay undecided, and it is not part
of CI.

DRC draws of the top
--------------------

Four more draws ran on the layout of release 1.1 (``signoff run
signoff/sbe_engine.toml --only drc --seed N -j 6``, two at a time), whose GDS
has the sum of both release runs (b3456f19fea4471387062bfaf45c6663).
``scripts/drc_windows.py`` counted the distinct windows from the clips that
each run keeps, starting with the release run's own draw:

===========  =======  ===========  ============  ==============  =======
draw         windows  new windows  total so far  judged markers  time
===========  =======  ===========  ============  ==============  =======
release run  345      345          345           0               1,382 s
seed 101     345      200          545           0               2,453 s
seed 102     345      150          695           0               2,537 s
seed 103     345      136          831           0               2,254 s
seed 104     345      110          941           0               2,296 s
===========  =======  ===========  ============  ==============  =======

So 941 of the top's 1,722 windows have been drawn, a lower bound since two
windows over an empty macro can share a box. No draw had a judged marker. Each
counted 222,000 to 230,000 markers in the 16 or 17 rule classes that stock
blocks also break, most of them in V2.M3.AUX.2, V4.M5.AUX.2, V7.M8.AUX.2 and
V5.M6.AUX.2, which sign-off does not judge. With the tile's ten
draws of release 1.1, 90 of its 180 windows are covered.

Flat timing
-----------

Flat timing now reads the hand-off SDC of each mode and corner (f34b813), so
its port budgets count from the same top registers as the chip's. Release 1.1
read the sign-off SDC, whose budgets count from the mean arrival of every
register, the tiles' own among them. Both runs timed the same layout:

==================  ===========================  ==========================
mode and corner     release 1.1, all registers   release 1.2, hand-off SDC
==================  ===========================  ==========================
functional, SS      +4.0 ps setup, +2.1 ps hold  +4.0 ps, +10.9 ps
functional, FF      +109.3 ps, +5.5 ps           +108.2 ps, +7.2 ps
shift, SS           +435.3 ps, +2.1 ps           +435.3 ps, +6.1 ps
shift, FF           +464.3 ps, +5.5 ps           +464.3 ps, +3.8 ps
==================  ===========================  ==========================

Cells added by the flow
-----------------------

``doc/integration.rst`` gives the cells that the flow adds to each level by
kind, from release 1.1's routed netlists, and ``make flow-cells`` reconciles
them with sign-off's counts. The top's 13,587 added cells are mostly hold
buffers (7,739) and repeaters of the wires to the tiles. The locked
``cells = 24000`` is the planned count, which sign-off compares with the
synthesized logic cells (8,519) and allows to reach 1.5 times. The routed
count (22,107) has no bar.

Hand-off
--------

::

    hand-off MD5SUMS of sbe_tile
    bfbd3c65b77545d7c0e12d5ac49920e7  COMMIT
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
    bfbd3c65b77545d7c0e12d5ac49920e7  COMMIT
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

* Six mutants stay not shown (above). Their proofs were undecided at the
  engine level, and at the tile level the tile's free inputs show them.
* DRC is judged on drawn windows only: 941 of the top's 1,722 and 90 of the
  tile's 180.
* The fakeram views are typical only, so every timing and power figure that
  involves a macro is an estimate, with a 10% derate on the macros.
* The block's power (383.4 mW) and IR drop (0.79%) see the tiles only through
  their runs and views, and are estimates. The macro power that the IR check
  takes is the locked limits' figure at 1 GHz, about 10% low at 1.1 GHz.
* The timing margins are those of release 1.1: the tile's scan inputs at
  +5.3 ps of setup, flat setup at +4.0 ps and flat hold at +3.8 ps in the
  shift mode at the fast corner.
