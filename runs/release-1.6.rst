Release 1.6
===========

Release 1.6 is commit 3378a20. It mends two faults of release 1.5: the AHB
port completed, after power-up or a bus reset, a data phase that no master
held, and FRAMES could read a value that the frame count never held across a
core reset. The top is a new layout run of the mended RTL; the tile is release
1.3's layout, rebuilt by the same scripts. A fresh clone of 3378a20, with an
empty build folder, ran

::

    make signoff THREADS=14 SIGNOFF_FLAGS=--release

which built both levels from the sources to GDS, signed off the tile and the
top with the release bars, ran the project's own checks, the top's floorplan
and scan check on its finished layout and built the hand-off views. make
exited 0 after 58 minutes (3,452 s). The thread count is pinned at 14. The
release is named by its commit only; the repository holds no tag.

::

    signoff run signoff/sbe_tile.toml -j 14 --release
    SIGNOFF PASS sbe_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run signoff/sbe_engine.toml -j 14 --release
    SIGNOFF PASS sbe_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports carry ``"release": true`` and nothing in ``not_run``, and
``tb/pending`` is empty. The goals and the record passed (16 figures at the
tile from record-1.3, 17 at the top from signoff-1.6-1). The clone
rebuilt the tile exactly (its hand-off GDS, LEF and netlist have release 1.3's
sums), and its top's finished DEF and GDS have the sums of the working build
that signoff-1.6-1 read. The own checks passed after sign-off::

    SCAN SHIFT PASS: 4 chains, 1064 shift cycles
    SCAN SHIFT PASS: 6 chains, 8400 shift cycles
    RESET X PASS: case both, 246 checks, 21114 gated edges in reset
    RESET X PASS: case power_up, 294 checks, 4314 gated edges in reset
    frame count: 65600 frames, 65600 steps, count 64 at the end, 0 errors
    frames reset: 500 trials, 0 with a bad read, 0 bad reads, 0 other errors, 20659 reads
    check_targets: all targets met   (tile and top)
    check_top_floorplan: all targets met   (finished top)
    flat timing: all four mode and corner sessions pass
    memory list: 5 lists and 85 netlists checked
    hand-off sdc: PASS

Hand-off sums of the top::

    90d5542b8ef501331c9290cc1b86f2b6  sbe_engine.gds
    0d126030b9e3e4db6fb0e057bdfc4bea  sbe_engine.lef
    15962439d86238c8d547022b80830ae5  sbe_engine.v
    a988bc4d7ec74387f7432210d12a9d8b  sbe_engine_slow.lib
    7ff5a9fffddcbc6d76f95cae4f51ac6b  sbe_engine_slow.spef

Before the release run, on the working build of the same sources:

sign-off passed every check of both levels: SIGNOFF PASS on ``sbe_tile`` (signoff-1.6-2, 29 passed, the record
within 2% of record-1.3's figures), and on ``sbe_engine`` 28 checks passed with
``--record`` (signoff-1.6-1), whose one failure, levels, read a tile report
older than the RTL and passed once signoff-1.6-2 had run (signoff-1.6-3).
``make flat-timing``, ``check-targets``, ``sbe_engine-check-floorplan-finished``,
``scan-shift``, ``reset-x``, ``frame-count``, ``check-memory-list`` and
``check-handoff`` passed on the same build.


The AHB port after power-up and a bus reset
-------------------------------------------

AHB-Lite asks every slave to drive HREADYOUT high during reset, and every
master to drive IDLE, so a bus reset abandons the transfers in flight. Release
1.5 gave the port's address phase flops (``phase_valid``, ``phase_write``,
``phase_mapped``, ``phase_index`` in ``rtl/sbe_ahb_regs.sv``) no reset and
clocked them only while ``ahb_hready`` was high, and held ``ahb_hreadyout``
low while ``phase_valid`` was set and the register file was in reset. On a
bus whose only slave is the port, HREADY is ``ahb_hreadyout``, so nothing
cleared a data phase that these flops held at power-up or when a bus reset
arrived. ``ahb_hreadyout`` stayed low through the reset and for three edges
after it, and the port then completed the phantom data phase: with ERROR on
the master's IDLE for an unmapped offset, or as a write of whatever
``ahb_hwdata`` was on the bus, into any register, CTRL included. A bus with a
default slave hid it, because there HREADY is high in reset and the flops
take the IDLE at the first edge.

