Design review findings
======================

The findings below were raised against the first plan of the SBE engine,
before any design work, when each tile still had four 256x128 coupling
macros. All fixes are now part of ``specification.rst`` and ``interface.rst``,
and the table names the bench run or sign-off run that covers each one. Bench
runs are named by their plusarg (``+test=boundary`` and so on); "passes" means
that the run passes on the RTL of 1e02263 in the simulator and under the
sign-off command's bench check (``runs/bench-1.rst`` has the first such run).
A row marked planned has no run yet.


Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - OP-1
     - Step 6 ascending, then step 7. Oscillator 63 of step 6 is still in T1
       in cycles 0 and 1 of step 7, so a snapshot and buffer switch in cycle 0
       gives 192 of its couplings the wrong remote signs and its local half a
       buffer whose bit 62 still holds s(3). Its field, EL(5) and ER(4) are
       wrong, and the schedule and sign writes cross the boundary the same way.
     - serious
     - Every word carries a step tag and a first-slot flag. Each resource
       switches when the first word of the new pass reaches its own stage
       (snapshot and buffer roles at T1, accumulators at F, coefficients at M,
       sign buffer at P), in the cycles given by the step boundary table of
       the specification.
     - ``+test=boundary``, a model comparison that fails on any wrong boundary
       field, in both serpentine directions. Passes.
   * - OP-2
     - Step 7, slot 0 is oscillator 63. EL(6) needs s_63(6), which is written
       at the end of cycle 5 while the slot's local word is in T1. Taken
       there, the bit still holds s_63(3), and 2H(s(6)) is off by 2 L_63 (up
       to 1008) whenever the oscillator flipped.
     - serious
     - The term s_i L_i is formed at F, two cycles after the write.
     - ``+test=boundary_flip``, in which the boundary oscillator flips every
       step and the energies are compared with the model. Passes.
   * - OP-3
     - J_01 = 7, all other couplings 0, all s = +1. The engine reports -7,
       and the upper-triangle 2H is -14.
     - minor
     - The host must load a symmetric J with a zero diagonal, and the reported
       figure is defined as -s^T J s.
     - ``+test=workload`` and ``+test=known_optimum``, which load symmetric J.
       Passes.
   * - OP-4
     - The plan put the last ring block at about cycle 15, although a block
       spends two cycles in each tile. The review also moved the state macro
       gap at the step boundary from one cycle to two. Neither figure affects
       the results.
     - minor
     - No logic change. The ring figure is corrected, and the state macro gap
       stays at one cycle (see the changes below).
     - ``+test=boundary``, whose first slot reads the state written one cycle
       before, and ``+test=workload``. Passes.
   * - LM-1
     - ``rst_n`` falls between edges 0 and 1. With a synchronous two-flop
       synchronizer, ``s_axis_tready`` stays high through edge 3 and three
       beats are taken and lost. ``m_axis_tvalid``, ``irq_done`` and
       ``ahb_hreadyout`` behave alike, and with the clock stopped in reset
       they are undefined.
     - serious
     - The reset synchronizers assert asynchronously, and the stream
       handshake outputs and ``irq_done`` are forced to idle at once.
       ``ahb_hreadyout`` is high and ``ahb_hresp`` low in reset on an idle
       bus, from the port's data phase flag, which ``hresetn`` clears at once,
       and the synchronized reset. After power-up they are known from the
       second ``hclk`` edge in reset, because the flops of the ERROR response
       that a transfer taken in reset gets take no reset.
     - ``+test=reset_edges``, with each reset asserted between edges while
       valid and ready are high, and once with the clock stopped;
       ``+test=resets``, parts ``single_slave_power_up``,
       ``single_slave_bus_reset_write`` and
       ``single_slave_bus_reset_unmapped``; ``make reset-x``, case
       ``power_up``. Passes.
   * - LM-2
     - ``irq_done`` is 1 and the enable of its bank is low. ``rst_n`` is
       asserted, no clock pulse reaches the flop, and it stays 1 (and X at
       power-up).
     - serious
     - Every clock gate is enabled while its domain is in reset.
     - The four-state reset run (``make reset-x``), with all bank enables
       low and a check that every gated bank is clocked in reset. Passes.
   * - LM-3
     - (A) A core reset mid-run leaves the fabric's busy and error copies
       stuck. (B) A fabric reset after a finished run clears the status copy
       while ``irq_done`` stays high and cannot be cleared. (C) A start written
       during a core reset is taken or dropped by the parity of earlier
       starts.
     - serious
     - Status crosses as levels through synchronizers, start and clear are
       four-phase handshakes, and each reset is synchronized into the other
       domain. STATUS shows CORE_RESET, and a START is refused while it is
       set.
     - ``+test=resets``, with each one-sided reset mid-run and after
       completion and a start written during a core reset, each followed by
       an access in the first cycle after the reset ends. Passes.
   * - LM-4
     - START at fabric edge E and a STEPS write at E + 2.5 ns, while the core
       captures between E + 2 and E + 3 ns. A change from 0x00FF to 0x0100 can
       be taken as 0x01FF.
     - serious
     - The core copies the configuration on the start request and then
       acknowledges, and the register file stalls writes until the handshake
       is idle. Writes while BUSY apply only to the next start.
     - ``+test=config_race``, a configuration write in the fabric cycle after
       START over several phases of the two clocks. Passes.
   * - LM-5
     - (A) START during a coupling frame runs on half-old couplings and stalls
       the bridge for the whole run. (B) A run started while the last result
       waits on ``m_axis_tready`` overwrites the best vector mid-packet.
     - serious
     - A start is accepted only between frames, with the skid buffer empty and
       no result waiting, and is otherwise refused and flagged
       (START_REFUSED). BUSY holds until the third beat is taken, and
       ``irq_done`` rises after that.
     - ``+test=start_interlock`` for START mid-frame and
       ``+test=backpressure`` for START while the result is held. Passes.
   * - LM-6
     - A row of -8 with all signs negative gives -4088 instead of +4088,
       because negating -8 in four bits gives -8.
     - minor
     - Each coupling is sign-extended to 5 bits before it is negated.
     - ``+test=neg8``, with that row. Passes.
   * - LM-7
     - A STATUS read right after CLEAR cannot confirm the clear, because the
       core drops ``irq_done`` several cycles later.
     - minor
     - The clear is a handshake. It is complete when CLEAR_PENDING reads 0,
       and DONE reads 0 from then on.
     - ``+test=workload``, which clears after the run and reads STATUS once
       CLEAR_PENDING has fallen. Passes.
   * - LM-8
     - After a core reset mid-frame, the loader takes a payload beat as a
       header and writes to the wrong place.
     - minor
     - After a reset or a framing error, the loader drops beats up to the next
       TLAST.
     - ``+test=resets`` for the reset mid-frame and ``+test=frames`` for the
       framing errors. Passes.
   * - BU-1
     - M2 and M6 are both horizontal in the kit, and M5 ran only over the
       macros. About 286 of 318 rails per net in the 172 um band had no path
       to the M6 pins. Fed from the band's ends instead, the rails carry at
       most about 5 mW at 1.0% drop, against about 1.7 mW for the flops' clock
       pins alone.
     - serious
     - M5 straps run across the whole tile, at a pitch derived from the 1.0%
       share of the drop.
     - The grid and ir checks of the tile's sign-off. Planned.
   * - BU-2
     - The stream output budget was stated for inputs only. Taking the port
       registers' clock latency as absolute, the review found 489 ps against
       320 ps.
     - serious as raised, fixed in a different form
     - The sign-off counts port budgets from the mean clock arrival of the
       level's registers, so the latency itself is not charged. Instead each
       port register must lie within 50 ps of that mean (5% of 1.0 ns), and
       the top's clock tree balances the strip's registers with the tiles'
       insertion delay so that the tile ports hold. The budgets are restated
       from the mean arrival.
     - The top's slack and clocks (port skew) checks, and the flat timing
       run. Planned.
   * - BU-3
     - A ring pin on M5 on a west or east edge over a macro column cannot
       leave the edge, because M5 is vertical and M1 to M4 are blocked there.
     - minor
     - Ring pins are on M6 only, between the straps.
     - The floorplan check (pin layers), which passes on the placed tile.
   * - BU-4
     - The top's M8 straps cannot land on the M6 straps of both rows at the
       kit's 5.4 um pitch, because the row pitch of 180 um is 33.33 pitches.
     - minor
     - The tile's M6 strap pitch and the block's row pitch are chosen
       together.
     - The power grid arithmetic in ``floorplan.rst`` and the top's grid
       check. Planned.


