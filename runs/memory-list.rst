Memory list in the flow's setup
===============================

The kit's library and LEF lists, the memory list and the don't-use cells moved
from the tool include to ``flow/setup.mk`` (fb54e09, 1cd5cfc). The macro views
are still selected by query: every ``fakeram*`` file of the platform, narrowed
to fakeram_256x64 and fakeram7_64x28, with fakeram_256x128 left out by name.

The lists that make resolves are the same text before and after the move
(``make print-memory-lists`` compared with ``cmp``), so the layout stamps, which
hold that text, did not change. The rebuild's synthesized cell counts and
routed figures are compared with the record in the run that follows the move
(see the run table).

The check passed on the new setup and failed on three bad inputs:

=============================================  ====================================================
input                                          result
=============================================  ====================================================
the setup as committed                         ``memory list: 5 lists and 47 netlists checked``,
                                               PASS
fakeram_256x128 added to ``MACRO_NAMES``       PASS, because the name filter still leaves it out
the same, with ``MACRO_WITHDRAWN=none``        ``FAIL: MACRO_LIBS loads .../fakeram_256x128.lib``
                                               and the count lines for both lists, then FAIL
a netlist under build/ that instantiates it    ``FAIL: build/memlist_probe/probe.v names
                                               fakeram_256x128``, then FAIL
=============================================  ====================================================

The bad lists were given on the command line
(``scripts/check_memory_list.sh MACRO_NAMES="..." MACRO_WITHDRAWN=none``),
which passes them to make, and the probe netlist was removed afterwards.
