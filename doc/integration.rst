SBE engine integration notes
============================

The SBE engine is a hard block for ASAP7 that solves Ising problems of 512
fully connected spins. It has two clock domains. The core domain (``clk``, 1.1
GHz, which also serves the 1.0 GHz grade) holds the eight tiles, the 256-bit
problem stream in and out and the done interrupt. The fabric domain (``hclk``,
400 MHz) holds the 32-bit AHB-Lite register file. The host loads couplings and
initial states over the stream, starts a run over AHB and gets the best sign
vector back as a three-beat packet. Port lists, frame formats and the register
map are in ``interface.rst``, and these notes cover what the chip around the
block has to provide.


Clocks and resets
-----------------

==========  ===========  ==========  =======================================
port        clock        period      note
==========  ===========  ==========  =======================================
clk         core_clk     0.909 ns    stream ports and ``irq_done``
hclk        fabric_clk   2.5 ns      AHB ports; hclk may run at 400 MHz or
                                     slower
rst_n       async                    core reset, active low
hresetn     async                    fabric reset, active low
==========  ===========  ==========  =======================================

The two clocks are asynchronous to each other, and all signals between the
domains cross through synchronizers or a four-phase handshake. The block's
timing assumes 30 ps of setup and 8 ps of hold uncertainty on both clocks, so
the jitter of the chip's clocks at the block's pins must fit in those figures.

Both resets can be driven straight from the chip's reset logic. Inside the
block each one enters a synchronizer with an asynchronous clear, so the reset
takes effect at once and is released on the second rising edge of its clock
after the pin rises. The clock must therefore run for the release, but not for
the assertion, except at power-up and during an ERROR response of the AHB
port (below). While a reset is asserted, the handshake outputs sit at their
idle values even with the clock stopped: ``s_axis_tready``, ``m_axis_tvalid``
and ``irq_done`` low in core reset. ``ahb_hreadyout`` is high and
``ahb_hresp`` low while ``hresetn`` is low and the bus is idle, as in a bus
reset. After power-up they are known from the second rising edge of ``hclk``
in reset, so ``hclk`` must give two rising edges while ``hresetn`` is low at
power-up, and it must keep running through an ERROR response, which holds the
port's outputs until it ends. The interface's register map gives the outcome
of each transfer that meets the reset: a data phase that ``hresetn`` cuts ends
with OKAY and no effect, and a transfer that the bus hands the port while
``hresetn`` is low, which happens only where the block is reset alone while
its masters run, gets the two-cycle ERROR response and has no effect. A
transfer that the bus hands the port on the two ``hclk`` edges after
``hresetn`` rises waits in its data phase, with ``ahb_hreadyout`` low, until
the register file is out of reset, and is then performed, so the bus must
allow wait states there.

``hresetn`` also clears the port's two data phase flags, within the same 500
ps of the pin as its synchronizer. Release it just after a rising edge of
``hclk``, as AHB-Lite does: a release close to the next edge leaves it to
chance whether the port holds a transfer taken at that edge or refuses it,
and a flag that resolves late can even let it end with OKAY and no effect.
Where the block is reset alone while its masters run, assert ``hresetn`` just
after a rising edge of ``hclk`` too. A fall that cuts a wait state of the port
raises ``ahb_hreadyout`` at once, and close to the next edge it could reach
the master and the port's own ``ahb_hready`` on either side of that edge, so
that one of them takes the next address phase and the other does not.

The domains can be reset one at a time. A core reset aborts a run and shows as
CORE_RESET in STATUS, and START is refused until it clears. A fabric reset
clears the registers but lets a run in progress finish. After power-up, both
resets are released and the host waits until STATUS no longer shows
CORE_RESET before it sends the first START. Each reset stays low for at least
two ``hclk`` cycles and at least 5 ns, so that the other domain sees it. Keep ``clk`` running while the core is
out of reset and the host may write START or CLEAR, because the handshake
waits for the core and every later AHB write waits behind it.


