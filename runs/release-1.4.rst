Release 1.4
===========

Release 1.4 is commit 6a9fb46. It tests each reset against each port on the
bench, runs the START-commit reset case of RS-2, and fixes the one defect that
the new bench parts found as a functional ECO on release 1.3's routed top. The
tile and the frozen top are release 1.3's (f03a1e0), rebuilt by the same
scripts. A fresh clone of 6a9fb46, with an empty build folder, ran

::

    make signoff THREADS=14 SIGNOFF_FLAGS=--release

which built both levels from the sources to GDS, applied the ECO to the
finished top, signed off the tile, the frozen top and the ECO with the
release bars, ran the project's own checks and built the hand-off views from
the ECO's layout. make exited 0 after 68 minutes (4,078 s). The thread count is pinned at 14, the count of every
run of release 1.3's layout. The release is named by its commit only; the
repository holds no tag.

::

    signoff run signoff/sbe_tile.toml -j 14 --release
    SIGNOFF PASS sbe_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run signoff/sbe_engine.toml -j 14 --release
    SIGNOFF PASS sbe_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff run signoff/sbe_engine_eco.toml -j 14 --release
    SIGNOFF PASS sbe_engine_eco: 31 passed; not applicable: antenna, rebuilt, faults

All three reports carry ``"release": true`` and nothing in ``not_run``, and
``tb/pending`` is empty. The goals check passed everywhere (the outline goals,
``period_ns`` at most 0.909, and the ECO's five goals on its reach), and the
record check passed on every figure of ``runs/signoff.csv`` (16 at the tile,
17 at the top and at the ECO), which record-1.3 and record-eco had written.
The frozen check of the ECO passed against release 1.3's finished DEF with the
four exceptions of its table. The clean clone rebuilt release 1.3's tile and
top exactly: the finished DEF and GDS of both have the sums of release 1.3's
clean clone. The own checks passed after sign-off, on the ECO's layout where
a check reads the top::

    SCAN SHIFT PASS: 4 chains, 1064 shift cycles
    SCAN SHIFT PASS: 6 chains, 8400 shift cycles
    RESET X PASS: case both, 246 checks, 21208 gated edges in reset   (RTL and ECO RTL)
    frame count: 65600 frames, 65600 steps, count 64 at the end, 0 errors
    check_targets: all targets met   (tile, and the top's 6_patch)
    memory list: 5 lists and 125 netlists checked
    flat timing: all four mode and corner sessions pass
    hand-off sdc: PASS


The reset table
---------------

The specification's Verification section has one table with a row for each
reset (core, fabric, both) and a column for each interface (stream input,
stream output, AHB port, ``irq_done``, START handshake). Every cell names the
bench part that asserts the reset in mid-traffic and the part that makes an
access in the first cycle after it, with its check count. The ``resets`` and
``reset_edges`` runs were split into named parts, with every existing check
kept. The new parts were written from the interface text by engineers who had
not written the RTL:

============================  ===============  ======  ====================================
part                          run              checks  what it does and found
============================  ===============  ======  ====================================
``core_reset_first_cycle``    resets           34      every port used in the first cycle
                                                       after ``rst_n`` rises: a null frame,
                                                       a ready sink, START and a STATUS
                                                       read; passes
``fabric_reset_stream``       resets           17      a frame streamed through
                                                       ``hresetn``, one beat offered in the
                                                       first core cycle after it; every beat
                                                       is taken in the cycle of a run with
                                                       no reset; passes
``fabric_reset_packet``       resets           19      a packet across two fabric resets,
                                                       ``irq_done`` rising in one; passes
``fabric_reset_first_start``  resets           36      START as the first transfer after
                                                       ``hresetn``, then behind settings
                                                       written from the first cycle; passes
``both_resets_packet``        reset_edges      27      both resets in a waiting packet,
                                                       ``hresetn`` released first; one check
                                                       fails on release 1.3 (below)
``both_resets_load``          reset_edges      33      both resets in a frame, with
                                                       ``irq_done`` high and START in
                                                       flight, released together; passes
``fabric_reset_commit``       reset_edges      323     RS-2 (below); passes
``core_reset_commit``         reset_edges      516     the same sweep with ``rst_n``;
                                                       passes
``stream_pacing``             interface_cases  18      the cycles in which beats are taken;
                                                       the check of the old text failed
                                                       because the text was wrong (RR-2),
                                                       and the part checks the new table
============================  ===============  ======  ====================================

All twelve runs take about 18 s under sign-off's simulator (``reset_edges``
2.7 s with its 939 checks in the ECO's bench, 938 in the frozen top's).


RS-2 on the bench
-----------------

``fabric_reset_commit`` finds the commit edge C with a START that no reset
disturbs (``s_axis_tready`` falls after it, and RUN_CYCLES counts from it),
then asserts ``hresetn`` in the middle of each core cycle from the START write
(C-6) to C+3, once with the header of a coupling frame taken before C and once
with it taken on C. Each trial checks the outcome, the stream, the beat,
START_REFUSED, FRAMES, DONE, BUSY and ``irq_done``, then writes STEPS in the
first fabric cycle after ``hresetn`` rises, and the part ends with a full
problem of S = 3 against the model.

==========  ===========  =================  ===========================  =============  ======
offset      beat         start              beat                         START_REFUSED  FRAMES
==========  ===========  =================  ===========================  =============  ======
C-6 to C-3  before C     none               written at once              0              +1
C-6 to C-3  on C         dropped            written at once              0              +1
C-2         before C     refused at C       written at once              0              +1
C-2         on C         ran                held to the third result      0              +1
                                            beat, then written
C-1 to C+3  before C     refused at C       written at once              0              +1
C-1 to C+3  on C         ran                held, then written           0              +1
==========  ===========  =================  ===========================  =============  ======

A start refused at C leaves no trace after the reset, since the fabric reset
clears START_REFUSED; the interface now says so. Every run matched the model
with the values written before START, and the stream never stalled. The reset
of C-3 dropped the start and that of C-2 let it run, which is the edge that
the interface now names. ``core_reset_commit`` makes the same sweep with
``rst_n``: the start is abandoned or its run cut, no packet comes out,
START_REFUSED stays 0, the loader drops up to the next TLAST, and the run after
each trial matches the model.


The defect and the ECO
----------------------

``both_resets_packet`` asserts both resets together, releases ``hresetn``
first and writes START as the first transfer, with a STATUS read after it::

    FAIL both resets: START as the first transfer after hresetn, core in reset,
    refused (STATUS 0x009)

The interface asks for 0x024 (CORE_RESET and START_REFUSED). The fabric reset
cleared the two-flop synchronizer that carries the core-in-reset level into
the fabric, so for two fabric cycles after ``hresetn`` the fabric took the
core to be running, and the START entered a handshake that the core, still in
reset, never answered. The fix takes the fabric reset out of those two flops
(``RESET_MASK`` of ``sbe_sync``), so that they keep sampling through it; the
interface says that CORE_RESET is valid from the first transfer after
``hresetn``. One reviewer read the requirements, the specification and the
change, found no fault in the RTL change and six in the text, all fixed
(RR-8 to RR-14 in ``doc/design_review.rst``).

Release 1.3's RTL and scripts stay as they are, and make rebuilds its
database. ``eco/core_reset_level.patch`` holds the RTL change and the check,
and make applies it to a copy of ``rtl/`` and ``tb/`` (``build/eco/src``),
synthesizes the copy, and runs stage ``6_patch`` (``flow/lib/patch.tcl``) on
the finished top. The stage copies the cones of the registers that
``eco/core_reset_level.registers`` lists from the new netlist
(``scripts/eco_cones.py``), taps the nearest existing copy of each leaf signal,
places the new cell in fill taken out beside it, routes the changed nets and
fills again. ``signoff/sbe_engine_eco.toml`` signs the result off with the
top's limits, a ``[frozen]`` table against release 1.3's finished DEF and
goals on the ECO's reach.

================================  ================================  ==========
item                              change                            goal
================================  ================================  ==========
cells added                       1: INVx1 for ``sync_out[5]``      at most 1
cells removed                     2: the AND2 and NOR2 of the old   at most 2
                                  cones (``_12157_``, ``_12040_``)
cells moved or resized            0                                 0
nets routed again                 7                                 at most 7
``stage1[5]`` D                   the existing buffered copy of     --
                                  ``~core_rst_n`` (``net2653``)
fill taken out and put back       3 cells                           --
router markers                    0                                 --
================================  ================================  ==========

Worst slacks, sign-off's timing of the top at 0.909 ns:

======================  =============  =============
figure                  release 1.3    ECO
======================  =============  =============
setup, SS               +11.069 ps     +11.069 ps
hold, FF                +8.085 ps      +8.085 ps
``stage1[5]`` D setup   --             +617.9 ps (the stage's timer)
``sync_out[5]`` D hold  +19.0 ps       +15.3 ps (the stage's timer)
======================  =============  =============

Two first tries of the stage were left behind. Copying the cone as
synthesized put a chain of four inverters across 90 um for ``stage1[5]``, and
the first folding of that chain tapped the reset synchronizer's own output,
whose new stub cost the ``rst_n`` paths to ``m_axis_tvalid`` 28 ps of setup
(-28.3 ps). Buffer and inverter chains are now folded, and a leaf taps the
nearest copy of its signal through buffers and inverter pairs.


The stream inputs in the shift mode
-----------------------------------

The path ``s_axis_tdata[128]`` to ``u_loader.port_data[128]`` is not live while
shifting: the port registers are scan flops on chain 4, which capture their
scan input with ``scan_en`` high, and the timer keeps the ``D`` check through
the cell's unconditional hold arc. The two modes name different reference
registers because the hand-off writer's shift session, with the clock gates'
test enable held at 1, passes no rising edge through a clock gate, so its mean
arrival counts only the 56 registers outside clock gates (224.8 ps against
232.9 ps at the fast corner). ``doc/integration.rst`` (Scan) gives the
details. No margin was widened, and the functional margins are as before.


Records
-------

The floorplan notes now say what a negative hold margin means against the
8 ps of uncertainty that every check carries, and the ``[[inserted]]`` reasons
of both configurations name the reorder after the clock tree.


Figures against release 1.3
---------------------------

Every layout, timing and power figure of the tile is release 1.3's. At the top
only these moved:

=====================================  ==============  ==============
figure                                 release 1.3     release 1.4
=====================================  ==============  ==============
routed cells of the top                14,849          14,848
routed logic cells of the block        102,489         102,488
SLVT cells of the top                  2,097 (14.1%)   2,096 (14.1%)
cell area of the top (um2)             2,301.15        2,301.02
wire length of the top (um)            393,562         393,560
synthesized cells (sign-off's count)   8,529           8,565, the
                                                       patched RTL's
                                                       own synthesis
checks of the twelve bench runs        1,495           2,517 (frozen
                                                       top), 2,518
                                                       (ECO)
=====================================  ==============  ==============

Setup and hold of every level, mode and corner, the flat timing of the
hierarchy (+13.5 and +15.2 ps functional at the slow corner, +106.3 and
+8.1 ps at the fast one, +381.0 and +4.7 ps in the shift mode at the slow
corner, +435.9 and +0.9 ps at the fast one), the workload power (47.58 and
382.57 mW, estimates), the IR drop (top 0.74% on VDD and 0.79% on VSS,
estimates), the hold buffers (372 and 575) and coverage (100% of lines and
branches at the top) are as in release 1.3. ``make grade-timing``'s command
on the ECO at a core period of 1,000 ps (``signoff run
signoff/sbe_engine_eco.toml --only timing``) gives +102.1 ps of setup and
+8.1 ps of hold, as on release 1.3's top.


Mutants
-------

The mutants were drawn again with the new bench. The top's draw keeps its
three survivors of release 1.3 (11, 29 and 32, each in one tile), with 27 of
30 and 20 of 20 caught on the frozen top and on the ECO; the tile keeps its survivors 12, 15 and 27 (27 of 30 and 20 of 20). The new
parts kill none of release 1.3's survivors.


Hand-off
--------

The hand-off views come from the tile's ``5_finish`` and the top's
``6_patch``. The tile's sums equal release 1.3's for every file (GDS, LEF,
three Liberty views, netlist, two SPEF and four SDC); only ``COMMIT`` differs.
At the top the LEF and the four SDC files keep release 1.3's sums, since the
ECO moves neither a pin nor the reference registers, and the GDS, netlist,
Liberty views and SPEF are new::

    5b30108c33c4d5ea51feb5afacdeb743  sbe_engine.gds
    0d126030b9e3e4db6fb0e057bdfc4bea  sbe_engine.lef
    44cfe6409f51066478fd67b2d9596622  sbe_engine.v
    cae74684dc94fbb346b161e8c813ad21  sbe_engine_fast.lib
    4916b2b389061cc20b70334fcbe34bdb  sbe_engine_fast.spef
    180b5ceea2fa33748c7c69aa975b573c  sbe_engine_slow.lib
    4916b2b389061cc20b70334fcbe34bdb  sbe_engine_slow.spef
    c945ca3710f5e99c18214abbb36f925d  sbe_engine_typical.lib
    b81c838bd178d3c26e11872326a078a9  sbe_tile.v
    af66399d1753580c8f4676fdeb8fb03a  sbe_tile_typical.lib


Skipped and estimated
---------------------

* DRC ran on the sample that sign-off draws (345 of the top's 1,722 windows,
  36 of the tile's 180), with no judged marker. Whether the drawn windows of
  the ECO's run hold the one new cell was not determined; the router left no
  marker on the changed nets, and no further seeds were drawn on the ECO.
* The six surviving mutants stay not shown; no proof was run again.
* RR-11, RR-12 and RR-14 are covered by text alone: no bench part writes
  CLEAR during a core reset, drives an ``rst_n`` pulse shorter than 5 ns or
  stops ``hclk`` through a fabric reset while the core is in reset.
* The ECO's figures were recorded by a ``--record`` run of the figure checks
  (record-eco), not of every check; the first whole run of the ECO
  configuration (eco-1) passed every check but frozen, whose table then named
  the four changes, and record.
* Power, IR drop and every figure that includes a macro rest on the
  typical-only fakeram views and are estimates, and the top sees the tiles
  only through their views.
