Runs
====

Each run that we keep a figure of has a row here. WNS and TNS are at the slow
corner: the synthesis estimate for synthesis rows, and estimated wires with
ideal clocks for placement rows. Placement rows time the top against the
tile's abstract only, so paths into the tiles are not in them. Area and cells
are those of the synthesized netlist that the run read (standard cells, no
macros). Overflow is that of the congestion estimate at placement, and n/r
marks a figure that the run did not record. Route rows give WNS at the slow
corner and hold at the fast one with extracted wires, overflow of the final
global route and the router's markers. Figures that rest on the fakeram views are estimates,
because those views are typical-only.

======================  ========  ==========  ========  =========  =====  =========  ===  ===========  =====
run                     commit    stage       WNS (ps)  TNS (ps)   hold   overflow   DRC  area (um2)   cells
======================  ========  ==========  ========  =========  =====  =========  ===  ===========  =====
synth-1 tile            fb5a6f6   synthesis   +1.4      0          --     --         --   1,342        8,800
synth-1 top             9cf247e   synthesis   +3.8      0          --     --         --   1,310        7,652
place-1 tile            e8d9f38   placement   -113.0    -1,716.8   --     0          --   1,342        8,800
place-2 tile            7aec7bc   placement   -27.0     -202.0     --     n/r        --   1,374        8,909
place-1 top             bfd5719   placement   -36.8     -90.4      --     0          --   n/r          n/r
place-3 tile, 100 ps    5a28b62   placement   +0.1      0          --     n/r        --   1,385        8,938
place-2 top, 100 ps     5a28b62   placement   -142.3    -817.8     --     n/r        --   1,358        7,965
place-4 tile, 200 ps    5a28b62   placement   +11.2     0          --     n/r        --   1,418        9,322
place-3 top, 200 ps     5a28b62   placement   +0.7      0          --     n/r        --   1,362        8,031
place-5 tile            44531de   placement   +16.0     0          --     0          --   1,407        9,172
place-4 top             44531de   placement   -30.8     -108.0     --     n/r        --   1,360        8,010
place-5 top, views      6392eb4   placement   +10.8     0          --     n/r        --   n/r          n/r
place-6 tile            b5c9b0b   placement   +11.1     0          --     0          --   1,411        9,205
place-6 top, views      b5c9b0b+  placement   +28.2     0          --     n/r        --   1,394        8,172
route-1 tile            87f1ecb   route       +44.1     0          +8.1   0          0    1,411        9,205
route-2 tile            78dfc33   route       +53.5     0          +9.2   0          0    1,411        9,205
route-1 top             b131a18   route       +28.2     0          +2.7   0          0    1,394        8,172
route-2 top             c004aaa   route       +27.4     0          +2.7   0          0    1,394        8,172
route-3 tile            22471fb   route       +60.0     0          +9.3   0          0    1,411        9,205
route-3 top             0eb1e28   route       -1.9      -1.9       +4.5   0          0    n/r          n/r
route-4 top             c45a750   eco         +16.5     0          +14.0  0          0    n/r          n/r
route-4 tile            53f262e   route       +49.8     0          +9.0   0          0    1,411        9,205
route-5 top             53f262e   eco         +10.3     0          +13.7  0          0    1,433        8,460
route-6 tile, 0.909 ns  2f6f64d   eco         -4.1      n/r        +9.9   0          0    1,447        9,630
route-6 top, 0.909 ns   2f6f64d   eco         +14.5     0          +7.2   0          0    1,438        8,531
route-7 top, 0.909 ns   e9de7ed   eco         +6.0      0          +7.7   0          0    n/r          8,527
route-8 top, 0.909 ns   734b14f   eco         +0.3      0          +7.4   0          0    n/r          n/r
route-9 top, 0.909 ns   0fdb6e5   eco         +4.7      0          +8.1   0          0    n/r          8,583
route-10 top, 0.909 ns  8ab444a   eco         +7.0      0          +8.3   0          0    n/r          8,582
route-11 top, 0.909 ns  1e659b7   eco         +8.7      0          +8.2   0          0    n/r          8,591
route-12 top, 0.909 ns  36a4893   eco         +11.8     0          +7.8   0          0    n/r          8,622
route-13 top, 0.909 ns  bf442be   eco         +2.2      0          +16.0  0          0    n/r          8,614
======================  ========  ==========  ========  =========  =====  =========  ===  ===========  =====