Ports and budgets
-----------------

=================  =========================  =====  ==========  =======
group              ports                      edge   clock       outside
=================  =========================  =====  ==========  =======
stream in          ``s_axis_*``               south  core_clk    650 ps
stream out         ``m_axis_*``               south  core_clk    650 ps
interrupt          ``irq_done``               south  core_clk    400 ps
AHB                ``ahb_*``                  west   fabric_clk  1.1 ns
core clock         ``clk``, ``rst_n``         south
fabric clock       ``hclk``, ``hresetn``      west
scan               ``scan_en``, ``scan_in``,  south
                   ``scan_out``
=================  =========================  =====  ==========  =======

The outside figure is the chip's share of the cycle, as the maximum input or
output delay, and the minimum is 0 ps on all ports. Both count from the mean
clock arrival at the block's registers, not from the ``clk`` pin. We sign off
each port register within 50 ps of that mean (17.7 ps at worst in the run
release-1.1, slow corner), so the chip
can treat the block as one register whose clock arrives at the block's mean
insertion delay. For example, if the block's mean insertion delay is L, a chip
register clocked L after the block's ``clk`` pin has 650 ps for its
clock-to-output and wire into ``s_axis_tdata``.

L differs between the corners. Sign-off's timing of release 1.1 (the run
release-1.1, 78d8c73) gave these means at the block's registers:

==========  ========  ========  ========
clock       SS        TT        FF
==========  ========  ========  ========
core_clk    423.7 ps  311.5 ps  248.1 ps
fabric_clk  485.9 ps  351.2 ps  272.4 ps
==========  ========  ========  ========

Release 1.0 (7122a4a) has its own layout, with ``core_clk`` at 440.1, 324.2
and 258.1 ps and ``fabric_clk`` at 493.6, 356.2 and 275.6 ps.

The hand-off SDC of each corner (see Hand-off views) needs no number, because
every port delay of a clock names one register clock pin of the block, the one
nearest the mean arrival, as its ``-reference_pin``.

The inside figures follow from the period less the outside share and the 30 ps
uncertainty:

==============  ========  =======  ======
port group      period    outside  inside
==============  ========  =======  ======
stream          909 ps    650 ps   229 ps
AHB             2500 ps   1100 ps  1370 ps
``irq_done``    909 ps    400 ps   479 ps
==============  ========  =======  ======

Each stream, interrupt and AHB port is registered inside the block, and
``irq_done`` comes straight from a register. The ports are timed with a
BUFx4_ASAP7_75t_L driving each input and 5 fF on each output, so the chip must
drive at least that strongly and load no more.

``irq_done`` is a level on ``core_clk``. An interrupt controller on another
clock must synchronize it. The AHB port adds wait states (``ahb_hreadyout``
low) to a write that arrives while a start or clear handshake is in flight, so
the bus must allow them. Bursts, ``ahb_hsize`` and protection are not decoded,
and accesses are taken as 32 bits.


Loading
-------

The macros hold no defined value at power-up. After every core reset,
power-up included, the loader drops beats up to and including the next TLAST,
because it cannot tell a fresh frame from the rest of one that the reset cut.
The host therefore sends a null frame (one beat of header type 0x00 with TLAST
set) after each core reset, ahead of its first frame. A null frame that
arrives between frames is ignored, so it is safe to send one whenever the host
is unsure. FRAMES counts the frames written since the core reset. The host
notes it before a load, and before START waits until it has grown by the
number of frames sent, because a frame still in the network can otherwise
arrive after the start and be left out of the run. Before the first START, the host must send all
512 coupling rows (frame type 0x01) and the eight state frames
(type 0x02), one frame for each row and each tile, in any order. Frames are
taken only while the engine is idle. Coupling frames follow each other 34 core
cycles apart and state frames 66, so a full load from a source that never
stalls takes about 512 x 34 + 8 x 66 = 17,936 cycles, or 16.3 us at 0.909 ns.

