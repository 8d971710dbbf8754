# SBE engine

The SBE engine is a simulated-bifurcation optimizer for Ising problems of 512
fully connected spins, built for ASAP7 in two speed grades: 1.1 GHz (a core
clock of 0.909 ns at the slow corner) and 1.0 GHz, which the same layout meets.
Eight identical tiles of 64 oscillators sit on a 64-bit sign-vector ring in a
folded 2x4 arrangement, each with eight 256x64 coupling macros (two for each
256x128 macro of the withdrawn plan) and one 64x28 state macro. A strip of
shared logic along the south edge holds the AXI4-Stream problem port, the
AHB-Lite register file, the schedule generator, the load distributor and the
energy tracker. One step, in which every oscillator is updated once, takes 256
core cycles.

![Routed block of releases 1.7 and 1.8: eight tiles in a folded ring over the south strip, drawn by make pictures](doc/images/sbe_engine_finish.png)

Both levels are **signed off at 1.1 GHz** in release 1.8, commit 9a0bfe3:
in the run release-1.8 a clean clone ran `make signoff THREADS=11
SIGNOFF_FLAGS=--release` and the sign-off command gave SIGNOFF PASS on
`sbe_tile` and `sbe_engine` at a core period of 0.909 ns, with the release
bars, the goals and the record, and the project's own checks and the hand-off
views passed after them (`runs/release-1.8.rst`). Release 1.8 adds a bench
part that holds START_REFUSED through every write that must leave it set; its
RTL and both layouts are release 1.7's, rebuilt to the same sums. The same
layout times clean at 1.0 ns. Releases 1.7 (c9456cb), 1.6 (3378a20), 1.5
(4fb45a6), 1.4 (6a9fb46), 1.3 (f03a1e0), 1.2 (34601f4), 1.1 (78d8c73) and 1.0
(7122a4a, 1.0 GHz) keep their own records.

The core period is one setting, `constraints/core_period.tcl` (909 ps), which
every SDC of both levels and both modes, synthesis and the layout read; a run
at another period fails the configurations' `period_ns` goal, and
`make grade-timing` times the finished layout at another period (1,000 ps by
default). The tile's outline is 94.608 x 172.800 um (core 92.448 x 170.100
um) at 48% utilization, and the block is 412.416 x 400.320 um.

## Targets

The 1.1 GHz column is release 1.8: the tile's figures of the record run
record-1.3 (commit a41bf71), whose layout every later release rebuilt to the
same sums, and the top's of signoff-1.7-3 and its record on the layout that
release-1.7 signed off, which signoff-1.8 read again with the same record.
The bench, coverage and mutant figures are signoff-1.8's. The 1.0 GHz column
is `make grade-timing` on the same layout (grade-1.7), with the core period
at 1,000 ps and nothing else changed. Earlier releases' figures are in their
records, and `runs/release-1.7.rst` sets 1.7 against 1.6.