Changes from the review's figures
---------------------------------

Two figures in the specification differ from those the review gave.

The state macro read of a slot is sampled at the end of the T2 cycle of the
slot's last word, cycle 4k+6. At the step boundary, the last slot of the old
pass writes oscillator i_63 at the end of cycle 5 of the new pass, and the
first slot of the new pass, which visits the same oscillator, reads it at the
end of cycle 6. The gap is therefore one cycle, not the two of the review's
corrected figure. The write and the read are sampled on different edges, so
the read returns the new state.

The ring block sent at the end of cycle 6 is registered twice in each tile it
passes. The k-th block of a pass arrives at the end of cycle 7 + 2k, so the
last one (k = 6) arrives at the end of cycle 19. The review's figure was about
cycle 20. Either way the block arrives long before the snapshot at the end of
cycle 0 of the next pass.


Found in verification
---------------------

=========================================  ========  ====================================  =========================
failing case                               severity  fix                                   covered by
=========================================  ========  ====================================  =========================
``hresetn`` asserted 1.55 ns after the     serious   the core copies the settings into a   ``+test=resets``, with
fabric edge that completes a START write:            bank of its own and commits the       the reset at four delays
the core's synchronizer has caught the               start four core cycles later, only    after START; passes
request, the fabric reset clears the                 if the request is still up and no
settings at its next edge, and the run               fabric reset was reported; else the
goes ahead with a step count of 0                    start is dropped
=========================================  ========  ====================================  =========================

