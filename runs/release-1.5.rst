Release 1.5
===========

Release 1.5 is commit 4fb45a6. It mends the AHB port around a fabric reset
and the core's held words around a core reset, runs the top's floorplan and
scan check in CI and in ``make signoff``, and lays the top out again from the
mended RTL. Release 1.4's functional ECO is folded into the sources
(4b6f927), so the top has no ECO stage and no ECO configuration. The tile is
release 1.3's layout, rebuilt by the same scripts. A fresh clone of 4fb45a6,
with an empty build folder, ran

::

    make signoff THREADS=14 SIGNOFF_FLAGS=--release

which built both levels from the sources to GDS, signed off the tile and the
top with the release bars, ran the project's own checks, the top's
floorplan and scan check on its finished layout and built the hand-off views.
make exited 0 after 90 minutes (5,429 s). The thread count is pinned at 14.
The release is named by its commit only; the repository holds no tag.

::

    signoff run signoff/sbe_tile.toml -j 14 --release
    SIGNOFF PASS sbe_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run signoff/sbe_engine.toml -j 14 --release
    SIGNOFF PASS sbe_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports carry ``"release": true`` and nothing in ``not_run``, and
``tb/pending`` is empty. The goals passed (the outline goals and
``period_ns`` at most 0.909), and the record passed on every figure of
``runs/signoff.csv`` (16 at the tile from record-1.3, 17 at the top from
record-1.5). The clean clone rebuilt the tile exactly (its hand-off GDS, LEF,
netlist and slow Liberty have release 1.3's sums), and its top's finished DEF
and GDS have the sums of the working build that signoff-1.5-1 and record-1.5
read. The own checks passed after sign-off::

    SCAN SHIFT PASS: 4 chains, 1064 shift cycles
    SCAN SHIFT PASS: 6 chains, 8400 shift cycles
    RESET X PASS: case both, 246 checks, 21114 gated edges in reset
    frame count: 65600 frames, 65600 steps, count 64 at the end, 0 errors
    check_targets: all targets met   (tile and top)
    check_top_floorplan: all targets met   (finished top)
    flat timing: all four mode and corner sessions pass
    memory list: 5 lists and 85 netlists checked
    hand-off sdc: PASS

Hand-off sums of the top::

    2b89396b54964c75fb00d88dbc3941e1  sbe_engine.gds
    0d126030b9e3e4db6fb0e057bdfc4bea  sbe_engine.lef
    90488da964bab6c16b77442924b51792  sbe_engine.v
    cc007fef393458ef496ae8aa5bf44eac  sbe_engine_slow.lib
    687d84f4d6f97811e7e134e755d23d61  sbe_engine_slow.spef


The AHB port around a fabric reset
----------------------------------

AHB-Lite takes an address phase in every cycle with HSEL, HTRANS[1] and
HREADY high, where HREADY is the HREADYOUT of the slave that holds the data
phase in progress. The port registered its address phase (``write_valid``,
``write_index``, ``ahb_hrdata``) in flops that the synchronized fabric reset
held until the second rising edge of ``hclk`` after ``hresetn`` rose, and
held ``ahb_hreadyout`` low for the same time. On a bus whose HREADY came from
another slave, an address phase completed in that time was dropped, and its
data phase ended OKAY with no effect: STEPS and CSCALE read 0 after a write,
ID read 0x0000_0000. The same held for a write whose data phase ``hresetn``
cut, on any bus.

Mend (e9de7ed). The address phase flops (transfer, direction, map hit,
register index) take no reset and follow the bus whenever HREADY is high. A
flag, also without reset, marks a data phase that the register file's reset
overlaps; while it is set ``ahb_hreadyout`` is low, the first edge out of
reset loads a held read's data, and the transfer then goes on as any other,
so it ends on the fourth rising edge of ``hclk`` after ``hresetn`` rises.
``ahb_hreadyout`` is high in reset outside the port's own data phase, as
AHB-Lite asks of a slave in reset; the wait states of a held transfer fall in
the port's own data phase, and the transfer is performed only once the
register file is out of reset, so the port accepts no transfer while the
logic behind it is in reset.

Tests. A bus model in ``tb/ahb_bus.svh`` (a master with registered outputs
that drives IDLE in reset, a default slave, a second slave with wait states
and the data-phase multiplexor) drives ``ahb_hready`` in three parts of the
``resets`` run; the other parts keep ``ahb_hready = ahb_hreadyout``. The
parts were written from the interface text by an engineer who had not
written the RTL.

============================  ======  =============================================
part                          checks  what it does; on release 1.4's RTL
============================  ======  =============================================
``bus_reset_address_phase``   12      bus-wide reset released after edge 0, a STEPS
                                      write and an ID read taken on edge 1 or 2;
                                      5 fail (values lost, ``ahb_hreadyout`` low
                                      in reset)
``fabric_reset_bus_running``  12      ``hresetn`` alone while the other slave holds
                                      a data phase, a CSCALE write or an ID read
                                      taken in the reset; 5 fail
``fabric_reset_data_phase``   7       ``hresetn`` in the port's own data phase, a
                                      write stalled behind START and one between
                                      its address and data edges; 2 fail
============================  ======  =============================================

Fourteen older checks held the old behavior, a write waiting at or cut by
``hresetn`` dropped and ``ahb_hreadyout`` low in reset, and now check the new
one (``ahb_wait_reset_edge``, ``ahb_data_reset_edge``,
``fabric_clock_stop_reset``, ``ahb_reset_release``, ``fabric_reset_mid_run``,
``both_resets_packet``, ``both_resets_load`` and the ten trials of
``fabric_reset_commit``). The four-state reset run now asks for
``ahb_hreadyout`` high in fabric reset; from power-up, before the first
``hclk`` edge in reset, it is unknown, because its flops take no reset, and
the run accepts that state only before that edge.


The core's held words around a core reset
-----------------------------------------

The fabric copies BEST_ENERGY, BEST_STEP, RUN_CYCLES and LATENCY when its
synchronized DONE rises, up to three fabric cycles after the core's, and takes
the core's refusal flag in the one fabric cycle in which its request and the
synchronized acknowledge are both high. The core reset cleared those words and
the flag, at a ``clk`` edge asynchronous to the copy, before the synchronized
core-in-reset level could mask the copy: BEST_ENERGY read 0 after a STATUS
read had shown DONE, and a refused START could leave START_REFUSED clear.

Mend (e9de7ed). ``best_sum``, ``best_step``, ``run_cycles``, ``latency`` and
the core's ``start_refused`` take no reset, and their clock gates (or, for the
flag, its enable) are shut while the core is in reset, so they change only in
a run or on a committed start and hold through a core reset. The next
accepted start sets them again. The qualified crossing's reason in
``signoff/sbe_engine.toml`` says so.