The couplings stay in the macros across runs and across both resets, so a new
run on the same problem needs no new coupling frames, and a single row can be
replaced between runs. The state macro is different, because each update pass
writes the new X and Y back. After a run of S >= 1 steps it holds the final
state of that run, and a run started without new state frames carries on from
there. To start from a chosen state, send the eight state frames again. A core
reset during a run can leave the state macro partly updated, and a core reset
during a frame leaves that frame partly written, so both must be sent again.


Programming a run
-----------------

The stream receiver (a DMA channel, for example) should be ready to take the
result packet before START, because the run stays BUSY until the third beat is
taken and ``irq_done`` rises only after that. A core reset can cut a packet,
so the receiver drops an unfinished packet when a beat with ``m_axis_tuser``
set arrives. A run of S = 1000 steps with dt = 0.5 and the interrupt enabled
is started as follows, once FRAMES shows the whole load:

====  =====================  ======  ===========  ==============================
step  access                 offset  value        meaning
====  =====================  ======  ===========  ==============================
1     write STEPS            0x0C    0x0000_03E8  S = 1000
2     write DT               0x10    0x0000_4000  dt = 16384 / 2^15 = 0.5
3     write RAMP             0x14    0x0000_0042  a rises by 66 / 2^16 a step
                                                  and reaches 1 at step 993
4     write CSCALE           0x18    0x0000_013B  c0 = 315 / 2^16, about 0.0048
5     write IRQ_ENABLE       0x08    0x0000_0001  raise ``irq_done`` at the end
6     write CTRL             0x00    0x0000_0001  START
7     read STATUS            0x04                 until START_PENDING is 0;
                                                  BUSY reads 1 until then
8     wait for ``irq_done``
9     read the packet                             from the stream receiver
10    write CTRL             0x00    0x0000_0002  CLEAR
11    read STATUS            0x04                 until CLEAR_PENDING is 0
====  =====================  ======  ===========  ==============================

After step 7, BUSY shows that the start was taken and START_REFUSED that it
was not. A start is refused while a run is in progress, while a frame is
open, while a result waits and while the core is in reset. The run takes a
little over (S + 4) x 256 core cycles, about 234 us here (257 us at 1.0 ns),
and RUN_CYCLES gives the exact count.

Beat 0 of the packet holds the best energy, its step and S, and beats 1 and 2
hold the 512 signs. BEST_ENERGY, BEST_STEP, RUN_CYCLES and LATENCY can also be
read over AHB while DONE is set. ``irq_done`` is a level that stays high until
the clear reaches the core, so the interrupt handler should not return before
CLEAR_PENDING reads 0, or a level-sensitive controller will take the same
interrupt again.

A run with STEPS = 0 updates nothing and reports E of the loaded state with
BEST_STEP 0. This is the quickest way to check a load, because the macros
cannot be read back.


Symmetric couplings
-------------------

The engine reports E = -s^T J s, which equals 2H only when J is symmetric
with a zero diagonal. The host must therefore build each row frame from the
full matrix with J_ij = J_ji. The diagonal is masked in hardware, whatever is
loaded. A problem held as an upper triangle must be mirrored before it is
sent. For example, with J_01 = 7, all other couplings 0 and all s = +1, the
engine reports -7, while the mirrored matrix gives -14, which is 2H. Each
coupling is a 4-bit value from -8 to +7.


Scan
----

The block has six scan chains. Chains 0 to 3 run through the four chains of
the tiles in turn, and chains 4 and 5 through the top's own flops. Shift runs
with both clocks at 10 ns and in phase and with ``scan_en`` high, and
``scan_en`` is also the test enable of all clock gates.

=====  ==================================  =====================================  ==============
chain  ports                               runs through                           flops
=====  ==================================  =====================================  ==============
0..3   ``scan_in[3:0]`` to                 chain n of tile 0, then of tile 1 and  4,184 to 4,192
       ``scan_out[3:0]``                   so on up to tile 7