| target | specification | 1.1 GHz (0.909 ns) | 1.0 GHz (1.0 ns) |
|---|---|---|---|
| core clock setup, slow corner | period met | tile +5.6 ps, top +2.4 ps, flat hierarchy +9.7 ps | tile +5.6 ps, top +93.4 ps |
| hold, fast corner | met | tile +9.9 ps, top +8.4 ps (functional and shift); flat hierarchy with the hand-off SDC +8.9 ps functional and +0.2 ps shift at the fast corner, +23.4 and +9.5 ps at the slow | tile +9.9 ps, top +8.4 ps |
| fabric clock | 2.5 ns | met in the top's timing | met |
| scan shift clock | 10 ns | met; sign-off's worst setup in the shift mode is +483.5 ps, the recovery of `rst_n` into its synchronizer under its 500 ps max-delay bound | met |
| port registers against the mean arrival | within 50 ps | tile 13.9 ps, top 22.7 ps, slow corner | same layout |
| ring hops | one cycle, flop to flop | met, each hop register to register through buffers (`make check-targets`) | met |
| cycles per step | 256 | 256 (bench, from START to `irq_done`) | 256 |
| read-to-field latency | 6 cycles or fewer | 5 (LATENCY register) | 5 |
| bench, coverage, mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 | 12 runs pass with 3,153 checks (every reset against every port, `doc/specification.rst`); top 100% and 100%, tile 98.9% and 98.4%; top 28 of 30 and 20 of 20, tile 27 of 30 and 20 of 20; five survivors not shown (`runs/mutant-proofs.rst`) | same RTL |
| scan chains | every chain shifts | 4 tile chains and 6 block chains of the finished netlists shift whole (`make scan-shift`) | same layout |
| reset | no unknown control output | passes on the RTL (`make reset-x`, cases core, fabric, both and power_up); every control output is known after reset, and after power-up `ahb_hreadyout` is known from the first `hclk` edge in reset and `ahb_hresp` from the second | same RTL |
| die area (goal) | tile 16,498 um2, block 166,482 um2 at most | 16,348.3 um2 and 165,098.4 um2 | same layout |
| tile utilization | 48% | 47.6% routed (cells, taps and macros over the core) | same layout |
| channels between tiles | 10 um or less | 8.64 um | same layout |
| static IR drop | 2.5% per rail (1.0% tile, 1.5% top) | tile 0.56%, top 0.79% (estimates, macro power at 1 GHz) | lower |
| power, workload at TT | none given | tile 47.6 mW, block 382.5 mW (estimates) | lower |
| SLVT share | 32% of cells or less | tile 20.9%, top 10.5% of the routed cells (1,674 of 15,994) | same layout |
| DRC, LVS | clean | both levels pass (the deck on 36 of 180 tile windows and 345 of 1,722 top windows a run, no judged marker; the tile's layout drew 72 windows in release 1.3, `runs/release-1.3.rst`; no further draw on the new top) | same layout |
| placed cells | about 196,000 (23,000 a tile, 12,000 top, estimates) | 103,634 routed logic cells in the block: 10,955 a tile and 15,994 at the top (9,621 and 8,614 at synthesis; what the flow adds is in `doc/integration.rst`) | same layout |
| hold buffers | none given | tile 372, top 1,490 (release 1.6: 580, before the ECO kept 16 ps for the shift mode; release 1.2: 2,787 and 7,739) | same layout |
| SRAM macros | 72 | 72 (9 a tile) | same layout |

The block holds 60% of the estimated cells because each tile has 64
oscillators, the largest count allowed, and nothing was added to reach a size
(`runs/size.rst`). Figures that involve the macros rest on typical-only
fakeram views, so they are estimates, and so are the top's power and drop,
which see the tiles only through their views. The drop figures also take the
macro power at 1 GHz from the locked limits, so at 1.1 GHz they are about 10%
low in the macro share. `runs/` keeps the table of runs and a record of each
run that decided something; `runs/grade-1.1.rst` follows the 1.1 GHz grade
from its first look to closure.

## Release 1.8

Release 1.8 is commit 9a0bfe3, signed off by the run release-1.8
(`runs/release-1.8.rst`).
It is named by its commit only; the repository holds no tag. What changed:

* Tests. A register file that cleared START_REFUSED on any CTRL write, or on
  HWDATA[1] high in any data phase, passed every bench run, because no part
  wrote such a value while the flag was set and then read STATUS. The new
  part `start_refused_sticky` of the `interface_cases` run sets the flag in a
  core reset and by a core refusal, writes CTRL without CLEAR, every register
  with HWDATA[1] high and two unmapped offsets, starts an accepted run and
  refuses another start, and reads STATUS after each, before CLEAR clears the
  flag. On that fault it fails 22 of 134 checks; on the RTL it passes 102.
* The interface's request table says that START and CLEAR written together
  in a core reset set START_REFUSED.

The RTL, the constraints and both layouts are release 1.7's, and so are its
timing, power and layout figures and its open items, listed under release
1.7 below.

## Release 1.7

Release 1.7 is commit c9456cb, signed off by the run release-1.7
(`runs/release-1.7.rst`). It is named by its commit only; the repository
holds no tag. What changed:

* AHB port in a reset of the block alone. In release 1.6 a transfer that the
  bus handed the port while only the block's `hresetn` was low, with its
  masters running, completed with OKAY and had no effect, on a bus with a
  default slave and on a bus whose HREADY is `ahb_hreadyout`. The port now
  refuses such a transfer with the two-cycle ERROR response, so a master
  never takes a lost write as done or a read's data as valid. Transfers take
  an even and an odd data phase flag in turn, each with a refused flop that
  takes its address phases and is cleared as soon as its flag is set, so the
  one flag of an address phase decides between a refusal and a data phase
  that `hresetn` cuts later. A cut data phase, a held one included, still
  ends with OKAY and no effect, as a master that a bus reset abandons
  expects, and an unmapped offset's ERROR keeps its second cycle through a
  reset. A bus in reset drives IDLE, so nothing is refused there and
  `ahb_hreadyout` stays high. The refusal's flops run in reset and take no
  reset, so after power-up `ahb_hreadyout` is known from the first `hclk`
  edge in reset and `ahb_hresp` from the second, and `hclk` must give two
  edges in the power-up reset and run through an ERROR response. Two earlier
  forms of the mend were read by reviewers and failed (RF-1 to RF-19 in
  `doc/design_review.rst`).
* Tests. `fabric_reset_bus_running` requires ERROR for the cases in which
  release 1.6 gave OKAY, and the new parts `single_slave_block_reset`,
  `single_slave_block_reset_cut`, `single_slave_bus_reset_held` and
  `bus_reset_held_cut` reset the block alone with the master issuing, cut
  unmapped ERRORs, and cut held transfers with a bus reset on both buses.
  On release 1.6's RTL, 100 of the `resets` run's 753 checks fail, all in
  these parts and `fabric_reset_mid_run`.
* The top is a new layout run of the mended RTL; the tile is release 1.3's
  layout. Its ECO keeps 16 ps of hold margin, so that the stream inputs meet
  hold in the flat check's shift mode (1,490 hold buffers, 580 before). The
  top's setup is +2.4 ps and its hold +8.4 ps (release 1.6: +5.9 and +7.9 ps).

Open: nothing is on `tb/pending`. Five mutants survive and are not shown (top
11 and 32, tile 12, 15 and 27). RR-11, RR-12 and RR-14 rest on the
text. A refusal that `hclk` stops keeps its outputs through a following
reset (RF-2), and a fall of `hresetn` that cuts a wait state raises
`ahb_hreadyout` at once, so a master and the port can take it on either side
of a close edge (RF-15, RF-18); the integration notes ask for `hclk` through
an ERROR response and for a reset of the block alone to be asserted just
after an edge. The bench's flops are ideal, so the timing at a fall close to
an edge rests on the reviewers' delay models. DRC ran on sign-off's sample
of the new top's windows. Figures that rest on the typical-only fakeram
views, the top's power and IR drop, and the drop figures at 1.1 GHz are
estimates. The thinnest margins are the top's setup, +2.4 ps on `scan_in[0]`
into tile 0, and the stream inputs' hold in the flat check's shift mode at
the fast corner, +0.2 ps, on a path that is not live while shifting.

## Release 1.6

Release 1.6 is commit 3378a20, signed off by the run release-1.6
(`runs/release-1.6.rst`). It is named by its commit only; the repository
holds no tag. What changed:

* AHB port after power-up and a bus reset. On a bus whose HREADY is the
  port's own `ahb_hreadyout`, the address phase flops could hold a data phase
  at power-up, or across a bus reset, that no master held: `ahb_hreadyout`
  stayed low through the reset, and the port then completed that data phase,
  with ERROR on the master's IDLE or as a write of whatever `ahb_hwdata` was
  on the bus. The data phase flag is now cleared by `hresetn` itself, so the
  port holds no data phase while `hresetn` is low, `ahb_hreadyout` is high and
  `ahb_hresp` low, even with `hclk` stopped, and a transfer that meets the
  reset gets OKAY and has no effect. Transfers on the two edges after the
  rise are held and performed as before. The port cannot tell a reset of the
  block alone from a bus reset, so release 1.5's two cases of a transfer taken
  while only the block's `hresetn` was low now end the same way, as the
  interface states. New bench parts on the single-slave bus (a bus reset that
  cuts a write and one that cuts an unmapped read) fail 29 of their 30 checks
  on release 1.5's RTL, and the four-state case `power_up` 78 of 294. The
  bench's power-up part fails there only from random or all-ones flops, as in
  sign-off's gate-level runs.
* FRAMES across a core reset. A core reset clears the Gray frame count in one
  step, and the core-in-reset level that masks FRAMES crossed with the same
  depth, so a late-resolving synchronizer could show a mix of old and cleared
  bits. The count now crosses through three flops and FRAMES stays 0 for two
  fabric cycles after CORE_RESET clears. `make frame-count` reads FRAMES
  across 500 core resets on a synchronizer model whose first stage takes a
  changed bit one edge late at random: 117 trials read a value that the count
  never held on release 1.5's RTL, none on release 1.6's.
* The top is a new layout run of the mended RTL; the tile is release 1.3's
  layout. The top's setup is +5.9 ps and its hold +7.9 ps (release 1.5: +6.8
  and +6.8).

