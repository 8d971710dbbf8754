Whole sign-off of both levels from a clean clone
================================================

A fresh clone of ea17691, with an empty build folder, ran
``make signoff THREADS=8 SIGNOFF_FLAGS=--record``. Make synthesized both
levels, laid them out to GDS (the ECO stage included), ran the sign-off
command on the tile and then on the top, and then the project's own checks.
It took 71 minutes, 52 of them in the top's DRC. ``runs/signoff.csv`` is the
record that the run wrote.

::

    SIGNOFF PASS sbe_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS sbe_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures
-------

======================================  =================  ==================
figure                                  sbe_tile           sbe_engine
======================================  =================  ==================
worst setup slack, SS                   +59.0 ps           +8.1 ps
worst hold slack (FF, any mode)         +8.2 ps            +6.6 ps
port registers from the mean (SS)       14.1 ps            23.6 ps (core_clk),
                                                           12.0 ps (fabric_clk)
clock slew at the pins (TT)             34.0 ps            36.9 ps
static IR drop, worst rail              0.52%              0.74%
power, workload run at TT               44.9 mW            360.6 mW
cell area (placed and routed)           1,819.7 um2        2,716.3 um2
die                                     16,497.6 um2       166,482 um2
synthesized cells                       9,196              8,452
coverage, lines and branches            98.9%, 98.4%       100%, 100%
mutants, all and control                26 of 30, 20/20    27 of 30, 20/20
cycles per step, read-to-field          256, 5             256, 5
======================================  =================  ==================

The top's worst setup path is ``scan_in[1]`` into ``u_tile0``, under the
functional budget of the scan ports. Its worst hold path is
``u_regs.cscale[12]`` to ``u_cdc.cfg_cscale_core[12]/D`` in the shift mode at
FF, one of the ``fabric_clk`` to ``core_clk`` paths that stay timed while
shifting. The top's power and drop count the tiles only as their views state,
and the fakeram views are typical only, so those figures are estimates.

The DRC deck ran on 36 of the tile's 180 windows and on 345 of the top's 1,722,
as sign-off draws them; 223,772 markers of the top lie in 16 rules that stock
blocks break too, which sign-off does not judge. The levels check found the tile's own
passing run on the same GDS. The top's three surviving mutants are those of
``bench-2.rst``. The tile's draw left four (12, 15, 27 and 29: two reset values
of sign buffers, the reset of the pass counter and the direction of a run's
first pass), which ``tile-mutants.rst`` takes up.

Own checks
----------

=====================  ====================================================
check                  result
=====================  ====================================================
scan shift             tile: 4 chains, 0 wrong bits; block: 6 chains
                       (tile chains of 4,184 to 4,192 flops, top chains of
                       1,588 and 1,589 through the lockup latch), 0 wrong
four-state reset       PASS in the cases core, fabric and both
frame count            65,600 frames, 65,600 one-bit steps, count 64
targets                tile SLVT 7.4%, utilization 47.8%, ring ports
                       register to register; top SLVT 15.1%, 8 ring hops
                       through buffers alone
flat timing            see below
=====================  ====================================================

Flat timing read all eight tile netlists with their parasitics under the top:

============  ======  ==========  ==========  ===================================
mode          corner  setup WNS   hold WNS    the top's own sign-off (worst)
============  ======  ==========  ==========  ===================================
func          slow    +9.1 ps     +26.9 ps    setup +8.1 ps, hold +35.5 ps
func          fast    +137.5 ps   +9.0 ps     setup +135.5 ps, hold +13.1 ps
shift         slow    +433.4 ps   +26.9 ps    setup +4,706 ps, hold +35.5 ps
shift         fast    +463.9 ps   +9.0 ps     setup +4,862 ps, hold +6.6 ps
============  ======  ==========  ==========  ===================================

Flat timing and the top's own run agree within a few picoseconds on setup in
the functional mode. In the shift mode the flat figure is the 500 ps bound on
the reset pins (``rst_n`` to its synchronizer), which the top's own run
reports apart from the slack items.
Flat hold at the fast corner is +9.0 ps against the top's +13.1 ps in the
functional mode, because the tile's inside paths count in it; the shift-mode
hold of +6.6 ps at the top is a ``fabric_clk`` to ``core_clk`` path that flat
timing puts at +9.0 ps or more.
