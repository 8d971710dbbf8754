Margin by path group
====================

Worst setup and hold slack by path group, level, mode and corner of the
closure run signoff-4 (b69cd5d), read from the timing facts that sign-off
keeps (``build/signoff/NAME/timing/MODE/CORNER/sta.tsv``) by
``scripts/margin_table.py``. Slacks are in ps. The release run release-1.0
(7122a4a) gave the same table to the last digit.

Sign-off keeps the worst path of each endpoint with its startpoint, for the
endpoints with the least slack (5,001 a side at the tile), so an endpoint
counts in the group of its own worst path, and a group shows the worst of
those endpoints. A group with "--" has no endpoint whose worst path lies in
it. At the tile's TT and FF corners, for example, the worst setup path of
every register's D pin starts at ``rst_n``, so register-to-register setup
has no figure there. Its paths have at least that endpoint's slack.

The groups are these. Scan holds every path that starts or ends at a scan
port, a tile's scan pin, a scan data pin (SI) or the lockup latch. Macro pins
are the fakeram pins inside the tile. Crossings are paths between
``core_clk`` and ``fabric_clk`` registers, under their 1 ns max-delay bound,
and the reset pins' recovery into their synchronizers. Ring hops run from one
tile's ``ring_out`` to the next tile's ``ring_in``, and the fold hops are the
two that cross the block (tile 3 to 4 and tile 7 to 0). The strip is the
top's own logic. In the shift mode both clocks run at 10 ns, so the
crossings' hold is timed there, and the fast corner's +6.6 ps is the top's
worst hold (``u_regs.cscale[12]`` to ``u_cdc.cfg_cscale_core[12]``).

sbe_tile, func mode
-------------------

====================  ========  =======  ========  =======  ========  =======
group                 SS setup  SS hold  TT setup  TT hold  FF setup  FF hold
====================  ========  =======  ========  =======  ========  =======
register to register  +95.5     +31.3    --        +20.9    --        +13.1
inputs to registers   +83.2     +41.1    +149.6    +23.3    +177.2    +14.9
registers to outputs  +74.3     +74.9    +133.9    +51.8    +168.0    +38.2
macro pins            +68.8     +52.9    +261.7    +24.6    +445.6    +8.2
clock-gate enables    +59.0     +125.2   +117.3    +87.3    +149.8    +62.2
scan                  +85.9     +26.4    +144.2    +15.2    +177.2    +9.5
====================  ========  =======  ========  =======  ========  =======

sbe_tile, shift mode
--------------------

====================  ========  =======  ========  =======  ========  =======
group                 SS setup  SS hold  TT setup  TT hold  FF setup  FF hold
====================  ========  =======  ========  =======  ========  =======
register to register  +9095.5   +31.3    --        +20.9    --        +13.1
inputs to registers   +9083.2   +41.1    +9149.6   +23.3    +9177.2   +14.9
registers to outputs  +9074.3   +74.9    +9133.9   +51.8    +9168.0   +38.2
macro pins            +9068.8   +52.9    +9261.7   +24.6    +9445.6   +8.2
clock-gate enables    +9059.0   +125.2   +9117.3   +87.3    +9149.8   +62.2
scan                  +5785.9   +26.4    +5844.2   +15.2    +5877.2   +9.5
====================  ========  =======  ========  =======  ========  =======

sbe_engine, func mode
---------------------

============================  ========  =======  ========  =======  ========  =======
group                         SS setup  SS hold  TT setup  TT hold  FF setup  FF hold
============================  ========  =======  ========  =======  ========  =======
register to register          +15.9     +37.1    +297.5    +24.0    +438.8    +15.1
inputs to registers           +10.2     +42.4    +90.0     +26.2    +135.5    +16.6
registers to outputs          +124.8    +98.5    +179.3    +64.3    +211.6    +44.4
crossings (max-delay bounds)  +451.7    --       +467.3    --       +473.3    --
strip to tiles                +107.1    +98.0    +322.5    +67.9    +443.1    +49.8
tiles to strip                +216.1    +70.3    +393.6    +63.7    +494.8    +47.3
ring hops                     +587.1    +98.1    +693.6    +63.9    +754.2    +45.5
fold hops                     +297.9    +225.3   +479.4    +169.1   +579.8    +137.1
scan                          +8.1      +35.5    +104.0    +20.5    +157.6    +13.1
============================  ========  =======  ========  =======  ========  =======

sbe_engine, shift mode
----------------------

============================  ========  =======  ========  =======  ========  =======
group                         SS setup  SS hold  TT setup  TT hold  FF setup  FF hold
============================  ========  =======  ========  =======  ========  =======
register to register          +9015.9   +37.1    +9297.5   +24.0    +9438.8   +15.1
inputs to registers           +8118.0   +42.4    +8340.8   +26.2    +8467.4   +16.6
registers to outputs          +8537.2   +98.5    +8638.5   +64.3    +8695.8   +44.4
crossings (max-delay bounds)  +451.7    +63.5    +467.3    +31.2    +473.3    +6.6
strip to tiles                +9107.1   +98.0    +9322.5   +67.9    +9443.1   +49.8
tiles to strip                +9216.1   +70.3    +9393.6   +63.7    +9494.8   +47.3
ring hops                     +9587.1   +98.1    +9693.6   +63.9    +9754.2   +45.5
fold hops                     +9297.9   +225.3   +9479.4   +169.1   +9579.8   +137.1
scan                          +4706.3   +35.5    +4808.1   +20.5    +4861.8   +13.1
============================  ========  =======  ========  =======  ========  =======

Worst functional data path
--------------------------

* sbe_tile: +59.0 ps at SS, ring_in_valid to u_ring_node.u_arrival_gate.u_icg/ENA (clock-gate enables)
* sbe_engine: +10.2 ps at SS, m_axis_tready to u_result.u_data_gate.u_icg/ENA (inputs to registers)

The top's worst path of signoff-2 and of this run, +8.1 ps, is
``scan_in[1]`` into ``u_tile0/scan_in[1]``, a scan path timed under the
functional budget of the scan ports. Its worst functional data path is
``m_axis_tready`` into the enable of the result register bank's clock gate
(``u_result.u_data_gate.u_icg/ENA``), +10.2 ps at SS, a port under its
650 ps budget. The top's worst register-to-register path has +15.9 ps
(``u_sched.steps[2]`` to ``u_sched.sched_update``). The tile's worst is
``ring_in_valid`` into the ring node's arrival clock gate, +59.0 ps.