Open: nothing is on `tb/pending`. Five mutants survive and are not shown (top
11 and 32, tile 12, 15 and 27). RR-11, RR-12 and RR-14 rest on the
text. DRC ran on sign-off's sample of the new top's windows. Figures that
rest on the typical-only fakeram views, the top's power and IR drop, and the
drop figures at 1.1 GHz are estimates. The thinnest margins are the stream
inputs: top setup +5.9 ps, flat setup +4.8 ps and flat hold +2.5 ps in the
shift mode at the fast corner, on a path that is not live while shifting.

## Release 1.5

Release 1.5 is commit 4fb45a6, signed off by the run release-1.5
(`runs/release-1.5.rst`). It is named by its commit only; the repository
holds no tag. What changed:

* AHB port around a fabric reset. An address phase that a bus with other
  slaves completed while the register file was in reset, or in the two `hclk`
  cycles after it, was dropped and its data phase ended OKAY with no effect,
  because the address phase flops took the synchronized reset; and
  `ahb_hreadyout` was held low in reset, against AHB-Lite's rule. The address
  phase flops now take no reset, a data phase that the reset overlaps waits
  until the register file is out of reset and is then performed (on the
  fourth `hclk` edge after `hresetn` rises), and `ahb_hreadyout` is high in
  reset outside the port's own data phase. Three bench parts drive
  `ahb_hready` from a bus with a default slave and one other slave; 12 of
  their 31 checks failed on release 1.4's RTL.
