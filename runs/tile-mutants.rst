Surviving mutants of the tile's draw
====================================

The tile's own sign-off draws its mutants in the tile's RTL and runs the
top-level bench on them through ``u_tile0`` to ``u_tile7``. In signoff-2 it
caught 26 of 30, above the bar of 26, and four survived:

::

    survivor 12 (all): rtl/sbe_sign_store.sv:83: bit 21 of a constant inverted in 'buffer_q <= '0;' (g_local[0])
    survivor 15 (all): rtl/sbe_tile_ctrl.sv:80: ... rst_n stuck at 1 as the condition of 'if (!rst_n) begin', in the logic of u_ctrl.pass_count
    survivor 27 (all): rtl/sbe_sign_store.sv:109: bit 15 of a constant inverted in 'block_q <= '0;' (g_receive[5])
    survivor 29 (all): rtl/sbe_tile_ctrl.sv:64: bit 0 of a constant inverted in 'if (run_first) begin', in the logic of u_ctrl.next_odd

Each was applied by hand to a scratch copy of the RTL, run through all twelve
bench runs, and compared with the unchanged engine in a scratch testbench that
drives both with the same random stimulus (frames, settings, back-pressure,
core and fabric resets at random times, STEPS of 0 to 8) and compares every
output at every sample of either clock. Each seed ran 2,000,000 core cycles,
about 730 runs and 255 core resets. The comparison found two planted controls
in all eight seeds (the FRAMES count reset to 1, and the first pass's report
count set to 1).

===========  ==============  =========================  ======================
mutant       bench runs      random comparison, 8       verdict
                             seeds
===========  ==============  =========================  ======================
12           all pass        no difference              no port can show it
15           all pass        no difference (also 4      no port can show it
                             seeds from random
                             register values)
27           all pass        no difference              no port can show it
29           all pass        differences in every       killed by the new part
                             seed, first at cycle       ``cut_update_pass``
                             9,313 to 128,945
===========  ==============  =========================  ======================

Mutant 29 makes every pass of a run go the other way along the serpentine. A
whole run gives the same result either way, but a core reset in the middle of
an update pass leaves a different set of oscillators updated in the state
macro. The new part of ``+test=interface_cases`` (45fa837) starts a four-step
run in which every oscillator changes sign in step 1, cuts it with a core reset
about 30 slots into pass 2, and runs zero steps on what the state macro kept.
The reported signs must show a run of updated oscillators from local index 0
up, the same in every tile, and the energy must match the model. It passes on
the RTL (17 checks) and fails four checks on mutant 29; mutants 12, 15 and 27
pass it. The specification now states what a cut update pass leaves.

Mutants 12 and 27 change the reset value of a sign buffer. Every run starts
with pass 0, which writes all 64 bits of local buffer 0 before any role reads
it, and overwrites receive block 5 from the ring before the next snapshot; the
snapshot that still holds the reset value feeds only pass 0, whose energy is
never reported and which updates no state. Mutant 15 removes the reset of the
pass counter, which only decides when a result is reported; the first pass of
every run loads it with 0 before any result can be handed over. In the scratch
comparison the tile's inner registers did differ between the two engines in
0.32 to 0.41 million cycles a seed, so the mutated state was reached and then
overwritten.

This is reasoning backed by random simulation, not a formal proof: sign-off's
own proof works on the tile with free inputs, where these three are visible,
and no proof at the engine level was tried. The comparison ran in the
simulator only, with one AHB transfer at a time and cut frames never finished.

After the part was added, the tile's own sign-off still showed 29 as a
survivor (signoff-3), because the tile's design file ran only the workload
run. It now runs ``+test=interface_cases`` as well (729405b), and the tile's
whole sign-off on the same layout (tile-3) caught 27 of 30, with 12, 15 and 27
left, and kept SIGNOFF PASS with its record figures unchanged.