Second review of the plan
-------------------------

A second reading of the plan and the requirements gave five cases at the
ports. Each has a part of ``+test=interface_cases`` that shows it, and the run
passes on the RTL of f7132f7 with the bench of adeb47d. On the RTL before
these changes (20340ee), the beat after a short frame was already taken as a
header, so only the FRAMES checks of SR-1 failed there; the parts for SR-2 and
SR-3 failed, and SR-4 and SR-5 needed a register and a port that did not
exist yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - After a core reset or a short frame the loader drops beats up to the
       next TLAST. At power-up the host's first frame is dropped whole, and
       after a frame that ends early the next good frame would be dropped too.
     - serious
     - After a short frame the next beat is a header (this held already).
       A null frame (type 0x00 with TLAST on the header) ends the drop after a
       core reset and is ignored between frames. FRAMES shows a dropped frame.
     - ``interface_cases``, parts ``short_frame_align`` and ``null_frame``
   * - SR-2
     - A STATUS read in the transfer right after START returned the finished
       run's BUSY 0 and DONE 1, so a polling host took the old result as the
       new one.
     - serious
     - From the START write until START_PENDING falls, BUSY reads 1 and DONE
       0. A read right after any write returns the state after it, including
       START_PENDING, CLEAR_PENDING and START_REFUSED and the written settings.
     - ``interface_cases``, part ``start_status``
   * - SR-3
     - ``ahb_hreadyout`` was high while the register file was still held in
       its synchronized reset, so a write in the first cycle after
       ``hresetn`` rose completed with OKAY and was lost.
     - serious
     - A transfer that the bus hands the port while the register file is
       still in reset after ``hresetn`` rises waits in its data phase
       (``ahb_hreadyout`` low) until the register file leaves its reset, and
       is then performed. One that the bus hands the port while ``hresetn``
       itself is low is refused with the two-cycle ERROR response (release
       1.7, RF-1 to RF-9).
     - ``interface_cases``, part ``ahb_reset_release``; ``resets``, parts
       ``bus_reset_address_phase``, ``fabric_reset_bus_running``,
       ``fabric_reset_data_phase`` and the ``single_slave`` parts; ``make
       reset-x``
   * - SR-4
     - START and the frames come by different paths. A START that overtook
       the last frame ran on a partly loaded problem and gave no error.
     - serious
     - FRAMES counts the frames written since the core reset, as a Gray count
       with a synchronizer on each bit. The host waits for its count before
       START.
     - ``interface_cases``, part ``frames_count``; ``make frame-count``
       for the Gray steps through the wrap
   * - SR-5
     - A core reset during a result packet cut it without TLAST, and the
       receiver joined its first beat to the next packet.
     - moderate
     - ``m_axis_tuser`` marks the first beat of every packet, and the
       receiver drops an unfinished packet when it sees it.
     - ``interface_cases``, part ``packet_cut``; every packet's beats are
       checked for ``m_axis_tuser``


Result stage for the 1.1 GHz grade
----------------------------------

