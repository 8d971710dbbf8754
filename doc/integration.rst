SBE engine integration notes
============================

The SBE engine is a hard block for ASAP7 that solves Ising problems of 512
fully connected spins. It has two clock domains. The core domain (``clk``,
1 GHz) holds the eight tiles, the 256-bit problem stream in and out and the
done interrupt. The fabric domain (``hclk``, 400 MHz) holds the 32-bit AHB-Lite
register file. The host loads couplings and initial states over the stream,
starts a run over AHB and gets the best sign vector back as a three-beat
packet. Port lists, frame formats and the register map are in
``interface.rst``, and these notes cover what the chip around the block has to
provide.


Clocks and resets
-----------------

==========  ===========  ==========  =======================================
port        clock        period      note
==========  ===========  ==========  =======================================
clk         core_clk     1.0 ns      stream ports and ``irq_done``
hclk        fabric_clk   2.5 ns      AHB ports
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
the assertion. While a reset is asserted, the handshake outputs sit at their
idle values even with the clock stopped (``s_axis_tready``, ``m_axis_tvalid``
and ``irq_done`` low in core reset, ``ahb_hreadyout`` low in fabric reset).
``ahb_hreadyout`` stays low until the register file has left its reset, two
``hclk`` edges after ``hresetn`` rises, so the bus must allow wait states
there; a transfer started in the first cycle after the reset is then taken.

The domains can be reset one at a time. A core reset aborts a run and shows as
CORE_RESET in STATUS, and START is refused until it clears. A fabric reset
clears the registers but lets a run in progress finish. After power-up, both
resets are released and the host waits until STATUS no longer shows
CORE_RESET before it sends the first START.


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
each port register within 50 ps of that mean, so the chip can treat the block
as one register whose clock arrives at the block's mean insertion delay. For
example, if the block's mean insertion delay is L, a chip register clocked L
after the block's ``clk`` pin has 650 ps for its clock-to-output and wire into
``s_axis_tdata``. L comes from the block's timing run and is not known yet.

The inside figures follow from the period less the outside share and the 30 ps
uncertainty:

==============  ========  =======  ======
port group      period    outside  inside
==============  ========  =======  ======
stream          1000 ps   650 ps   320 ps
AHB             2500 ps   1100 ps  1370 ps
``irq_done``    1000 ps   400 ps   570 ps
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
taken only while the engine is idle. A coupling frame takes about 33 core
cycles (one header beat and eight payload beats of four cycles) and a state
frame about 65, so a full load from a source that never stalls takes about
17,400 cycles, or 17.4 us.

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
little over (S + 4) x 256 core cycles, about 257 us here, and RUN_CYCLES gives
the exact count.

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

The block has six scan chains. Chains 0 to 3 run from ``scan_in[3:0]``
through the four chains of tile 0, then those of tile 1 and so on up to tile
7, and out on ``scan_out[3:0]``. Chains 4 and 5 run from ``scan_in[5:4]``
through the top's flops to ``scan_out[5:4]``. Shift runs with both clocks
at 10 ns and ``scan_en`` high, and ``scan_en`` is also the test enable of all
clock gates.

The two flops of each reset synchronizer are not on the chains, so shifting
does not load them. Hold ``rst_n`` and ``hresetn`` high for at least two edges
of each clock before the first capture, so that the synchronized resets are at
a known value. The chain lengths are set when the chains are stitched after
placement, and will be given with the stitched netlist.


Power
-----

The figures below are estimates from the macro figures of the specification,
at 1 GHz during a run, and no power has been measured yet.

===========================  ======  ========  =========
item                         count   each      total
===========================  ======  ========  =========
fakeram_256x64               64      2.0 mW    128.0 mW
fakeram7_64x28               8       0.5 mW    4.0 mW
macros in all                                  132.0 mW
===========================  ======  ========  =========

At the nominal 0.7 V supply, the macros alone draw about 190 mA. The block's
budget for supply drop is 2.5% on each rail, 1.0% in the tiles and 1.5% at the
top. The chip's drop up to the block's supply pins comes on top of that.
Inside the block, M1 to M7 carry signals and M8 and M9 carry only power.


Hand-off views
--------------

``make handoff`` collects the views of both levels from the finished layouts
into ``build/handoff/sbe_tile`` and ``build/handoff/sbe_engine``, with an
``MD5SUMS`` file in each folder. The chip needs only the engine's views. The
tile's views are there for a flat analysis of the whole block or for a reuse
of the tile on its own.

==========  ==============================  ================================
view        sbe_engine                      sbe_tile
==========  ==============================  ================================
layout      ``sbe_engine.gds``              ``sbe_tile.gds``
abstract    ``sbe_engine.lef``              ``sbe_tile.lef``
timing      ``sbe_engine_slow.lib``,        ``sbe_tile_slow.lib``,
            ``sbe_engine_typical.lib``,     ``sbe_tile_typical.lib``,
            ``sbe_engine_fast.lib``         ``sbe_tile_fast.lib``
netlist     ``sbe_engine.v``                ``sbe_tile.v``
parasitics  ``sbe_engine_slow.spef``,       ``sbe_tile_slow.spef``,
            ``sbe_engine_fast.spef``        ``sbe_tile_fast.spef``
SDC         ``sbe_engine_func.sdc``,        ``sbe_tile_func.sdc``,
            ``sbe_engine_shift.sdc``        ``sbe_tile_shift.sdc``
==========  ==============================  ================================

The engine's GDS already holds the eight tiles. The fakeram macros have no
layout in the platform, so they stay empty cells in both GDS files and the
chip's assembly must supply them. The abstracts block every routing layer over
the whole outline (M1 to M9 for the engine), so the chip routes around the
block and reaches it only at its pins.

The netlists are written from the finished layouts and leave out the fill,
decap and tap cells, which have no timing view. The engine's netlist
instantiates ``sbe_tile`` eight times, so it must be read together with the
tile's netlist. Each SPEF covers one level, and a flat analysis reads the
tile's SPEF once for each instance (``read_spef -path u_tile0`` and so on).
The platform's extraction rules have a single RC model, so the slow and fast
SPEF files are equal. They are kept apart so that a kit with corner-specific
rules fits the same flow.

The Liberty views model the functional mode only. Each one was written in a
session that loaded only its own corner, from an SDC without the port driving
cells, so the chip's own drivers add their delay once. The engine's views
contain the tile's view of the same corner. Path exceptions that use
``-through`` or ``-to``, among them the reset bounds and the scan input's
false path toward ``fabric_clk``, are not carried into the engine's views, so
those views can be pessimistic on such paths.

The SDC files are the block's own constraints. They source the sign-off port
budget procedures (``at_mean_arrival``), so a tool that reads them needs those
procedures too, or the port delays must be rewritten against a fixed reference
register. Times are in ps and capacitances in fF.


Open items
----------

* The power of the logic, and so of the whole block, is not estimated yet. It
  will come from the sign-off's power run on the workload.
* The outline, the pin positions and the clock insertion delay L come from the
  layout and are not fixed yet. The specification places only the stream,
  interrupt and AHB groups. The edges given above for the clocks, the resets
  and scan follow their domains and can still move.
* Timing figures that rest on the fakeram views are estimates, because those
  views are typical-only.
* Test patterns for the scan chains are not yet implemented.
* A test of the macros and a path to read them back are not yet implemented.
* Only 64 oscillators a tile are implemented, and the energy has no
  external field term.
