Release 1.7
===========

Release 1.7 is commit c9456cb. It mends one fault of release 1.6: a transfer
that the bus handed the AHB port while only the block's ``hresetn`` was low,
with its masters running, completed with OKAY and had no effect. The top is a
new layout run of the mended RTL; the tile is release 1.3's layout, rebuilt
by the same scripts.
A fresh clone of c9456cb, with an empty build folder, ran

::

    make signoff THREADS=11 SIGNOFF_FLAGS=--release

which built both levels from the sources to GDS, signed off the tile and the
top with the release bars, ran the project's own checks, the top's floorplan
and scan check on its finished layout and built the hand-off views. make
exited 0 after 81 minutes (4,889 s), with CI (ci-1.7, 4 threads) running
beside it for its first 31. The thread count is pinned at 11. The release is
named by its commit only; the repository holds no tag.

::

    SIGNOFF PASS sbe_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sbe_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports carry ``"release": true`` and nothing in ``not_run``, and
``tb/pending`` is empty. The goals and the record passed (the tile's figures
from record-1.3, the top's from signoff-1.7-3). The clone rebuilt the tile
exactly (its hand-off GDS has release 1.3's sum), and its top's finished DEF
and GDS have the sums of the working build that signoff-1.7-3 read. The own
checks passed after sign-off::

    SCAN SHIFT PASS: 4 chains, 1064 shift cycles
    SCAN SHIFT PASS: 6 chains, 8400 shift cycles
    RESET X PASS: case both, 246 checks, 21114 gated edges in reset
    RESET X PASS: case power_up, 294 checks, 4092 gated edges in reset
    frame count: 65600 frames, 65600 steps, count 64 at the end, 0 errors
    frames reset: 500 trials, 0 with a bad read, 0 bad reads, 0 other errors, 20659 reads
    check_targets: all targets met   (tile and top)
    check_top_floorplan: all targets met   (finished top)
    flat timing: shift mode, fast corner: hold WNS +0.19 ps (every mode and corner passes)
    memory list: 5 lists and 85 netlists checked
    hand-off sdc: PASS

Hand-off sums of the top::

    0f502385eb6154b194b1fb725c18f201  sbe_engine.gds
    0d126030b9e3e4db6fb0e057bdfc4bea  sbe_engine.lef
    3f224e1deaaebd3d944a6d0e8de224f3  sbe_engine.v
    0536bc259a016d6b878a82b0c84608f9  sbe_engine_slow.lib
    f25f5c11f9020b418c36a3567a45bab3  sbe_engine_slow.spef

CI ran in a fresh clone of c9456cb with an empty HOME (ci-1.7): 13 passed,
0 failed, 1,845 s on 4 threads.


The port in a reset of the block alone
--------------------------------------

In AHB-Lite a data phase that ends with HREADY high and OKAY completes the
transfer: the master takes a write as done and a read's HRDATA as valid. A
slave that cannot perform a transfer answers with the two-cycle ERROR
response. Release 1.6 cleared the port's data phase flag (``phase_valid`` in
``rtl/sbe_ahb_regs.sv``) straight from ``hresetn``, so that no data phase
outlives a reset, and gated the ERROR flops with the synchronized reset. An
address phase that the bus completed while ``hresetn`` was low therefore left
no data phase: ``ahb_hreadyout`` was high and ``ahb_hresp`` low at the next
edge, so the transfer got OKAY, a write was dropped and a read returned 0. A
bus in reset drives IDLE, so only a reset of the block alone with its masters
running meets this, on a bus with a default slave and on a bus whose HREADY is
``ahb_hreadyout``.

The port now refuses such a transfer with the two-cycle ERROR response. It
took three forms to decide the refusal without a window, each read by a
reviewer who had not written it (RF-1 to RF-19 in ``doc/design_review.rst``).

* First form (8ab444a). The flag of a data phase held through the register
  file's reset was set without the data phase flag, and that pair gave the
  ERROR. It also refused a transfer held after a rise of ``hresetn`` and cut
  by a bus reset, so ``ahb_hreadyout`` went low in the bus reset and, with
  ``hclk`` stopped there, stayed low with ``ahb_hresp`` high until the
  master's first IDLE got ERROR (RF-1). Its in-reset term came from the
  synchronized reset, which a fall reaches later than the flag's clear (RF-3).
* Second form (420e71a). One refused flop took every address phase and was
  cleared asynchronously by the data phase flag as soon as the flag was set,
  so a cut data phase ended with OKAY. With delays on the flops, the previous
  transfer's flag still held the refused flop clear at the edge of a
  back-to-back address phase, and a fall about 135 ps before that edge (the
  layout's figures) let the transfer end with OKAY and no effect (RF-10).
* Third form, as released (08a97fe and b5db32f). Transfers take an even and
  an odd data phase flag in turn, chosen by a turn flop that ``hresetn`` does
  not clear, and each flag has its own refused flop. The flag of a new
  address phase is therefore clear before its edge, and that one flag decides
  between a refusal and a data phase that ``hresetn`` cuts later. The
  synchronized reset only gates the refused flops' outputs, and
  ``ahb_hreadyout`` waits on a held data phase through the held flag alone,
  so a fall that reaches the synchronizer first no longer pulls it low for a
  moment (RF-17). The reviewer's delay model swept the fall in 5 ps steps
  across the edge, on both buses, with back-to-back, held and stalled
  transfers, and found no transfer taken with its flag clear that ended with
  OKAY; the same model fails the second form.

The flags and the refused flops keep an asynchronous clear and stay off the
scan chains, and the synthesis policy on such flops names the refused ones.
An unmapped offset's ERROR now keeps its second cycle through a reset (RF-5).
The refusal's flops run in reset and take no reset, so after power-up
``ahb_hreadyout`` is known from the first ``hclk`` edge in reset and
``ahb_hresp`` from the second; the interface requires two edges in the
power-up reset and ``hclk`` running through an ERROR response. A refusal that
``hclk`` stops keeps its outputs through a following reset (RF-2), and a fall
that cuts a wait state raises ``ahb_hreadyout`` at once, which a master and
the port could take on either side of a close edge (RF-15, RF-18); the
integration notes ask for a reset of the block alone to be asserted just
after an edge.

Tests. Parts of the ``resets`` run (``tb/ahb_bus.svh`` and
``tb/single_slave.svh``), with the failing checks on release 1.6's RTL
(8c5c66d) and on the first form (8ab444a); the second form passes them all,
because its fault needs delays:

====================================  ======  ===========  ==========
part                                  checks  release 1.6  first form
====================================  ======  ===========  ==========
``fabric_reset_bus_running``          26      19 of 28     none
``fabric_reset_mid_run``              16      2            none
``single_slave_block_reset``          73      47           17
``single_slave_block_reset_cut``      47      32           2
``single_slave_bus_reset_held``       22      none         14 of 26
``bus_reset_held_cut``                14      none         5
====================================  ======  ===========  ==========

``fabric_reset_bus_running`` now requires ERROR for release 1.5's and 1.6's
four cases of a write of CSCALE and a read of ID taken on edge 1 or 2 of the
block's reset behind another slave's data phase, and adds repeats.
``single_slave_block_reset`` resets the block alone on the single-slave bus
with the master issuing, among others with ``hresetn`` low from 30.8 to
47.7 ns, and a model of the interface gives each transfer's
outcome from the edge of its address phase. ``single_slave_block_reset_cut``
cuts unmapped ERRORs in each cycle and held transfers in their last cycle,
and the two ``held`` parts cut a transfer held after a rise with a bus reset,
``hclk`` running and stopped. ``single_slave_power_up`` and case ``power_up``
of ``make reset-x`` now require ``ahb_hreadyout`` from the first edge in reset
and ``ahb_hresp`` from the second; they pass on release 1.6's RTL too, whose
rule was stricter, and a scratch port with ``ahb_hresp`` known only from the
third edge fails 2 of 8 and 2 of 294 of their checks. The bench has 12 runs
and 3,051 checks (2,879 in release 1.6).

The new top layout
------------------

The top was laid out again from the RTL as released (route-12), and the flat
check's shift mode at the fast corner then read 107 stream inputs at -3.1 ps
of hold (flat-1.7-a). The hand-off SDC's shift mode counts the stream
inputs' budgets from a register near the mean clock arrival of the
registers outside clock gates, which sat 10 ps below the functional mean in
this clock tree (6 ps in release 1.6's), so the same paths read 9 ps thinner
there than in the functional mode. The flat check also passed a slack of
-0.04 ps as -0.0, because it judged the worst slack at 0.1 ps; it now judges
it at 1 fs (626e0c8). The ECO's hold margin went from 8 to 16 ps (bf442be,
route-13): at 13 ps the shift mode read -0.04 ps, at 16 ps +0.19 ps. The
extra hold cells cost the flow's own setup figure 9.6 ps (+11.8 to +2.2 ps),
and sign-off's worst setup moved to ``scan_in[0]`` into tile 0 (+2.4 ps,
+3.6 ps on route-12). Sign-off figures of the working build
(signoff-1.7-3 and its record) and the own checks on the same build:

================================  ==================  ==================
figure                            release 1.6         release 1.7
================================  ==================  ==================
setup, slow corner                +5.9 ps             +2.4 ps
hold, fast corner                 +7.9 ps             +8.4 ps
flat setup / shift hold (fast)    +4.8 / +2.5 ps      +9.7 / +0.2 ps
setup at 1.0 ns (grade)           +96.9 ps            +93.4 ps
port skew, core_clk, slow         15.9 ps             22.7 ps
cells at synthesis                8,583               8,614
routed cells                      14,963              15,994
hold buffers                      580                 1,490
SLVT share                        8.0%                10.5%
power at TT (estimate)            382.4 mW            382.5 mW
IR drop, worst rail (estimate)    0.79%               0.79%
mutants caught, all and control   28 of 30, 20 of 20  28 of 30, 20 of 20
bench checks                      2,879               3,051
================================  ==================  ==================

The worst hold path is a stream input (``s_axis_tdata[249]`` into
``u_loader.port_data[249]``). The refused flops' clear from their flags is
timed as removal, at +17.7 ps at the fast corner. The top's survivors are the
same two mutants as in release 1.6 (11 and 32).


Not checked
-----------

The bench's flops are ideal, so RF-10, RF-17 and RF-18 and the chance at a
fall or a release on an edge rest on the reviewers' delay models, which ran
on their own benches and are not in the repository. No bench part stops
``hclk`` during a refusal (RF-2, a stated rule instead). The RTL simulators
take the asynchronous clear of the flags on the falling edge of ``hresetn``,
so an RTL run that starts in reset from random flops (as
``single_slave_power_up`` does in Verilator from random or all-ones flops)
fails on release 1.6's RTL and on this one alike; sign-off's gate-level runs
pass. The refusal logic is not observable in scan (RF-16), and its fault
coverage was not measured. DRC ran on sign-off's sample of the new top's
windows. Power, IR drop and the macro figures rest on the typical-only
fakeram views and are estimates.