Tests, in the ``resets`` run:

========================  ======  ================================================
part                      checks  what it does; on release 1.4's RTL
========================  ======  ================================================
``core_reset_results``    213     S = 0 to 2, the third beat held and then taken
                                  on edge T, ``rst_n`` falling 0.5 to 12.5 ns
                                  after T for 6 to 8 ns, STATUS and the four
                                  registers read back to back; after any read
                                  that showed DONE every later read must give the
                                  run's values; 3 fail (4.5 to 6 ns)
``core_reset_refusal``    72      a START refused while a coupling frame is open;
                                  the edge on which the fabric takes the refusal
                                  is the address phase of the first back-to-back
                                  STATUS read that shows START_REFUSED, and
                                  ``rst_n`` falls 0.25 to 6 ns before it; every
                                  fall less than two fabric cycles before it must
                                  leave START_REFUSED set; 18 fail
========================  ======  ================================================

The first version of ``core_reset_refusal`` watched the crossing's internal
signals, and sign-off's design check refused a bench that reaches inside the
design (signoff-1.5-1); it also found fourteen runs where at most twelve are
allowed, so the new parts joined the ``resets`` run (cceff42, 5e6cc4b).


The top's floorplan and scan check
----------------------------------

``make sbe_engine-check-floorplan`` (``scripts/check_top_floorplan.tcl``) ran
neither in CI nor in ``make signoff``. CI now runs it on the placed top (step
``top-floorplan``, 63e56dd) and ``make signoff`` on the finished top
(``sbe_engine-check-floorplan-finished``). A copy of the placed DEF with tile
4 in R0 gave seven misses and exit 1.

