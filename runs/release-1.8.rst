Release 1.8
===========

Release 1.8 adds a bench part that holds START_REFUSED through the writes
that must leave it set. The RTL, the constraints and both layouts are release
1.7's. The machine's build folder was empty at the start, so the working build
ran every level again from the sources (layout-1.8, 4 minutes on 10 threads),
and the finished files have release 1.7's sums::

    58b4f8f30b05589ad4ebdf19603283d4  build/sbe_engine/5_finish.def
    0f502385eb6154b194b1fb725c18f201  build/sbe_engine/5_finish.gds
    8b99f2f224432c23de9ddf91a2a557f6  build/sbe_tile/5_finish.gds

Release 1.8 is commit 9a0bfe3. A fresh clone of it, with an empty build
folder, ran

::

    make signoff THREADS=11 SIGNOFF_FLAGS=--release

which built both levels from the sources to GDS, signed off the tile and the
top with the release bars, ran the project's own checks, the top's floorplan
and scan check on its finished layout and built the hand-off views. make
exited 0 after 34 minutes (2,032 s), with CI (ci-1.8, 4 threads) running
beside it for its first 13. The thread count is pinned at 11. The release is
named by its commit only; the repository holds no tag.

::

    SIGNOFF PASS sbe_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sbe_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports carry ``"release": true`` and nothing in ``not_run``, and
``tb/pending`` is empty. The goals and the record passed. The clone's
finished top DEF and GDS and the tile's GDS have the sums above, and the
hand-off files have release 1.7's sums. The own checks passed after
sign-off::

    SCAN SHIFT PASS: 4 chains, 1064 shift cycles
    SCAN SHIFT PASS: 6 chains, 8400 shift cycles
    RESET X PASS: case both, 246 checks, 21114 gated edges in reset
    RESET X PASS: case power_up, 294 checks, 4092 gated edges in reset
    frame count: 65600 frames, 65600 steps, count 64 at the end, 0 errors
    frames reset: 500 trials, 0 with a bad read, 0 bad reads, 0 other errors, 20659 reads
    check_targets: all targets met   (tile and top)
    check_top_floorplan: all targets met   (finished top)
    flat timing: shift mode, fast corner: hold WNS +0.19 ps (every mode and corner passes)
    memory list: PASS
    hand-off sdc: PASS

CI ran in a fresh clone of 9a0bfe3 with an empty HOME (ci-1.8): 13 passed,
0 failed, 809 s on 4 threads.


START_REFUSED
-------------

STATUS bit 5, START_REFUSED, is kept in the fabric (``start_refused`` in
``rtl/sbe_ahb_regs.sv``). A START that the fabric refuses in a core reset, or
that the core refuses, sets it, and only CLEAR (CTRL[1] written as 1) and a
fabric reset clear it. An accepted START leaves it as it is. The bench never
wrote CTRL without CLEAR, or any register with HWDATA[1] high, while the flag
was set, and then read STATUS. A register file that cleared the flag on any
CTRL write, or on HWDATA[1] in any data phase, therefore passed every run:

::

    old: assign refused_next = (start_refused & ~(ctrl_write & ahb_hwdata[1]))
    new: assign refused_next = (start_refused & ~(ctrl_write | ahb_hwdata[1]))

The new part ``start_refused_sticky`` of the ``interface_cases`` run
(6a98e8d) sets the flag in a core reset and by a core refusal during a run.
With the flag set and the core idle it writes CTRL with 0 and with
0xFFFFFFFC, each settings register with bit 1 and every bit outside its field
high (read back afterwards), each read-only register with all ones (OKAY and
no change), and two unmapped offsets with all ones (two-cycle ERROR), and
reads STATUS in the transfer after each write. It then starts an accepted run
without CLEAR, reads STATUS 40 times back to back through the handshake and
polls it to the end of the run, refuses a second START during that run, and
checks the result against the model. CLEAR, and START and CLEAR written
together, then clear the flag. In a core reset, START and CLEAR together set
the flag from clear and keep it set.

On the RTL as it is the part passes 102 checks (bench-1.8). With the fault
above applied to a scratch copy of the RTL it fails 22 of 134 checks (the
part sets the flag again after each loss, which adds checks), fault-1.8::

    FAIL CTRL written with 0 leaves STATUS at 0x020 (0x000)
    FAIL write of 0xffff4002 to 0x10 leaves STATUS at 0x020 (0x000)
    FAIL write of all ones to unmapped 0x34 leaves STATUS at 0x020 (0x000)
    FAIL START_REFUSED reads 1 through the start handshake (40 reads wrong)
    FAIL CTRL written with 0 after the run leaves STATUS at 0x022 (0x002)
    134 checks, 22 failed

Every one of the 17 writes with the flag set fails, and so do the accepted
START and the writes after the core's refusal. The bench has 12 runs and
3,153 checks (3,051 in release 1.7), and every earlier part keeps its count.


Sign-off
--------

``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` on the working build at
9e78239 (signoff-1.8) took 26 minutes::

    SIGNOFF PASS sbe_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sbe_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record it wrote equals ``runs/signoff.csv`` of release 1.7, and every
own check gave release 1.7's figures: flat timing with setup +9.7 ps and
hold +0.19 ps in the shift mode at the fast corner, reset-x with 74, 90, 246
and 294 checks, scan shift through 4 and 6 chains. The mutants are caught as
in release 1.7 (top 28 of 30 and 20 of 20, survivors 11 and 32; tile 27 of
30 and 20 of 20, survivors 12, 15 and 27), and the top's line and branch
coverage stays at 100%. The new part kills none of the five survivors.


Not checked
-----------

The fault was run on the ``start_refused_sticky`` part alone, not through
sign-off's mutant draw. What release 1.7's record leaves unchecked still
holds (``runs/release-1.7.rst``).
