# SBE engine

The SBE engine is a simulated-bifurcation optimizer for Ising problems of 512
fully connected spins, built for ASAP7 at 1.0 GHz. Eight identical tiles of 64
oscillators sit on a 64-bit sign-vector ring in a folded 2x4 arrangement, each
with eight 256x64 coupling macros (two for each 256x128 macro of the withdrawn
plan) and one 64x28 state macro. A strip of shared logic along the south edge
holds the AXI4-Stream problem port, the AHB-Lite register file, the schedule
generator, the load distributor and the energy tracker. One step, in which
every oscillator is updated once, takes 256 core cycles.

![Routed block of release 1.0 (7122a4a): eight tiles in a folded ring over the south strip, drawn by make pictures](doc/images/sbe_engine_finish.png)

Both levels are **signed off** at release 1.0, commit 7122a4a: a clean clone
ran `make signoff SIGNOFF_FLAGS=--release` (release-1.0), and the sign-off
command gave SIGNOFF PASS on `sbe_tile` and on `sbe_engine` with the release
bars, the locked outline goals and the record, and the project's own checks
and the hand-off views passed after them (`runs/release-1.0.rst`). Its
figures equal those of `runs/signoff.csv`, which signoff-2 (ea17691)
recorded, and of the closure run signoff-4 (b69cd5d).

RTL freeze is declared at f7132f7: the RTL of both levels has not changed
since, and CI runs coverage from then on. The tile's outline follows the
routed tile at 48% of the core: 95.472 x 172.800 um (core 93.312 x 170.100
um), and the block is 415.872 x 400.320 um.

## Targets

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, slow corner | 1.0 ns | tile +59.0 ps, top +8.1 ps (a scan input under its functional budget; worst functional data path +10.2 ps), flat hierarchy +9.1 ps | release-1.0, 7122a4a |
| hold, fast corner | met | tile +8.2 ps, top +13.1 ps functional and +6.6 ps shift (sign-off); flat +9.0 ps | release-1.0, 7122a4a |
| fabric clock | 2.5 ns | met in the top's sign-off timing | release-1.0, 7122a4a |
| scan shift clock | 10 ns | met, worst setup +4.7 ns | release-1.0, 7122a4a |
| port registers against the mean arrival | within 50 ps | tile 14.1 ps; top 23.6 ps (core_clk), 12.0 ps (fabric_clk), slow corner | release-1.0, 7122a4a |
| ring hops | one cycle, flop to flop | +297.9 ps setup (fold hops) and +45.5 ps hold; each hop register to register through buffers (`make check-targets`) | release-1.0, 7122a4a |
| cycles per step | 256 | 256 (bench, from START to `irq_done`) | release-1.0, 7122a4a |
| read-to-field latency | 6 cycles or fewer | 5 (LATENCY register) | release-1.0, 7122a4a |
| bench, coverage, mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 | 12 runs pass; top 100% and 100%, tile 98.9% and 98.4%; top 27 of 30 and 20 of 20, tile 27 of 30 and 20 of 20 | release-1.0, 7122a4a |
| scan chains | every chain shifts | 4 tile chains and 6 block chains shift whole (`make scan-shift`) | release-1.0, 7122a4a |
| reset | no unknown control output | passes (`make reset-x`) | release-1.0, 7122a4a |
| die area (goal) | tile 16,498 um2, block 166,482 um2 at most | 16,497.6 um2 and 166,482 um2 | release-1.0, 7122a4a |
| tile utilization | 48% | 47.8% routed (cells, taps and macros over the core) | release-1.0, 7122a4a |
| channels between tiles | 10 um or less | 8.64 um | release-1.0, 7122a4a |
| static IR drop | 2.5% per rail (1.0% tile, 1.5% top) | tile 0.52%, top 0.74% (estimate, the tiles count only as their views state) | release-1.0, 7122a4a |
| SLVT share | 32% of cells or less | tile 7.4%, top 15.1% of the routed cells | release-1.0, 7122a4a |
| DRC, LVS | clean | both levels pass (the deck on 36 of 180 tile windows and 345 of 1,722 top windows) | release-1.0, 7122a4a |
| placed cells | about 196,000 (23,000 a tile, 12,000 top, estimates) | 116,855 routed logic cells in the block: 11,997 a tile and 20,879 at the top (9,196 and 8,452 at synthesis) | release-1.0, 7122a4a |
| SRAM macros | 72 | 72 (9 a tile) | release-1.0, 7122a4a |

The block holds 60% of the estimated cells because each tile has 64
oscillators, the largest count allowed, and nothing was added to reach a size
(`runs/size.rst`). Figures that involve the macros rest on typical-only
fakeram views, so they are estimates, and so are the top's power and drop,
which see the tiles only through their views. `runs/margin.rst` gives the
slack of every path group, and `runs/` keeps the table of runs and a record
of each run that decided something.

## Release 1.0

Release 1.0 is commit 7122a4a, tagged `v1.0`, signed off by the run
release-1.0 (`runs/release-1.0.rst`). CI passed on a fresh clone of the same
commit. The hand-off views and their sums are listed in that record, and
`doc/integration.rst` describes them.

Closed: the specification, interface, rebank note, floorplan notes, review
table and integration notes in `doc/`; the RTL of both levels; the reference
model and the twelve-run testbench (`tb/`), which passes with coverage and
mutants under the sign-off command; the scan shift, four-state reset and
frame count runs; constraints by level and mode; synthesis, floorplan, power
grid, scan, placement, clock tree, routing, ECO and GDS of both levels
(`flow/`); flat timing, the memory-list check, the size count and the
hand-off views with their standalone SDC files.

Open: nothing is on `signoff/pending` or `tb/pending`. Three mutants survive
at each level; they change no port in the functional mode, as
`runs/bench-2.rst` and `runs/tile-mutants.rst` show by reasoning and random
simulation, not by a formal proof. The DRC deck checks a sample of windows.
Figures that rest on the typical-only fakeram views, and the top's power and
IR drop, which see the tiles only through their views, are estimates.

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
and DEF under `build/BLOCK/`. `make signoff` builds both levels from the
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