* Results and START_REFUSED around a core reset. BEST_ENERGY, BEST_STEP,
  RUN_CYCLES and LATENCY read 0 after a core reset that fell a few ns after a
  run's end, though STATUS had shown DONE, because the reset cleared the
  core's words while the fabric could still copy them; the same cause could
  lose a START_REFUSED. Those words and the core's refusal flag now take no
  reset and change only outside it. `core_reset_results` and
  `core_reset_refusal` sweep `rst_n` over the copy; 3 of 213 and 18 of 72
  checks failed on release 1.4's RTL.
* The top's floorplan and scan check runs in CI on the placed top and in
  `make signoff` on the finished top. Its first run on the finished layout
  found three faults of the script, now mended; the top meets every target.
* The top is a new layout run of the mended RTL, with release 1.4's
  functional ECO folded into the sources (`eco/` and its sign-off
  configuration are gone); the tile is release 1.3's layout. The top's setup
  is +6.8 ps and its hold +6.8 ps (release 1.4: +11.1 and +8.1), both on the
  stream inputs.
* The interface, specification and integration notes state the cases that
  were open (FRAME_TYPE on a one-beat frame, read-only writes, RUN_CYCLES's
  edges, START with CLEAR, CLEAR while a run ends, FRAMES after a fabric
  reset, `hclk` at 400 MHz or slower, capture pulses in scan) and correct the
  load and run times at 0.909 ns.