The move of the core clock to 909 ps changed the result unit: a beat taken
now drops ``m_axis_tvalid`` for one refill cycle, so that ``m_axis_tready``
reaches single flops and not the clock gate of the 256 data flops. That
change was reviewed against the requirements, the specification and the
change alone, with the cases worked by hand and in a scratch simulation of
the old and new result units. The findings and what covers them:

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RG-1
     - The changed SDC files source ``constraints/core_period.tcl``, which the
       change under review did not contain, so the period had no value.
     - serious
     - The file is part of the same commit (1be5b15) and sets 909 ps.
       Synthesis stops on an SDC that defines no clock.
     - sign-off's ``sdc`` check and the ``period_ns`` goal (0.909) of both
       levels
   * - RG-2
     - The clock table, the port table and the stream and T1 budgets still
       gave 1.0 ns, 320 ps and 650 ps.
     - moderate
     - The tables give 0.909 ns, 229 ps inside the stream ports and about
       560 ps after the T1 macro read.
     - ``specification.rst`` and ``interface.rst`` as committed
   * - RG-3
     - The IR-drop figures rest on the macro power at 1 GHz (2.0 and 0.5 mW).
       At 1.1 GHz it is 10% higher.
     - moderate
     - Sign-off's ``ir`` check takes the macro power from the locked limits,
       so its drop figures are estimates at 1 GHz. The release record scales
       the macro share to 1.1 GHz.
     - ``runs/release-1.1.rst``
   * - RG-4
     - No document said why the core clock moves past the 1.0 GHz target.
     - minor
     - The specification states the 1.1 GHz speed grade and that the same
       layout meets 1.0 GHz, with the timing of both in the README.
     - ``make grade-timing`` on the released layout
   * - RG-5
     - The tile SDC cited a budget table that had no tile-port row.
     - minor
     - The budget table has a tile-port row (270 ps inside, 609 ps outside,
       339 ps for a fold link).
     - ``specification.rst``
   * - RG-6
     - The beat timing counted from "the result is final", which no port
       shows, and said a beat stays valid until taken, which a core reset
       breaks.
     - minor
     - The interface counts from the first cycle with ``m_axis_tvalid`` high
       (beats taken in cycles 1, 3 and 5, ``irq_done`` in cycle 6) and names
       the core reset.
     - ``backpressure`` and ``interface_cases`` (``packet_cut``,
       ``sr5_exact``); the bench checks ``irq_done`` one cycle after the
       third beat

The cases that showed no fault were these: a sink that is always ready, one
that is ready in the refill cycles only, alternating and random ready over 200
packets, ready held low for hundreds of cycles on each beat, a core reset in
each of cycles 0 to 8 of a packet, START and CLEAR in a refill cycle, and the
cone of ``m_axis_tready`` after synthesis, which ends at ``m_tvalid``,
``refill``, DONE, the interrupt and ``packet_sent``. The locked bench covers
the random and held sinks (``backpressure``), the core reset cuts
(``packet_cut``, ``sr5_exact``) and the interrupt cycle; the alternating sink
and a START in a refill cycle have no bench run.


START race at the stream port
-----------------------------

The ``start_race`` bench part showed that the interface did not say which way
a first beat goes when it is transferred on the clock edge at which the core
decides the start. The design accepts the start there and keeps the beat, and
the interface now says so. The change was reviewed against the requirements,
the specification and the change alone. The RTL did not change.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RS-1
     - "The edge at which START reaches the core" could be the synchronized
       request, the capture of the settings or the commit four cycles later,
       and no port shows any of them. The beat "had not reached the loader"
       yet "waited in the loader", and the text did not say when
       ``s_axis_tready`` falls.
     - moderate
     - The interface names the commit edge, from which RUN_CYCLES counts,
       defines a transfer as ``s_axis_tvalid`` and ``s_axis_tready`` high,
       and states that ``s_axis_tready`` is low from the next cycle until
       the third result beat is taken. The request table has a row for the
       case.
     - ``interface_cases`` (``start_race``, offsets 9 to 30 around the
       commit edge)
   * - RS-2
     - A fabric reset between the capture and the commit could leave a beat
       held with no run to end, and the stream would stall.
     - moderate
     - A start that a fabric reset drops before it commits is never accepted,
       so the stream goes on as before. The interface says so, and since
       release 1.4 it also gives the edge before which the reset drops it.
     - ``fabric_reset_commit`` and ``core_reset_commit`` (``reset_edges``
       run, 323 and 516 checks): the reset in each cycle from the START
       write to three cycles past the commit edge, with and without a held
       beat; the stream never stalled (``runs/release-1.4.rst``)
   * - RS-3
     - The host could not tell from the procedure what to do after a refused
       start.
     - minor
     - After a refused start the host waits until FRAMES has counted the
       frame, then writes CLEAR and START again.
     - ``interface_cases`` (``start_race`` checks START_REFUSED and FRAMES
       on each refused start)
   * - RS-4
     - "Until the run ends" left open whether the held beat waits through the
       result packet.
     - minor
     - The interface says until the third result beat is taken.
     - ``interface_cases`` (``start_before_last_frame``,
       ``held_coupling_row``)

