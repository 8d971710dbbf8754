Standalone hand-off SDC
=======================

The flow's and sign-off's constraints place every port budget at the mean
clock arrival of the routed tree, through a helper that the SDC sources from
the sign-off installation. Outside this machine that SDC does not load. The
hand-off folder therefore gets its own SDC for each level, mode and corner,
written from the finished layout and its parasitics. In these files every
port delay names one register clock pin of the block as its
``-reference_pin``, and nothing is sourced. The pin is the one nearest to the
mean arrival at that corner, so the slow and fast files name different pins.

``flow/lib/handoff_sdc.tcl`` reads the finished DEF and the SPEF of one corner
into OpenSTA (the ``openroad`` binary, as sign-off's timing does), applies the
mode's sign-off SDC on the routed tree, records the worst setup and hold slack
and writes the SDC. ``make check-handoff`` then loads each file in a fresh
``sta`` session that reads only the hand-off folder and the kit's libraries,
and compares its slacks with the recorded ones. The tolerance is 1 ps.

Run on the layouts rebuilt from f759c85:

==========  =====  ======  ==========  =========  =================
level       mode   corner  setup (ps)  hold (ps)  mean arrival (ps)
==========  =====  ======  ==========  =========  =================
sbe_tile    func   slow    54.776      26.913     168.1
sbe_tile    func   fast    148.696     9.001      98.1
sbe_tile    shift  slow    5,780.140   27.531     164.0
sbe_tile    shift  fast    5,874.818   10.527     96.9
sbe_engine  func   slow    10.276      34.799     430.3 / 495.2
sbe_engine  func   fast    140.433     13.727     251.2 / 276.2
sbe_engine  shift  slow    450.004     37.137     406.9 / 486.8
sbe_engine  shift  fast    472.550     13.408     245.8 / 271.9
==========  =====  ======  ==========  =========  =================

The hand-off SDC gave the recorded slack to the last digit in all eight
sessions. The mean arrival is that of ``core_clk`` and, at the top, of
``fabric_clk``, from the writer's log. Sign-off's own timing of the same
layout reads a few ps more on the tile (58.97 ps setup at SS), because it
loads its own library set and picks its reference register on that; the
check compares like with like.

Two earlier writers failed the check. The router's timer, with both corners
loaded, chose a reference register behind a clock gate in shift mode, and
``scan_en`` holds the gate's test enable at 1, which OpenSTA passes no clock
edge through. The scan ports' budgets then counted from an unclocked pin and
vanished (tile shift setup 9,073.6 ps against 5,780.4 ps). The router's timer
also reads 48.8 ps on the tile's worst functional path where OpenSTA reads
54.8 ps. A plain ``sta`` session on the netlist counted the macros' clock pins
into the mean, which sign-off leaves out, and chose another register (4 ps on
the tile's setup). The writer therefore reads the DEF, so that the macros are
known as blocks, in the timer that sign-off uses.

The check also failed once on an SDC that sources a file. With the tile's
sign-off ``func.sdc`` copied over ``sbe_tile_func_slow.sdc`` in a copy of the
hand-off folder, it printed::

   FAIL: .../sbe_tile/sbe_tile_func_slow.sdc reaches outside the hand-off folder:
     27:source /opt/signoff/sdc.tcl
   hand-off sdc: 7 of 8 compared
   hand-off sdc: FAIL
