Placed tile timing
==================

The first placement of the tile (place-1, e8d9f38) missed setup at the slow
corner by 113 ps over 54 endpoints:

=========================  =========  ===========
endpoints                  count      worst (ps)
=========================  =========  ===========
T1 group sums              17         -113.0
``u_update.damping``       13         -61.0
energy accumulators        8          -36.5
``momentum_new``           15         -14.3
state macro write data     1          -11.6
=========================  =========  ===========

The T1 path starts at the macro output, 240 ps into the cycle with the derate
of a typical-only view, and ran through about ten full adders of a 16-input
sum. The damping product waited on a coefficient select with a fan-out of 17.

Fixes in the RTL (7aec7bc): T1 registers sixteen sums of eight couplings and
the per-macro count of negated couplings, and T2 removes the offsets; K1 has a
register of its own loaded in cycle 4; the capture cycle forms Y - floor(K1 X /
2^13) so that M adds one product; the energy terms are registered at F and
added a cycle later. Placement before this also gained from 8 um strips beside
each macro column that hold the group-sum registers (e8d9f38).

========  ==========  ==========  =========
run       WNS (ps)    TNS (ps)    failing
========  ==========  ==========  =========
place-1   -113.0      -1,716.8    54
place-2   -27.0       -202.0      17
place-5   +16.0       0           0
========  ==========  ==========  =========

place-5 adds the synthesis margin of ``synthesis-margin.rst``. The bit-exact
behaviour was held by an eight-tile test of the tile against a behavioural
model in both simulators after each change, and the top-level bench passes on
the new RTL. The 32% SLVT share stands at 24.4% at synthesis; it is not yet
counted after placement repair.
