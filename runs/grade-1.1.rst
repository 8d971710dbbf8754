Speed grade 1.1 GHz
===================

The 1.1 GHz grade runs the core clock at 0.909 ns at the slow corner with
everything else as in release 1.0. The period is one setting,
``constraints/core_period.tcl``, which every SDC, synthesis and the layout
read, and both configurations have a goal of ``period_ns`` at most 0.909, so a
run at another period fails. This record keeps the first look at the released
RTL under the new period and the four changes that closed the grade, each with
its cause and result.

Where it stands: at 2f6f64d both levels pass sign-off's timing at 0.909 ns
(top +20.9 ps setup and +8.6 ps hold, tile +5.3 and +9.7 ps, the figures of
record-1.1 in ``runs/signoff.csv``), and the project's flat timing of the top
with the tiles as routed logic passes too (+4.0 ps setup, +2.1 ps hold, both
at the slow corner). ``runs/release-1.1.rst`` records the release run.


First look at 0.909 ns
----------------------

Both levels were laid out from the RTL of release 1.0 with the new period
(commit 1be5b15, where the tile keeps 270 ps inside its ports at any period)
and timed by sign-off's timing groups. The tile passed with +43.0 ps of setup
and +9.5 ps of hold. The top missed, by path group at the slow corner in the
functional mode (``scripts/margin_table.py``, ps):

============================  ========  =======
group                         SS setup  SS hold
============================  ========  =======
register to register          -1.6      +37.2
inputs to registers           -83.1     +36.6
registers to outputs          +41.1     +100.9
strip to tiles                +63.7     +98.6
tiles to strip                +162.8    +86.2
ring hops                     +520.9    +111.4
fold hops                     +113.0    +205.2
scan                          -5.1      +33.5
============================  ========  =======

The misses were ``m_axis_tready`` into the clock gate of the result's 256 data
flops (-83.1 ps), ``m_axis_tready`` into ``m_tlast``, ``m_tuser`` and the beat
count (-25.6 ps), ``s_axis_tdata`` into the loader's port register (-12.1
ps), the top's scan inputs into tile 0 under their functional budget (-5.1
ps) and the energy tracker's best-vector gate enable (-1.6 ps). The
scheduler's ``steps`` to ``sched_update`` path, which had +15.9 ps at 1.0 ns,
met after the flow's repair, and the tile's port and macro paths met.


Attempt 1: the result stage (5284415)
-------------------------------------

Cause: a clock gate's clock arrives about 150 ps ahead of the flops that it
gates, and ``m_axis_tready`` reached the data gate's enable. Fix: a beat taken
drops ``m_axis_tvalid`` for one refill cycle, in which the next beat loads, so
the gate's enable is ``best_final | refill``, both registers. ``packet_sent``,
a flop beside the port, ends the scheduler's busy, whose waveform is
unchanged. A packet takes five cycles under a ready sink instead of three,
which the specification, the interface and the review (RG-1 to RG-6 in
``doc/design_review.rst``) record. All 12 bench runs of the locked bench
pass. Result: the result paths met; the loader's port register missed by
38.2 ps on 80 endpoints.

Attempt 2: the flow's view of the ports (3a7872c, b1acdcb)
----------------------------------------------------------