The route-6 rows are the flow's own timer after the ECO at a core period of
0.909 ns; sign-off read the same layouts at +5.3 ps (tile) and +20.9 ps (top)
of setup and +9.7 and +8.6 ps of hold. route-7 top is the new layout run of release 1.5's
mended RTL, which sign-off read at +6.8 ps of setup and +6.8 ps of hold
(signoff-1.5-1).
route-8 top is the first layout of release 1.6's mend, with ``hresetn`` ORed
into ``ahb_hreadyout`` (signoff-1.6-a read +0.6 ps and +4.7 ps), and route-9
top the layout of the mend as released, with the port's data phase flag
cleared by ``hresetn``, which sign-off read at +5.9 ps of setup and +7.9 ps of
hold (signoff-1.6-1).
route-10 to route-12 top are the three forms of release 1.7's refusal in
reset (``runs/release-1.7.rst``), which sign-off read at +6.5, +10.9 and
+3.6 ps of setup and +6.7, +5.8 and +5.0 ps of hold (signoff-1.7-a to
signoff-1.7-c). route-13 is route-12's synthesis and placement with the ECO's
hold margin at 16 ps instead of 8, because the flat check's shift mode read
route-12's stream inputs at -3.1 ps of hold (flat-1.7-a); sign-off read it at
+2.4 ps of setup and +8.4 ps of hold (signoff-1.7-3). It is the layout that
releases 1.7 and 1.8 sign off. layout-1.8 rebuilt both levels from the
sources of 6a98e8d in an empty build folder (4 minutes on 10 threads), with
route-13's sums for the top's DEF and GDS and release 1.3's for the tile's
GDS.

The 100 ps and 200 ps rows were trials of the synthesis margin on the working
tree of 5a28b62; 44531de keeps 150 ps. From place-5 top on, the top is timed
with the tile's slow view, so the tile pins and ring hops are in its figures.
place-6 top read the top RTL of the working tree on b5c9b0b, with the crossing
change for the fabric reset race not yet committed (b5c9b0b+). The placed tile of place-5 has
1,587 um2 of cells with scan flops and repair buffers, at 47.6% utilization.

Function and sign-off runs:

==============  =======  ===================================  =========================================
run             commit   command                              result
==============  =======  ===================================  =========================================
bench-1         e0b7ecb  signoff run ... --only lock,design,  lock and design pass; bench 14 of 15 items,
                         bench                                ``test=resets`` fails; cycles_per_step 256,
                                                              read_to_field_cycles 5
bench-2         1e02263  signoff run ... --only lock,design,  all pass; mutants 27 of 30 and 20 of 20,
                         bench,mutants,coverage               three survivors; coverage passes
tile-1          87f1ecb  signoff run signoff/sbe_tile.toml    FAIL: 24 passed; ir 1.17%, drc 1 marker,
                                                              clock slew 93.6 ps, record; the first three
                                                              fixed and checked with --only
tile-ir         78dfc33  signoff run ... --only placement,    all ten pass; drop 0.52% on both nets
                         grid,power,ir,routing,drc,lvs,
                         slack,clocks,electrical
engine-1        b131a18  signoff run signoff/sbe_engine.toml  FAIL: 23 passed; structure, crossings,
                                                              placement, constrained fixed; shift hold
                                                              -97.9 ps, levels and record open
flat-timing-1   b131a18  make flat-timing                     functional mode met at both corners; shift
                                                              hold fails in the strip
tile-2          22471fb  signoff run signoff/sbe_tile.toml    FAIL: every layout check passes; design and
                         --record                             gatesim fail on a bench checker in progress,
                                                              record on its pending row
engine-2check   94fb418  signoff run ... --only, all but the  all pass but levels (open) and two pending
                         function checks, drc and record      rows of shift hold, removed
function-3      adeb47d  signoff run ... --only lock,design,  all pass; coverage 100% and 100%, mutants
                         bench,mutants,coverage,gatesim       27 of 30 and 20 of 20
flat-timing-2   c45a750  make flat-timing                     met in both modes at both corners
engine-drc1     c45a750  signoff run ... --only drc           pass on 361 of 1,804 windows of the top
                                                              with the KLayout-merged GDS
engine-3check   53f262e  signoff run ... --only, all but the  all pass
                         function checks, drc and levels
signoff-2       ea17691  make signoff SIGNOFF_FLAGS=--record  SIGNOFF PASS on sbe_tile and sbe_engine;
                         in a clean clone                     own checks and flat timing pass
