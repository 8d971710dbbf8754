Standalone hand-off SDC
=======================

The flow's and sign-off's constraints place every port budget at the mean
clock arrival of the routed tree, through a helper that the SDC sources from
the sign-off installation. Outside this machine that SDC does not load. The
hand-off folder therefore gets its own SDC for each level, mode and corner,
written from the finished layout's netlist and parasitics. In these files
every port delay names one register clock pin of the block as its
``-reference_pin``, and nothing is sourced. The pin is the one nearest to the
mean arrival at that corner, so the slow and fast files name different pins.

``make check-handoff`` loads each file in a fresh timing session that reads
only the hand-off folder and the kit's libraries, and compares its worst setup
and hold slack with the sign-off SDC's on the same netlist and parasitics.
The tolerance is 1 ps.

Run on the layouts rebuilt from f759c85:

==========  =====  ======  =================  =================
level       mode   corner  setup (ps)         hold (ps)
==========  =====  ======  =================  =================
sbe_tile    func   slow    54.596 / 54.596    26.913 / 26.913
sbe_tile    func   fast    148.833 / 148.833  9.001 / 9.001
sbe_tile    shift  slow    5780.396 / same    27.531 / 27.531
sbe_tile    shift  fast    5875.068 / same    10.527 / 10.527
sbe_engine  func   slow    9.029 / 9.029      34.799 / 34.799
sbe_engine  func   fast    140.531 / 140.531  13.727 / 13.727
sbe_engine  shift  slow    450.004 / 450.004  37.137 / 37.137
sbe_engine  shift  fast    472.550 / 472.550  13.408 / 13.408
==========  =====  ======  =================  =================

Each cell gives the hand-off SDC's slack, then the sign-off SDC's.

The router's timer first wrote these files from the routed database, with
both corners loaded. Its files failed the check in two ways. In shift mode it
chose a reference register behind a clock gate, and ``scan_en`` holds the
gate's test enable at 1, which OpenSTA passes no clock edge through. The scan
ports' budgets then counted from an unclocked pin and vanished (tile shift
setup 9,073.6 ps against 5,780.4 ps). In functional mode its pins, chosen over
two corners, were up to 0.7 ps off the sign-off timer's choice. The files are
now written by sign-off's timer (OpenSTA) from the final netlist and SPEF, one
corner a session, and match exactly. The router's own timer reads 48.8 ps on
the tile's worst functional path where OpenSTA reads 54.6 ps, so the figures
of the flow's logs and of this check are not to be compared with each other.

The check also failed once on an SDC that sources a file. With the tile's
sign-off ``func.sdc`` copied over ``sbe_tile_func_slow.sdc`` in a copy of the
hand-off folder, it printed::

   FAIL: .../sbe_tile/sbe_tile_func_slow.sdc reaches outside the hand-off folder:
     27:source /opt/signoff/sdc.tcl
   hand-off sdc: 7 of 8 compared
   hand-off sdc: FAIL