Cause: the flow's repair read the top's port paths differently from sign-off
in three ways. With both corners in one session, the SDC helper picked one
reference register for the port budgets, 31 ps off the slow corner's mean.
The ECO stage had no don't-use list, so it had placed hold-buffer delay cells
(2,912 HB1xp67 and HB2xp67 cells in the top of release 1.0, which sign-off accepts but the
flow's own list forbids). And hold repair in the earlier stages padded the
input paths on estimated wires. Fix: each referenced port delay is restated
against the register nearest the slow corner's mean (maximum delays) and one
near the fast corner's mean (minimum delays); the ECO sets the don't-use
cells and routing layers, takes out hold buffers on setup misses where hold
keeps its margin, and sizes port buffers up. Result: the top's worst
endpoint went to -2.2 ps (scan inputs into tile 0 and the loader's port
register, 14 endpoints) and stayed there over five variants of the margins.
A whole sign-off of b1acdcb (closure-1.1) also failed power and IR on both
levels, because the workload ran the clock at 1 ns, and the project's flat
timing missed by 25.4 ps on tile 7's scan outputs.

Attempt 3: tracking and sign-off's timer (7ee1a30, b61190c, 39a0696)
--------------------------------------------------------------------

Cause, first: the result unit's control flops were on the ungated tree,
about 40 ps before the mean arrival at the slow corner and after it at the
fast one, while the mean is set by the gated banks. Corner tracking of that
kind takes from setup at the slow corner and from hold at the fast one at
the same time, which no buffer on the clock can give back. Second: the
place-and-route tool's timer put the clock of the top's gated port registers
up to 30 ps from where OpenSTA puts it, on the same parasitics, so its
repair saw neither these setup misses nor the hold slack that pays for them.
Third, the ECO's port-buffer sizing had swapped a BUFx12f for a BUFx4 on an
input (21 ps). Fix: the control flops, DONE and the interrupt are on a clock
gate of their own; the ECO reads the routed stage's parasitics extracted as
sign-off extracts them, and a hold plan timed in OpenROAD, one corner a
session as sign-off times them, lists the hold buffers that setup misses can
give up, before the ECO and after it (a trim stage takes the second list
out); sizing only ever takes a port buffer up. The tile keeps 150 ps inside
its scan ports for the top's scan paths, and the bench clock in
``design.json`` is 0.909 ns, as sign-off's power check asks. Result: sign-off
timing passes on both levels (top +2.7 ps setup, +5.6 ps hold), and a whole
tile sign-off of c163a32 (closure-1.1b) gave SIGNOFF PASS; the flat timing still missed.


Change 4: the tile chains' scan outputs (2f6f64d)
-------------------------------------------------

After attempt 3 sign-off passed, but the project's flat timing missed by
4.3 ps on ``scan_out[1]``, which leaves tile 7 (the chain's last flop, the
tile's output buffer) and ran on the south edge over tile 0: one unbuffered
hop of about 230 um of M7, since no row lies under a tile. Counted from the
top's reference register, as the hand-off SDC does, the same path missed by
17.6 ps, and with the final parasitics extracted as sign-off extracts them by
29.4 ps; the tile's timing view reads tile 7's clock-to-scan_out arc about
20 ps faster than the flat netlist does, so sign-off's own timing passed it.
A first try, ending each tile chain on an ungated flop, left it at -22.3 ps,
because the tile's flops all sit near its mean arrival. Fix: the four tile
chains' scan outputs leave on the west edge in the channel between the tile
rows, beside tile 7, and the floorplan check holds them there. The hold trims
now keep a buffer at every port, which sign-off's ``port_buffers`` item had
caught once. Result: flat timing passes in both modes at both corners, and
sign-off's timing gives the top +20.9 ps of setup and +8.6 ps of hold.

==========================  ==================  ============  =========  ===============
run                         commit              top setup     top hold   flat setup
==========================  ==================  ============  =========  ===============
first look                  1be5b15             -83.1 ps      +36.6 ps   not run
attempt 1                   5284415             -38.2 ps      met        not run
attempt 2 (closure-1.1)     b1acdcb             -2.2 ps       +9.2 ps    -25.4 ps
attempt 3                   39a0696             +2.7 ps       +5.6 ps    -4.3 ps
change 4 (record-1.1)       2f6f64d             +20.9 ps      +8.6 ps    +4.0 ps
==========================  ==================  ============  =========  ===============

Not run or estimated: the margins are thin in places (the tile's scan inputs
+5.3 ps of setup, the flat hold +2.1 ps at the slow corner); the macro power
of the IR-drop check is the locked limits' figure at 1 GHz, so the drop
figures at 0.909 ns are estimates about 10% low in the macro share. The flat
timing reads the parasitics that the flow writes for the hand-off; with the
final parasitics extracted as sign-off extracts them it was not run on this
layout.