signoff-3       45fa837  make signoff, same clone and build   SIGNOFF PASS on both, figures as recorded;
                                                              tile mutant 29 still survives there
tile-3          729405b  signoff run signoff/sbe_tile.toml    SIGNOFF PASS; mutants 27 of 30 with the
                         with interface_cases in its runs     interface_cases run
handoff-sdc-1   b69cd5d  make check-handoff on the layouts    8 of 8 hand-off SDC files give the routed
                         rebuilt from f759c85                 slacks exactly; fails on a sourcing SDC
interface-4     a19475d  make sim TEST=interface_cases        371 checks, 0 failed, with the parts
                                                              start_before_last_frame and sr5_exact
trial-1         7ee86cc  make ci, make handoff, make          CI 12 passed in 14 min 45 s (4 threads);
                         check-handoff in a fresh clone       hand-off 5 min 41 s; check PASS
signoff-4       b69cd5d  make signoff in a clean clone        SIGNOFF PASS on both with the outline
                                                              goals and the record; own checks and
                                                              hand-off pass
ci-release      7122a4a  .ci/run in a fresh clone, four       12 passed, 0 failed
                         threads, empty HOME
release-1.0     7122a4a  make signoff with SIGNOFF_FLAGS=     SIGNOFF PASS on both with the release
                         --release, in a clean clone          bars; figures as recorded; own checks and
                                                              hand-off pass
grade-first     1be5b15  signoff run ... --only timing on     1.1 GHz grade, RTL of release 1.0: tile
                         both levels at 0.909 ns              +43.0 ps; top -83.1 ps (result data gate),
                                                              -25.6, -12.1, -5.1 and -1.6 ps elsewhere
closure-1.1     b1acdcb  make signoff SIGNOFF_FLAGS=--record  FAIL: top setup -2.2 ps on input ports,
                                                              power and IR on the workload's 1 ns clock,
                                                              flat timing -25.4 ps on a scan output
closure-1.1b    c163a32  make signoff SIGNOFF_FLAGS=--record  SIGNOFF PASS on sbe_tile; the top's run
                                                              stopped at mutants and drc once attempt
                                                              3's flat timing had missed by 4.3 ps
record-1.1      692a434  signoff run ... --record --only the  all pass; top +20.9 ps setup and +8.6 ps
                         figure groups, both levels           hold, tile +5.3 and +9.7 ps at 0.909 ns
release-1.1a    508e5e9  make signoff with SIGNOFF_FLAGS=     SIGNOFF PASS on sbe_tile; the top passed
                         --release, in a clean clone          every check but the record, which lacked
                                                              its power figure; own checks pass
grade-1000      2f6f64d  make grade-timing (core period       both levels pass every timing group: tile
                         1,000 ps)                            +5.3 ps, top +111.9 ps setup
drc-seeds-1.1   2f6f64d  signoff run ... --only drc --seed N  seeds 101 to 109 pass; 90 of 180 tile
                         on the tile, N = 101 to 110          windows drawn in all; 110 stopped
ci-1.1          78d8c73  .ci/run in a fresh clone, three      12 passed, 0 failed
                         threads, empty HOME
release-1.1     78d8c73  make signoff with SIGNOFF_FLAGS=     SIGNOFF PASS on both with the release
                         --release, in a clean clone          bars at 0.909 ns; figures as recorded;
                                                              own checks and hand-off pass
bench-parts     a39df55  the engine's bench in sign-off's     12 runs pass, interface_cases 792 checks;
                         simulator, and each new part on a    each new part fails on its scratch mutant
                         scratch mutant
flat-handoff    f34b813  make flat-timing with the hand-off   all four pass; hold +10.9 ps functional
                         SDC, on release 1.1's layout         SS, +3.8 ps shift FF; setup +4.0 ps
drc-top-1.1     78d8c73  signoff run ... --only drc --seed N  seeds 101 to 104 pass; 941 of 1,722 top
                         on the top, N = 101 to 104           windows drawn with the release draw
mutant-proofs   34601f4  make mutant-proofs, 600 s and three  tile: all six survivors differ under free
                         threads a proof                      inputs; engine: six undecided; both
                                                              controls differ
release-1.2     34601f4  make signoff with SIGNOFF_FLAGS=     SIGNOFF PASS on both with the release
                         --release, in a clean clone          bars; figures and hand-off sums equal
                                                              release 1.1's; own checks pass
