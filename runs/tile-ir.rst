Tile IR drop at the state macro
===============================

The first whole sign-off of the routed tile (``tile-1``, see
``tile-signoff-1.rst``) failed its static drop at one place, the 64x28 state
macro. Every other node of the tile was at 1.96 mV or less.

::

    FAIL  ir      fail drop/VDD: 1.1301 % (at most 1), 7.91 mV at u_update.u_state_macro.u_macro (46.44, 44.016)
                  fail drop/VSS: 1.1709 % (at most 1), 8.2 mV at u_update.u_state_macro.u_macro (46.44, 43.632)


Cause
-----

The analysis puts the macro's 3.3 mW into its M4 supply bars at the macro's
centre. The macro sat between two M6 strap pairs, so the current had to go
along the bars to the core's M5 straps (one two-cut V4 via per bar every
2.7 um) and then along those straps to the nearest M6 strap below or above
the macro. We rebuilt the analysis outside sign-off on the first layout and
got the same 7.91 mV. Most of the drop was in the macro's own bars and V4
vias and in the few V5 vias that carried all of its current up to M6.


Fix
---

* The floorplan centres the state macro on the M6 pair nearest its quarter
  height, so that the VSS and VDD straps at y = 39.910 and 40.294 um both
  cross it. It moved from y = 40.896 to 37.104 um, and x stays at 39.125 um.
* The state macro gets a grid of its own: M5 straps of the core's width and
  spacing at a pitch of 1.08 um, joined to its M4 bars and to the M6 pair
  above. The grid builder takes the macros of ``macro_grid_cells`` out of the
  generic macro grid for this. Only the tile uses that builder, and the top's
  grid is built as before.
* The south pins are now placed from a list in the tile's settings
  (``south_pin_places``), taken from the pins of the first layout. The pin
  placer had shifted 223 of the 225 south pins as soon as the rows beside the
  moved macro changed, and the top is built against them. The routed tile's
  pins match those of the first layout exactly.

Outline, M6 pitch and offset, macro columns and utilization (47.6% placed)
are unchanged. The stages were re-run from the floorplan through finish, and
the sign-off was run as ``signoff run signoff/sbe_tile.toml --only
placement,grid,power,ir,routing,drc,lvs,slack,clocks,electrical`` into
``tile-ir``. All ten checks passed.

==============================  ===============  ===============
figure                          tile-1           tile-ir
==============================  ===============  ===============
drop on VDD, worst              7.91 mV (1.13%)  3.62 mV (0.52%)
drop on VSS, worst              8.20 mV (1.17%)  3.62 mV (0.52%)
worst place                     state macro      state macro
worst cell                      1.96 mV          0.82 mV
setup slack, slow corner        +48.5 ps         +58.0 ps
hold slack, fast corner         +6.0 ps          +9.4 ps
clock slew at TT, worst         34.7 ps          33.5 ps
tile power                      44.9 mW          44.9 mW
==============================  ===============  ===============

The tile-1 timing figures are those after the fixes of ``tile-signoff-1.rst``.
The worst setup path now runs from the state macro's read data to
``u_update.momentum_base``, with 58 ps to spare.


Open points
-----------

The figures of tile-ir rest on the shared layout stages (clock tree, routing
and finish) as they stood in the working tree during this run, which already
held changes made for the top's clock tree. The other checks (bench,
equivalence, antenna, corners, record and the rest) were not part of this run.
The abstract written from this layout has the same pins as before.

The analysis still feeds the macro at one point. With a real distributed
load the drop would be lower, so the fix is sized against the analysis, not
against the macro.