Nothing in the requirements orders START and the stream, and holding a taken
beat through a run keeps to the stream protocol. A core reset during the run
drops the held header under the rule for beats after a reset.


Hold repair at its causes (release 1.3)
---------------------------------------

The chains' order after the clock tree, the macros' place in the tree, the
delay cells for hold repair, the stage margins and the tile outline derived
again at 48% were read against the requirements and the specification by a
reviewer who read those two and the change of commits f81fa22 to 1209c21 only,
and ran nothing. Findings and what was done:

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - ID
     - Finding
     - Severity
     - Fix or answer
     - Covered by
   * - RH-1
     - The walk of a chain from its scan input stopped without an error at a
       scan input fed by anything but a buffer, and flops it never reached
       dropped out of the chain while the shift test, which takes its lengths
       from the same stage, still passed.
     - serious
     - The walk must end at the flop that drives the chain's scan output,
       and every flop and latch on the chains must be reached, or the stage
       stops.
     - a scratch run that fed one scan input through an inverter stopped the
       stage (``runs/release-1.3.rst``); ``make scan-shift``
   * - RH-2
     - The reorder connected every SE pin straight to the ``scan_en`` port,
       which undid the placement's buffer tree and left its buffers unloaded.
     - moderate
     - The reorder leaves SE as the placement connected it.
     - no buffer of either finished level drives a net without a load (a
       count over the finished DEF files)
   * - RH-3
     - Only the net that fed a moved scan input was swept, so a longer chain
       of scan buffers could stay.
     - minor
     - No change: the sweep (``drop_unread_net``) already removes a net's
       driving buffers and then their input nets in turn, until a net is
       read or is not driven by a buffer.
     - the top's clock tree log (12 unread scan nets removed); no buffer of
       either finished level drives a net without a load
   * - RH-4
     - The macros' earlier clock also applies to the state macro, and costs
       the address and write-data paths into the macros one buffer of setup.
     - moderate
     - Taken for all nine macros: the state macro's write data had the same
       hold padding, and the tile's worst setup stayed on a scan input
       (+5.6 ps). The level reached is logged for each macro.
     - sign-off's slack and clocks checks of the tile
   * - RH-5
     - The delay-cell pattern also matched the SLVT cells, which count toward
       the 32% share, and the don't-use list was not restored if the repair
       failed.
     - moderate
     - Only the four LVT delay cells are freed, and the list is restored
       before a failure is passed on. The tile's SLVT share fell from 23.4%
       to 20.9% of cells.
     - ``make check-targets``
   * - RH-6
     - The delay cells are barred by the platform, perhaps for pin access.
     - moderate
     - Pin access is judged on the result: no router marker in either level,
       and sign-off's DRC on both GDS files.
     - the release run's drc and routing checks
   * - RH-7
     - The outline is a frozen target, and a flow change should not move it.
     - moderate
     - The die-area goals of the limits are upper bounds and stay as they
       are; the requirements hold the routed tile at 48%, and with the old
       outline it fell to 47.3%, outside 47.5% to 48.5%. The outline is
       derived again by the same rule (``floorplan.rst``), and the
       specification gives the new one.
     - ``make check-targets`` (47.6%), sign-off's goals
   * - RH-8
     - The specification did not say that a chain keeps the first and last
       flop of each part between lockup latches, nor mention the macros'
       clock, the delay cells or the stream inputs' hold cells within their
       229 ps.
     - minor
     - The specification's scan, clock and budget text says so.
     - text
   * - RH-9
     - A negative hold margin may be refused by some versions of the router.
     - note
     - The router takes it; ``tools/README.rst`` records the version.
     - the clock tree and routing logs


Resets by interface (release 1.4)
---------------------------------