ci-1.2          34601f4  .ci/run in a fresh clone, eight      12 passed, 0 failed, 704 s
                         threads, empty HOME
hold-causes     4aa212b  make hold-causes on release 1.2's    tile 2,787 hold buffers, 1,321 surplus at
                         layout (34601f4), fast corner        10 ps; top 7,739, 5,059 surplus
hold-tile-1     317b4f8  tile to GDS with the chains by leaf  CTS setup -66.5 ps at scan_out: the
                         from the nearest flop, macro leaves  chains' ends had left their pins; with
                         higher, delay cells, stage margins   the ends kept near them, 434 hold
                                                              buffers, +4.0 and +6.5 ps, 47.3% routed
hold-tile-2     317b4f8  the same with the outline derived    47.7% routed, 376 hold buffers; setup
                         again at 48% (core 92.448 um)        +1.2 ps: the new first flop of chain 2
                                                              sat under a shallow gate
hold-tile-3     317b4f8  each part keeps its first and last   369 hold buffers, +11.0 ps setup, +9.9 ps
                         flop as stitched                     hold
hold-top-1      317b4f8  the top on the tile of hold-tile-3,  1,103 hold buffers; setup +0.5 ps on the
                         one ECO round                        stream inputs after the ECO's hold cells
hold-top-2      317b4f8  two ECO rounds at the top            1,177 hold buffers, +1.4 ps setup, +7.6
                                                              ps hold
hold-review     a41bf71  scan_en left as placed, LVT delay    tile 372, +5.6 and +9.9 ps; top 575,
                         cells only, walk checks              +11.1 and +8.1 ps (slack groups)
record-1.3      a41bf71  signoff run ... --record, whole run  SIGNOFF PASS on both; tile 47.58 mW, top
                         of each level, working build         382.57 mW; figures in runs/signoff.csv
grade-1.3       a41bf71  make grade-timing (core period       both levels pass every timing group: tile
                         1,000 ps) on the same layout         +5.6 ps, top +102.1 ps setup
release-1.3     f03a1e0  make signoff with SIGNOFF_FLAGS=     SIGNOFF PASS on both with the release
                         --release, in a clean clone, 14      bars and the record; own checks and
                         threads                              hand-off pass; 47 min
ci-1.3          f03a1e0  .ci/run in a fresh clone, eight      12 passed, 0 failed, 714 s
                         threads, empty HOME
drc-1.3         f03a1e0  signoff run ... --only drc --seed N  all pass; 72 of 180 tile and 694 of 1,722
                         -j 6, tile 101 to 104, top 101 and   top windows drawn with the release draw;
                         102, on the release's build          every tile delay cell inside them
bench-1.4       826b8e5  signoff run ... --only design,bench  12 runs pass on release 1.3's RTL, 2,517
                         with the new reset parts             checks in about 18 s; with the patched
                                                              check, both_resets_packet fails (STATUS
                                                              0x009 for 0x024)
mutants-1.4     826b8e5  signoff run signoff/sbe_engine.toml  27 of 30 and 20 of 20; the survivors 11,
                         --only mutants                       29 and 32 of release 1.3 stay
patch-1         15e25ef  stage 6_patch on a copy of release   cones copied as synthesized: 5 cells
                         1.3's top, all fill taken out        (four inverters for stage1[5]), 66,025
                                                              fill cells put back; +13.4 ps setup
patch-2         15e25ef  chains folded, the leaf tapped at    1 cell; the stub on the reset flop's
                         the nearest driver                   output cost the rst_n paths: -28.3 ps
patch-3         0489165  chains folded, the nearest copy      1 cell in, 2 out, 3 fill cells moved,
                         through buffers and inverter pairs   no marker; +13.1 and +8.1 ps, as before
eco-1           0489165  make signoff-engine-eco              FAIL: 29 passed; frozen (the four
                                                              changes not yet excepted) and record
                                                              (no row); slacks as release 1.3's
record-eco      6a9fb46  signoff run ... --record --only the  all pass; 15 figures written, goals 9
                         figure checks of the ECO             of 9
grade-eco       6a9fb46  signoff run sbe_engine_eco ...       +102.1 ps setup and +8.1 ps hold at a
                         --only timing, 1,000 ps              core period of 1,000 ps