Its first run on the finished top (signoff-1.5-1) failed on three faults of
the script that the placed layout had never exercised (8e547b3): the signal
layer test called a wire method that the installed OpenROAD lacks, the walk
from a stream pin to its register stopped after four cells, before the hold
delay cells, and the lockup latch test compared clock nets, which the clock
tree splits into leaves. It now reads the signal layers from the DEF's NETS
section (a name that is neither a layer nor a via is a miss), walks twelve
cells and compares clock ports. On the finished top every target is met::

    ok   tiles 0 to 3 in R0 and 7 to 4 in MY, channels 8.640 um
    ok   pins: 85 west, 531 south, AHB at the strip, tile chains' scan outputs between the tile rows, supply pins on M9
    ok   512 stream data registers within 17.9 um across (26.6 um path) of their pins
    ok   no signal shape above M7 in 410176 routed segments; M8 M9 carry VDD and VSS only
    ok   chain 4: scan_in[4] through 244 hclk flops, lockup latch scan_lockup_4, 1346 clk flops to scan_out[4], ...
    check_top_floorplan: all targets met

An M8 segment planted in a copy of the finished DEF gave one miss and exit 1.


The new top
-----------

The top was laid out from the mended RTL with the scripts of release 1.4 and
the thread count pinned at 14 (route-7 in ``runs/README.rst``). The flow's
timer read +6.0 ps of setup and +7.7 ps of hold after its ECO stage with no
router marker; sign-off read:

=====================================  ===============  ===============
figure                                 release 1.4      release 1.5
=====================================  ===============  ===============
setup, slow corner                     +11.1 ps         +6.8 ps
hold, fast corner                      +8.1 ps          +6.8 ps
flat setup / hold (functional)         +13.5 / +8.1 ps  +6.2 / +7.7 ps
flat hold, shift mode, fast corner     +0.9 ps          +1.7 ps
setup at 1.0 ns (grade)                +102.1 ps        +97.8 ps
synthesized cells                      8,529            8,527
routed cells of the top                14,848           15,004
hold buffers of the top                575              566
SLVT cells of the top                  14.1%            10.3%
port registers against the mean        18.5 ps          22.3 ps
power, workload at TT (estimate)       382.6 mW         382.5 mW
IR drop (estimate)                     0.79%            0.79%
mutants, top                           27 of 30, 20/20  28 of 30, 20/20
=====================================  ===============  ===============

The worst setup and hold paths are both stream inputs into
``u_loader.port_data``, as in release 1.4. The release 1.4 figures are those
of its ECO (release-1.4). The mutant draw follows the netlist, so release
1.5's draw differs: its survivors are 11 (the state capture gate's test
enable in ``u_tile2``, release 1.4's 11) and 31 (``field_valid`` held at 1 in
``u_tile3``, release 1.4's 29); release 1.4's 32 is not drawn.
``tests/mutants/mutants.txt`` names them.


Skipped and weaknesses
----------------------

* ``core_reset_results`` does not align T to ``hclk``: 9 of its 25 trials saw
  no STATUS read with DONE and check no value, and only 3 failed before the
  mend.
* ``ahb_hreadyout`` is unknown from power-up until the first ``hclk`` edge in
  reset.
* A core reset clears the Gray frame count in one step. FRAMES is masked by
  the synchronized core-in-reset level, which crosses with it rather than
  before it, so a synchronizer that resolves late could show one wrong
  count for one fabric cycle. Found by reasoning; no test.
* The five surviving mutants stay not shown; no proof was run again.
* RR-11, RR-12 and RR-14 rest on the text.
* DRC ran on sign-off's sample of the new top's windows (345 of 1,722); no
  further draw.
* Power, IR drop and every figure that includes a macro rest on the
  typical-only fakeram views and are estimates.