4      ``scan_in[4]`` to ``scan_out[4]``   the ``fabric_clk`` flops, a lockup     1,588
                                           latch, then ``core_clk`` flops
5      ``scan_in[5]`` to ``scan_out[5]``   the other ``core_clk`` flops of the    1,589
                                           top
=====  ==================================  =====================================  ==============

The flop counts are those of the stitched chains in release-1.1, whose scan
shift run moved a pattern through all six with no wrong bit. Because chain 4
starts with the ``fabric_clk`` flops, ``scan_in[4]`` is timed against
``fabric_clk`` and the other scan inputs against ``core_clk``. In the shift
mode the tester has 4 ns of the 10 ns period outside the block on each scan
port, and the other ports keep their functional budgets.

The stream inputs are the thinnest hold margin of the shift mode. The flat
check of release 1.7's layout (``make flat-timing``) times
``s_axis_tdata[249]`` into ``u_loader.port_data[249]`` at +0.2 ps at the fast
corner, where the functional mode's worst hold is +8.9 ps, and the layout's
ECO keeps 16 ps of hold margin so that it does not go below zero. That path
is not live while shifting.
Every stream port register is a scan flop (SDFHx1) on chain 4, right after the
lockup latch, and with ``scan_en`` high it captures its scan input, never
``D``. The timer still checks ``D`` because the cell's Liberty gives ``D`` an
unconditional hold arc beside the two that need ``SE`` low. The tester should
still hold the functional inputs steady while shifting.

The difference comes from the reference register that the hand-off SDC names. The
register nearest to the mean clock arrival is picked in each mode. In the
shift-mode session that writes the file, ``scan_en`` holds the test enable of
every clock gate at 1, and the timer then carries only the falling clock edge
through the gate: the kit's ICGx1 gives the enabled gate a fall-only arc under
that condition, which the timer takes in place of the unconditional arc that
carries the rise. The mean therefore counts only the ``core_clk`` registers
outside clock gates (the schedule counter, loader control and the
synchronizers), 213.0 ps at the fast corner, against 223.2 ps over all top
``core_clk`` registers in the functional mode. The shift-mode budgets count
from a register near the lower mean (``u_loader.load_valid[2]`` against
``u_loader.frames_gray[3]``), so every stream input's hold looks about 10 ps
thinner in the shift mode (6 ps in release 1.6's layout). The timing of the chains themselves is not affected, because sign-off's
and the flat check's shift timing clock every gated register (their worst
shift hold paths end on gated scan flops).

The two flops of each reset synchronizer are not on the chains, so shifting
does not load them. Hold ``rst_n`` and ``hresetn`` high for at least two edges
of each clock before the first capture, so that the synchronized resets are at
a known value. Pulse ``core_clk`` and ``fabric_clk`` in separate capture
cycles, or mask the ``fabric_clk`` flops that take ``core_clk`` data, because
no mode times hold between the two clocks.


Power
-----

Sign-off estimates power from the bench's workload run (``test=workload``) in
the functional mode at the typical corner, with the core clock at 0.909 ns.
In release-1.1 it gave 47.7 mW for one tile and 383.4 mW for the block, which
is about 548 mA at the nominal 0.7 V. The block's figure
sees the tiles only through their views, and the fakeram views are typical
only, so both figures are estimates. The specification budgets the macros as
follows:

===========================  ======  ========  =========
item                         count   each      total
===========================  ======  ========  =========
fakeram_256x64               64      2.2 mW    140.8 mW
fakeram7_64x28               8       0.55 mW   4.4 mW
macros in all                                  145.2 mW
===========================  ======  ========  =========

The macro figures are the specification's 2.0 and 0.5 mW at 1 GHz, scaled to
1.1 GHz. The block's budget for supply drop is 2.5% on each rail, 1.0% in the
tiles and 1.5% at the top. The static analysis of release-1.1 read 0.56% in
the tile and 0.79% at the top, where the tiles again count only as their
views state; it takes the macro power at 1 GHz, so the macro share of those
figures is about 10% low. The
chip's drop up to the block's supply pins comes on top of that. Inside the
block, M1 to M7 carry signals and M8 and M9 carry only power.


