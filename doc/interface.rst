SBE engine interface
====================

The engine has a 256-bit problem port and an interrupt on the core clock, and
a 32-bit AHB-Lite register port on the fabric clock. The host loads couplings
and initial states through the problem port, writes the run's settings and
START through the register port, and receives the best sign vector as a
three-beat packet on the problem port's output.


Ports of sbe_engine
-------------------

======================  ===  =====  ===========  ====================================
port                    dir  width  clock        function
======================  ===  =====  ===========  ====================================
clk                     in   1      --           core clock, 1.1 GHz
rst_n                   in   1      async        core reset, active low
hclk                    in   1      --           fabric clock, 400 MHz
hresetn                 in   1      async        fabric reset, active low
s_axis_tdata            in   256    core_clk     frame beats
s_axis_tvalid           in   1      core_clk
s_axis_tready           out  1      core_clk
s_axis_tlast            in   1      core_clk     last beat of a frame
m_axis_tdata            out  256    core_clk     result packet beats
m_axis_tvalid           out  1      core_clk
m_axis_tready           in   1      core_clk
m_axis_tlast            out  1      core_clk     third beat of the packet
m_axis_tuser            out  1      core_clk     first beat of the packet
ahb_hsel                in   1      fabric_clk
ahb_haddr               in   8      fabric_clk   byte address, bits [1:0] ignored
ahb_htrans              in   2      fabric_clk   bit 1 set: NONSEQ or SEQ
ahb_hwrite              in   1      fabric_clk
ahb_hwdata              in   32     fabric_clk
ahb_hready              in   1      fabric_clk
ahb_hrdata              out  32     fabric_clk
ahb_hreadyout           out  1      fabric_clk
ahb_hresp               out  1      fabric_clk   ERROR for an unmapped address
irq_done                out  1      core_clk     level, result taken
scan_en                 in   1      --           shift enable
scan_in                 in   6      --           [3:0] tile chains, [5:4] top chains
scan_out                out  6      --
======================  ===  =====  ===========  ====================================

The stream and register ports are on the south and west edges. Every port of
the stream, the interrupt and the register file is registered inside the
block. All accesses are 32-bit; ``ahb_hsize``, bursts and protection are not
decoded.


Stream frames
-------------

A frame is a header beat followed by exactly eight payload beats, with
``s_axis_tlast`` on the last payload beat. Bits [7:0] of the header give its
type.

Coupling row (type 0x01). Header bits [24:16] give the global row r (0 to 511).
Payload beat b (0 to 7) carries global columns 64b to 64b+63 of row r. Column
64b + c is in bits [4c+3:4c], as a 4-bit two's complement value.

State (type 0x02). Header bits [18:16] give the tile t. Payload beat b carries
the states of local oscillators 8b to 8b+7 of tile t (global 64t + 8b + l). Lane
l (0 to 7) is bits [32l+31:32l]: X in [11:0], Y in [27:12], [31:28] unused.

Null (type 0x00, with ``s_axis_tlast`` set on the header beat). A one-beat
frame that writes nothing and sets no flag. The host sends it after a core
reset (see below).

Other header bits are ignored. The loader takes a header in one cycle and
writes a coupling payload beat in four cycles and a state payload beat in
eight. Taken beats wait in a two-entry skid buffer, and ``s_axis_tready`` is
high only while the buffer has room for every beat that the port may still
take, so it can be high in consecutive cycles while the buffer fills. With a
source that always has a beat ready and an empty buffer, the beats of two
coupling frames are taken in these cycles:

=======  ======  ===  ===  ===  ===  ===  ===  ===  ===
frame    header  0    1    2    3    4    5    6    7
=======  ======  ===  ===  ===  ===  ===  ===  ===  ===
first    0       1    3    7    11   15   19   23   27
second   31      35   36   41   45   49   53   57   61
=======  ======  ===  ===  ===  ===  ===  ===  ===  ===

