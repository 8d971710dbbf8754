Flat timing, first run
======================

This is the first flat timing of the whole engine, with the eight tiles linked
as their routed netlists and annotated with their own parasitics, run as ``make
flat-timing THREADS=4``. Both levels were routed and finished, so the run read
``5_finish`` of the tile and of the top (tile ``5_finish.odb`` md5 12096737,
top 2bd89bf9), built from an uncommitted working tree on db627e8. The clock
tree and routing scripts were being changed in the same tree, so make was
given ``-o`` on both ``5_finish.odb`` files to keep the run from rebuilding
the layouts.

Writing the netlist and the two SPEF files took 2 s for the tile and 6 s for
the top. Each of the four timing sessions (two modes, two corners) took about
10 s, and the whole target about 40 s on a machine shared with a sign-off run.
Every net with a load was annotated (131,193 nets, the tile's SPEF read once
for each of its eight instances). The 37 drivers without parasitics are adder
outputs with no load, which have no wire.


Results
-------

=======  ======  =========  =========  =========  ===========  ======
mode     corner  setup WNS  setup TNS  hold WNS   hold TNS     result
=======  ======  =========  =========  =========  ===========  ======
func     slow    +14.2 ps   0          +22.3 ps   0            pass
func     fast    +140.9 ps  0          +7.7 ps    0            pass
shift    slow    +471.4 ps  0          -303.5 ps  -20,621.8    fail
shift    fast    +485.0 ps  0          -187.1 ps  -13,094.8    fail
=======  ======  =========  =========  =========  ===========  ======

The functional mode meets at both corners. The crossings of the tile
boundary, the worst path of each kind in the functional mode:

=================  ===================  ===================
crossing           setup, slow corner   hold, fast corner
=================  ===================  ===================
strip to tiles     +151.3 ps            +48.9 ps
tiles to strip     +223.3 ps            +46.6 ps
ports to tiles     +74.0 ps             +14.2 ps
tiles to ports     +47.7 ps             +69.3 ps
ring 0 to 1        +609.5 ps            +57.7 ps
ring 1 to 2        +603.9 ps            +58.4 ps
ring 2 to 3        +600.4 ps            +62.8 ps
ring 3 to 4        +309.6 ps            +138.2 ps
ring 4 to 5        +605.6 ps            +57.9 ps
ring 5 to 6        +606.5 ps            +56.5 ps
ring 6 to 7        +606.3 ps            +56.7 ps
ring 7 to 0        +153.7 ps            +130.2 ps
scan tile to tile  +537.7 ps            +95.8 ps
inside tiles       +53.4 ps             +9.6 ps
=================  ===================  ===================

The two folds (3 to 4 and 7 to 0) are the only long ring hops, and they keep
154 ps of setup slack at the slow corner. The worst fold path runs from
``u_tile7/u_ring_node.ring_out_data[6]`` to
``u_tile0/u_ring_node.arrival_data[6]``. The straight hops leave about 600 ps.
Paths inside the tiles are within 0.4 ps of the tile's own route stage (+53.5
ps setup, +9.2 ps hold), so the top's context costs the tiles nothing.


Comparison with sign-off
------------------------

The top's sign-off run ``engine-1`` read the same layout (its DEF differs only
in the order of the group members) and the same tile views. Its report was
not yet written when this record was made, so the figures below come from its
timing step. The route stage of the top reported +11.9 ps setup and +7.7 ps
hold, with both corners in one session.

=============  =========  =========  ==========
check          sign-off   flat       difference
=============  =========  =========  ==========
setup func SS  +11.8 ps   +14.2 ps   +2.4 ps
setup func FF  +139.1 ps  +140.9 ps  +1.8 ps
hold func SS   +24.5 ps   +22.3 ps   -2.2 ps
hold func FF   +8.6 ps    +7.7 ps    -0.9 ps
hold shift SS  -309.5 ps  -303.5 ps  +6.0 ps
hold shift FF  -191.0 ps  -187.1 ps  +3.9 ps
=============  =========  =========  ==========

