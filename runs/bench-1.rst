First bench run under sign-off
==============================

``signoff run signoff/sbe_engine.toml --only lock,design,bench`` on e0b7ecb:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 25 s
    FAIL  bench        14 of 15 items passed, 92 s
            fail run/test=resets: BENCH FAIL
    figures: bench_read_to_field_cycles=5 bench_cycles_per_step=256

Ten of the eleven runs pass, among them the workload with 256 cycles per step
(from START to ``irq_done`` over runs of 16 and 112 steps) and a read-to-field
latency of 5 cycles from the LATENCY register.

The resets run asserts ``hresetn`` 1.55 ns or 2.45 ns after the fabric edge
that completed the START write. The core's request synchronizer had already
caught the request, the fabric reset then cleared the request and the
configuration at its next edge, and the core captured the cleared
configuration: the run went ahead with a step count of 0. The check stays in
the bench. The fix is in the crossing between the start request and the
configuration capture.
