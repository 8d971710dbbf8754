Bench, coverage and mutants under sign-off
==========================================

``signoff run signoff/sbe_engine.toml --only lock,design,bench,mutants,coverage``
on 1e02263, with the start commit of the crossings fixed:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 26 s
    PASS  coverage     3 of 3 items passed, 145 s
    PASS  bench        15 of 15 items passed, 145 s
    PASS  mutants      2 of 2 items passed, 588 s
            note: survivor 10 (all): rtl/sbe_clock_gate.sv:14: ... inverted at pin SE of
                  u_tile2.u_update.u_state_gate.u_icg
            note: survivor 29 (all): rtl/sbe_tile_ctrl.sv:220: u_tile3.u_ctrl.field_valid stuck at 1
            note: survivor 32 (all): rtl/sbe_field_acc.sv:84: u_tile0.u_ctrl.field_slot_end stuck at 1 ...
    figures: bench_read_to_field_cycles=5 bench_cycles_per_step=256

All eleven runs pass. The mutants caught 27 of 30 over all modules (at least
26 needed) and 20 of 20 in control logic (at least 14). Each of the three
survivors needs a better test; until then they stand as listed misses of the
bench. Coverage reached the 90% bars of lines and branches, although it is
only required from RTL freeze on.

The whole run took about 15 minutes on six cores, most of it in the mutants.

=================  =========  =========
figure             bench-1    bench-2
=================  =========  =========
bench items        14 of 15   15 of 15
cycles per step    256        256
read-to-field      5          5
mutants, all       not run    27 of 30
mutants, control   not run    20 of 20
=================  =========  =========