From then on every frame follows the pattern of the second, 34 cycles after
the one before. State frames follow the same pattern with eight cycles in
place of four, 66 cycles apart. Payload beats 3 to 7 are therefore always
taken one write time apart. The couplings stay in the macros across runs and
resets. The state macro ends a run holding the run's final state, so the state
frames are sent again before a run that must start from a chosen state.

Frame errors. Each sets its flag in STATUS and is counted once a frame:

============  ================================================  ==================
error         case                                              what is written
============  ================================================  ==================
FRAME_SHORT   TLAST on the header or before the eighth payload  the beats before
              beat                                              TLAST; the next
                                                                beat is a header
FRAME_LONG    no TLAST on the eighth payload beat               the eight beats;
                                                                the rest up to
                                                                TLAST is dropped
FRAME_TYPE    header type other than 0x01 or 0x02, except a     nothing, up to
              null frame                                        TLAST
============  ================================================  ==================

A header of another type with TLAST sets FRAME_TYPE only.

A frame counts as written when the last write of its eighth payload beat has
been issued; a FRAME_LONG frame counts, a short one does not. FRAMES in the
register map gives the count.

After a core reset, power-up included, the loader drops beats up to and
including the next TLAST before it takes a header, because the reset may have
cut a frame whose rest is still on its way. The host therefore sends a null
frame after each core reset, ahead of its first frame. If the reset cut no
frame, the null frame is the beat dropped. If it cut one, the rest of that
frame is dropped and the null frame, which then arrives between frames, is
ignored. This is the only drop that reaches past a frame's own TLAST: after
FRAME_SHORT the next beat is taken as a header, and after FRAME_LONG or
FRAME_TYPE the drop ends at the TLAST of the same frame. Beats are
accepted only while the engine is idle: ``s_axis_tready`` is low while a run
is in progress, and from the moment ``rst_n`` is asserted until the fourth
rising edge of ``clk`` after ``rst_n`` rises. The first beat after a core reset
is therefore taken on the fifth edge at the earliest.


Result packet
-------------

After each run the engine sends three beats on ``m_axis_*``:

=====  ======================================================  =====  =====
beat   content                                                 tlast  tuser
=====  ======================================================  =====  =====
0      [31:0] best energy E (signed), [63:32] step m of the    0      1
       best vector, [95:64] step count S of the run, rest 0
1      sign bits of oscillators 0 to 255 (bit i: s_i = -1)     0      0
2      sign bits of oscillators 256 to 511                     1      0
=====  ======================================================  =====  =====

E is -s^T J s of the best vector with the diagonal masked. The engine stays
busy until the third beat is taken; ``irq_done`` then rises if IRQ_ENABLE was
set when the run started. Back-pressure on ``m_axis_tready`` holds the packet
as long as needed, and no new run can start while it waits.

After each beat but the last is taken, ``m_axis_tvalid`` is low for one cycle
and the next beat is offered from the cycle after that. A sink that is always
ready therefore takes the three beats in cycles 1, 3 and 5, counted from the
first cycle with ``m_axis_tvalid`` high, and ``irq_done`` rises in cycle 6. A
beat, once offered, stays valid and unchanged until it is taken or a core
reset cuts the packet.

A core reset can cut a packet: ``m_axis_tvalid`` falls as the reset is
asserted and the rest of the packet is never sent. The receiver must discard
an unfinished packet when a beat with ``m_axis_tuser`` set arrives, so that the
next packet is received whole.


Register map
------------

The register file is on the fabric clock. Addresses are byte offsets.