release-1.4     6a9fb46  make signoff with SIGNOFF_FLAGS=     SIGNOFF PASS on sbe_tile, sbe_engine and
                         --release, in a clean clone, 14      sbe_engine_eco with the release bars and
                         threads                              the record; own checks and hand-off
                                                              pass; 68 min
ci-1.4          85c1051  .ci/run in a fresh clone, eight      12 passed, 0 failed, 775 s
                         threads, empty HOME
bench-1.5       4d1db2d  make bench on release 1.4's RTL      the new parts fail: the bus parts 12 of
                         with the new bus and core-reset      31 checks (writes lost, ID reads 0,
                         parts                                ``ahb_hreadyout`` low in reset),
                                                              core_reset_results 3 of 213,
                                                              core_reset_refusal 11 of 59 (a checker
                                                              on internal signals, later replaced)
bench-1.5b      e9de7ed  make bench after the mend            14 runs pass; 14 older checks that held
                                                              the old behavior rewritten
signoff-1.5-1   9930340  make signoff THREADS=14, working     FAIL: design on both levels (the bench
                         build, new top layout                read inside the design; 14 runs, at most
                                                              12), levels; every other check passes;
                                                              top +6.8 ps setup and hold; the top's
                                                              finished floorplan check fails on three
                                                              faults of the script
refusal-1.5     5e6cc4b  make sim TEST=core_reset_refusal,    port-only part: 18 of 72 checks fail
                         before and after the mend            before, none after
record-1.5      8e547b3  signoff run sbe_engine --record      all pass; 15 figures written
                         --only size, placement, routing,
                         slack, constrained, exceptions,
                         power, bench, coverage
grade-1.5       8e547b3  make grade-timing (core period       tile +5.6 ps, top +97.8 ps setup; hold
                         1,000 ps)                            +9.9 and +6.8 ps
release-1.5     4fb45a6  make signoff with SIGNOFF_FLAGS=     SIGNOFF PASS on sbe_tile and sbe_engine
                         --release, in a clean clone, 14      with the release bars and the record;
                         threads                              own checks, the finished top's floorplan
                                                              check and hand-off pass; 90 min; top
                                                              DEF and GDS as in the working build
ci-1.5          f0a33d6  .ci/run in a fresh clone, 14         13 passed (with the new top-floorplan
                         threads, empty HOME                  step), 0 failed, 1,448 s
bench-1.6       e56f022  new single-slave parts and reset-x   write part 20 of 20 checks fail, unmapped
                         case power_up on release 1.5's RTL   9 of 10; power-up part passes from zero
                         (b0776fb)                            flops, fails from random or all-ones ones
                                                              in Verilator; power_up 78 of 294
frames-1.6      a974ea9  FRAMES across 500 core resets on a   release 1.5's RTL: 117 trials read a value
                         late-resolving synchronizer model,   the count never held; mended RTL: none;
                         seed 1                               plain synchronizer: none
signoff-1.6-a   734b14f  signoff run sbe_engine --only        all pass; top +0.6 ps setup, +4.7 ps hold;
                         timing, crossings, structure on      flat timing +0.1 ps setup
                         route-8
review-1.6      2e4725f  one reviewer, own simulations        RV-1 to RV-6 (``doc/design_review.rst``):
                                                              a cut write was performed after a reset
                                                              that ``hclk`` did not clock
signoff-1.6-1   406a740  signoff run sbe_engine -j 14         FAIL on levels alone (the tile's report
                         --record, working build, route-9     was older than the RTL); 28 checks pass;
                                                              +5.9 ps setup, +7.9 ps hold; 15 figures
                                                              written
grade-1.6       0fdb6e5  make grade-timing (core period       tile +5.6 ps, top +96.9 ps setup; hold
                         1,000 ps)                            +9.9 and +7.9 ps
signoff-1.6-2   406a740  signoff run sbe_tile -j 14, working  SIGNOFF PASS, 29 passed; the record
                         build                                passes on record-1.3's figures
signoff-1.6-3   406a740  signoff run sbe_engine --only        levels passes on signoff-1.6-2's report
                         levels
release-1.6     3378a20  make signoff with SIGNOFF_FLAGS=     SIGNOFF PASS on sbe_tile and sbe_engine
                         --release, in a clean clone, 14      with the release bars and the record;
                         threads                              own checks, the finished top's floorplan
                                                              check and hand-off pass; 58 min; top
                                                              DEF and GDS as in the working build
