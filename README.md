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

![Routed block of release 1.1 (508e5e9): eight tiles in a folded ring over the south strip, drawn by make pictures](doc/images/sbe_engine_finish.png)

Both levels are **signed off at 1.1 GHz** in release 1.2, commit 34601f4: a
clean clone ran `make signoff SIGNOFF_FLAGS=--release` (release-1.2), and the
sign-off command gave SIGNOFF PASS on `sbe_tile` and on `sbe_engine` at a core
period of 0.909 ns, with the release bars, the outline and period goals and
the record, and the project's own checks and the hand-off views passed after
them (`runs/release-1.2.rst`). Release 1.2 keeps the RTL and layout of release
1.1 (78d8c73), whose hand-off sums it gives again, and extends the bench and
the checks around it. The same layout times clean at 1.0 ns (grade-1000).
Release 1.0, commit 7122a4a, stays signed off at 1.0 GHz with its own layout.

The core period is one setting, `constraints/core_period.tcl` (909 ps), which
every SDC of both levels and both modes, synthesis and the layout read; a run
at another period fails the configurations' `period_ns` goal, and
`make grade-timing` times the finished layout at another period (1,000 ps by
default). The tile's outline is 95.472 x 172.800 um (core 93.312 x 170.100
um) at 48% utilization, and the block is 415.872 x 400.320 um.

## Targets

The 1.1 GHz column is the release run of release 1.2 unless a row says
otherwise (its figures equal release 1.1's, on the same layout); the 1.0 GHz column is the timing run grade-1000 of the same
layout, with the core period at 1,000 ps and nothing else changed. Release
1.0's own figures are in `runs/release-1.0.rst`.

| target | specification | 1.1 GHz (0.909 ns) | 1.0 GHz (1.0 ns) |
|---|---|---|---|
| core clock setup, slow corner | period met | tile +5.3 ps, top +20.9 ps, flat hierarchy +4.0 ps | tile +5.3 ps, top +111.9 ps (grade-1000) |
| hold, fast corner | met | tile +9.7 ps, top +8.6 ps (functional and shift); flat hierarchy with the hand-off SDC +7.2 ps functional and +3.8 ps shift at the fast corner, +10.9 and +6.1 ps at the slow | tile +9.7 ps, top +8.6 ps (grade-1000) |
| fabric clock | 2.5 ns | met in the top's timing | met (grade-1000) |
| scan shift clock | 10 ns | met; sign-off's worst setup in the shift mode is +453.8 ps, the recovery of `rst_n` into its synchronizer under its 500 ps max-delay bound (crossings and reset group); the scan chains' own paths have 4.7 ns and more | met (grade-1000) |
| port registers against the mean arrival | within 50 ps | tile 11.8 ps, top 17.7 ps, slow corner | same layout |
| ring hops | one cycle, flop to flop | met, each hop register to register through buffers (`make check-targets`) | met |
| cycles per step | 256 | 256 (bench, from START to `irq_done`) | 256 |
| read-to-field latency | 6 cycles or fewer | 5 (LATENCY register) | 5 |
| bench, coverage, mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 | 12 runs pass; top 100% and 100%, tile 98.9% and 98.4%; top 27 of 30 and 20 of 20, tile 27 of 30 and 20 of 20; six survivors not shown (`runs/mutant-proofs.rst`) | as 1.1 |
| scan chains | every chain shifts | 4 tile chains and 6 block chains shift whole (`make scan-shift`) | as 1.1 |
| reset | no unknown control output | passes (`make reset-x`) | as 1.1 |
| die area (goal) | tile 16,498 um2, block 166,482 um2 at most | 16,497.6 um2 and 166,482 um2 | same layout |
| tile utilization | 48% | 48.5% routed (cells, taps and macros over the core) | same layout |
| channels between tiles | 10 um or less | 8.64 um | same layout |
| static IR drop | 2.5% per rail (1.0% tile, 1.5% top) | tile 0.56%, top 0.79% (estimates, macro power at 1 GHz) | lower |
| power, workload at TT | none given | tile 47.7 mW, block 383.4 mW (estimates) | lower |
| SLVT share | 32% of cells or less | tile 18.6%, top 7.7% of the routed cells | same layout |
| DRC, LVS | clean | both levels pass (the deck on 36 of 180 tile windows and 345 of 1,722 top windows a run; with further draws 90 tile and 941 top windows, no judged marker, `runs/release-1.2.rst`) | same layout |
| placed cells | about 196,000 (23,000 a tile, 12,000 top, estimates) | 129,531 routed logic cells in the block: 13,428 a tile and 22,107 at the top (9,621 and 8,523 at synthesis; what the flow adds is in `doc/integration.rst`) | same layout |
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
with the memory-list check, runs the loader's frame count bench, checks the
tile's floorplan, scan targets and placed netlist against the RTL, places the
top on the tile's views, and runs early sign-off of both levels on their
placements. The top's synthesis reads the finished tile's slow view, so the
synthesis step lays the tile out to GDS first. A clean run took about 15
minutes on four threads, most of it in mutants, and ends with a line of passed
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
sources to GDS, runs the sign-off command on each, then the project's own
checks and the hand-off views (`SIGNOFF_FLAGS=--record` writes
`runs/signoff.csv`, `SIGNOFF_FLAGS=--release` applies the release bars). A
whole run takes a little over an hour on eight threads, most of it in the
top's DRC.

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
| `tb/` | top-level testbench, the loader's frame count bench, the scan shift and reset benches, and simulation models of the macros and the clock gate |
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
