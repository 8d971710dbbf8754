# SBE engine

The SBE engine is a simulated-bifurcation optimizer for Ising problems of 512
fully connected spins, built for ASAP7 at 1.0 GHz. Eight identical tiles of 64
oscillators sit on a 64-bit sign-vector ring in a folded 2x4 arrangement, each
with eight 256x64 coupling macros (two for each 256x128 macro of the withdrawn
plan) and one 64x28 state macro. A strip of shared logic along the south edge
holds the AXI4-Stream problem port, the AHB-Lite register file, the schedule
generator, the load distributor and the energy tracker. One step, in which
every oscillator is updated once, takes 256 core cycles.

![Placed block: eight tile abstracts over the south strip](doc/images/sbe_engine_place.png)

The design is **not signed off**. Both levels are placed; clock trees,
routing, GDS and the full sign-off runs are still to come.

## Targets

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, slow corner | 1.0 ns | tile placed WNS +11.1 ps; top placed WNS +28.2 ps with the tile's slow view | place-6, b5c9b0b |
| fabric clock | 2.5 ns | top placed slack +732.7 ps | place-1 top, bfd5719 |
| cycles per step | 256 | 256 (bench, from START to `irq_done`) | bench-2, 1e02263 |
| read-to-field latency | 6 cycles or fewer | 5 (LATENCY register) | bench-2, 1e02263 |
| bench, coverage, mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 | pass; pass; 27 of 30 and 20 of 20 | bench-2, 1e02263 |
| scan chains | every chain shifts | 4 tile chains, 6 block chains shift whole (`make scan-shift`) | 6eb0754 |
| reset | no unknown control output | passes (`make reset-x`) | 6eb0754 |
| tile utilization | 48% | 47.6% at placement | place-6 tile, b5c9b0b |
| channels between tiles | 10 um or less | 8.64 um | place-1 top, bfd5719 |
| static IR drop | 2.5% per rail (1.0% tile, 1.5% top) | top 0.81% VDD, 0.74% VSS (estimate, tiles at budget); tile 1.79% (vectorless estimate, over its share) | place-1 top, bfd5719; place-1 tile, e8d9f38 |
| SLVT share | 32% of cells or less | tile 24.4%, top 6.0% at synthesis | synth with 44531de |
| cells | 23,000 a tile, 12,000 top (estimates) | 9,172 a tile, 8,010 top | synth with 44531de |
| hold, slew, DRC, LVS, sign-off | pass | not run yet | -- |

Every figure above comes from placement or synthesis with estimated wires and
ideal clocks, and those that involve the macros rest on typical-only fakeram
views, so they are estimates. `runs/` keeps the table of runs and a record of
each run that decided something.

## What is closed and what is open

Closed: the specification, interface, rebank note and review table in `doc/`;
the RTL of both levels; the reference model and the eleven-run testbench
(`tb/`), which passes with coverage and mutants under the sign-off command;
the scan shift and four-state reset runs; constraints by level and mode (`constraints/`); synthesis, floorplan,
power grid, scan insertion and placement of both levels (`flow/`); placed
timing within 5% of the period at both levels.

Open: three surviving mutants need better tests (`runs/bench-2.rst`); the
tile's IR estimate is over its 1.0% share; the clock trees, routing, GDS,
hand-off views, the full sign-off runs, flat timing, and RTL freeze.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's function checks (lock, design, bench and
mutants), synthesis of both levels with the memory-list check, the tile flow
through placement with its floorplan and scan check, the equivalence of the
placed tile with the RTL, and early sign-off of both levels, and ends with a
line of passed and failed counts. `make help` lists the other targets; each
layout stage saves its database and DEF under `build/BLOCK/`.

The project needs the machine's `signoff` command, which is the project's
sign-off: only SIGNOFF PASS is signed off, and `signoff/` holds its
configurations and the locked limits. The synthesis, layout, simulation and
equivalence tools, their versions and which one runs each step are listed in
`tools/README.rst`. The ASAP7 platform is read from `$FLOW_HOME`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module a file |
| `model/` | bit-exact reference model |
| `tb/` | top-level testbench and simulation models of the macros and the clock gate |
| `tests/cases/` | the known-optimum problem and its generator |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages and per-block setup, floorplan, clock and ECO files |
| `tools/` | everything that names the project's tools |
| `scripts/` | CI driver and the project's own checks |
| `signoff/` | sign-off configurations and locked limits |
| `doc/` | specification, interface, floorplan, rebank note, review table, integration notes |
| `runs/` | table of runs and run records |