======  ============  ======  ===========  ==============================================
offset  register      access  reset        fields
======  ============  ======  ===========  ==============================================
0x00    CTRL          W       --           [0] START, [1] CLEAR; reads 0
0x04    STATUS        R       note         see below
0x08    IRQ_ENABLE    RW      0            [0] raise irq_done at the end of a run
0x0C    STEPS         RW      0            [15:0] S, steps of a run
0x10    DT            RW      0            [15:0] DT, dt x 2^15
0x14    RAMP          RW      0            [15:0] RAMP, a per step x 2^16
0x18    CSCALE        RW      0            [15:0] CSCALE, c0 x 2^16
0x1C    BEST_ENERGY   R       0            E of the best vector of the last run
0x20    BEST_STEP     R       0            [15:0] step m of the best vector
0x24    RUN_CYCLES    R       0            ``clk`` rising edges after the commit edge,
                                           up to and including the edge on which the
                                           third beat is taken
0x28    LATENCY       R       0            [3:0] read-to-field cycles measured by tile 0
0x2C    ID            R       0x5BE0_0100
0x30    FRAMES        R       0            [15:0] frames written since the last core
                                           reset, modulo 2^16
======  ============  ======  ===========  ==============================================

Any other offset gives an ERROR response: ``ahb_hreadyout`` low with
``ahb_hresp`` high, then both high, and the access has no effect. A write to a
read-only register gets OKAY and has no effect. Bits outside a register's
fields read 0 and are ignored on write.

While ``hresetn`` is low and the bus is idle, as in a bus reset, the port
holds no data phase of its own: ``ahb_hreadyout`` is high and ``ahb_hresp``
low, as AHB-Lite asks of a slave in reset. They take these values as
``hresetn`` falls, with ``hclk`` running or stopped, except that an ERROR
response in its second cycle, or a refusal (below), runs to its end. After
power-up the port's response flops are unknown until ``hclk`` runs:
``ahb_hreadyout`` is high from the first rising edge of ``hclk`` in reset and
``ahb_hresp`` low from the second, so ``hclk`` must give two rising edges while
``hresetn`` is low at power-up. A refusal or the second cycle of an ERROR
response needs ``hclk`` to end, and if ``hclk`` stops there, the port keeps
its outputs until ``hclk`` runs again, through a reset too.

A transfer whose data phase is in progress when ``hresetn`` falls gets OKAY
at the next rising edge of ``hclk`` and has no effect: a write changes nothing
and a read's data are not valid. This holds on a bus with a default slave and
on a bus whose HREADY is ``ahb_hreadyout``, for a transfer that the port holds
after a reset (below) too, and an ERROR response in its first cycle is cut
the same way. After a bus reset it is what the master expects, because it has
abandoned the transfer.

A transfer whose address phase the bus completes while ``hresetn`` is low is
refused: it gets the two-cycle ERROR response and has no effect, on either
bus. A master in reset drives IDLE, so only a reset of the block alone while
its masters run meets this, and then these ERROR responses are the only
cycles in which ``ahb_hreadyout`` is low while ``hresetn`` is low. The ERROR
ends on the second rising edge of ``hclk`` after the address phase, whether
or not ``hresetn`` has risen by then, and a master can repeat the transfer
once the register file is out of reset. A fall of ``hresetn`` at the edge that
completes an address phase leaves it to chance whether the transfer is
refused or its data phase cut, and the integration notes ask for a fall just
after an edge where the masters run.

A transfer whose address phase the bus completes on the first or second
rising edge of ``hclk`` after ``hresetn`` rises, while the register file is
still in reset, waits in its data phase with ``ahb_hreadyout`` low. It is
performed once the register file is out of reset: a write takes effect and a
read returns the register after the reset, with OKAY on the fourth rising edge
of ``hclk`` after ``hresetn`` rises (ERROR on the fourth and fifth for an
unmapped offset). A new fall of ``hresetn`` before then cuts its data phase as
above. No transfer is performed while the register file is in reset, a
transfer taken while ``hresetn`` is low is never ended with OKAY, and after
the reset an IDLE gets a zero-wait OKAY.

STATUS bits:

