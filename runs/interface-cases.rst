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
are not resent, since they stay in the macros across a core reset. The race,
a held coupling row and the later cuts have been run since release 1.2
(below).


Cases left unrun, added for release 1.2
---------------------------------------

Five more parts share the ``+test=interface_cases`` run, since sign-off allows
twelve bench runs and all twelve are taken. They were written from the
interface specification by an engineer who had not written the RTL, and the
RTL was read afterwards only to build the scratch mutants below.

=======================  ======  ===============================================
part                     checks  what it runs
=======================  ======  ===============================================
``start_race``           217     zero-step runs, each started at the same phase
                                 of ``hclk`` against ``clk``; a coupling header
                                 offered in each core cycle from 9 to 30 after
                                 the START write; both outcomes must occur, in
                                 one change from refused to accepted
``held_coupling_row``    32      ``start_before_last_frame`` with coupling row
                                 333 held back instead of a state frame
``packet_cut_beat1``     32      ``rst_n`` alone while beat 2 waits, after beats
                                 0 and 1 were taken
``packet_cut_refill``    63      ``rst_n`` in the refill cycle after beat 0, and
                                 again after beat 1
``last_beat_stall``      77      ``m_axis_tready`` low for 1, 5 and up to 40
                                 cycles when each beat first shows valid
=======================  ======  ===============================================

After each cut the receiver model must drop exactly one unfinished packet, and
the next packet must arrive whole (three beats, TLAST only on the third, TUSER
only on the first), match the model and hold no beat of the cut one. In
``last_beat_stall`` each beat must stay valid and unchanged until taken, the
next beat must follow two cycles after the one before it was taken,
``irq_done`` must rise in the cycle after the third beat, RUN_CYCLES must grow
by exactly the cycles held, and no fourth beat may follow.

In its first form ``start_race`` required a header of an accepted run to be
taken after the run, and it failed at one offset (24). There the header is
taken on the clock edge at which START reaches the core. The design accepts
the start, keeps the beat in the loader through the run and writes the frame
after it, and the run's result matches the model without the frame. The
interface specification did not say which way that edge goes. It now says
that such a beat has not reached the loader, and the check allows exactly that
edge and no other. The RTL did not change.

Each part failed on a scratch copy of the RTL, outside the repository, and
passed on the RTL of a39df55:

======================================================  =====================  ====================================================================
scratch change                                          part                   first failing check
======================================================  =====================  ====================================================================
a beat on the port no longer blocks START               ``start_race``         header in cycle 23 taken while the start is accepted, before the run
the loader takes beats during a run                     ``start_race``         ``s_axis_tready`` high in a cycle of the run
the loader takes beats during a run                     ``held_coupling_row``  header taken before the third result beat
no TUSER on the first packet after a cut                ``packet_cut_beat1``   no unfinished packet dropped, a packet of 5 beats
``m_axis_tvalid`` not cleared by the core reset         ``packet_cut_beat1``   ``rst_n`` alone does not drop ``m_axis_tvalid``
no refill after beat 1                                  ``packet_cut_refill``  the next run's packet does not arrive
``refill`` not cleared by the core reset                ``packet_cut_refill``  the cut packet is resumed
``beat[1]`` cleared on other control edges (mutant 93)  ``last_beat_stall``    5 beats taken, RUN_CYCLES 1305 for 1301
======================================================  =====================  ====================================================================

Mutant 93 is sign-off's surviving mutant of release 1.1. With it the packet
without back-pressure passes and every stalled one
fails, so only back-pressure on a waiting beat shows it. The whole
``interface_cases`` run now ends with 792 checks, none failed, at 232 us
simulated (180 us before). All twelve runs together took 18.5 s in sign-off's
simulator on a loaded machine, against 18.2 s for the bench before the parts
on the same machine.