The port cannot tell a bus reset from a reset of the block alone by
``hresetn``. Nor can it hold a data phase through an edge while ``hresetn`` is
low without also holding one that its flops show at power-up: on a bus whose
HREADY is ``ahb_hreadyout``, the state that holds a real transfer can be the
state in which the flops power up, and nothing that the port sees before the
first edge tells them apart.

First mend (57c4106). ``ahb_hreadyout`` was ``hresetn`` ORed into the
register file's output, so that it was high from the moment ``hresetn`` fell,
and the address phase flops took the master's IDLE at each edge in reset.
Its layout (route-8) passed timing and crossings (signoff-1.6-a, +0.6 ps of
setup). One reviewer then read the change (review-1.6, RV-1 to RV-6 in
``doc/design_review.rst``) and showed that it still performed a cut write
after a reset in which ``hclk`` did not run (RV-2): with no edge in reset the
flops kept the data phase, and after the rise the port held and completed it
with whatever ``ahb_hwdata`` was on the bus. A power-up with ``hclk`` stopped
did the same with the flops' arbitrary values, and an unmapped index gave
ERROR to the master's IDLE.

Mend as released (aa8bc06). The data phase flag ``phase_valid`` is cleared by
``hresetn`` itself, asynchronously, and stays off the scan chains like the
reset synchronizers (0fdb6e5). While ``hresetn`` is low the port holds no data
phase, so ``ahb_hreadyout`` is high and, with the ERROR flops gated by the
synchronized reset, ``ahb_hresp`` low, with ``hclk`` running or stopped and
from power-up, and a transfer that meets the reset gets OKAY and has no
effect. A transfer taken on the first or second edge after the rise, while
the register file is still in reset, is held and performed as in release 1.5.
The OR gate and its bound are gone. ``hresetn`` now reaches the flag's clear as
well as its synchronizer, within the same 500 ps bound, and the crossing
configuration lists that path with its reason.

Tests. Parts of the ``resets`` run on the single-slave bus (``ahb_hready``
tied to ``ahb_hreadyout``), in ``tb/single_slave.svh``:

======================================  ======  ============================
part                                    checks  release 1.5 (b0776fb)
======================================  ======  ============================
``single_slave_power_up``               8       passes from zero flops; in
                                                Verilator fails 3 to 4 from
                                                random or all-ones flops
``single_slave_bus_reset_write``        20      20 fail
``single_slave_bus_reset_unmapped``     10      9 fail
======================================  ======  ============================

The power-up part runs first. Sign-off's gate-level runs start the netlists
from random flops and from all ones, which is where it bites. The write part
cuts a write of 0xEEBF to STEPS 0.5 ns after its address edge, with
``hresetn`` low for 7.5 to 10 ns, and on release 1.5 ``ahb_hreadyout`` was 0 at
every edge in reset and STEPS read values such as 0x0000_F369. The four-state
bench adds case ``power_up``: one power-up from unknown flops and 32 from
random ones (the first all ones), half with ``hclk`` stopped. It failed 78 of
294 checks on release 1.5 (STEPS read 0x0E80 from a held write) and passes
now. On the first mend, ``fabric_clock_stop_reset`` and the two
``fabric_reset_bus_running`` cases with the address phase on edge 2 of the
reset failed (the stopped-clock write was performed after the reset).

Checks that held release 1.5's behavior now check the stated one:

