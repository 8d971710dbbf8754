Interface cases of the second review
====================================

A second reading of the plan gave five cases at the engine's ports
(``doc/design_review.rst``, SR-1 to SR-5). The specification was settled first
(5a1d2cc), and the bench got one new run, ``+test=interface_cases``, with a
part for each case. It was written from the specification alone. Sign-off
allows twelve bench runs and there were eleven, so the parts share one run;
each part can still be run alone with ``make sim TEST=NAME``.

On the RTL before the changes
-----------------------------

The parts for SR-1 to SR-3 were run on the RTL of 20340ee, in a scratch copy of
the bench without the new port:

=========  ==========================================================  =======
case       first failing lines                                         result
=========  ==========================================================  =======
SR-1       ``AHB read of 0x30 answers OKAY``, ``full load: FRAMES 0,   fails
           expected 520``; the frame after a short frame was written    only on
                                                                        FRAMES
SR-2       ``read right after START shows BUSY 1 and DONE 0 (0x002)``  fails
SR-3       ``ahb_hreadyout 0 at the first two edges after hresetn      fails,
           rises (11)``, ``write in the first cycle after hresetn      11 of 17
           takes effect (STEPS 0x0)``
=========  ==========================================================  =======

So the loader already took the beat after an early TLAST as a header, and the
rest of SR-1 (the null frame and the count) was new function. SR-4 and SR-5
needed a register and a port that did not exist.

On the new RTL
--------------

The first run on the RTL of c7dbaba failed 5 of 292 checks, all in the parts
for SR-2 and SR-3:

::

    accepted START: read right after START shows START_PENDING 1 (0x001)
    START in core reset: START_REFUSED set from the read right after START
    DT read right after the first-cycle write 0x0

The register file takes its read data at the read's address phase, which is
the data phase of the write before it, so a read right after a write saw the
registers as they were before that write. BUSY was the only bit that already
looked ahead. The register file now forwards the written value of a settings
register to such a read, and STATUS counts the CTRL write of that cycle in
START_PENDING, CLEAR_PENDING and START_REFUSED (f7132f7). The interface
specification says so. All 292 checks then passed, and so did the eleven
earlier runs.

The bench first checked the Gray steps of the frame count with a checker bound
into ``sbe_loader``. Sign-off's design check rejects a bench that reaches
inside the design (``bench/inside: tb/sbe_engine_tb.sv:37 bind sbe_loader``),
and in the gate-level run the checker fired on the random start-up values
before the first reset. The Gray steps are therefore checked by a bench of
their own, ``tb/frame_count_tb.sv`` (``make frame-count``), which sends 65,600
frames through ``sbe_loader`` and its wrap at 2^16 and fails on any step of
more than one bit or any count that does not follow the frames. With the count
registered in binary instead of Gray, it failed on the first frame that
changed two bits.

Sign-off's function checks on adeb47d
-------------------------------------

::

    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed    lines 787 of 787, branches 284 of 284
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed    27 of 30, 20 of 20 in control logic
    figures: bench_read_to_field_cycles=5 bench_cycles_per_step=256

The three surviving mutants are those of ``bench-2.rst`` (numbered 11, 29 and
32 in this draw) in tile code that did not change, so the reasons given there
still hold.

START before the last frame, and SR-5 as found
-----------------------------------------------

Two parts were added later, written from the interface specification. Each
part now prints its name when it starts and its count of checks when it ends.

``start_before_last_frame`` loads a problem whose last state frame (tile 7)
the host still holds. START is written with ``s_axis_tvalid`` low, and the
frame's header is offered in the first cycle in which ``s_axis_tready`` shows
the run. The part checks that the start is accepted, that every STATUS read
during the run shows BUSY 1, DONE 0 and no START_REFUSED, that FRAMES stays at
527, and that the result packet, ``irq_done`` and BEST_* match the model of
the problem with tile 7's earlier state. The header is taken only after the
third result beat (cycle 20,051 against 20,049), FRAMES then reads 528, and a
second run matches the model with the frame in. The part checks too that the
held frame changes both results, so a run that took it would fail.

``sr5_exact`` repeats review case SR-5 as it was found. The receiver takes
beat 0 of a result packet, ``rst_n`` alone is asserted, the problem's state is
reloaded after the null frame and a new run's packet arrives. The bench's
receiver model must drop exactly one unfinished packet on ``m_axis_tuser`` and
close one three-beat packet that matches the model and does not hold the old
beat 0.

Both parts passed on the RTL of f7132f7, and the whole run ended with
``371 checks, 0 failed`` and ``BENCH PASS`` (197.4 us simulated, against
153.5 us before). On scratch copies of the RTL, outside the repository, the
parts failed as they should: with the stream ready no longer held low during a
run, (a) saw the header taken during the run; with ``m_axis_tuser`` never set,
(b) saw no packet dropped and the old beat 0 in a four-beat packet.

Weaknesses
----------

The count's wrap is covered only by the loader's own bench. RTL simulation has
no metastability, so only ``make frame-count`` tells a Gray count from a binary
one. ``start_before_last_frame`` offers the frame only once the run shows on
``s_axis_tready``, so a beat that races the START crossing is not run, and it
holds back a state frame only, not a coupling row. ``sr5_exact`` cuts the
packet after beat 0. A cut after beat 1 is still not run, and the couplings
are not resent, since they stay in the macros across a core reset.