Hand-off views
--------------

``make handoff`` copies the views of both levels into
``build/handoff/sbe_engine`` and ``build/handoff/sbe_tile`` and writes an
``MD5SUMS`` file in each folder, beside a ``COMMIT`` file that names the
commit it was built from. ``make signoff`` ends with it. The chip's assembly
needs only the engine's LEF, Liberty and GDS. A timing run on the engine's
netlist, SPEF and SDC also needs the tile's folder, for the tile's Liberty
views or its netlist and SPEF, and the tile's folder serves a reuse of the
tile on its own. The GDS files are written without time stamps, so a rebuild
of the same commit gives the same sums. Every view is made from
the finished layout of its level (stage ``5_finish``), and the files are named
after the level, as shown here for the engine:

==========  ==================================  ================  ==================================
view        file                                corners           made by
==========  ==================================  ================  ==================================
layout      ``sbe_engine.gds``                                    KLayout merge of the finished DEF
                                                                  with the cells' GDS and, for the
                                                                  engine, the tile's GDS
abstract    ``sbe_engine.lef``                                    abstract of the finished layout
timing      ``sbe_engine_<corner>.lib``         slow, typical,    timing model, one corner a
                                                fast              session, functional mode
netlist     ``sbe_engine.v``                                      netlist of the finished layout
parasitics  ``sbe_engine_<corner>.spef``        slow, fast        extraction of the finished layout
SDC         ``sbe_engine_<mode>_<corner>.sdc``  ``func`` and      ``flow/lib/handoff_sdc.tcl`` from
                                                ``shift``, each   the finished DEF and the SPEF of
                                                slow and fast     the corner
==========  ==================================  ================  ==================================

The engine's GDS contains the tile's GDS, placed eight times. The fakeram
macros have no layout in the platform, so ``fakeram_256x64`` and
``fakeram7_64x28`` stay empty cells in both GDS files and the chip's assembly
must supply them.

The netlists leave out the fill, decap and tap cells, which have no signal pin
and no timing view. The engine's netlist instantiates ``sbe_tile`` eight
times, so it is read together with the tile's netlist or the tile's Liberty
view. Each SPEF covers one level, and a flat analysis reads the tile's SPEF
once for each instance (``read_spef -path u_tile0`` and so on). Such an
analysis should read the hand-off SDC of its mode and corner, whose port
budgets count from registers of the top. The project's flat check
(``make flat-timing``) does so. Read with the sign-off SDC, the budgets would
count from the mean arrival of every register, the tiles' own among them, and
on release 1.1 the flat hold slack at the slow corner then read +2.1 ps
instead of +10.9 ps.

The kit gives one parasitic set. Its extraction rules
(``rcx_patterns.rules`` of the platform) hold a single RC model, with no
best or worst corner of metal or dielectric, so ``<level>_slow.spef`` and
``<level>_fast.spef`` are one extraction under two names, and their MD5 sums
in ``MD5SUMS`` are equal. They are kept apart so that a kit with
corner-specific rules fits the same flow and file names. A chip-level run
should read both as the nominal wire and take the spread between corners from
the cells alone: the sign-off of both levels did so, with cells and wires
derated by 5% late and early (``set_timing_derate`` 0.95 and 1.05 in every
SDC, the hand-off SDC included), which is the only allowance for wire
variation in the figures of ``runs/``. A chip run whose own kit or foundry gives worst- and
best-case interconnect should extract the levels again with those rules, and
should not take the fast SPEF for a minimum-RC corner: hold at the fast corner
was signed off with nominal wires.