===============================  ===================================  ====================================
part                             release 1.5                          release 1.6
===============================  ===================================  ====================================
``fabric_reset_mid_run``         ``ahb_hreadyout`` 100 across the     111 with ``ahb_hresp`` 0, the write
                                 reset, STEPS 99 after it             ends OKAY with no wait, STEPS 0
``fabric_reset_bus_running``     address phase on edge 1 or 2 of the  the data phase ends OKAY on the next
                                 reset: performed by the fourth edge  edge, CSCALE reads 0; a read's data
                                 after the rise                       are not checked
``fabric_reset_data_phase``      write behind START and a cut write   both end OKAY on the first edge in
                                 performed after the reset            reset, CSCALE and STEPS read 0
``ahb_wait_reset_edge``          ``ahb_hreadyout`` stays 0 at the     1 at the fall and the next edge,
                                 fall, CSCALE 0x7777                  OKAY, CSCALE 0
``ahb_data_reset_edge``          ``ahb_hreadyout`` falls, STEPS 55    stays 1, OKAY with no wait, STEPS 0
``fabric_clock_stop_reset``      ``ahb_hreadyout`` 0 in reset with    1 with ``ahb_hresp`` 0, and the
                                 ``hclk`` stopped, the write          write has no effect
                                 performed after it
``both_resets_load``             outputs idle with                    ``ahb_hreadyout`` 1 and ``ahb_hresp``
                                 ``ahb_hreadyout`` 0, cut read held   0, the cut read ends OKAY at the
                                 to the fourth edge                   first edge in reset
bus parts' protocol check        ``ahb_hreadyout`` 1 in reset, but    ``ahb_hreadyout`` 1 and ``ahb_hresp``
                                 not in the port's data phases        0 at every edge in reset
===============================  ===================================  ====================================

Release 1.5's cases with the address phase on the first or second edge after
a bus reset (``bus_reset_address_phase``) pass unchanged. Its two cases of a
transfer taken while only the block's ``hresetn`` was low
(``fabric_reset_bus_running``) no longer get the transfer performed: the port
cannot tell that reset from a bus reset, and a port that held a data phase
taken while ``hresetn`` was low could equally hold one that its flops show at
power-up. The interface says so and asks a system that resets the block
alone to keep its masters off the port until ``hresetn`` has risen.



FRAMES across a core reset
--------------------------

The loader keeps the frame count in Gray code so that the fabric can sample it
at any time, and FRAMES reads 0 while CORE_RESET is set. A core reset clears
the count at the first ``clk`` edge after ``rst_n`` falls, so several bits
change at once, and the synchronized core-in-reset level that masks FRAMES
changed at most one core cycle earlier and crossed through a synchronizer of
the same depth. A first stage can resolve one edge late, so the level could
arrive one fabric cycle after some cleared bits, and FRAMES showed a mix of old
and cleared bits for that cycle: 0x8 with the count at 11, say.

Mend (57c4106). The count crosses through three flops, one more than the
core-in-reset level, so the level arrives no later than the first cleared
bit. FRAMES stays masked for two fabric cycles after CORE_RESET clears, so the
last cleared bit is through before it shows again: the level clears at the
second or third edge after the core's synchronized reset rises, no earlier
than the edge at which the core cleared the count, and the count's third stage
is settled by the fourth edge after that. FRAMES now follows the core by three
to four fabric cycles, and after a fabric reset it reads 0 until the transfer
whose address phase is on the sixth rising edge of ``hclk`` after ``hresetn``
rises (the fifth before; checked with a scratch simulation of both RTLs).

A simulator's flops are ideal, so the sign-off bench cannot show the fault.
``tb/frames_reset_tb.sv`` runs the block with ``tb/sbe_sync_late.sv`` in place
of ``sbe_sync``: each bit that changed since the previous edge is taken by the
first stage at that edge or at the next, at random. Each of 500 trials loads 5
to 12 coupling frames, reads FRAMES back to back and drops ``rst_n`` at a
random time for 7 ns or 5 to 15 ns, with a new phase of ``hclk`` against
``clk``. ``make frame-count`` runs it with seed 1 after the loader's bench.