Open: nothing is on `tb/pending`. Five mutants survive and are not shown (top
11 and 31, tile 12, 15 and 27). `ahb_hreadyout` is unknown from power-up until
the first `hclk` edge in reset, because the port's address phase flops take no
reset. `core_reset_results` checks a value in 16 of its 25 trials, and only 3
of them failed before the mend. A core reset clears the Gray frame count in
one step, which the fabric's FRAMES crossing masks with the synchronized
core-in-reset level that arrives with it, not before it. RR-11, RR-12 and
RR-14 rest on the text. DRC ran on sign-off's sample of the new top's windows.
Figures that rest on the typical-only fakeram views, the top's power and IR
drop, and the drop figures at 1.1 GHz are estimates. The thinnest margins are
the stream inputs: top setup +6.8 ps and flat hold +1.7 ps in the shift mode
at the fast corner, on a path that is not live while shifting.

## Release 1.4

Release 1.4 is commit 6a9fb46, signed off by the run release-1.4
(`runs/release-1.4.rst`). It is named by its commit only; the repository
holds no tag. What changed:

* The specification's Verification section has a table of each reset (core,
  fabric, both) against each interface (stream input and output, AHB port,
  `irq_done`, START handshake), naming the bench part that asserts the reset
  in mid-traffic and the one that makes an access in the first cycle after it,
  with its check count. The `resets` and `reset_edges` runs are split into
  named parts, and new parts fill the empty cells.
* RS-2 is run on the bench: `fabric_reset_commit` and `core_reset_commit`
  assert each reset in every core cycle from the START write to three cycles
  past the commit edge, with and without a held beat. The stream never
  stalled, and each run matched the model.
* One check failed on release 1.3: with both resets asserted and `hresetn`
  released first, START as the first transfer read STATUS 0x009 instead of
  0x024 and was lost. The core-in-reset synchronizer no longer takes the
  fabric reset. The fix is a functional ECO on release 1.3's routed top
  (`eco/core_reset_level.patch`, stage `6_patch`, `signoff/sbe_engine_eco.toml`
  with a `[frozen]` table): one inverter added, two gates removed, seven nets
  routed again, and every slack as in release 1.3. One reviewer read the
  change and the new text (RR-8 to RR-14 in `doc/design_review.rst`).
* The new parts found where the interface text did not decide the outcome,
  and it now says: the cycles in which the loader takes beats (its old figure
  was wrong), the edge before which a fabric reset drops a start, what each
  reset does to START_REFUSED and CLEAR, the first beat after `rst_n`, and
  5 ns as the shortest reset.
* The integration notes explain the stream inputs' thinner hold in the shift
  mode (not a live path while shifting; the hand-off writer's mean arrival
  counts only the registers outside clock gates there), and the floorplan
  notes what a negative hold margin means against the uncertainty.

Open: nothing is on `tb/pending`. The six surviving mutants stay not shown;
the new parts kill none of them. No bench part writes CLEAR during a core
reset, drives an `rst_n` pulse shorter than 5 ns or stops `hclk` through a
fabric reset with the core in reset (RR-11, RR-12 and RR-14 rest on the text).
The DRC deck ran on sign-off's sample of the ECO's GDS only, and whether it
drew the window of the one new cell was not determined. Figures that rest on
the typical-only fakeram views, the top's power and IR drop, and the drop
figures at 1.1 GHz are estimates. The thinnest margins are still the stream
inputs: top setup +11.1 ps, flat hold +0.9 ps in the shift mode at the fast
corner, on a path that is not live while shifting.

## Release 1.3

Release 1.3 is commit f03a1e0, signed off by the run release-1.3
(`runs/release-1.3.rst`). It is named by its commit only; the repository
holds no tag. Its RTL, bench and targets are release 1.2's, at 0.909 ns; its
layout repairs hold at the causes that `make hold-causes` found on release
1.2's layout (`runs/hold-causes.rst`):

* hold repair pads only the ends that miss its margin, and each stage's
  margin follows from how far that stage's wires read a hold path from the
  extracted layout, so the top repairs most of its hold on extracted wires;
* each scan chain is ordered again after the clock tree, leaf by leaf, which
  took the hops between leaves from 1,291 to 212 in the tile and from 2,006
  to 201 at the top;
* the tile's macros are clocked ahead of the registers that write them;
* hold repair alone may use the kit's LVT delay cells (HB1xp67 to HB4xp67);
* the tile outline was derived again at 48% (94.608 x 172.800 um), since the
  old one left the routed tile at 47.3%, and the block's followed
  (412.416 x 400.320 um).

