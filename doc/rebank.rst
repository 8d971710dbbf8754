Coupling macro rebank
=====================

Each tile keeps its 64 rows of J in eight fakeram_256x64 macros. The withdrawn
plan used four fakeram_256x128 macros for the same 256 words of 512 bits. Each
withdrawn macro q (0 to 3) is now split over a pair. Its bits [63:0] are held
by macro 2q and its bits [127:64] by macro 2q+1. Both macros of the pair use
the address that the withdrawn macro used, ``{i[5:0], w[1:0]}`` for local
oscillator i and word w, and all eight share one address register. They are
read in the same cycle, so the 512 bits of a word reach T1 as before and the
read-to-field latency stays at five cycles.


Bit map
-------

In the withdrawn layout, macro q held rotated columns 128w+32q to 128w+32q+31
of word w, 32 couplings of 4 bits in column order from bit 0. Its lower 16
couplings are therefore the columns that the specification places in macro
2q, and its upper 16 are those of macro 2q+1. A coupling keeps its bit
position in the lower half and moves down by 64 bits in the upper half.

For word w and c from 0 to 15:

=============  ==============  ==========  ==========  ===================
withdrawn q    bits of q       new macro   bits        rotated column
=============  ==============  ==========  ==========  ===================
0              [4c+3:4c]       0           [4c+3:4c]   128w + c
0              [4c+67:4c+64]   1           [4c+3:4c]   128w + 16 + c
1              [4c+3:4c]       2           [4c+3:4c]   128w + 32 + c
1              [4c+67:4c+64]   3           [4c+3:4c]   128w + 48 + c
2              [4c+3:4c]       4           [4c+3:4c]   128w + 64 + c
2              [4c+67:4c+64]   5           [4c+3:4c]   128w + 80 + c
3              [4c+3:4c]       6           [4c+3:4c]   128w + 96 + c
3              [4c+67:4c+64]   7           [4c+3:4c]   128w + 112 + c
=============  ==============  ==========  ==========  ===================

Put as one rule, bit b of withdrawn macro q is bit (b mod 64) of macro
2q + floor(b / 64), at the same address. Withdrawn macros 0 and 1 become the
even half (macros 0 to 3) and withdrawn macros 2 and 3 the odd half (macros 4
to 7), so the even-half and odd-half sums of T2 add the same couplings as
before.


Example
-------

Take rotated column 300 of local oscillator 17. Column 300 is 256 + 44, so it
lies in word 2, and the address is ``{17, 2}`` = 0x46 in both layouts.

==================  =====================  =====================
                    withdrawn layout       current layout
==================  =====================  =====================
word                2                      2
offset in word      44 = 32 x 1 + 12       44 = 16 x 2 + 12
macro               1                      2
bits                [51:48]                [51:48]
address             0x46                   0x46
==================  =====================  =====================

Column 316 of the same oscillator has offset 60 = 32 + 28. It was in bits
[115:112] of withdrawn macro 1 and is now in bits [51:48] of macro 3, again at
0x46.

In tile 0 the rotated column is the global one, so column 300 is J_17,300. It
arrives in payload beat 4 of the coupling frame for row 17, in beat bits
[179:176], and the loader writes beat bits [191:128] into macro 2. In tile t
the same rotated column holds global column (300 + 64t) mod 512.


Memory list
-----------

The ASAP7 platform still provides fakeram_256x128. ``flow/setup.mk`` builds the
memory list by query over the platform's fakeram views, keeps fakeram_256x64
and fakeram7_64x28, and leaves fakeram_256x128 out by name. Synthesis, every
layout stage and the timing views read these lists.

``make check-memory-list`` runs ``scripts/check_memory_list.sh``. It reads the
library and LEF lists as make resolves them and fails if any of them loads
fakeram_256x128, or if a macro list holds anything but the two macros in use.
It also fails if a netlist or DEF under build/ names fakeram_256x128. Its
failures on bad lists are recorded in ``runs/memory-list.rst``.
