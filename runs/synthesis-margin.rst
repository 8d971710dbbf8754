Synthesis margin
================

With the energy adds split into two-input stages (5a28b62), the top still
missed at placement by 142 ps. The worst path was a 25-bit two-input add built
as a ripple of full adders::

    u_energy.partial[5][0]/QN      67.1
    ... 24 x FAx1 / MAJx2 ...
    u_energy.pair_sum[2][23]/D   1080.3   slack -142.3

Synthesis keeps no margin of its own: its layout estimate met 1.0 ns, so it
spent the spare time on area, and the placed wires took more than it had
assumed. We set a late derate of 10% and a setup uncertainty for synthesis
alone, and placed both levels at three values:

=============  ================  ================  ==============
uncertainty    tile WNS (ps)     top WNS (ps)      tile SLVT share
=============  ================  ================  ==============
100 ps         +0.1              -142.3            17.9%
150 ps         +16.0             -30.8             24.4%
200 ps         +11.2             +0.7              30.6%
=============  ================  ================  ==============

We kept 150 ps (44531de). At 200 ps the tile's SLVT share came within 1.4
points of the 32% limit for no gain in the tile, and the top's -30.8 ps at
150 ps lies within the -50 ps target for placement.
