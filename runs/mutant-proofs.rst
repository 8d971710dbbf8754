Proofs of the surviving mutants
===============================

Release 1.1 left seven mutants alive in sign-off's draws: 12, 15 and 27 of the
tile's full draw, 11, 29 and 32 of the top's full draw, and the top's control
mutant 93. For 93 the RTL gives a reachable state that shows it. With
``m_axis_tready`` low in the first cycle of the third beat, the beat counter
loses bit 1 while the beat waits, the third beat is not counted as the last,
DONE stays low and the engine sends more beats. The new bench part
``last_beat_stall`` holds each beat back when it first shows valid and fails
on that mutant (``runs/interface-cases.rst``). The six others were argued
unobservable at the engine's ports in ``runs/bench-2.rst`` and
``runs/tile-mutants.rst``, with random comparisons but no proof, so we tried
to prove them.

How the proofs run
------------------

``make mutant-proofs`` writes each mutant as an edit of a copy of the RTL
(``tests/mutants/mutants.txt``) and proves the unit equal to its mutant in the
equivalence checker's sequential mode from reset. Both designs hold the reset
for three cycles, ``scan_en`` is held at 0 and the unit's ports are compared
in every cycle after that. Both designs are synthesized alike, with register
names kept, so that the checker can pair what the mutant leaves unchanged.
A mutant of one tile of the top (11 in ``u_tile2``, 29 in ``u_tile3`` and 32 in
``u_tile0``) gets its own copy of the tile and of the changed module at the
engine level, so the other seven tiles stay as they are. At the tile level
the tile itself is the unit.

The macros stay black boxes. Both designs read proof copies of the two macro
wrappers (``tests/mutants/macros``), which hold the macro's address and data
pins at 0 while the macro ignores them and hold its read data between reads,
as the macro does. Without them the first engine run compared the pins in
idle cycles and took the read data as free in every cycle, and 11 and 29
"differed" at a state macro's write data in cycle 12, which the macro ignores.
Registers without a reset start alike in both designs.

Two mutants that the bench kills serve as controls: the tile's draw mutant 4
(bit 1 of ``pass_k1`` inverted after the reset mux) at the tile level and the
top's control mutant 90 (``m_tvalid`` held at 1) at the engine level. Each
proof had 600 seconds on three threads (``MUTANT_BUDGET_S=600 THREADS=3``).

Results
-------

The runs were made on the RTL of release 1.1, which release 1.2 keeps, with the
script of c054eb1 and the wrappers of 34601f4.

==========  =======================  =========================  ==========================
mutant      change                   tile level                 engine level
==========  =======================  =========================  ==========================
tile 12     reset value of local     different at               undecided, no relation
            buffer 0, bit 21         ``result_signs[21]``,      between the registers
                                     cycle 18                   found in 600 s
tile 15     no reset of the pass     different at               undecided, as above
            counter                  ``result_valid``, 18
tile 27     reset value of receive   different at               undecided, as above
            block 5, bit 15          ``result_energy[2]``, 26
top 11      state capture bank       different at               undecided, as above
            clocked every cycle      ``result_signs[0]``, 30
top 29      ``field_valid`` held     different at               undecided, as above
            at 1                     ``result_energy[11]``, 18
top 32      ``local_part`` loaded    different at               undecided, as above
            in every cycle           ``result_energy[2]``, 20
control 4   ``pass_k1`` bit 1        different                  not run
            inverted
control 90  ``m_tvalid`` held at 1   not in the tile            different in 14 s
==========  =======================  =========================  ==========================

The controls came out different, so the script can tell a difference. At the
tile level every survivor shows at the tile's ports within 18 to 30 cycles of
the reset. These traces drive the tile's inputs freely, in ways the engine
never does. The trace of 11, for example, starts a pass in every cycle without
the first-pass flag and writes the load bus during the passes, while the
engine starts a run with a first pass, starts passes 256 cycles apart and loads
only while idle. So the tile level cannot decide these mutants. At the engine
level the checker found no relation between the two designs' registers that
it could prove inductive. The mutated register does hold another value after
the reset, until the first pass of a run overwrites it, and an inductive proof
needs to know that nothing reads it before then. An undecided proof proves
nothing. The six therefore stay listed as not shown, with the reasons of
``runs/bench-2.rst`` and ``runs/tile-mutants.rst`` and their random comparisons
as the only argument.

An earlier attempt on tile mutant 12, with free register pairing and 900
seconds, was undecided too. Tile mutant 15 was then run again at the engine
level with a longer search on 14 threads, and stayed undecided after 1,917
seconds, still without a relation that covers the pass counter of the
mutant.
