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
26 needed) and 20 of 20 in control logic (at least 14). Sign-off numbers the
mutants of each draw, and the same mutant can take another number in a later
run (the clock gate's survivor is 11 in later runs), so survivors are matched
by their source line.

No test was added for the three survivors, because none of them changes a
port of ``sbe_engine`` in the functional mode, which we showed from the RTL
and checked by simulation:

* 10 clocks the state capture bank of the update unit every cycle. The bank is
  read only at M (cycle 4k+8) and P (4k+9), and the state macro's read data
  does not change between the capture and those reads, so the extra loads
  carry values that nobody reads. With ``scan_en`` high the bank would stop
  shifting, which the scan shift run of the stitched netlist covers.
* 29 raises the slot-end flag of tile 3 in the three cycles after a core
  reset, while the word tags still hold their reset value. The energy sums
  and one sign bit take stale terms, and each is cleared or rewritten before
  the first partial is sent, at pass 4.
* 32 loads tile 0's local energy term every cycle. It is read only on a slot
  end or at a pass switch, where it is always loaded the cycle before, except
  in pass 0, whose hold register is reloaded at pass 1.

For each, a scratch copy of the RTL with the mutant applied by hand passed all
eleven bench runs and the four-state reset run, and a random comparison of the
mutated and the original engine over eight seeds (56,000 to 139,000 cycles
each, with random frames, settings, back-pressure and resets of each domain)
found no difference at any port, while a caught mutant run the same way
differed in thousands of cycles. This is a hand proof backed by random
simulation, not a formal one; it rests on the macro model and on passes
exactly 256 cycles apart. A second mutant run on the same RTL gave the same
figures and survivors. Coverage reached the 90% bars of lines and branches, although it is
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