The bench parts of the specification's reset table were written from the
interface text by engineers who had not written the RTL. They found one
defect of the design and several places where the text did not decide the
outcome. The RTL change and the new text were then read against the requirements and the specification by one reviewer, who
read those and the change only and ran nothing. RR-1 to RR-7 come from the
bench, RR-8 to RR-14 from the review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - ID
     - Finding
     - Severity
     - Fix or answer
     - Covered by
   * - RR-1
     - Both resets asserted, ``hresetn`` released first, START as the first
       transfer: STATUS read 0x009 instead of 0x024, because the fabric reset
       cleared the synchronizer of the core-in-reset level. The START entered
       a handshake that the core, still in reset, never answered, and was
       lost without START_REFUSED.
     - moderate
     - The two flops of that synchronizer take no reset. The interface says
       that CORE_RESET is valid from the first transfer after ``hresetn``.
     - ``both_resets_packet``
   * - RR-2
     - "``s_axis_tready`` is low for three or seven cycles after each payload
       beat" is not what the skid buffer does: with a source always ready,
       beats were taken 1, 2 and then 4 cycles apart.
     - minor
     - The interface gives the cycles of the first two frames of a burst
       and the period after them.
     - ``stream_pacing`` (``interface_cases`` run)
   * - RR-3
     - The text did not say how close to the commit edge a fabric reset
       still drops the start.
     - minor
     - Dropped if ``hresetn`` falls before the second rising edge of ``clk``
       ahead of the commit edge, run if it falls after it, either way close
       to it.
     - ``fabric_reset_commit``
   * - RR-4
     - A fabric reset clears START_REFUSED, so a start refused just before
       it leaves no trace; the text did not say so.
     - minor
     - The interface says so and tells the host to read STATUS and FRAMES
       again.
     - ``fabric_reset_commit``
   * - RR-5
     - Whether a core reset during a handshake sets START_REFUSED was not
       stated.
     - minor
     - The reset sets no START_REFUSED, and a refusal that the core made
       before it is set once its acknowledge reaches the fabric, and stays;
       the request table says so.
     - ``core_reset_commit``
   * - RR-6
     - "Until the cycle after the reset synchronizer releases" could be read
       two ways.
     - minor
     - ``s_axis_tready`` rises after the fourth ``clk`` edge after ``rst_n``
       rises; the first beat is taken on the fifth at the earliest.
     - ``core_reset_first_cycle``, ``core_reset_commit``
   * - RR-7
     - "At the next accepted start" did not say which edge ``irq_done``
       falls on.
     - minor
     - The commit edge.
     - ``fabric_reset_commit``
   * - RR-8
     - The specification's Top section still said that the loader holds
       ``s_axis_tready`` low while it writes, against RR-2's text.
     - moderate
     - The sentence now names the skid buffer and points to the interface.
     - text
   * - RR-9
     - The ready rule for the skid buffer could not be worked through to the
       stated figures.
     - minor
     - The interface gives a table of the cycles of the first two frames,
       and the bench checks every one of them.
     - ``stream_pacing``
   * - RR-10
     - "After reset STATUS reads 0x0 or 0x4" is wrong after a core reset
       alone, because START_REFUSED is kept by the fabric.
     - minor
     - The text says "after a fabric reset" and what each bit reads while
       the core is in reset.
     - text
   * - RR-11
     - CLEAR written while CORE_RESET is set had no stated outcome.
     - minor
     - START_REFUSED is cleared at once and no request is raised; the
       request table has the row.
     - text; no bench part writes CLEAR in a core reset
   * - RR-12
     - An ``rst_n`` pulse shorter than a fabric cycle can pass between two
       ``hclk`` edges, so the fabric never sees it and does not abandon a
       handshake in flight.
     - minor
     - The specification asks for at least two ``hclk`` cycles and at least
       5 ns on each reset.
     - text; no bench part drives a short pulse
   * - RR-13
     - The request table had ``irq_done`` fall when the clear handshake
       ends; it falls when the request reaches the core.
     - minor
     - The table says so; DONE reads 0 once CLEAR_PENDING reads 0.
     - text
   * - RR-14
     - No bench part stops ``hclk`` through a fabric reset while the core is
       in reset, the one case where the synchronizer's samples come only
       from the release edges.
     - minor
     - Listed, not covered. The reviewer worked the case through: the two
       release edges of the fabric reset fill the synchronizer before the
       first transfer completes.
     - none



AHB port and frame count across resets (release 1.6)
----------------------------------------------------