===  ==============  ===========================================================
bit  name            meaning
===  ==============  ===========================================================
0    BUSY            a run is in progress or its result has not been taken
1    DONE            the last run's result was taken; results are valid
2    CORE_RESET      the core domain is in reset
3    START_PENDING   the start handshake is in flight
4    CLEAR_PENDING   the clear handshake is in flight
5    START_REFUSED   a START was refused (sticky)
6    FRAME_SHORT     sticky
7    FRAME_LONG      sticky
8    FRAME_TYPE      sticky
===  ==============  ===========================================================

Bits 0, 1, 2, 6, 7 and 8 cross from the core as levels through two-flop
synchronizers, so they follow the core by two to three fabric cycles. After a
fabric reset, STATUS bits 0, 1, 6, 7 and 8 read 0 until the transfer whose
address phase is on the fifth rising edge of ``hclk`` after ``hresetn`` rises,
and FRAMES reads 0 until the one on the sixth. The core-in-reset level keeps crossing while the fabric is
in reset, so CORE_RESET is valid from the first transfer after ``hresetn``
rises. While the core is in
reset, bits 0, 1, 3, 4, 6, 7 and 8 read 0, and START_REFUSED, which the fabric
keeps, stays as it was.

A read in the transfer right after a write returns the state after that
write: the written value of a settings register, and in STATUS the effect of a
CTRL write (START_PENDING or CLEAR_PENDING set, or START_REFUSED for a START
written while CORE_RESET is set, or cleared by CLEAR).

From the START write until START_PENDING falls, BUSY reads 1 and DONE reads 0,
so a STATUS read in the transfer right after START already shows the new run
as busy. The core sets BUSY and clears DONE no later than it acknowledges, and
START_PENDING falls only after the acknowledge has been seen and withdrawn, so
when it falls BUSY and DONE show the accepted run. For a refused start they
show the levels as they were, with START_REFUSED set. A START written while
CORE_RESET is set is refused at once and changes neither bit.

FRAMES is kept in the core as a Gray count and crosses through a three-flop
synchronizer on each bit, so it follows the core by three to four fabric
cycles. It reads 0 while CORE_RESET is set and for two fabric cycles after
CORE_RESET clears. A core reset clears every bit of the count at once, and
that window covers the cleared bits on their way, so FRAMES reads a value that
the count held, or 0, and nothing else.

BEST_ENERGY, BEST_STEP, RUN_CYCLES and LATENCY are copied into the fabric when
DONE rises, and hold until the next DONE. They are valid while DONE is set. A
core reset leaves them, so once STATUS has shown DONE they keep that run's
values until the next DONE; a fabric reset sets them to 0.


Start, clear and configuration
------------------------------

START (CTRL[0] written as 1) raises the start request. The core captures
STEPS, DT, RAMP, CSCALE and IRQ_ENABLE when it sees the request, then
acknowledges. The core accepts the start only if it is idle: no run and no
result waiting, and the loader between frames with its skid buffer empty. The
loader is between frames from the cycle after a frame's last write is issued,
when FRAMES counts it, and during the drop after a core reset. The core then
clears DONE and the error flags and sets BUSY. Otherwise it sets START_REFUSED
and leaves everything else as it was. An accepted START leaves START_REFUSED as
it is.

The problem and START arrive by different paths, and nothing orders them at
the ports. The core decides on the clock edge at which it commits the start,
four core cycles after it captures the settings. RUN_CYCLES counts from that
edge. If the first beat of a frame was transferred (``s_axis_tvalid`` and
``s_axis_tready`` high) before that edge, it has reached the loader and the
start is refused. If it was not, the start is accepted, the frame waits until
the third result beat is taken, and the run works on the problem without it.
A beat transferred on the commit edge itself has not reached the loader, so
the start is accepted and that beat waits in the loader. ``s_axis_tready`` is
low from the cycle after the commit edge until the third result beat is taken.
A start that a fabric reset drops before it commits leaves the stream as it
was. The start is dropped if ``hresetn`` falls before the second rising edge of
``clk`` ahead of the commit edge, and it runs if ``hresetn`` falls after that
edge. The reset crosses through a two-flop synchronizer, so one that falls
close to that edge can go either way. The host therefore reads FRAMES before
START and waits until it has counted every frame that the run needs. After a
refused start it waits until FRAMES has counted the frame, then writes CLEAR
and START again. A fabric reset clears START_REFUSED, so a start that the core
refused just before the reset leaves no trace, and after a fabric reset the
host reads STATUS and FRAMES again before it writes START.

