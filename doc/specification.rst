SBE engine specification
========================

The SBE engine solves Ising problems of 512 fully connected spins by discrete
simulated bifurcation. Each spin is an oscillator with a position x and a
momentum y. Eight identical tiles each own 64 oscillators, hold their rows of
the coupling matrix J in eight 256x64 SRAM macros and their state in one
64x28 macro, and pass their signs to the next tile over a 64-bit ring. A strip
of shared logic along the south edge holds the problem port, the register
file, the schedule generator, the load distributor and the energy tracker.

The tile processes one oscillator every four cycles, so a step, in which every
oscillator is updated once, takes 64 x 4 = 256 cycles. In general a tile of N
oscillators needs N x 8N / 128 cycles a step; N is the parameter
``OSC_PER_TILE`` in ``sbe_pkg`` and is set to 64 (see the size record in
runs/). Only 64 is implemented.

The interface seen at the ports and registers is in ``interface.rst``. The
mapping of the withdrawn 256x128 macro onto its pair of 256x64 macros is in
``rebank.rst``.


Algorithm
---------

The update follows the order of coupling access, momentum update and position
update of "A High-Parallelism Simulated Adiabatic Bifurcation Processor for
Combinatorial Optimization Problems" (Methods). For every oscillator i in step
n (n = 1 to S)::

    f_i   = sum over j != i of J_ij s_j
    y_i  += dt ( -(a0 - a(n)) x_i + c0 f_i )
    x_i  += dt a0 y_i
    if |x_i| > 1:  x_i = sign(x_i), y_i = 0
    s_i   = +1 if x_i >= 0, else -1

with a0 = 1 and a(n) = min(a0, n x ramp).

The signs used in f_i are not all of the same step. A term of a local j (same
tile as i) uses s_j(n-1), the sign from the previous step. A term of a remote j
(any other tile) uses s_j(n-2), two steps old, because the ring delivers the
other tiles' signs one step late. Before step 1, s(-1) is taken equal to s(0),
the signs of the loaded positions. The order in which a tile visits its
oscillators therefore has no effect on the result.

The energy follows equation (1) of "CMOS Annealing Machine: A Domain-Specific
Architecture for Combinatorial Optimization Problem", without the external
field. The engine reports

    E(s) = - sum over i, j != i of s_i J_ij s_j = - s^T J s

which is 2H(s) when J is symmetric with a zero diagonal. The diagonal is always
masked in hardware. The host must load a symmetric J for E to equal 2H; an
asymmetric J is still reported as -s^T J s. E is judged for s(0) to s(S), and
the vector with the lowest E is kept. A later vector replaces the best only
when its energy is strictly lower, so the earliest of equal vectors is kept.


Number formats
--------------

All values are two's complement unless marked unsigned. "floor" below is an
arithmetic shift right, which rounds toward minus infinity.

==========  =====  ============  ===================================================
quantity    bits   scale         notes
==========  =====  ============  ===================================================
J_ij        4      integer       -8 to +7
s_j         1      --            bit value 1 means s = -1 (x < 0)
f_i         14     integer       absolute value at most 511 x 8 = 4088
x (X)       12     X / 1024      walls at X = +1024 and -1024
y (Y)       16     Y / 4096      -8 to just under +8
DT          16     DT / 2^15     unsigned, dt from 0 to just under 2
RAMP        16     RAMP / 2^16   unsigned, increase of a per step
CSCALE      16     CSCALE/2^16   unsigned, c0
K1          16     K1 / 2^15     unsigned, dt (a0 - a(n))
K2          16     K2 / 2^18     unsigned, dt c0, saturated at 65535
K3          16     K3 / 2^15     unsigned, dt a0 = DT
==========  =====  ============  ===================================================

Coefficients of step n (n = 1 to S), formed by the schedule generator::

    A(n) = min(65536, n * RAMP)                  (17 bits, a(n) x 2^16)
    K1   = floor(DT * (65536 - A(n)) / 2^16)
    K2   = min(65535, floor(DT * CSCALE / 2^13))
    K3   = DT

Momentum step (stage M), with the 32-bit or wider intermediate never
overflowing::

    T  = Y - floor(K1 * X / 2^13) + floor(K2 * F / 2^6)
    Y' = min(32767, max(-32768, T))