Each Liberty view was written in a session that loaded only its own corner
(the SS, TT or FF standard cells, with the typical fakeram views in all three),
from the functional SDC without its ``set_driving_cell`` lines, so the chip's
own drivers add their delay once. The engine's view of a corner reads the
tile's view of the same corner. Every input has a setup and a hold check
against its clock except the two clocks, ``scan_en``, which the functional
mode holds at 0, and the 19 AHB inputs that the register file does not decode
(``ahb_haddr[1:0]``, ``ahb_htrans[0]`` and ``ahb_hwdata[31:16]``). The reset
bounds of the SDC (500 ps at most and no hold check from ``rst_n`` and
``hresetn`` to their synchronizers) are not carried into the views, which give
both pins an ordinary setup and hold check against their clock instead, so the
views can be pessimistic there.

The SDC files in ``constraints/`` place the port budgets through a procedure
of the sign-off installation and load only where it is installed. The hand-off
SDC files need nothing of the kind. ``flow/lib/handoff_sdc.tcl`` reads the
finished DEF and the SPEF of one corner into sign-off's timer, applies the
mode's SDC on the routed clock tree and writes the constraints back out. Each
port budget becomes an input or output delay whose ``-reference_pin`` is the
clock pin of the register nearest the mean arrival, one pin for each clock.
That register differs between the corners and the modes, so each corner has a
file of its own. The files also hold the clocks, uncertainties, derates, port
drivers and loads, the reset bounds and the crossing exceptions. Times are in
ps and capacitances in fF, and each file says so with ``set_units``. The
fakeram views are in ns and pF, so read the ASAP7 cell libraries before them:
a timer takes its units from the first library it reads, and with the fakeram
views first the units line gives a warning.

``make check-handoff`` loads each hand-off SDC in a fresh timing session that
reads only the hand-off folder and the kit's libraries, with the tile's Liberty
view of the corner under the engine. It compares the worst setup and hold
slack with those of the ``constraints/`` SDC on the same netlist and SPEF,
within 1 ps, and fails a file that sources or opens anything outside the
folder. On the layouts rebuilt from f759c85 all eight files matched exactly
(``runs/handoff-sdc.rst``), and again in the release runs release-1.0 and
release-1.1.

Outline. The abstracts give the engine a size of 412.416 x 400.320 um and the
tile 94.608 x 172.800 um, both with the origin at the lower left corner.
``doc/floorplan.rst`` derives both outlines.

Pins. The engine has 616 signal pins and the tile 363, besides ``VDD`` and
``VSS``. The LEF gives the place of every pin, and ``doc/floorplan.rst`` gives
the rules that place them.

===============================================  =====  =====  ================================
pins of ``sbe_engine``                           side   layer  place
===============================================  =====  =====  ================================
``scan_in[4:0]``, ``scan_out[4]``                south  M5     west end, from 24 um east of
                                                               the core's west edge
``scan_out[3:0]``                                west   M4     in the channel between the tile
                                                               rows, y = 217.1 to 223.5 um
``s_axis_tdata``, ``s_axis_tvalid``,             south  M5     west half
``s_axis_tlast``, ``s_axis_tready``
``clk``, ``rst_n``, ``scan_en``,                 south  M5     middle
``scan_in[5]``, ``scan_out[5]``
``m_axis_tdata``, ``m_axis_tvalid``,             south  M5     east half
``m_axis_tlast``, ``m_axis_tuser``,
``m_axis_tready``, ``irq_done``
``hclk``, ``hresetn``, ``ahb_*``                 west   M4     over the height of the strip
``VDD``, ``VSS``                                 top    M9     straps over the whole block
===============================================  =====  =====  ================================

===============================================  =====  =====  ================================
pins of ``sbe_tile``                             side   layer  place
===============================================  =====  =====  ================================
``clk``, ``rst_n``, ``scan_*``, ``load_*``,      south  M5     x = 25.9 to 69.6 um
``sched_*``, ``result_*``, ``perf_latency``
``ring_in_data``, ``ring_in_valid``              west   M6     y = 69.1 to 103.2 um
``ring_out_data``, ``ring_out_valid``            east   M6     y = 69.1 to 103.2 um
``VDD``, ``VSS``                                 top    M6     straps across the whole tile
===============================================  =====  =====  ================================