========================  ========================  ======
RTL                       synchronizer              trials with a bad read (of 500)
========================  ========================  ======
release 1.5 (b0776fb)     late-resolving model      117
release 1.5               ``rtl/sbe_sync.sv``        0
mended (57c4106)          late-resolving model      0
========================  ========================  ======

Bad reads on release 1.5 came 7.4 to 9.8 ns after ``rst_n`` fell, one a trial,
for example ``FRAMES read 0x8 with K = 11, 9.427 ns after rst_n fell``. The
count 7 (Gray 0x0004) has one set bit, so those trials cannot fail. Seeds 2 and
3 gave 109 and 118 failing trials on release 1.5 and none on the mended RTL;
5,000 trials with seed 7 gave 1,111 and none. A planted wrong expectation
fails every trial.

The review
----------

After the first mend, one reviewer who had not written it read the change
against the requirements and the specification and ran short simulations of
their own (review-1.6). Their findings are RV-1 to RV-6 in
``doc/design_review.rst``. RV-1 (the sign-off bench still checked release
1.5's port) and RV-2 (the write performed after a reset with ``hclk``
stopped) were serious and led to the mend as released. The others were text:
the interface's sentence on the last edge before the rise contradicted
itself (RV-3; that case is gone), the specification said that ``ahb_hresp``
took the pin (RV-4), the README still called ``ahb_hreadyout`` unknown at
power-up (RV-5), and the frame count's crossing reason rested on an untimed
path (RV-6; the reason now gives the bounds that keep it). The reviewer
found the FRAMES mend sound at both ends of a core reset, with ``clk``
stopped through it, with ``hclk`` at 10 ns, with an increment in the last
core cycle before the reset and with a fabric reset over it; a core reset
shorter than two ``hclk`` cycles, which the integration notes rule out, can
still show a mixed value, since no CORE_RESET ever reaches the fabric.


The new top layout
------------------

The top was laid out again from the mended RTL (route-9); the tile is
release 1.3's layout. Sign-off figures of the working build (signoff-1.6-1
and its record):

================================  ==================  ==================
figure                            release 1.5         release 1.6
================================  ==================  ==================
setup, slow corner                +6.8 ps             +5.9 ps
hold, fast corner                 +6.8 ps             +7.9 ps
flat setup / shift hold (fast)    +6.2 / +1.7 ps      +4.8 / +2.5 ps
setup at 1.0 ns (grade)           +97.8 ps            +96.9 ps
port skew, core_clk, slow         22.3 ps             15.9 ps
cells at synthesis                8,527               8,583
routed cells                      15,004              14,963
hold buffers                      566                 580
SLVT share                        10.3%               8.0%
power at TT (estimate)            382.5 mW            382.4 mW
IR drop, worst rail (estimate)    0.79%               0.79%
mutants caught, all and control   28 of 30, 20 of 20  28 of 30, 20 of 20
bench checks                      2,837               2,879
================================  ==================  ==================

The worst setup path is still a stream input (``s_axis_tdata[234]`` into
``u_loader.port_data[234]``), and the worst hold an AHB input
(``ahb_hwdata[1]`` into ``u_regs.ramp[1]``). The top's survivors are the same
two mutants as in release 1.5, drawn as 11 and 32 (the old 31).


Not checked
-----------

The sign-off bench cannot show the FRAMES fault, because its flops are
ideal; only ``make frame-count`` runs the synchronizer model, and only on
FRAMES. The reviewer's stopped-clock and slow-clock trials ran on their own
benches and are not in the repository. No bench part resets the block alone
while a master issues a transfer on a single-slave bus. DRC ran on sign-off's
sample of the new top's windows (345 of 1,722). Power, IR drop and the macro
figures rest on the typical-only fakeram views and are estimates.
