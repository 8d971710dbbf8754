Runs
====

Each run of the flow that we keep a figure of has a row here, named after the
make target and a count. The netlists were made from the working tree on top
of the commit given, since the top's RTL was not committed yet.

==================  ==============  ==========  ========  =========  =======  =========  =====  ==========  =====
run                 commit          stage       WNS (ps)  TNS (ps)   hold     overflow   DRC    area (um2)  cells
==================  ==============  ==========  ========  =========  =======  =========  =====  ==========  =====
synth-tile-1        fb5a6f6 + tree  synthesis   +1.4      0          --       --         --     1,342       8,800
synth-engine-1      fb5a6f6 + tree  synthesis   +3.8      0          --       --         --     1,310       7,652
==================  ==============  ==========  ========  =========  =======  =========  =====  ==========  =====

WNS and TNS are the synthesis estimate, which counts wires, port buffers and a
clock tree. Synthesis does not time hold. Areas are standard cells only, and the
tile's cell count includes its nine macros, the top's its eight tile instances.


First synthesis
---------------

Both levels were synthesized from the slow corner with LVT and SLVT cells, the
tile on its own and the top with the tile as a black box.

========================  ===========  ==========
figure                    sbe_tile     sbe_engine
========================  ===========  ==========
cells                     8,800        7,652
planned cells             23,000       12,000
registers                 2,000        2,945
clock gates               24           25
SLVT share                13.2%        0.6%
estimated slack           +1.4 ps      +3.8 ps
slack, ideal clocks       -68.9 ps     -13.3 ps
standard cell area        1,342 um2    1,310 um2
========================  ===========  ==========

The tile came out at 38% of its planned size and the top at 64%, so the
floorplan derivation should use the counted area and not the plan.

The estimated slack is the one to compare with placement. The ideal-clock
report in ``synth/BLOCK.paths.rpt`` loads wires by fan-out alone and leaves the
repair of wide nets to layout, which is why it reads worse. Its worst tile path
starts at ``u_field_acc.field[13]``, a register with a fan-out of 29, and runs
into the momentum update.

The latest paths by the estimate:

==========  ==================================  ==================================  =========
level       from                                to                                  slack
==========  ==================================  ==================================  =========
sbe_tile    ``u_field_tree.self_mask[13]``      ``u_field_tree.group_sum_q[0][7]``  +1.4 ps
sbe_tile    ``rst_n``                           ``u_ctrl.u_latency_gate`` (ENA)     +4.3 ps
sbe_tile    ``u_update.momentum_new[9]``        state macro write data              +5.5 ps
sbe_engine  ``u_energy.quad_sum[1][0]``         ``u_energy.total[25]``              +3.8 ps
sbe_engine  ``u_core_reset.sync_rst_n``         ``u_tile7/rst_n``                   +3.9 ps
sbe_engine  ``u_loader.read_pointer``           ``u_loader.stream_ready``           +9.3 ps
==========  ==================================  ==================================  =========

The tile's T1 stage (sign select, negate and 16-input group sum) is the
critical path, as planned. At the top, the synchronized core reset reaches
every register of the top and all eight tiles in one cycle, and its slack is
as thin as the energy adder's.


Equivalence
-----------

Both netlists of the first synthesis were proved equal to their RTL with
``scan_en`` held at 0, the tile in 11 s and the top in 5 s (macros and tiles
compared at their pins).


Early sign-off
--------------

``signoff run --early`` on the netlists of the first synthesis:

==========  ================  ===============================================
level       verdict           notes
==========  ================  ===============================================
sbe_tile    SIGNOFF PARTIAL   lock, sdc, constrained and exceptions pass
sbe_engine  SIGNOFF PARTIAL   lock, sdc, constrained and exceptions pass; the
                              tile's paths were not judged, as it has no
                              Liberty view yet
==========  ================  ===============================================

A second early run of the top was pointed (``-D tile_views=FOLDER``) at
scratch tile views written by OpenSTA's ``write_timing_model`` from the tile's
synthesized netlist with ideal clocks. It passed the same four checks with the
tile's ports timed (9,652 endpoints). Those views are not kept, and the real
ones must come from the routed tile.

Crossings need a layout of the top and the tile's views, so the
``[[crossing]]`` entries of ``signoff/sbe_engine.toml`` are unchecked so far.
