# SBE engine

The SBE engine is a simulated-bifurcation optimizer for Ising problems of 512
fully connected spins, built for ASAP7 at 1.0 GHz. Eight identical tiles of 64
oscillators sit on a 64-bit sign-vector ring in a folded 2x4 arrangement, each
with eight 256x64 coupling macros (two for each 256x128 macro of the withdrawn
plan) and one 64x28 state macro. A strip of shared logic along the south edge
holds the AXI4-Stream problem port, the AHB-Lite register file, the schedule
generator, the load distributor and the energy tracker. One step, in which
every oscillator is updated once, takes 256 core cycles.

![Routed block: eight tiles in a folded ring over the south strip](doc/images/sbe_engine_finish.png)

The design is **not signed off**. Both levels are routed to GDS and have had a
first whole sign-off run; the misses stand in `signoff/pending` with their
figures.

## Targets

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, slow corner | 1.0 ns | routed tile setup +53.5 ps; routed top +27.4 ps; flat hierarchy +14.2 ps | route-2 tile, 78dfc33; route-2 top, c004aaa; flat-timing-1, b131a18 |
| hold, fast corner | met | tile +9.2 ps, top +2.7 ps (functional); shift mode -97.9 ps at the top | route-2, c004aaa; engine-1, b131a18 |
| fabric clock | 2.5 ns | met in the top's sign-off timing | engine-1, b131a18 |
| port registers against the mean arrival | within 50 ps | within 10.5 ps (slow), 5.6 ps (fast) | route-1 top, b131a18 |
| ring hops | one cycle, flop to flop | +275 ps setup and +106 ps hold on the worst fold; each hop register to register through buffers (`make check-targets`) | route-1 top, b131a18; cd4b913 |
| cycles per step | 256 | 256 (bench, from START to `irq_done`) | bench-2, 1e02263 |
| read-to-field latency | 6 cycles or fewer | 5 (LATENCY register) | bench-2, 1e02263 |
| bench, coverage, mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 | pass; 98.9% and 98.4%; 27 of 30 and 20 of 20 | bench-2, 1e02263; tile-1, 87f1ecb |
| scan chains | every chain shifts | 4 tile chains and 6 block chains shift whole (`make scan-shift`) | 6eb0754 |
| reset | no unknown control output | passes (`make reset-x`) | 6eb0754 |
| tile utilization | 48% | 47.6% placed, 52.1% routed (over; hold buffers) | place-6, b5c9b0b; route-1 tile, 87f1ecb |
| channels between tiles | 10 um or less | 8.64 um | route-1 top, b131a18 |
| static IR drop | 2.5% per rail (1.0% tile, 1.5% top) | tile 0.52% on both nets; top passes its sign-off ir check (estimate, the tiles count only as their views state) | tile-ir, 78dfc33; engine-1, b131a18 |
| SLVT share | 32% of cells or less | tile 6.1%, top 7.1% of the routed cells | check-targets on c004aaa |
| DRC, LVS | clean | tile: 0 markers, LVS passes; top: passes on 337 of 1,681 windows | tile-ir, 78dfc33; engine-1, b131a18 |
| cells | 23,000 a tile, 12,000 top (estimates) | 9,205 a tile, 8,172 top at synthesis | place-6, b5c9b0b |

Figures that involve the macros rest on typical-only fakeram views, so they
are estimates, and so are the top's power and drop, which see the tiles only
through their views. `runs/` keeps the table of runs and a record of
each run that decided something.

## What is closed and what is open

Closed: the specification, interface, rebank note, floorplan notes and review
table in `doc/`; the RTL of both levels; the reference model and the
eleven-run testbench (`tb/`), which passes with coverage and mutants under the
sign-off command; the scan shift and four-state reset runs; constraints by
level and mode; synthesis, floorplan, power grid, scan, placement, clock tree,
routing and GDS of both levels (`flow/`); flat timing and the hand-off views
(`make flat-timing`, `make handoff`).

Open, each with its figure in `signoff/pending`: shift-mode hold at the top
(fabric_clk to core_clk registers on top chain 4); the routed tile's
utilization (52.1% against 48%); the tile's second whole run, which the top's
levels check needs; the record of figures in `runs/signoff.csv`. The three
surviving mutants change no port in the functional mode, as
`runs/bench-2.rst` shows, so they have no test. RTL freeze is not declared
yet.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's function checks (lock, design, bench and
mutants), synthesis of both levels with the memory-list check, the tile flow
through placement with its floorplan and scan check, the equivalence of the
placed tile with the RTL, the top's placement, and early sign-off of both
levels on their placements, and ends with a line of passed and failed counts.
`make help` lists the other targets; each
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