The first form of the release 1.6 mend drove ``ahb_hreadyout`` high from
``hresetn`` through a gate and gave the frame count a third synchronizer
stage. One reviewer who had not written it read it against the requirements
and the specification, worked cases through the RTL and ran short
simulations of their own.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - ID
     - Finding
     - Severity
     - Fix or answer
     - Covered by
   * - RV-1
     - The sign-off bench still checked release 1.5's port: data phases held
       through ``hresetn`` with ``ahb_hreadyout`` low and performed after
       it. Two runs failed (6 and 8 checks).
     - serious
     - Each such check now checks the stated outcome; the list is in
       ``runs/release-1.6.rst``.
     - ``make bench``, sign-off's bench
   * - RV-2
     - A write's data phase is in progress, ``hresetn`` falls and ``hclk``
       stops before the next edge, then ``hresetn`` rises and ``hclk``
       restarts with the master idle and 0xBEEF on ``ahb_hwdata``. The
       address phase flops still hold the write, the port holds it through
       the register file's reset and performs it on the fourth edge: STEPS
       reads 0xBEEF. A power-up with ``hclk`` stopped does the same with the
       flops' arbitrary values, and an unmapped index gives ERROR to an IDLE.
     - serious
     - The data phase flag is cleared by ``hresetn`` itself, so no data phase
       outlives a reset, clocked or not, and the gate on ``ahb_hreadyout`` is
       gone. Release 1.6 then gave OKAY with no effect to a transfer taken
       while ``hresetn`` was low; release 1.7 refuses it.
     - ``resets``, part ``fabric_clock_stop_reset``; ``make reset-x``, case
       ``power_up``
   * - RV-3
     - The interface held a transfer taken on the last edge before
       ``hresetn`` rises, and said in the paragraph before that a data phase
       begun while ``hresetn`` is low has no effect.
     - minor
     - That case is gone with RV-2's fix, and the text says so once.
     - text
   * - RV-4
     - The specification said that ``ahb_hresp`` takes the pin through one
       gate; it is gated by the synchronized reset.
     - minor
     - Text corrected.
     - text
   * - RV-5
     - The README still called ``ahb_hreadyout`` unknown from power-up and
       listed the FRAMES masking as open.
     - minor
     - README corrected.
     - text
   * - RV-6
     - The core-in-reset level's assertion (``rst_n`` through the core's
       reset synchronizer's clear to the fabric's synchronizer) is not a
       clocked path, so no constraint times it against the count's bits.
     - minor
     - The path is bounded by the 500 ps from ``rst_n`` to the clear and by
       the 909 ps crossing bound from the synchronizer's output, about
       1.5 ns, inside the fabric cycle that the count's third stage adds. The
       crossing reason says so; no constraint was added.
     - ``make frame-count``


AHB port's refusal in reset (release 1.7)
-----------------------------------------