Hold buffers fell from 2,787 to 372 in the tile and from 7,739 to 575 at the
top, routed cells from 13,428 to 10,955 and from 22,107 to 14,849, and the
workload power at TT from 47.68 to 47.58 mW and from 383.44 to 382.57 mW
(estimates; the macros draw 44.4 mW of each tile's). Every slack stays
positive. The tile's worst setup and hold are higher than release 1.2's; the
top's setup is +11.1 ps against +20.9 and its hold +8.1 against +8.6, and
flat hold in the shift mode at the fast corner is +0.9 ps against +3.8, all on
the stream inputs or a scan hop at its repair margin (the record gives each
path and its reason).

Open: nothing is on `tb/pending`. The six surviving mutants of release 1.2
stay not shown. The DRC deck has drawn 72 of the tile's 180 windows and 694 of the top's 1,722 on this layout, with every HB delay cell of the tile and 587 of the top's 601 inside them. Figures that rest on the typical-only fakeram
views, the top's power and IR drop, and the drop figures at 1.1 GHz are
estimates. The thinnest margins are the stream inputs: top setup +11.1 ps,
flat hold +0.9 ps in the shift mode at the fast corner.

## Release 1.2

Release 1.2 is commit 34601f4, signed off by the run release-1.2
(`runs/release-1.2.rst`). It is named by its commit only; the repository
holds no tag. No new check failed on the design, so its RTL and layout are
those of release 1.1, and the GDS, netlist, LEF, Liberty, SPEF and SDC sums of
its hand-off equal release 1.1's. What changed:

* Five bench parts in the `interface_cases` run: a beat racing the START
  crossing, a held coupling row, result packets cut by a core reset after beat
  1 and in the refill cycle, and back-pressure on each beat's first cycle,
  which kills the top's control mutant 93 (`runs/interface-cases.rst`). The
  interface specification now says how a beat taken on the edge at which START
  reaches the core is treated.
* `make mutant-proofs`, sequential equivalence from reset between a unit and
  its mutant, tried on the six surviving mutants of the full draws
  (`runs/mutant-proofs.rst`).
* Four more DRC draws of the top, 941 of its 1,722 windows drawn in all.
* `make flow-cells`, the cells that the flow adds by kind, in
  `doc/integration.rst`.
* Flat timing with the hand-off SDC's reference registers
  (`make flat-timing`, `FLAT_REFERENCE=signoff` for the old reference).

Open: nothing is on `tb/pending`. Six mutants survive the full draws, three at
each level, and are not shown: their proofs were undecided at the engine and
the tile's free inputs show them at the tile, so only reasoning and random
comparisons argue that no port of the engine shows them. `make mutant-proofs`
exits 1 for that reason and is not part of CI. The DRC deck has drawn 941 of
the top's 1,722 windows and 90 of the tile's 180. Figures that rest on the
typical-only fakeram views, the top's power and IR drop, and the drop figures
at 1.1 GHz are estimates. The margins are thin: the tile's scan inputs have
+5.3 ps of setup, flat setup is +4.0 ps and flat hold +3.8 ps in the shift
mode.

## Release 1.1

Release 1.1 is commit 78d8c73, signed off by the run release-1.1
(`runs/release-1.1.rst`). It is named by its commit only; the repository
holds no tag. The speed grade moved the core clock to 0.909 ns and changed the
result stage (a refill cycle between beats, so `m_axis_tready` reaches single
flops, and the control flops on a clock gate of their own), the tile chains'
scan output pins (west edge, between the tile rows) and the layout flow (port
budgets per corner, parasitics and hold trims as sign-off times them);
`runs/grade-1.1.rst` gives each change with its cause.

Release 1.1's run left the top's control mutant 93 alive, and release 1.2's
bench kills it.

## Release 1.0

Release 1.0 is commit 7122a4a, signed off by the run release-1.0
(`runs/release-1.0.rst`) at 1.0 GHz with its own layout. It too is named by
its commit only; the repository holds no tag. Its figures are in that record:
tile +59.0 ps and top +8.1 ps of setup at 1.0 ns, where the top's worst was a
scan input under its functional budget.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It checks that the tools are present, runs the sign-off command's function
checks (lock, design, bench, mutants and coverage), synthesizes both levels
with the memory-list check, runs the loader's frame count bench and FRAMES
across core resets on a late-resolving synchronizer model, checks the
tile's floorplan, scan targets and placed netlist against the RTL, places the
top on the tile's views and checks its floorplan and scan targets, and runs
early sign-off of both levels on their placements. The top's synthesis reads the finished tile's slow view, so the
synthesis step lays the tile out to GDS first. A clean run took about 14
minutes on 4 threads beside a release run (ci-1.8), most of it in mutants, and ends with a line of passed
and failed counts. The early runs print SIGNOFF PARTIAL, as a run of some
checks always does. `THREADS` sets the thread count of every target (8 by
default). `.ci/run` builds in `/var/cache/sbe-ci`, which it empties first, so
two clones must not run it at once.

`make help` lists the other targets; each layout stage saves its database
and DEF under `build/BLOCK/`. Two of them stay out of CI: `make
mutant-proofs` tries the proofs of the surviving mutants in
`tests/mutants/mutants.txt` (up to ten minutes a mutant at the engine, and it
exits 1 while any stays undecided), and `make flow-cells` counts the cells
that the layout added, after a sign-off run. `make signoff` builds both levels from the
sources to GDS, runs the sign-off command on the tile and the top, then the
project's own checks, the top's floorplan and scan check on its finished
layout, and the hand-off views (`SIGNOFF_FLAGS=--record` writes
`runs/signoff.csv`, `SIGNOFF_FLAGS=--release` applies the release bars). A
clean run took 34 minutes on 11 threads with CI beside it (release-1.8).

The rules for a functional ECO of the finished top stay in the build, unused
while `eco/` holds no patch: `make eco-sources` applies each `eco/*.patch` to
a copy of `rtl/` and `tb/` in `build/eco/src`, `make synth-eco` synthesizes
that copy, and `make sbe_engine-patch` runs stage `6_patch` on the finished
top, which copies the input cones of the registers that the patch's
`.registers` file lists (`flow/lib/patch.tcl`, `scripts/eco_cones.py`); such
an ECO needs its own sign-off configuration, `signoff/sbe_engine_eco.toml`.

The hand-off views of both levels come from

    make handoff THREADS=8
    make check-handoff

The first builds both levels from the sources to GDS (about six minutes on
four threads from an empty build) and collects GDS, LEF, Liberty, netlist,
SPEF and the standalone SDC files in `build/handoff/sbe_engine` and
`build/handoff/sbe_tile`, each with its `MD5SUMS` and `COMMIT`. The second
copies the folder again and loads each SDC in a fresh timing session from the
hand-off folder and the kit alone (about two minutes). `doc/integration.rst`
describes the views, and `make signoff` ends with both steps.

The project needs the machine's `signoff` command, which is the project's
sign-off: only SIGNOFF PASS is signed off, and `signoff/` holds its
configurations and the locked limits. The synthesis, layout, simulation and
equivalence tools, their versions and which one runs each step are listed in
`tools/README.rst`. Open tools do the rest: OpenROAD's `openroad` and `sta`
for the pictures, the own checks and the hand-off SDC, KLayout for the GDS
merge, Verilator for CI's tool check, and ImageMagick's `convert` for
`make pictures`. The ASAP7 platform is read from `$FLOW_HOME`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module a file |
| `model/` | bit-exact reference model |
| `tb/` | top-level testbench, the loader's frame count bench, the FRAMES bench across core resets with its synchronizer model, the scan shift and reset benches, and simulation models of the macros and the clock gate |
| `tests/cases/` | the known-optimum problem and its generator |
| `design.json`, `designs/` | sources, bench runs and claims of the top and of the tile, as sign-off reads them |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages and per-block setup, floorplan, clock and ECO files |
| `tools/` | everything that names the project's tools |
| `scripts/` | CI driver, the project's own checks and the margin table |
| `.ci/` | CI entry, which installs what the checks use and runs `make ci` |
| `signoff/` | sign-off configurations and locked limits |
| `doc/` | specification, interface, floorplan, rebank note, review table, integration notes |
| `runs/` | table of runs and run records |