Position step (stage P)::

    U  = X + floor(K3 * Y' / 2^17)
    U > 1024:    X' = 1024,  Y' = 0
    U < -1024:   X' = -1024, Y' = 0
    otherwise:   X' = U

The new sign bit is 1 exactly when X' < 0. In a pass that does not update
(the prologue and the evaluation passes below), X' = X, Y' = Y, nothing is
written to the state macro, and the sign bit is still written, from X.

Example: X = 1000, Y = 4096 (y = 1), DT = 16384 (dt = 0.5), F = 0, K1 = 0.
Then Y' = 4096 and U = 1000 + floor(16384 * 4096 / 2^17) = 1000 + 512 = 1512,
so X' = 1024, Y' = 0 and the sign bit is 0.


Coupling memory
---------------

Tile t holds rows 64t to 64t+63 of J. It stores them in tile-relative column
order: global column j is stored at rotated column j' = (j - 64t) mod 512, so
the tile's own 64 columns are always rotated block 0 and the datapath never
needs the tile number.

A row is four words of 128 couplings. Word w (0 to 3) holds rotated columns
128w to 128w+127. Macro m (0 to 7) holds 16 of them, rotated columns
128w + 16m to 128w + 16m + 15, at address ``{i[5:0], w[1:0]}`` for local
oscillator i. Rotated column 128w + 16m + c sits in bits [4c+3:4c] of the
macro word. Macros 0 to 3 (the even half) therefore hold the even 64-column
blocks, and macros 4 to 7 (the odd half) the odd blocks. Block 0, which is
local, is the even half of word 0.

The loader writes one 64-coupling block of one row from each stream beat:
global block b of row r goes to rotated block b' = (b - t) mod 8, that is to
half b'[0], word b'[2:1], and macros 4 b'[0] to 4 b'[0] + 3, one macro a
cycle, at address ``{r[5:0], b'[2:1]}``.

State macro: one 28-bit word per oscillator at address i, with X in bits
[11:0] and Y in bits [27:12].


Tile pipeline
-------------

A pass is 256 cycles. Cycle 0 of a pass is the cycle after the one in which
the tile's input register captures ``sched_pass``. Slot k (0 to 63) of a pass
visits local oscillator i_k, with i_k = k in an even pass and i_k = 63 - k in
an odd pass (serpentine order). The slot reads the four words of the row in
the order w = 1, 2, 3, 0, so that the word with the local block comes last.
The word of slot k issued in position q (0 to 3) has its A stage in cycle
4k + q. A word then takes one cycle a stage:

=====  ============  =========================================================
stage  cycle         work
=====  ============  =========================================================
A      4k+q          the slot and word counters load the address register
                     ``{i_k, w}`` shared by the eight coupling macros
R      4k+q+1        the macros sample the address at the end of the cycle;
                     the 128 signs of the word and the J_ii mask are selected
                     and registered
T1     4k+q+2        read data (512 bits, 218 ps after the edge) meets the
                     registered signs; each coupling is complemented where its
                     sign bit is 1 and masked to zero if it is J_ii; sixteen
                     group sums of 8 couplings (two per macro, 7 bits, each
                     term offset by 8) and the count of negated couplings of
                     each macro (5 bits) are registered
T2     4k+q+3        the even-half sum (macros 0 to 3) and odd-half sum
                     (macros 4 to 7) are registered, 11 bits each, with the
                     counts added and the offsets removed
F      4k+q+4        the field accumulator adds both halves; on the slot's
                     last word it holds f_i, and the energy terms are formed
                     and registered, to be added to the energy accumulators
                     in the next cycle
M      4k+8          momentum step from registered F, the captured
                     Y - floor(K1 * X / 2^13) and the coefficients
P      4k+9          position step, clamp, state write and sign write
=====  ============  =========================================================

Read-to-field is therefore five cycles (A to F), within the limit of six.

State macro schedule. The state of oscillator i_k is read with the address
sampled at the end of cycle 4k+6 (the T2 cycle of the slot's last word); the
data appears in cycle 4k+7, in which Y - floor(K1 * X / 2^13) is formed, and
X and that difference are registered at its end. The new state is
written with the address and data sampled at the end of cycle 4k+9. Reads fall
on cycles 2 mod 4 and writes on cycles 1 mod 4, so the single port never sees
both in one cycle. At the step boundary the last slot of pass p writes i_63 at
the end of cycle 256 + 5, and the first slot of pass p+1, which visits the same
oscillator, reads it at the end of cycle 256 + 6, one cycle later.

Sign timing. The sign of i_k is written into the sign store at the end of cycle
4k+9. A local sign is selected at R of a slot's last word, 4k+4. Within a pass
the field uses only the previous pass's local signs, so the only hazard is at
the boundary: slot 63 of pass p writes its sign at the end of cycle 5 of pass
p+1, and that oscillator is slot 0 of pass p+1, whose own coupling J_ii is
masked. Slot 1 of pass p+1 selects it at cycle 8, two cycles after it was
written. The energy term of slot 0 needs the slot's own new sign and takes it
at F, cycle 7, two cycles after the write.

Step boundary. The last slot of pass p is still in T1 to P during the first
nine cycles of pass p+1. Every word therefore carries a first-slot flag, and
each resource switches when the first word of the new pass reaches its stage:

===========================  ==============  ==================================
resource                     switch cycle    what happens
===========================  ==============  ==================================
remote snapshot              end of cycle 0  loaded from the receive buffer
local buffer roles at R      end of cycle 0  current becomes the buffer written
                                             in the pass before
field accumulator            cycle 4         restarts with the first word
energy accumulators, roles   cycle 4         sums of the ending pass, with the
of local buffers at F                        terms of its last slot still
                                             pending, move to the result and
                                             hold registers
K1 at the state capture      end of cycle 4  the pass's K1 becomes active; the
                                             last slot of the pass before
                                             captured in cycle 3
coefficients at M            end of cycle 7  the pass's K2, K3 and update flag
                                             become active for M and P
sign write buffer at P       cycle 9         P writes the next buffer
ring send                    end of cycle 6  the buffer completed at the end of
                                             cycle 5 is loaded into ring_out
===========================  ==============  ==================================


Sign storage and ring
---------------------

A tile keeps three local 64-bit sign buffers, used in rotation: the one being
written, the current one (written in the pass before) and the one-step-old
one. Pass p writes buffer p mod 3. A 448-bit receive buffer is filled by the
ring, and a 448-bit remote snapshot is loaded from it at the end of cycle 0 of
every pass. Rotated block b (1 to 7) of the snapshot holds the signs of tile
(t + b) mod 8.

At R, word w takes its 128 signs from rotated blocks 2w and 2w+1: for w = 0
from the current local buffer and snapshot block 1, otherwise from snapshot
blocks 2w and 2w+1.

Ring. At the end of cycle 6 of each pass the ring node loads ``ring_out`` with
the local buffer that was completed at the end of cycle 5, and raises
``ring_out_valid`` for one cycle. Every block that arrives on ``ring_in`` is
registered, stored in the receive buffer and, if it is one of the first six
blocks of the pass, registered again into ``ring_out`` in the next cycle. A
block therefore spends two cycles in each tile. The k-th block to arrive in a
pass (k = 0 to 6) came from tile t - 1 - k and is stored at rotated block 7 - k.
The last block arrives at the end of cycle 19, far ahead of the next snapshot.
Each hop is a register in one tile driving a register in the next, with no
logic between, and the links T3 to T4 and T7 to T0 fold back across the block.


Run sequence
------------

A run of S steps (S = 0 to 65535) is a sequence of S + 4 passes, started every
256 cycles by the schedule generator, followed by a flush:

=========  ================  ===================  ============================
pass p     kind              update               sign buffer written
=========  ================  ===================  ============================
0          prologue          no                   s(0), from the loaded X
1          prologue          no                   s(0) again
2 to S+1   step p-1          yes                  s(p-1)
S+2, S+3   evaluation        no                   s(S) again
flush      no reads          no                   none
=========  ================  ===================  ============================

In pass p the field uses the local buffer of pass p-1 and the remote snapshot
of what the other tiles wrote in pass p-2, which gives s(-1) = s(0) in step 1.

Energy pairing. In pass p the tile accumulates, on the last word of each slot,

    EL += s_i * L_i    with s_i from the current buffer (pass p-1)
    ER += s_i * R_i    with s_i from the one-step-old buffer (pass p-2)

where L_i is the even-half sum of word 0 (the local block) and R_i = f_i - L_i.
EL of pass q and ER of pass q+1 both belong to the vector written in pass q-1.
When the first word of pass q+2 reaches F, the tile forms the partial

    P = -(EL(q) + ER(q+1))

and presents it on ``result_energy`` with the 64 signs of that vector, taken
from the one-step-old buffer, on ``result_signs``. The partial is sent for
passes q+2 = 4 to S+4, where the flush counts as pass S+4, so the results are
for s(0) to s(S) in order. The top adds the eight partials to E(s(m)).


Top
---

The schedule generator starts a pass every 256 cycles by a one-cycle
``sched_pass`` to all tiles with equal latency, with ``sched_first`` on pass
0, ``sched_update`` on passes 2 to S+1, ``sched_flush`` on the flush, and the
coefficients of step p-1 on ``sched_k1`` to ``sched_k3``. The tiles work in
lockstep, so the energy tracker sees the eight partials of one vector in the
same cycle. It adds them, compares the sum with the best so far, and keeps the
energy, the step m and the 512 signs in flops. After the result of s(S) it
hands the best to the result unit, which sends the three-beat packet.

The result unit offers beat 0 in the cycle after the best is final. A beat
taken clears ``m_axis_tvalid`` for one cycle, in which the next beat is loaded
into the output register, so beats 1 and 2 are each offered two cycles after
the beat before was taken, and a packet takes at least five cycles. We pay
those two cycles so that ``m_axis_tready`` drives only single flops
(``m_tvalid``, ``refill``, DONE, the interrupt and the scheduler's busy flag)
and never the clock gate of the 256 data flops, whose clock arrives about
150 ps ahead of the registers it gates and would leave the port's 259 ps no
room at 909 ps.

Loading is allowed only while the engine is idle. The loader turns each stream
beat into macro writes on the load bus, one 64-bit word a cycle, while the
next beats wait in a two-entry skid buffer (the interface gives the cycles in
which beats are taken). It keeps a Gray count of the frames
written, which the register file reads as FRAMES, so that the host can see
that the whole problem is in before it starts a run. The couplings stay in the
macros across runs, so a new run needs only new state frames. The state macro
ends a run with the run's final state. The result unit marks the first beat of
each packet with ``m_axis_tuser``, so that a receiver can drop a packet that a
core reset cut.


Tile ports
----------

Every tile port except the clock, reset and scan is driven by a register and
captured by a register. The loader drives ``load_*`` and the schedule
generator ``sched_*`` of all eight tiles from shared registers; only
``load_valid`` is separate for each tile.

==================  ===  =====  ================================================
port                dir  width  function
==================  ===  =====  ================================================
clk                 in   1      core clock
rst_n               in   1      synchronized core reset, active low, synchronous
scan_en             in   1
scan_in             in   4
scan_out            out  4
ring_in_valid       in   1      a block arrives
ring_in_data        in   64
ring_out_valid      out  1
ring_out_data       out  64
load_valid          in   1      write one macro word
load_state          in   1      1: state macro, 0: coupling macro
load_macro          in   3      coupling macro m
load_addr           in   8      macro address
load_data           in   64     word; the state macro takes [27:0]
sched_pass          in   1      start a pass
sched_first         in   1      pass 0 of a run
sched_update        in   1      the pass updates the state
sched_flush         in   1      the flush after the last pass: no reads
sched_k1            in   16     K1 of the pass
sched_k2            in   16     K2
sched_k3            in   16     K3
result_valid        out  1      one cycle, partial of one vector
result_energy       out  24     partial -(EL + ER), signed
result_signs        out  64     the vector's signs, bit i for local oscillator i
perf_latency        out  4      cycles from A to F of the last measured word
==================  ===  =====  ================================================

``sched_*`` other than ``sched_pass`` are read only in the cycle of
``sched_pass``. ``load_valid`` is never raised during a run. ``result_valid``
rises in cycle 5 of passes 4 to S+3 and of the flush. ``perf_latency`` counts
the cycles from the A stage of the first word of a pass to the F stage of the
same word, both included; it reads 5.


Clocks and resets
-----------------

==============  ======  ===========  ===================================
clock           port    period       domain
==============  ======  ===========  ===================================
``core_clk``    clk     0.909 ns     tiles, loader, schedule, energy,
                                     result, stream and interrupt ports
``fabric_clk``  hclk    2.5 ns       register file and AHB port
==============  ======  ===========  ===================================

The clocks are asynchronous. In the ``shift`` mode both run at 10 ns with
``scan_en`` high.

In the tile, the macros' clock pins are driven by leaf buffers of their own
that hang one level above the parent of the nearest register leaf, so the
macros are clocked ahead of the registers that write them, which meets most
of the macros' 50 ps of hold without padding. Hold is repaired at the ends
that miss it, with the kit's LVT delay cells (HB1xp67 to HB4xp67), which
serve no other repair; ``floorplan.rst`` derives the margin of each stage.

The core clock is signed off at 0.909 ns (the 1.1 GHz speed grade), so the
same layout also meets the 1.0 ns of the 1.0 GHz grade. The period is one
setting, ``constraints/core_period.tcl``, which every SDC of both levels and
both modes reads; the budgets below that depend on it are given at 909 ps.

Each reset (``rst_n`` for the core, ``hresetn`` for the fabric) enters a
reset synchronizer whose flops have an asynchronous clear: the synchronized
reset asserts at once and releases on the second rising edge after the port
rises. These two flops are outside the scan chains, and so are the AHB
port's two data phase flags, which ``hresetn`` itself clears at once, so that
no data phase outlives a fabric reset, even one in which ``hclk`` does not
run. All
other registers reset synchronously from the synchronized reset, because the
ASAP7 scan flops have no asynchronous reset, except those that must hold a
value through a reset, which take none:

* the two flops that carry the core-in-reset level into the fabric keep
  sampling while the fabric is in reset, so the fabric knows from its first
  cycle after a fabric reset whether the core is still in reset;
* the AHB port's address phase flops (``u_regs``: direction, map hit and
  register index) keep following the bus, and a flag marks a data phase that
  the register file's reset overlaps after ``hresetn`` has risen, so that such
  a transfer is held and performed after the reset;
* the port's refusal, which must run while ``hresetn`` is low: the turn flop
  that gives each transfer the even or the odd data phase flag (it returns to
  even only at an edge in reset that takes no address phase), a refused flop
  for each flag, and the flop of the second ERROR cycle. The refused flops
  are cleared asynchronously by their flags, so they stay off the scan chains
  too;
* the two flops that carry the core-in-reset level on for FRAMES's mask keep
  sampling through the fabric reset, like the level itself;
* the core's result words (best energy and step, run cycles, latency) and its
  start-refused flag, which the fabric copies on its synchronized done and
  acknowledge, change only outside the core reset, so that a copy taken after
  a core reset has begun reads a settled value.

``hclk`` may run at 400 MHz or slower. Each reset stays low for at least two
``hclk`` cycles and at least 5 ns. A shorter ``rst_n`` pulse can pass between
two ``hclk`` edges, and the fabric then misses it and does not abandon a
handshake in flight. The clock gate of each bank that takes a reset is enabled
while its domain is in reset, so the bank still sees its reset.

The stream handshake outputs and the interrupt are forced to their idle
values by the asynchronously asserted synchronized reset, with the clock
running or stopped: ``s_axis_tready`` = 0, ``m_axis_tvalid`` = 0 and
``irq_done`` = 0 in core reset. ``ahb_hreadyout`` is 1 and ``ahb_hresp`` 0
while ``hresetn`` is low and the bus is idle, outside an ERROR response under
way, as AHB-Lite asks of a slave in reset, because the data phase flags are clear and the first cycle of an
unmapped offset's ERROR response is gated by the synchronized reset, both at
once. Transfers take the even and the odd data phase flag in turn, so the
flag of a new address phase is always clear before its edge. Each flag's
refused flop takes the address phases of that flag and is cleared as soon as
the flag is set, so an address phase that ``hresetn`` keeps out of its flag
leaves its refused flop set, and the port answers it with the two-cycle ERROR
response, gated by the synchronized reset. The one flag decides both, so there
is no window between a fall of ``hresetn`` that the flag sees and one that the
refusal sees. On the two edges after ``hresetn`` rises, the refused flop of a
held transfer switches a few tens of ps before its flag clears it, so
``ahb_hresp`` pulses high in a cycle in which ``ahb_hreadyout`` is low, and no
register takes the pulse. The outcomes for each case are given once, in the
interface's register map. The port performs no transfer while in reset.

A reset of one domain alone:

* Core reset. The run, the loader, the result and the core half of both
  handshakes return to idle. The loader drops beats up to the next TLAST before
  it takes a header, because the reset can fall mid-frame, and the host sends
  a null frame to end that drop. A result packet in progress ends without
  TLAST, and the next one is marked by ``m_axis_tuser``. FRAMES returns to 0.
  The fabric side sees ``CORE_RESET`` in STATUS, abandons a start or clear in
  flight, and refuses a START while the bit is set. The macros keep their contents, but a run
  interrupted by the reset may have changed the state macro: the oscillators
  that the cut update pass had already written keep their new state, in the
  pass's serpentine order, and the others keep the state of the step before.
* Fabric reset. The registers return to their reset values and both handshakes
  return to idle. The AHB port refuses a transfer that the bus hands it
  during the reset, as the interface gives. The core stops nothing: a run goes on to its end and raises
  ``irq_done`` if it was enabled at its start. Because the reset can clear the
  settings just as the core captures them, the core commits a start only four
  core cycles after the capture, and drops it if the fabric-in-reset
  synchronizer has reported a reset by then. A start therefore either runs
  with the values written before START or does not run at all, and a dropped
  start changes neither DONE, ``irq_done`` nor the error flags.

Crossings:

==================================  ===============================================
signal                              scheme
==================================  ===============================================
start and clear requests            four-phase handshake, two-flop synchronizers
busy, done, core-in-reset, errors   levels, two-flop synchronizers into fabric
frame count                         Gray count, three-flop synchronizer on each bit
                                    into fabric; FRAMES masked from the arrival of
                                    core-in-reset until two cycles after it clears
fabric-in-reset                     level, two-flop synchronizer into core
configuration                       held in the fabric while a start is pending,
                                    captured by the core on the synchronized request,
                                    used after four more core cycles unless a fabric
                                    reset has been seen
results                             held in the core from done until the next start,
                                    through a core reset, captured by the fabric on
                                    the synchronized done level
start refused                       held in the core from the acknowledge until the
                                    next committed start, through a core reset,
                                    taken by the fabric with the synchronized
                                    acknowledge
==================================  ===============================================


Scan
----

Full scan with clock gating throughout. Every register bank with an enable is
clocked through ``sbe_clock_gate``, whose test enable is ``scan_en``. The tile
has four chains (``scan_in[3:0]`` to ``scan_out[3:0]``). At the top,
``scan_in[3:0]`` run through the four chains of tile 0, then tile 1 and so on
to tile 7 and ``scan_out[3:0]``, and ``scan_in[5:4]`` to ``scan_out[5:4]`` are
the two chains of the top's own flops. The chains are stitched by placement
after the first global placement and ordered again once the clock tree is
built: each chain keeps its flops and its lockup latch, each part between
lockup latches keeps its first and last flop, and the flops between follow
the tree's leaves, one leaf after the other, so that a hop shares its clock
path down to the leaf and only the hops from one leaf to the next see skew. The RTL ties the scan outputs low. The
reset synchronizer flops are not on the chains.

The tester shifts with both clocks in phase, but a chain that changed clock
at every hop between the register file and the core logic would need hold
repair across the two trees. Chain 4 therefore takes every ``fabric_clk`` flop
first, then a lockup latch (DLLx1_ASAP7_75t_L, open while ``hclk`` is low),
then ``core_clk`` flops up to half of the top's flops. Chain 5 takes the rest
of the ``core_clk`` flops. The latch holds the last fabric bit for half a
shift period, so the one change of clock in the chains meets hold whatever the
skew between the trees. ``scan_in[4]`` is timed against ``fabric_clk``.


Floorplan
---------

Tile. Macros 0 to 3 are stacked on the west edge, mirrored so that their pins
face east, and macros 4 to 7 on the east edge with pins facing west. Each
fakeram_256x64 is 16.72 x 42.0 um, so a column of four is 168 um tall. The
center band between the columns holds the field tree, with the sign store
beside the group sums, the ring node, the update unit and the 64x28 state
macro (14.63 x 6.0 um). Ring pins are on M6 on the west (in) and east (out)
edges, between the power straps. All other tile pins are on the south edge of
the band. The outline is set so that the routed tile is at 48% utilization
(cells, taps and macros over the core area). This gives a tile of 94.608 x
172.800 um with a core of 92.448 x 170.100 um (47.6% when routed) and a block
of 412.416 x 400.320 um. ``floorplan.rst`` derives them from the counted cell
area.

Block. A strip of about 40 um along the south edge holds the top logic. Row 0
above it holds tiles 0 to 3 from west to east in orientation R0. Row 1 holds
tiles 7 to 4 from west to east, mirrored about the vertical axis, so the ring
runs east in row 0 and west in row 1 and folds at both ends. Channels between
tiles are 8.64 um (at most 10 um). The top routes M1 to M7 and reaches row 1 over
row 0 on M7. M8 and M9 carry power only.

Tiles route M1 to M6. Their grid is M1 and M2 rails, M5 straps across the
whole tile, and M6 straps that are the tile's power pins. The M6 strap pitch
and the row pitch of the block are chosen together so that the top's M8 straps
land on the M6 straps of both rows.


Budgets
-------

==============  ==============================================================
item            budget
==============  ==============================================================
stream ports    650 ps outside, counted from the mean clock arrival of the
                level's registers. 909 - 650 = 259 ps stay inside, 229 ps after
                the 30 ps uncertainty, so the port registers sit within about
                100 um of the pins and within 50 ps of the mean arrival, and
                ``m_axis_tready`` and ``s_axis_*`` reach single flops through
                a gate or two, never a clock gate's enable. The minimum delay
                is 0 ps from the mean arrival, so the stream inputs also carry
                the hold cells that their registers' clock asks for, inside
                the same 229 ps
tile ports      the tile keeps 270 ps inside on each side at any period, so its
                port budgets are 909 - 30 - 270 = 609 ps outside (459 ps for
                ``rst_n``, whose tree reaches every register). A ring hop then
                leaves the top 909 - 30 - 2 x 270 = 339 ps for the fold link,
                and a broadcast from the strip 609 ps
AHB port        1.1 ns outside of 2.5 ns
irq_done        400 ps outside, driven straight from a register
T1 stage        218 ps macro clock-to-output (240 ps with the 10% derate of a
                typical-only view) leaves about 560 ps for negate, mask and
                the 8-input group sums
ring hop        one cycle, flop to flop; the fold links are about 180 um of M7
IR drop         2.5% per rail, shared as 1.0% in the tile and 1.5% at the top;
                2.0 mW a fakeram_256x64 and 0.5 mW a fakeram7_64x28 at 1 GHz,
                10% more at 1.1 GHz
threshold       LVT base, SLVT at most 32% of cells
==============  ==============================================================

Timing figures that rest on the fakeram views are estimates, because those
views are typical-only.


Verification
------------

The top-level bench (``tb/sbe_engine_tb.sv``) drives the ports as the
interface describes them and compares every result packet with the reference
model (``model/sbe_ref_pkg.sv``). Its twelve runs are listed in
``design.json``. The ``resets``, ``reset_edges`` and ``interface_cases`` runs
are made of parts, and each part prints its check count. Four parts of
``resets`` (``bus_reset_address_phase``, ``fabric_reset_bus_running``,
``fabric_reset_data_phase`` and ``bus_reset_held_cut``) drive ``ahb_hready``
from a bus with a default slave and one other slave; the others tie it to
``ahb_hreadyout``. The
``single_slave`` parts reset the master with the block: the run begins with
``single_slave_power_up``, whose flops start at random values or all ones in
sign-off's gate-level runs, and the next two cut a write's and an unmapped
read's data phase with a bus reset. ``single_slave_block_reset``,
``single_slave_block_reset_cut`` and ``fabric_reset_bus_running`` reset the
block alone while the master goes on issuing, and each transfer's expected
outcome (refused, held, cut or plain) follows from the edge of its address
phase and the times of the reset. ``single_slave_bus_reset_held`` and
``bus_reset_held_cut`` cut a transfer held after a rise of ``hresetn`` with a
bus reset, the first also with ``hclk`` stopped in it. In ``interface_cases``,
``start_refused_sticky`` (102 checks) sets START_REFUSED in the fabric and in
the core, then writes CTRL without CLEAR, every register with HWDATA[1] high
and two unmapped offsets, starts an accepted run and refuses another start,
and reads STATUS after each, before it clears the flag with CLEAR and with
START and CLEAR together. A part also runs alone with ``+test=NAME``.

Each reset is tested alone and together with the other, on every interface,
once asserted in the middle of traffic and once with an access in the first
cycle after it ends. For the outputs the access is the receiving side: the
sink holds ``m_axis_tready`` high from the first core cycle, and ``irq_done``
is sampled in every cycle. The counts are the checks of each part in the bench
runs of release 1.8 (``runs/release-1.8.rst``).

.. list-table:: Bench parts for each reset and interface
   :header-rows: 1
   :stub-columns: 1
   :widths: 13 19 19 19 15 15

   * - reset
     - problem port input
     - problem port output
     - AHB port
     - ``irq_done``
     - START handshake
   * - core alone
     - | in traffic: ``core_reset_mid_frame`` (26), ``stream_reset_edge``
         (3), ``core_clock_stop_reset`` (3), ``null_frame`` (75)
       | first cycle: ``core_reset_first_cycle`` (34),
         ``core_reset_mid_frame``, ``core_reset_commit`` (518)
     - | in traffic: ``result_reset_edge`` (7), ``packet_cut`` (28),
         ``packet_cut_beat1`` (32), ``packet_cut_refill`` (63),
         ``sr5_exact`` (31)
       | first cycle: ``core_reset_first_cycle``, ``result_reset_edge``,
         ``packet_cut``
     - | in traffic: ``core_reset_mid_run`` (17), ``start_during_core_reset``
         (6), ``frames_count`` (49), ``core_reset_results`` (213)
       | first cycle: ``core_reset_first_cycle``, ``core_reset_mid_run``
     - | in traffic: ``irq_reset_edge`` (14), ``core_clock_stop_reset``
       | first cycle: ``core_reset_first_cycle``
     - | in traffic: ``core_reset_in_handshake`` (14),
         ``core_reset_commit``, ``core_reset_refusal`` (72)
       | first cycle: ``core_reset_first_cycle``, ``core_reset_commit``
   * - fabric alone
     - | in traffic: ``fabric_reset_stream`` (17), ``fabric_reset_commit``
         (323)
       | first cycle: ``fabric_reset_stream``
     - | in traffic: ``fabric_reset_packet`` (19)
       | first cycle: ``fabric_reset_packet``
     - | in traffic: ``fabric_reset_mid_run`` (16), ``ahb_wait_reset_edge``
         (7), ``ahb_data_reset_edge`` (4), ``fabric_clock_stop_reset`` (5),
         ``fabric_reset_bus_running`` (26), ``fabric_reset_data_phase`` (8),
         ``single_slave_bus_reset_write`` (20),
         ``single_slave_bus_reset_unmapped`` (10),
         ``single_slave_block_reset`` (73),
         ``single_slave_block_reset_cut`` (47),
         ``single_slave_bus_reset_held`` (22), ``bus_reset_held_cut`` (14)
       | first cycle: ``ahb_reset_release`` (17),
         ``fabric_reset_first_start`` (36), ``fabric_reset_commit``,
         ``bus_reset_address_phase`` (12)
     - | in traffic: ``fabric_reset_after_run`` (17), ``fabric_reset_packet``
       | first cycle: ``fabric_reset_packet``
     - | in traffic: ``fabric_reset_in_handshake`` (23),
         ``fabric_reset_commit``
       | first cycle: ``fabric_reset_first_start``, ``fabric_reset_commit``
   * - both
     - | in traffic: ``both_resets_load`` (34), ``both_resets_packet`` (27)
       | first cycle: both parts
     - | in traffic: ``both_resets_packet``
       | first cycle: both parts
     - | in traffic: ``both_resets_load``
       | first cycle: both parts, ``single_slave_power_up`` (8)
     - | in traffic: ``both_resets_load``
       | first cycle: both parts
     - | in traffic: both parts
       | first cycle: ``both_resets_packet``

Both parts of the last row assert the resets at one instant.
``both_resets_load`` also releases them at one instant, and
``both_resets_packet`` releases ``hresetn`` first, writes START as the first
transfer while the core is still in reset, then releases ``rst_n`` and writes
START again in the first fabric cycle.

``fabric_reset_commit`` and ``core_reset_commit`` sweep one reset across the
START handshake. They find the commit edge with a START that no reset
disturbs, then assert the reset in each core cycle from the START write to
three cycles past the commit edge, once with the first beat of a coupling frame
taken before the commit edge and once with it taken on that edge. Each trial
checks whether the run happens, the held beat, the stream, STATUS, FRAMES and
``irq_done`` against the interface, then an AHB access in the first cycle after
the reset, and each part ends with a full problem against the model.