Supply. The engine's ``VDD`` and ``VSS`` pins are its 24 M9 straps of each
net, 1.6 um wide and running the whole height of the block, at a pitch of
17.28 um with VSS and VDD 8.64 um apart (VSS at x = 7.08 um and VDD at
15.72 um, then every 17.28 um). Under them, horizontal M8 straps of the same
width and pitch lie over the tiles' straps (VSS at y = 5.350 um and VDD at
14.374 um above each multiple of 17.28 um). M8 carries no pin. The tile's
supply pins are its 20 M6 straps of each net, 0.288 um wide, running from the
west edge to the east edge at a pitch of 8.64 um (VSS at y = 5.350 um and VDD
at 5.734 um above each multiple of 8.64 um). In the engine, M7 straps join
them to M8. ``doc/floorplan.rst`` gives the whole grid.

Keep-outs. The engine's abstract blocks M1 to M9 and the four threshold
implant layers (LVTN, LVTP, SLVTN and SLVTP) over its whole outline, so the
chip routes around the block and reaches it only at its pins. The tile's
abstract blocks M1 to M6 and the same implant layers, and leaves M7 to M9 to
the engine, which routes signals on M7 and its grid on M7 to M9 over the
tiles. Neither abstract states a halo.

Clocks, resets and budgets. The clocks, their uncertainty and the reset order
are those of Clocks and resets above, and the port budgets are those of Ports
and budgets. In the hand-off SDC files ``core_clk`` and ``fabric_clk`` run at
909 and 2,500 ps in the functional mode and both at 10,000 ps in the shift
mode, as propagated clocks. The budgets count from the reference register of
their clock, which is where L is read. The hand-off of release 1.0 (7122a4a)
has ``core_clk`` at 1,000 ps instead, with the layout of that release.

Several views rest on estimates:

* The fakeram views are typical only. Every timing view and every slack that
  includes a macro uses them at all three corners, with a 10% derate on the
  macros in the SDC, and the macros' power comes from them too.
* The block's power and IR drop see the tiles only through the tiles' Liberty
  views.
* DRC is judged on the windows that sign-off draws: 36 of the tile's 180
  windows and 345 of the top's 1,722 in a run, and 90 tile windows over the
  release run and nine further seeds (``runs/release-1.1.rst``).


Cells added by the layout flow
------------------------------

From synthesis to the routed netlist the top grows from 8,614 to 15,994
cells and the tile from 9,621 to 10,955. Both figures count what sign-off
counts (``synth_cells`` and ``placed_cells`` in its report). The tiles are
left out at the top and the fakeram macros in the tile, and so are the fill,
decap and tap cells, which have no signal pin and are not in the routed
netlists. The figures below come from the routed netlists of release 1.7's
top (signoff-1.7-3) and of the tile of release 1.3 (record-1.3, a41bf71),
which release 1.7 rebuilt unchanged, counted by ``make flow-cells``, which
runs::

    python3 scripts/flow_cells.py build sbe_engine
    python3 scripts/flow_cells.py build sbe_tile

The script sorts every added cell by the name the flow gave it. Repair
buffers have generic names, so they are sorted by the pins their buffer tree
reaches: the tiles' ``load_*`` pins for the load bus, ``ring_*`` for the ring,
``result_signs`` for the sign vector and ``sched_*`` for the schedule
broadcast. The script fails if the kinds do not add up to the routed count or
if its counts differ from sign-off's report.

=====================================  ======  ======
``sbe_engine`` cells                   cells   share
=====================================  ======  ======
synthesized cells kept                 8,610   53.8%
hold buffers                           1,490   9.3%
repair buffers, load bus               1,169   7.3%
repair buffers, sign vector            1,160   7.3%
repair buffers, schedule broadcast     823     5.1%
repair buffers, inside the level       699     4.4%
port buffers                           594     3.7%
repair buffers, ring                   577     3.6%
repair buffers, scan                   347     2.2%
clock tree, built                      299     1.9%
repair buffers, results                182     1.1%
repair buffers, reset                  19      0.1%
clock tree, hclk root delay            17      0.1%
tie cells                              4       0.0%
clock tree, partition balance          3       0.0%
scan lockup latches                    1       0.0%
routed cells                           15,994  100%
=====================================  ======  ======