The release 1.7 mend took three forms. The first refused a transfer that the
port held without its data phase flag, and took its in-reset term from the
synchronized reset (RF-1 to RF-9). The second gave the port one refused flop
that took each address phase and was cleared by the data phase flag (RF-10 to
RF-16). The third, as released, gives transfers an even and an odd data phase
flag in turn, each with its own refused flop (RF-17 to RF-19). Each form was
read by one reviewer who had not written it, against the requirements and the
specification, with cases worked through the RTL and short simulations of the
register file with the reset synchronizer on both kinds of bus; the second
and third reviewers also ran it with delays on the flops' outputs and clears.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - ID
     - Finding
     - Severity
     - Fix or answer
     - Covered by
   * - RF-1
     - A write held after ``hresetn`` rose and cut by a bus reset was
       refused: ``ahb_hreadyout`` went low in the bus reset and, with
       ``hclk`` stopped, stayed low with ``ahb_hresp`` high, and the master's
       first IDLE after the reset got ERROR.
     - serious
     - The refusal is decided by the data phase flag of the address phase: a
       refused flop takes the address phase and the flag clears it as soon as
       it is set, so a data phase that ``hresetn`` cuts, held or not, ends
       with OKAY and ``ahb_hreadyout`` high from the fall.
     - ``resets``, part ``single_slave_block_reset``
   * - RF-2
     - A refusal cut by a stop of ``hclk`` and followed by a bus reset keeps
       ``ahb_hreadyout`` low and ``ahb_hresp`` high through that reset.
     - serious
     - Not mended: no state that must run in reset can be cleared by it. The
       interface and the integration notes require ``hclk`` to run through
       an ERROR response, which holds the port's outputs until it ends.
     - text
   * - RF-3
     - The in-reset term came from the synchronized reset, which the fall
       reaches some hundred ps after the data phase flag's clear, so a
       transfer taken in that window got OKAY with no effect.
     - serious
     - The second form still had a window of its own (RF-10); in the third
       the flag of each address phase alone decides, and the synchronized
       reset only gates the refused flops' outputs.
     - the third review's delay model; the bench's flops are ideal
   * - RF-4
     - A fall close to an edge while a transfer was held could start a
       refusal with a sliver of a first cycle.
     - minor
     - Gone with RF-1's fix.
     - reasoned
   * - RF-5
     - ``hresetn`` falling in the second cycle of an unmapped offset's ERROR
       dropped ``ahb_hresp``, so a first ERROR cycle was followed by OKAY
       (release 1.6 did the same).
     - minor
     - The second cycle keeps ``ahb_hresp`` high to its end; a reset in the
       first cycle still cuts the response to OKAY.
     - ``resets``, part ``single_slave_block_reset``
   * - RF-6
     - The documents gave both ERROR and OKAY for a held transfer cut by a
       new fall.
     - minor
     - OKAY with no effect, stated once in the interface.
     - text
   * - RF-7
     - After power-up ``hclk`` must now run for two edges in reset, and the
       integration notes, the README and the interface still said otherwise
       in places.
     - minor
     - Texts corrected; the interface gives the rule once.
     - ``resets``, part ``single_slave_power_up``; ``make reset-x``, case
       ``power_up``
   * - RF-8
     - The outcomes were repeated across the documents, and two sentences
       had lost the bus kinds.
     - minor
     - The interface's register map states each outcome for both buses, and
       the other documents point to it.
     - text
   * - RF-9
     - A release of ``hresetn`` close to an edge that takes a transfer can
       leave the data phase flag, and with it the refused flop, late to
       resolve, and that now reaches ``ahb_hresp`` too.
     - minor
     - Stated with the release rule in the integration notes (release just
       after an edge, as AHB-Lite does).
     - text
   * - RF-10
     - Second form. The previous transfer's flag still held the one refused
       flop clear at the edge of a back-to-back address phase. A fall of
       ``hresetn`` about 135 ps before that edge (the layout's figures)
       cleared the flag in time but released the refused flop too late, so
       the transfer got OKAY with no effect.
     - serious
     - Transfers take an even and an odd flag in turn, chosen by a turn flop
       that ``hresetn`` does not clear, and each flag has its own refused
       flop, so the flag of a new address phase is clear before its edge.
     - the third review's delay model (no such case in a sweep of the fall in
       5 ps steps; the second form fails it); the bench's flops are ideal
   * - RF-11
     - A release that the flag sees within its recovery time can leave a
       runt on it that clears the refused flop while the flag settles at 0,
       so the transfer ends with OKAY and no effect.
     - minor
     - Stated with the release rule in the integration notes.
     - text
   * - RF-12
     - The SDC comment claimed that the 500 ps bound reaches the refused flop
       through the flag's clear, which the timer does not follow, and the
       crossing reason spoke of one flag.
     - minor
     - Both rewritten for the two flags, without the claim.
     - text
   * - RF-13
     - On the two edges after the rise, a held transfer's refused flop
       switches before its flag clears it, so ``ahb_hresp`` pulses high in a
       wait state.
     - minor
     - Left as it is: no register takes the pulse. The specification says
       so.
     - text
   * - RF-14
     - The specification left out the ERROR responses under way from the
       outputs in reset, and the interface said that a stopped ``hclk`` holds
       an unmapped ERROR's first cycle through a reset, which the reset cuts.
     - minor
     - Both corrected.
     - text
   * - RF-15
     - A fall that cuts a wait state raises ``ahb_hreadyout`` at once, and
       close to an edge it can reach the master and the port on either side
       of it (release 1.6 did the same).
     - minor
     - The integration notes ask for a reset of the block alone to be
       asserted just after an edge where the masters run.
     - text
   * - RF-16
     - Scan holds ``hresetn`` high, so the refusal logic is not observable in
       test mode.
     - minor
     - Listed; the fault coverage was not measured.
     - none
   * - RF-17
     - Third form. ``ahb_hreadyout``'s wait on a held data phase also took
       the synchronized reset, which a fall can reach before the flags' clear,
       so ``ahb_hreadyout`` dipped: an unmapped ERROR's second cycle ended as
       a wait and then OKAY, and extra wait states appeared in reset.
     - serious
     - The wait takes the held flag alone, which is set at the same edge as
       the flag of a held transfer.
     - the third review's delay model
   * - RF-18
     - With HREADY reaching the port later than the master, a fall 155 to
       250 ps before an edge that cuts a wait state let the master take an
       address phase that the port did not see.
     - serious
     - The same cause as RF-15, which every form has, because
       ``ahb_hreadyout`` must rise at once in a bus reset even with ``hclk``
       stopped; covered by the same rule in the integration notes.
     - text
   * - RF-19
     - The documents still spoke of one refused flop, and the turn flop was
       missing from the registers that take no reset.
     - minor
     - Corrected.
     - text