ci-1.6          1abb282  .ci/run in a fresh clone, 14         13 passed, 0 failed, 972 s
                         threads, empty HOME
bench-1.7a      398fca9  new and changed reset parts on       release 1.6's RTL fails
                         release 1.6's RTL (8c5c66d) and on   fabric_reset_bus_running 19 of 28,
                         the first form of the mend           single_slave_block_reset 48 of 73,
                                                              fabric_reset_mid_run 2 of 16; the first
                                                              form passes
signoff-1.7-a   8ab444a  signoff run sbe_engine --only        all pass; +6.5 ps setup, +6.7 ps hold
                         timing, crossings, structure,
                         electrical on route-10
review-1.7a     4c43fc4  one reviewer, own simulations of     RF-1 to RF-9: a held transfer cut by a
                         the first form                       bus reset was refused, with
                                                              ``ahb_hreadyout`` low in the bus reset
bench-1.7b      08fa18f  the second round of parts on the     the first form fails 38 of 755 checks,
                         first form and the second form       all in the four refusal parts; the
                                                              second form passes 12 runs, 3,051
                                                              checks
signoff-1.7-b   1e659b7  the same --only run on route-11      all pass; +10.9 ps setup, +5.8 ps hold
review-1.7b     3fef081  one reviewer, own simulations of     RF-10 to RF-16: with delays on the
                         the second form with a delay model   flops, a fall about 135 ps before a
                                                              back-to-back edge ends the transfer with
                                                              OKAY and no effect
review-1.7c     08a97fe  one reviewer, a sweep of the fall    no transfer taken with its flag clear
                         in 5 ps steps on a delay model of    ends with OKAY (the second form fails
                         the third form                       the same model); RF-17 to RF-19, the
                                                              first mended in b5db32f
bench-1.7c      b5db32f  make bench, make reset-x on the      12 runs pass, 3,051 checks; reset-x
                         form as released                     passes (core 74, fabric 90, both 246,
                                                              power_up 294 checks)
release16-1.7   08fa18f  make sim TEST=resets on release      100 of 753 checks fail, in
                         1.6's RTL with the final bench       fabric_reset_bus_running (19 of 28),
                                                              fabric_reset_mid_run (2 of 16),
                                                              single_slave_block_reset (47 of 73) and
                                                              single_slave_block_reset_cut (32 of 47)
signoff-1.7-c   36a4893  the same --only run on route-12      all pass; +3.6 ps setup, +5.0 ps hold
signoff-1.7-2   44586d8  signoff run sbe_tile -j 14, working  SIGNOFF PASS, 29 passed; the record
                         build                                passes on record-1.3's figures
signoff-1.7-1   dd92915  signoff run sbe_engine -j 14         SIGNOFF PASS, 29 passed; +3.6 ps setup,
                         --record, working build, route-12    +5.0 ps hold; 15 figures written;
                                                              mutants 28 of 30 and 20 of 20
flat-1.7-a      cdb5218  make flat-timing on route-12         FAIL: shift mode, fast corner, hold
                                                              -3.1 ps on 107 stream inputs
                                                              (``s_axis_tdata[63]``)
flat-1.7-b      bf442be  make flat-timing on the ECO with     hold margin 13 ps: -0.04 ps, which the
                         hold margins of 13 and 16 ps         check passed as -0.0 until 626e0c8;
                                                              16 ps: +0.19 ps, every mode passes
signoff-1.7-3   bf442be  signoff run sbe_engine -j 14         SIGNOFF PASS, 29 passed; +2.4 ps setup,
                         --record, working build, route-13    +8.4 ps hold; 15 figures written;
                                                              mutants 28 of 30 and 20 of 20
ci-1.7          c9456cb  .ci/run in a fresh clone, 4          13 passed, 0 failed, 1,845 s
                         threads, empty HOME
release-1.7     c9456cb  make signoff with SIGNOFF_FLAGS=     SIGNOFF PASS on sbe_tile and sbe_engine
                         --release, in a clean clone, 11      with the release bars and the record;
                         threads                              own checks, the finished top's floorplan
                                                              check and hand-off pass; 81 min beside
                                                              ci-1.7; top DEF and GDS as in the
                                                              working build
bench-1.8       6a98e8d  make bench                           12 runs pass, 3,153 checks;
                                                              ``start_refused_sticky`` 102
fault-1.8       6a98e8d  make sim TEST=start_refused_sticky   22 of 134 checks fail
                         with ``refused_next``'s hold term
                         cleared on any CTRL write or
                         HWDATA[1] (scratch RTL)
