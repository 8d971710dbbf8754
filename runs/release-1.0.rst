Release 1.0
===========

The release candidate is 7122a4a. A fresh clone of it, with an empty build
folder and an empty HOME, ran

::

    make signoff THREADS=8 SIGNOFF_FLAGS=--release

which built both levels from the sources to GDS, signed each off with the
release bars, ran the project's own checks and built the hand-off views. The
run took about 57 minutes, most of it in the top's DRC, and make exited 0.
CI (``.ci/run``, four threads, empty HOME) passed on a fresh clone of the same
commit: 12 passed, 0 failed.

::

    signoff run signoff/sbe_tile.toml -j 8 --release
    SIGNOFF PASS sbe_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run signoff/sbe_engine.toml -j 8 --release
    SIGNOFF PASS sbe_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports carry ``"release": true`` and nothing in ``not_run``.
``signoff/pending`` and ``tb/pending`` are empty, so nothing was open. The
goals check passed on both levels, and the record check passed on all 33
figures of ``runs/signoff.csv``.

Main figures against signoff-2
------------------------------

Every figure equals signoff-2's (ea17691) and signoff-4's (b69cd5d). The
netlists and layouts are the same. Only the GDS files differ, by their write
time stamps, which 85fc894 left out.

======================================  =================  ==================
figure                                  sbe_tile           sbe_engine
======================================  =================  ==================
worst setup slack, SS                   +59.0 ps           +8.1 ps
worst hold slack (FF, any mode)         +8.2 ps            +6.6 ps
power, workload run at TT (estimate)    44.9 mW            360.6 mW
cell area (placed and routed)           1,819.7 um2        2,716.3 um2
die                                     16,497.6 um2       166,482 um2
synthesized cells                       9,196              8,452
routed logic cells                      11,997             20,879 (116,855
                                                           in the block)
SRAM macros                             9                  72 in the block
coverage, lines and branches            98.9%, 98.4%       100%, 100%
mutants, all and control                27 of 30, 20/20    27 of 30, 20/20
======================================  =================  ==================

Release deliverables
--------------------

The memory list. ``flow/setup.mk`` selects the fakeram views by query and
leaves fakeram_256x128 out. The run's own step printed::

    memory list: 5 lists and 82 netlists checked
    memory list: PASS

The 82 files are every netlist and DEF of both levels under the build folder,
synthesized and placed and routed.

The sustained workload. The bench's ``test=workload`` run prints the two
figures. On the RTL (``build/signoff/sbe_tile/bench/run.test=workload.log``
and ``build/signoff/sbe_engine/bench/run.test=workload.log``)::

    FIGURE read_to_field_cycles 5
    FIGURE cycles_per_step 256

The gate-level runs of both levels' sign-off, on the synthesized and on the
routed netlist, each with the seeds 1 to 3 and all-ones start values
(``build/signoff/LEVEL/gatesim/{synth,final}/run.test=workload.*.log``),
printed the same two lines in all 16 logs. The read-to-field latency is that
of 64 oscillators a tile.

Own checks
----------

=====================  ====================================================
check                  result
=====================  ====================================================
scan shift             tile: 4 chains, 1,064 shift cycles, 0 wrong bits;
                       block: 6 chains, 8,400 shift cycles, 0 wrong
four-state reset       PASS in the cases core, fabric and both
frame count            65,600 frames, 65,600 one-bit steps, 0 errors
targets                all met; block 116,855 cells, 17,142 taps, 72 SRAM
                       macros
flat timing            all four sessions pass: func +9.1 ps setup (slow),
                       +9.0 ps hold (fast)
memory list            PASS, as above
hand-off SDC           8 of 8 equal to the routed slacks, PASS
=====================  ====================================================

Hand-off
--------

``build/handoff/`` holds 13 files a level. ``COMMIT`` reads 7122a4a in both.

::

    hand-off MD5SUMS of sbe_tile
    9668c201e20424a5704fe62001b1235a  COMMIT
    1e4354aed4945b3926250e1974a83622  sbe_tile.gds
    b5c9be93228a0e2038e94ae71fa457e9  sbe_tile.lef
    c2bb5582ae12f32ae4cec074b4353661  sbe_tile.v
    78d7df64d73c9f60f87d6438a2c2512c  sbe_tile_fast.lib
    5c61c135f45f98d3bbe90f0f75391fb4  sbe_tile_fast.spef
    e7ded9d5175857521d21a91a3ce93228  sbe_tile_func_fast.sdc
    e7f5bc4c2cfc1878d455d01963751fa4  sbe_tile_func_slow.sdc
    8e3c161b63d09f143eec7b8d8bf554ce  sbe_tile_shift_fast.sdc
    36ff56d8f672d2832fac79194a3891c2  sbe_tile_shift_slow.sdc
    1ed8ce595f58e29d6563b4f2842b064c  sbe_tile_slow.lib
    5c61c135f45f98d3bbe90f0f75391fb4  sbe_tile_slow.spef
    7702da2c8de6ba0dadacd4adac043305  sbe_tile_typical.lib
    hand-off MD5SUMS of sbe_engine
    9668c201e20424a5704fe62001b1235a  COMMIT
    14f0d8a4674de5fbd4c0c068e96dda29  sbe_engine.gds
    c9b340ddfc12536be7ebbb7bcb5fab20  sbe_engine.lef
    4f8b64718bc226f16f617f544eb08718  sbe_engine.v
    c6fd91306a76e8a0d307ef89b04f0c5d  sbe_engine_fast.lib
    269a0ee6ee555d1b83b43a006bc4989f  sbe_engine_fast.spef
    3eeb24e791b5d4e0bd0d61c4e0b7726d  sbe_engine_func_fast.sdc
    46712112032747417af63595b4b7fe09  sbe_engine_func_slow.sdc
    97ff1e9c9a2580ca97bc622d277b5011  sbe_engine_shift_fast.sdc
    2cace814f3951499a06c32bb7244e246  sbe_engine_shift_slow.sdc
    9a58942f76c08ce6921de9606fff452f  sbe_engine_slow.lib
    269a0ee6ee555d1b83b43a006bc4989f  sbe_engine_slow.spef
    0fa357508cc68296292904bc1ef2d0b3  sbe_engine_typical.lib

The netlists, LEF, Liberty and SPEF files have the sums of signoff-4's. The
hand-off SDC files differ from signoff-4's by their ``set_units`` line, which
85fc894 added.

Skipped or estimated
--------------------

* The fakeram views are typical only, so every timing and power figure that
  involves a macro is an estimate, with a 10% derate on the macros.
* The block's power (360.6 mW) and IR drop (0.74%) see the tiles only through
  their Liberty views, and are estimates.
* DRC ran on the windows that sign-off draws: 36 of the tile's 180 and 345 of
  the top's 1,722. Markers of the rule classes that stock blocks break are not
  judged.
* The kit has no antenna rules and no LVS deck. Sign-off traced the GDS's
  metal and vias to the cells' pins, took the fakeram macros as their LEF pins
  and extracted no device.
* Three mutants survive at each level (the tile's 12, 15 and 27, the top's 11,
  29 and 32). They are shown unobservable by reasoning and random simulation
  (``tile-mutants.rst``, ``bench-2.rst``), not by a formal proof.
* Sign-off's rtl check of the tile is not a full proof: 429 of its 7,074
  compare points (the state macro's write data ``u_update.u_state_macro.u_macro/wd_in``
  and others) rest on 20,000 random cycles, as its note in the release run
  says. The check compares with ``scan_en`` = 0 and leaves the scan outputs
  out.