=====================================  ======  ======
``sbe_tile`` cells                     cells   share
=====================================  ======  ======
synthesized cells kept                 9,586   87.5%
hold buffers                           372     3.4%
port buffers                           324     3.0%
repair buffers, tile logic             162     1.5%
clock tree                             169     1.5%
repair buffers, macro pins             145     1.3%
repair buffers, scan enable and links  125     1.1%
repair buffers, ring                   39      0.4%
repair buffers, resets                 18      0.2%
repair buffers, sign vector            14      0.1%
repair buffers, schedule broadcast     1       0.0%
routed cells                           10,955  100%
=====================================  ======  ======

Release 1.2 had 7,739 hold buffers at the top (35% of 22,107 routed cells)
and 2,787 in the tile (21% of 13,428); ``runs/hold-causes.rst`` gives their
causes and ``runs/release-1.3.rst`` what removed them.

Release 1.7's top keeps 16 ps of hold margin in its ECO for the shift mode's
stream inputs (see the scan chains), which took its hold buffers from 580 in
release 1.6 to 1,490. The top's clock tree holds the 299 buffers of the tree
builder, 17 buffers that delay the ``hclk`` root to the core clock's mean
arrival and 3 that balance the tiles' clock pins. The tile's holds 160 and a leaf buffer for each
of its 9 macros.

Scan stitching took out the tie cell and buffers that held the scan outputs
low in synthesis (3 cells at the top and 5 in the tile), and timing repair
removed 30 synthesized buffers and inverters in the tile. Some cells keep their
name but change their master, so they leave the count as it is. Scan flops
took the place of 3,198 flops at the top and 2,093 in the tile, and sizing
changed these other cells:

===========  =======  =========  ===========  ===========  ===========
level        resized  drive up   drive down   lower Vt     higher Vt
===========  =======  =========  ===========  ===========  ===========
sbe_engine   558      120        35           82           359
sbe_tile     2,057    115        226          528          1,285
===========  =======  =========  ===========  ===========  ===========

Headroom
~~~~~~~~

Sign-off bounds the size of the synthesized netlist only. Its logic cells,
buffers and ties aside, may reach 1.5 times the planned cell count of the
limits file. The routed count is reported but has no bar.

===========  =======  ==============  =================  ======
level        planned  sign-off bound  synthesized logic  routed
===========  =======  ==============  =================  ======
sbe_engine   24,000   36,000          8,610              15,994
sbe_tile     46,000   69,000          9,616              10,955
===========  =======  ==============  =================  ======

The routed top is 8,006 cells under its planned 24,000 and the routed tile
35,045 under its 46,000. Under sign-off's bound the top's synthesis has room
for 27,390 more logic cells and the tile's for 59,384.

Most of the growth at the top is the repeaters of the wires to the eight
tiles, so a change costs more there than its synthesized cells suggest. Each
further bit of the ring adds about nine repeaters at the top (570 on 65 bits
over eight hops), and each further bit of the load bus about 15 (1,185 on 77
bits), because it reaches all eight tiles. Each further stream input bit
brings a port buffer and about one hold cell (239 hold buffers on the top's
port paths), since the derates on the clock path that its register does not
share with the reference register leave it short of hold without one.


Open items
----------

* Timing and power figures that rest on the fakeram views are estimates,
  because those views are typical only, and the macros have no layout.
* The block's power and IR drop are estimates, because the top sees the tiles
  only through their views.
* DRC has run only on the windows that sign-off draws.
* Test patterns for the scan chains are not yet implemented.
* A test of the macros and a path to read them back are not yet implemented.
* Only 64 oscillators a tile are implemented, and the energy has no
  external field term.