signoff-1.8     9e78239  make signoff THREADS=14              SIGNOFF PASS on both levels, tile 28 and
                         SIGNOFF_FLAGS=--record, working      top 29 passed; the record as release
                         build                                1.7's; own checks pass; mutants 28 of 30
                                                              and 20 of 20 (top), 27 of 30 and 20 of
                                                              20 (tile); 26 min
ci-1.8          9a0bfe3  .ci/run in a fresh clone, 4          13 passed, 0 failed, 809 s
                         threads, empty HOME
release-1.8     9a0bfe3  make signoff with SIGNOFF_FLAGS=     SIGNOFF PASS on sbe_tile and sbe_engine
                         --release, in a clean clone, 11      with the release bars and the record;
                         threads                              own checks, the finished top's floorplan
                                                              check and hand-off pass; 34 min beside
                                                              ci-1.8; top DEF and GDS as in release 1.7
==============  =======  ===================================  =========================================

engine-drc1 judged the top of c45a750 with the chains by clock that 94fb418
committed, and the tile of 100.656 um that 22471fb gave.

hold-tile-1 to hold-top-2 ran on the working tree on the way to 317b4f8, whose
flow files are those of hold-top-2; the states before it were not committed
one by one, and ``runs/release-1.3.rst`` tells what each changed.

patch-1 and patch-2 ran stage ``6_patch`` from the working tree on 15e25ef
on a scratch copy of release 1.3's finished top; 0489165 commits the
stage of patch-3.

Records
-------

* ``size.rst``: the first synthesis and the oscillator count.
* ``tile-timing.rst``: the placed tile from -113 ps to met.
* ``synthesis-margin.rst``: why synthesis keeps 150 ps of margin.
* ``bench-1.rst``: the first bench run under sign-off, and the fabric reset race.
* ``bench-2.rst``: bench, coverage and mutants after the fix of the race.
* ``tile-signoff-1.rst``: the tile's first whole sign-off.
* ``tile-ir.rst``: the drop at the state macro.
* ``engine-signoff-1.rst``: the top's first whole sign-off.
* ``flat-timing-1.rst``: the whole hierarchy timed flat.
* ``tile-outline.rst``: the tile's outline for 48% of the core, routed.
* ``interface-cases.rst``: the second review's port cases, run on the old and new RTL.
* ``top-shift-hold.rst``: the top's chains by clock and the ECO stage.
* ``signoff-2.rst``: both levels signed off from a clean clone, with the record.
* ``tile-mutants.rst``: the four survivors of the tile's draw, and the test that kills one.
* ``memory-list.rst``: the memory list in the flow's setup, and its check failing on bad lists.
* ``handoff-sdc.rst``: the standalone hand-off SDC and its check.
* ``signoff-4.rst``: the closure run with the outline goals.
* ``margin.rst``: slack by path group, level, mode and corner of signoff-4.
* ``release-1.0.rst``: the release run, its deliverables and the hand-off sums.
* ``grade-1.1.rst``: the 1.1 GHz grade, from the first look at 0.909 ns to closure.
* ``release-1.1.rst``: the release run of the 1.1 GHz grade, the DRC draws beyond the sample and the hand-off sums.
* ``mutant-proofs.rst``: the surviving mutants of release 1.1, the one the bench now kills and the proofs tried on the others.
* ``release-1.2.rst``: the release run of release 1.2, the mutants, the top's DRC draws, flat timing by both references and the hand-off sums.
* ``hold-causes.rst``: release 1.2's hold buffers by class, with the cause of each and the change it calls for.
* ``release-1.3.rst``: the release run of release 1.3, the hold buffers by class before and after, and every figure against release 1.2.
* ``release-1.4.rst``: the reset table's new parts, RS-2 on the bench, the defect that one found and its functional ECO, and the release run.
* ``release-1.5.rst``: the AHB port around a fabric reset, the core's held words around a core reset, the top's floorplan check in CI and sign-off, the new top layout and the release run.
* ``release-1.6.rst``: the AHB port after power-up and a bus reset, FRAMES across a core reset, the review, the new top layout and the release run.
* ``release-1.7.rst``: the AHB port's refusal in a reset of the block alone, its three forms, the new top layout and the release run.
* ``release-1.8.rst``: the bench part that holds START_REFUSED, the fault it kills and the release run.