The worst paths are the same in both. Setup in the functional mode is bound
by ``m_axis_tready`` into ``u_result``, a port path whose budget counts from
the register nearest the mean clock arrival. Sign-off takes that mean over the
top's own registers only, because the tiles are Liberty cells there, and picks
``u_sched.mult_count[0]`` (slow) and ``u_energy.partial[3][22]`` (fast). In the
flat run the tiles' registers join the mean, which picks
``u_cdc.cfg_ramp_core[5]`` at the slow corner and
``u_tile3/u_field_acc.result_signs[45]`` at the fast one. The port paths move
by the difference of the two references, about 2 ps. Hold in the functional
mode is bound by ``u_sched.sched_k1[6]`` into the scan input of
``u_sched.sched_k2[8]`` in both, 0.9 ps apart.

The shift mode's worst setup differs only in which endpoints count. The flat
figure is the 500 ps bound from ``rst_n`` to the first synchronizer stage
(+471.4 ps). The recovery check that sign-off reports reads +490.8 ps in the
flat run against +490.7 ps in sign-off.


Shift-mode hold
---------------

Both runs fail hold in the shift mode on the same ends, 80 at sign-off and 79
(slow) and 80 (fast) here. Every failing path starts on ``fabric_clk`` and ends
on ``core_clk``, all in the strip:

::

    Startpoint: u_cdc.u_sync_fabric.sync_out[4]$_SDFF_PP0_ (fabric_clk)
    Endpoint: u_cdc.cfg_cscale_core[1]$_SDFF_PP0_ (core_clk)
      117.8 ^ u_cdc.u_sync_fabric.sync_out[4]$_SDFF_PP0_/CLK
      465.9 ^ u_cdc.cfg_cscale_core[1]$_SDFF_PP0_/CLK
     -303.5   slack (VIOLATED)

The shift SDC declares both clocks in phase with no exception between them,
while the core_clk tree reaches the capturing register 466 ps after the clock
pin at the slow corner and the fabric_clk tree reaches the launching register
after 118 ps. Of the 79 slow-corner ends, 67 are D pins of
core_clk registers fed from fabric_clk registers (synchronizer and
configuration capture, which capture nothing while ``scan_en`` is high), 11
are scan inputs where a top chain passes from a fabric_clk register to a
core_clk register, and one is ``scan_out[4]``. The tiles take no part. This
run does not fix it. The scan links need either a lockup latch at each
fabric_clk to core_clk step or chains that keep the two domains apart, and the
D-pin paths need either balanced trees or a reasoned exception in the shift
constraints.


Failing inputs
--------------

The check was run on three bad inputs in a scratch folder, each with the
functional mode alone (``FLAT_MODES=func``). Each made ``make flat-timing``
exit non-zero, and nothing of them is kept in the repository.

===============================  =========================================================
input                            summary line
===============================  =========================================================
core_clk period cut to 800 ps    ``setup: WNS -185.8 ps, TNS -338455.1 ps, 3707 failing
                                 ends`` (slow), ``WNS -59.1 ps`` (fast)
tile's fast SPEF removed         ``failed: missing input .../sbe_tile_fast.spef`` (the slow
                                 session still passed)
20 nets cut from the tile SPEF   ``unannotated ... with loads 0 and 160``, ``failed: nets
                                 with loads lack parasitics``
===============================  =========================================================

The same check on the real inputs with ``FLAT_MODES=func`` exited 0.


Not checked
-----------

* The typical corner is not timed flat.
* The platform's extraction rules have one RC model, so both corners read the
  same SPEF. Couplings are counted as grounded capacitance, with no crosstalk
  delay.
* Slew, capacitance and fanout limits are not checked in the flat run, only
  slack and annotation.
* The engine's Liberty views were written, but not compared with the flat
  timing.