CLEAR (CTRL[1] written as 1) clears START_REFUSED in the fabric at once and
raises the clear request, on which the core clears DONE, ``irq_done`` and the
frame error flags. Writing START and CLEAR together performs the clear first,
then the start: START_PENDING and CLEAR_PENDING both read 1 from the write,
and the start request is raised once the clear has ended.

Where requests meet:

====================================  ==========================================
case                                  outcome
====================================  ==========================================
any write while START_PENDING or      waits (``ahb_hreadyout`` low) until the
CLEAR_PENDING is set                  handshake has returned to idle, so a write
                                      right after START cannot be half captured
                                      and never changes the run just started
configuration write while BUSY        accepted; it applies to the next start
START while a run is in progress      refused (START_REFUSED)
START while a frame is in progress    refused; the frame goes on
or a beat waits in the skid buffer
first beat of a frame transferred on  accepted; the beat waits in the loader
the edge that commits START           until the third result beat is taken
START while the result waits on       refused; the packet goes on
``m_axis_tready``
START while CORE_RESET is set         refused at once by the fabric, no request
CLEAR while CORE_RESET is set         START_REFUSED cleared at once, no
                                      request (CLEAR_PENDING stays 0); START
                                      and CLEAR together set START_REFUSED
CLEAR while DONE and ``irq_done``     ``irq_done`` falls when the request
                                      reaches the core, and DONE reads 0 once
                                      CLEAR_PENDING reads 0 again
CLEAR while BUSY                      clears only the flags; the run goes on
CLEAR while BUSY, the run ending      the clear takes that run's DONE,
before the clear reaches the core     ``irq_done`` and result copies too. A host
                                      that needs them writes CLEAR only while
                                      BUSY reads 0
core reset during a handshake         the fabric abandons it; START_PENDING and
                                      CLEAR_PENDING fall within three fabric
                                      cycles. The reset sets no START_REFUSED,
                                      and a refusal that the core made before
                                      it is set once its acknowledge reaches
                                      the fabric, and stays
fabric reset during a handshake       the core half returns to idle within three
                                      core cycles. The core commits a start four
                                      core cycles after it captures the
                                      settings. A start committed before the
                                      core sees the reset runs on with the
                                      values written before START, and one not
                                      yet committed is dropped with no run and
                                      no START_REFUSED
AHB data phase in progress when       OKAY with no effect; a read's data are
``hresetn`` falls                     not valid (see the register map)
AHB address phase while ``hresetn``   two-cycle ERROR with no effect (see the
is low                                register map)
AHB transfer taken on the first or    held in its data phase and performed once
second edge after ``hresetn`` rises   the register file is out of reset (see
                                      the register map)
beat offered during ``rst_n``         not accepted (``s_axis_tready`` is 0)
STATUS read in the transfer right     BUSY 1 and DONE 0
after START
START while a frame is still on its   accepted if the loader is between frames;
way from the host                     the frame waits until the run ends (the
                                      host checks FRAMES first)
core reset during a result packet     the packet ends without TLAST; the next
                                      packet starts with ``m_axis_tuser`` set
====================================  ==========================================

A STATUS read right after CLEAR may still show DONE. The clear is complete
when CLEAR_PENDING reads 0, and DONE then reads 0.


Interrupt
---------

``irq_done`` is a core-domain level. It rises in the cycle after the third
result beat is taken if IRQ_ENABLE was set at the start of the run, and falls
when the clear handshake reaches the core, on the commit edge of the next
accepted start, or at once when ``rst_n`` is asserted.
