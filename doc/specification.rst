.. ============================================================================
.. specification.rst  Weyburn-RCX block specification
.. ============================================================================

=====================================
Weyburn-RCX Replay Crossbar Datasheet
=====================================

1. Design
=========

Weyburn-RCX is the replay datapath of a GNSS record-and-playback generator.
It receives eight recorded bands from the replay DMA on one AXI4-Stream,
buffers each band in its own SRAM FIFO, routes any band to any of eight slots,
shifts each slot in frequency with its own NCO, and synthesizes two complex
outputs. Each output port owns four slots and a 16-channel synthesis filter
bank (a streaming 16-point inverse FFT followed by a polyphase filter) and
delivers one 14-bit complex sample per clk_dsp cycle to its DAC pair. One port
can therefore carry L1, L2, L5 and E6 at once.

The block is a hard macro in ASAP7. The port datapath is hardened once as the
partition rcx_port and placed twice (u_port0 and u_port1). Everything else
is in the top level weyburn_rcx.

The rates follow from the 1.0625 GHz clock. A frame is 16 clk_dsp cycles. In
every frame each band supplies one sample, each slot mixer produces one
sample, and each port emits 16 samples.

The main rates are listed below.

=============================  ===============================================
Quantity                       Value
=============================  ===============================================
clk_dsp                        1062.5 MHz, period 941 ps
Band sample rate               66.40625 MS/s, one sample per frame
Stream words per band          one every 64 cycles
Stream words, all bands        one every 8 cycles on average
Stream capacity                one word every 2 cycles
Output per port                one complex sample per cycle, 1.0625 GS/s
=============================  ===============================================

Ports and registers are given in the interface description (Weyburn-RCX
Interface). This document gives the behaviour behind them.

2. Number formats
=================

2.1 Samples
-----------

Band samples are 8-bit two's complement I and Q. Sample k of a stream word
(k = 0 first in time) sits in ``s_axis_tdata[16k+15:16k]``, with I in the low
byte and Q in the high byte. DAC samples are 14-bit two's complement.

2.2 Rounding
------------

Every requantization in the datapath divides by a power of two and rounds
half to even. For an integer x and a shift s, ``rhe(x, s)`` is defined as
follows. Let q = floor(x / 2^s) and r = x - q * 2^s. The result is q + 1 if
r > 2^(s-1), q if r < 2^(s-1), and q + (q mod 2) if r = 2^(s-1).
Only the port output saturates. Every other width below is large enough for
the full input range, so no other stage can overflow.

The widths at each interface are summarized below.

=============================  =========  =====================================
Signal                         Bits       Format
=============================  =========  =====================================
Band sample (I, Q)             8          two's complement
NCO phase, frequency word      32         unsigned, 2^32 per turn
Sine and cosine                12         two's complement, peak 2047
Mixer output (I, Q)            14         ``rhe(product sum, 6)``
Channel input (I, Q)           16         sum of up to four mixer outputs
Inverse FFT output (I, Q)      17         ``rhe(stage 4 output, 4)``
Filter coefficient             14         two's complement
Polyphase output (I, Q)        19         ``rhe(accumulator, 13)``
Port gain                      16         unsigned, 1024 is unity
Port output (I, Q)             14         ``rhe(product, 10)``, saturated
=============================  =========  =====================================

3. Frame timing
===============

The sequencer in the top level owns a frame counter. The cycle within a frame
runs from 0 to 15 and the frame index counts frames since the last accepted
play_start, modulo 2^16. The counter runs whenever the clk_dsp domain is out of
reset, also while playback is stopped, so commits always meet frame
boundaries. A frame boundary is the first cycle of a frame (cycle 0).

Times are counted in cycles of clk_dsp. Cycle n is the clock period that
follows rising edge n. The reference is edge 0, at which the play_start
input register samples the strobe high.

============  =========  ======================================================
Symbol        Value      Meaning
============  =========  ======================================================
S             2          cycle in which frame 0 starts (cycle 0 of frame 0)
L             60         cycle in which ``dacN_valid`` is first high
P             46         partition latency, frame strobe to first output
============  =========  ======================================================

Frame f starts in cycle S + 16f. Output sample n (0 to 15) of frame f appears
on ``dacN_i`` and ``dacN_q`` in cycle L + 16f + n. A slot or port enabled at
frame f therefore gives its first valid sample in cycle L + 16f. L is equal on
both ports and does not depend on port or slot gating.

The latency budget of 60 cycles is split as follows.

=========================================  ======
Stage                                      Cycles
=========================================  ======
play_start register to frame 0 (S)         2
Read buffer sample select                  2
Crossbar and die crossing                  9
Slot mixer                                 13
Channel input                              2
Inverse FFT                                23
Polyphase filter                           4
Port gain and saturation                   4
DAC port register                          1
=========================================  ======

At the partition boundary, frame f is presented with ``frame_strobe`` high in
cycle S + 16f + 11. Strobes are sent only for frames of running playback, so
they are exactly 16 cycles apart while playback runs and at least 19 apart
across a start. The partition drives output sample n of that frame in cycle
S + 16f + 11 + P + n. The DAC port register adds one cycle.

4. Stream input and band FIFOs
==============================

4.1 Stream input
----------------

``rcx_stream_in`` is a two-entry skid buffer with a registered ``tready``. A
word is accepted at a rising edge where ``s_axis_tvalid`` and
``s_axis_tready`` are both high. Words leave the skid buffer in order, one at
a time, towards the FIFO of the band that TDEST names. The head word waits
while its band is full, so a word for a full band stalls the whole stream.
``s_axis_tready`` is low while the skid buffer holds two words, and while the
clk_dsp domain is in reset. The registered ready is ANDed with the output of
the clk_dsp reset synchronizer, which asserts asynchronously, so it falls as
soon as ``rst_dsp_n`` is asserted and no word is accepted at a reset edge.
Overflow is therefore impossible.

4.2 Band FIFOs
--------------

Each band b has a FIFO made of one fakeram_256x64 (256 words of four samples,
1,024 samples) and a two-word read buffer. The SRAM is single-port. Writes
take even cycles and reads odd cycles of a free-running parity bit, so one
port serves both without conflict. The read buffer prefetches whenever it has
room and the SRAM holds a word, so a band that holds data has two words ready
and the first frame after play_start needs no SRAM read. The read buffer
captures the SRAM output in the cycle after each read.

A band is full when its SRAM holds 256 words, so with the read buffer it
holds at most 258 words, the word being played included. Its level is the number of
words in the SRAM plus the words in its read buffer, where the word being
played counts until its last sample has been taken. ``fifo_below_half[b]`` is
high while the level is below 128 words (512 samples). It passes through a
register in the band FIFO and the output register, so it follows a change of
level two clk_dsp edges later.

4.3 Playback order and underflow
--------------------------------

While playback runs, all eight bands drain in lockstep, routed or not, so the
recorded bands stay time aligned. In frame f every band plays its next
sample. The word that supplies a sample is due at the frame that plays its
sample 0.

A band that has no word in its read buffer when a word is due supplies four
zero samples in place of that word and sets its sticky underflow bit. Its
miss counter (4 bits) then counts one more. While the miss counter is not
zero, the next word of that band to reach its read buffer is discarded
instead of played, and the counter counts down. A late word therefore
replaces the word slot that it missed, and the band stays aligned with the
others. A miss while the counter is at 15 sets the band's sticky
alignment-lost bit and is not counted. The counter then stays at 15, or goes
to 14 when a late word is discarded in the same cycle.

A word accepted on the stream 48 or more cycles before the boundary of the
frame at which it is due is played in that word slot, provided the words
ahead of it in its band have been accepted too and no word for a full band
is ahead of it in the skid buffer. Such a word stops the skid buffer (see
4.1), so a word behind it can miss its word slot however early it was
accepted, and it is then handled as a late word. A word accepted at the edge
that begins that boundary cycle, or later, is late. For a word accepted within the 48 cycles before its due
boundary, either outcome may occur.

While playback is stopped no sample is played. The read buffers still
prefetch, and a word of a band with outstanding misses is discarded as it
reaches its read buffer. Playback resumes where it stopped,
also within a word. A stop inside a word that was replaced by zeros leaves
its remaining samples zero when playback resumes. The sticky underflow and alignment-lost bits are cleared
when playback starts, by a flush and by a clk_dsp reset.

4.4 Flush
---------

A commit with FLUSH set empties the skid buffer, every SRAM FIFO and read
buffer, and clears the sample position within the word, the miss counters and
the sticky bits. It is accepted only if playback is stopped and neither port
holds a valid frame at the frame boundary where the commit applies, and it
then acts in the next cycle (cycle 1 of that frame). Otherwise the flush is
refused (STATUS.FLUSH_REFUSED is set) and the rest of the commit
applies normally. FLUSH_REFUSED clears when a flush is accepted and at a
clk_dsp reset. The DMA must stop sending before the flush is
committed and may resume once COMMIT.PENDING has cleared. A word accepted at
the edge that ends the flush cycle is dropped with the rest.

5. Crossbar
===========

Slots 0 to 3 belong to port 0 and slots 4 to 7 to port 1. Each slot has a
3-bit band select (``SLOT_CFG.BAND``), decoded to a one-hot 8:1 select. A band
may feed several slots. The crossbar takes one sample per band per frame and
carries it to the slot, pipelined towards the partitions. The crossbar holds
the output of a disabled slot at its previous value, so the operands of an
inactive slot do not toggle.

6. Slot mixer
=============

Each slot has a 32-bit phase accumulator. Its phase in frame f is

  phase(f0) = 0 and phase(f + 1) = phase(f) + FREQ(f) mod 2^32,

where f0 is the frame at which the slot was last started (see 10.3) and
FREQ(f) is the slot's ``NCO_FREQ`` in force in frame f. The table index is the
top ten bits of the phase, k = phase >> 22.

The sine table holds a quarter wave of 256 entries,
T[r] = round(2047 sin(2 pi (r + 0.5) / 1024)) for r = 0 to 255, so the other
quadrants follow by symmetry without special cases. With q = k >> 8 and
r = k mod 256,

===  ==============
q    sin(k)
===  ==============
0    T[r]
1    T[255 - r]
2    -T[r]
3    -T[255 - r]
===  ==============

and cos(k) = sin((k + 256) mod 1024). For the band sample (I, Q) of frame f,
the mixer output is

  I' = rhe(I cos(k) - Q sin(k), 6) and Q' = rhe(I sin(k) + Q cos(k), 6).

Both fit 14 bits. A disabled slot contributes zero. The table is written by
``model/gen_tables.py`` into ``rtl/rcx_tables_pkg.sv``.

7. Channel input
================

Each slot occupies one of 16 channels (``SLOT_CFG.CHANNEL``). The inverse FFT
takes its 16 inputs in bit-reversed channel order. In input cycle t (0 to 15)
of a frame, the channel input presents

  x(t) = sum of I' + jQ' over the enabled slots of the port whose channel is
  bitrev4(t),

where bitrev4 reverses the four bits of t. Slots on one channel are summed,
which needs 16 bits.

8. Inverse FFT
==============

``rcx_ifft16`` is a streaming radix-2^2 inverse FFT in decimation-in-time
form, with single-path delay feedback stages of delays 1, 2, 4 and 8, one
twiddle multiplier between stages 2 and 3, bit-reversed input and
natural-order output. Decimation in time is needed because the channel input
delivers bit-reversed order. A decimation-in-frequency pipeline would pair
times t and t + 8 of a bit-reversed stream and compute the wrong transform.

For one frame, let y(t) be the value in position t after each step. The steps
are exact except the twiddle rounding, and j(a + jb) = -b + ja.

1. Stage 1 (span 1). For t with bit 0 clear, y(t) = a + b and
   y(t + 1) = a - b, where a and b are the values at t and t + 1. 17 bits.
2. Stage 2 (span 2). For t with bit 1 clear, y(t) = a + w and
   y(t + 2) = a - w, where w = b if bit 0 of t is clear and w = jb if it is
   set. 18 bits.
3. Twiddle. With q = t >> 2 and p = t mod 4, position t is multiplied by
   W(m) with m = bitrev2(q) * p (0 to 9). W(m) has the 14-bit parts
   c(m) = round(4096 cos(2 pi m / 16)) and s(m) = round(4096 sin(2 pi m / 16)).
   The result is rhe(a c - b s, 12) + j rhe(a s + b c, 12). 19 bits.
4. Stage 3 (span 4). For t with bit 2 clear, plain sum and difference of the
   values at t and t + 4. 20 bits.
5. Stage 4 (span 8). For t with bit 3 clear, y(t) = a + w and y(t + 8) = a - w,
   where w = b if bit 2 of t is clear and w = jb if it is set. 21 bits.
6. Output v(n) = rhe(y(n), 4), emitted in natural order n = 0 to 15. 17 bits.

Without rounding, stage 4 gives y(n) = sum over k of X(k) e^(j 2 pi k n / 16),
so v(n) is that sum divided by 16, the inverse DFT with its usual scale. The
14-bit twiddles move v by at most a few LSB from the exact transform.

9. Polyphase filter
===================

The polyphase synthesis filter has 16 branches of TAPS taps. TAPS is a
parameter of rcx_polyphase with a range of 3 to 5 and is set to 3, the value
whose total comes nearest the planned 51,000 cells after the first synthesis.
For frame m and output n,

  acc(16m + n) = sum over t < TAPS of h(n + 16t) v_n(m - t),

where v_n(m) is inverse FFT output n of frame m, and p = rhe(acc, 13) for I
and Q apart. The history of each branch is written once per frame. A tap
whose frame comes before the port's last restart (play_start or port enable)
counts as zero. The mask counter that tracks this has a reset.

The 16 x TAPS coefficients h are 14-bit. They form a windowed-sinc
prototype of N = 16 TAPS taps with its cutoff at half the channel spacing and
a Hann window, scaled so that the largest coefficient is 8191:

  h(i) = round(8191 p(i) / max |p|) for i = 0 to N - 1,

  p(i) = sinc((i - (N - 1)/2) / 16) (0.5 - 0.5 cos(2 pi (i + 1) / (N + 1))),

with sinc(x) = sin(pi x) / (pi x). ``model/gen_tables.py`` computes them and
writes them into ``rtl/rcx_tables_pkg.sv``.

10. Port gain, output and control
=================================

10.1 Port gain
--------------

Each port has a 16-bit unsigned gain G (``GAIN``), with 1024 as unity. The
output is out = sat14(rhe(p G, 10)), where sat14 limits to -8192 to 8191.
While ``dacN_valid`` is low, ``dacN_i`` and ``dacN_q`` are zero.

10.2 Configuration
------------------

Every field of the configuration is written over APB into a staged set in the
pclk domain. Writing COMMIT with GO set hands the whole staged set to the
clk_dsp domain, where it becomes the active set at a frame boundary. Each
field travels with its frame's data through the pipeline, so every frame at
every port is computed under exactly one configuration. The configuration
applied at boundary F governs frame F and later frames.

The clk_dsp side captures the staged bus into a shadow register when its
synchronized request rises. It applies the shadow at the first frame boundary
at which the request has stayed high for at least four cycles since the
capture, and, for a commit with TIMED set, whose frame index equals
COMMIT_FRAME. The active set takes the shadow at the edge that ends that
boundary cycle. If the request falls first, the shadow is dropped. The
acknowledge then completes the four-phase handshake, and COMMIT.PENDING
clears once it has returned to zero.

APB never inserts wait states outside reset. While a commit is pending, a
write to the staged set or to COMMIT completes with ``apb_pslverr`` high and
changes nothing. A write to COMMIT with GO set is refused the same way when
STATUS.DSP_RESET reads 1 in its setup cycle. Writes to the staged set are
accepted during a clk_dsp reset. A clk_dsp reset cancels a pending commit.
Outside these cases a write to COMMIT with GO clear completes normally and
changes nothing.

The refusal of a commit during a clk_dsp reset has a limit. STATUS.DSP_RESET
is the clk_dsp reset seen through a two-stage synchronizer in pclk, and it
rises at the second or third pclk edge after ``rst_dsp_n`` falls. A write
with GO set that completes after ``rst_dsp_n`` has fallen but reads
DSP_RESET as 0 in its setup cycle is therefore not refused. It completes
without ``apb_pslverr``, loads COMMIT.TIMED and COMMIT.FLUSH from its data
and sets COMMIT.PENDING. PENDING clears at the first pclk edge at which
DSP_RESET reads 1, one to three pclk cycles after the write completes. TIMED
and FLUSH keep the written values. Nothing is applied, because the clk_dsp
reset cancels the commit. A write with GO that completes without an
error therefore does not show that the commit will apply.

After a clk_dsp reset the frame counter starts at zero and runs, so the
index is defined from the release on, and a play_start restarts it. Frame 0
then starts at the fourth clk_dsp edge after ``rst_dsp_n`` rises, or the
fifth when the release misses the recovery time of the synchronizer, one
edge before ``s_axis_tready`` rises. The index is readable in the register
FRAME (Weyburn-RCX Interface, section 2), from which software picks
COMMIT_FRAME.

The pclk side keeps its copy of the index current with a four-phase
handshake of its own that runs without pause. The pclk side raises the
frame request whenever its synchronized frame acknowledge is low, and lowers
it when the acknowledge is seen high. The clk_dsp side loads the frame
counter into a hold register at the edge after its synchronized request
rises and raises the acknowledge at the same edge, and lowers the
acknowledge after the request falls. It neither loads nor raises the
acknowledge while its reset is asserted. The pclk side loads the hold
register into FRAME in the cycle in which it sees the acknowledge high while
its request is still up, so the hold register changes only while the pclk
side does not read it.

With the nominal clocks the acknowledge changes 1.9 to 3.8 ns after a pclk
edge and is sampled cleanly at the next one, so a round takes exactly 6 pclk
cycles. A loaded value is at most 28.1 ns old, and the copy is replaced every
60 ns, which gives the age of less than 9 pclk cycles (88.1 ns) that the
interface states. A back-to-back COMMIT write completes 50 ns after the
read's setup edge, the request is captured within 3 clk_dsp cycles and is
due 4 cycles later, at 56.7 ns. The frame counter has then passed at most
FRAME + 6, and frame FRAME + 11 starts at least 60.2 ns after the read, so
k = 11 lands and k = 10 can miss.

The hold register has no reset, and its gate opens only for a load, so it
stays still through a clk_dsp reset while the pclk side may still load it
from an acknowledge seen before the reset. Its contents are read only after
a load. The pclk copy is cleared by ``presetn`` and while STATUS.DSP_RESET
reads 1, and its read data is forced to zero in the same cycles as
DSP_RESET reads 1. VALID is cleared by ``presetn`` alone and set by each
load.

10.3 Playback control
---------------------

Playback is armed by committing ARM = 1. A play_start pulse that the input
register samples while the sequencer is stopped, ARM is set and the clk_dsp
domain is out of reset starts playback. It restarts the frame counter (frame 0
starts in cycle S), masks the filter history of every enabled port, and starts
the NCO phase of every enabled slot at zero. play_start is ignored while
playback runs, while ARM is clear, and during reset.

Committing ARM = 0 stops playback at the boundary F where it applies. Frames
before F still leave both ports, and ``dacN_valid`` is low from frame F's
output time. The pipeline drains and the port and slot clocks stop.

Disabling a port at frame F is handled like a stop of that port alone.
Enabling a port at frame F during playback starts the NCO phase of each of its
enabled slots at zero and masks its filter history, so its first valid sample
leaves in cycle L + 16F. Enabling a slot at frame F starts that slot's NCO
phase at zero and leaves the filter history alone, because the slot's
earlier inputs to the inverse FFT were already zero. A disabled slot
contributes zero from the frame at which it is disabled.

A port is valid in a frame when playback runs and the port is enabled. A
valid frame with no enabled slot gives zero samples with ``dacN_valid`` high.

11. Clocks, gating and resets
=============================

11.1 Clocks
-----------

clk_dsp (1.0625 GHz) enters at the southwest corner. pclk (100 MHz) is
asynchronous to it. In mode shift both run at 100 MHz.

Each port has one clock gate within about 20 um of the root, whose output
drives the partition's clock pin. The gate is open while the port is enabled
and ARM is set, from the capture of a configuration that enables the port,
while the partition reports a valid frame in its pipeline (``busy``), and
during reset. It therefore opens at least 15 cycles before the port's first
frame reaches the partition, and it closes only once the partition holds no
valid frame. Inside rcx_port a gate per slot mixer opens while its slot is
enabled, while the slot pipeline holds a valid sample, and during reset.
The top's registers outside the frame counter, the synchronizers and the
two flops of the frame handshake are behind gates too. Every gate is the ASAP7 integrated clock gate, with SE
driven by ``scan_en``.

11.2 Crossings
--------------

The signals below cross between pclk and clk_dsp.

* the commit request, through a two-stage synchronizer into clk_dsp,
* the acknowledge, through a two-stage synchronizer into pclk,
* the staged configuration bus, held stable while the request is high and
  read only when the synchronized request has risen,
* the status bits to pclk, one synchronizer per independent bit,
* the frame request and frame acknowledge, each through a two-stage
  synchronizer,
* the frame index hold register, held stable while the frame acknowledge is
  high and loaded into pclk only when the synchronized acknowledge is high
  and the request still up,
* the two resets, each through ``rcx_reset_sync``.

11.3 Resets
-----------

``rst_dsp_n`` resets the clk_dsp domain and ``presetn`` the pclk domain. Each
is asserted asynchronously into its reset synchronizer, released through two
flops, and then passed through two further flops of its domain before it
drives any synchronous reset or gate enable, so assertion at the logic is
clocked and timed too. Flops use a synchronous reset because the ASAP7 scan
flop has none. Every clock-gate enable is forced on while its domain's reset
is asserted, so flops behind a gate see their reset. The gate of the frame
index hold register is the one exception (section 10.2), because that
register has no reset. Registers whose contents
are masked by a valid bit have no reset. In test_mode the reset
synchronizers are bypassed.

The effect of each reset alone is as follows.

==============  ==============================================================
Reset           Effect
==============  ==============================================================
rst_dsp_n       Playback stops without draining, outputs and flags go to
                their reset values (``dacN_valid`` low, ``s_axis_tready`` low,
                ``fifo_below_half`` all high) during the reset, FIFOs and the
                skid buffer empty, the active configuration returns to its
                reset values (ARM clear), sticky bits clear, a pending commit
                is cancelled. The pclk domain and its staged set are kept.
presetn         The staged set, COMMIT and the pclk side of the handshake
                return to reset values, ``apb_pready`` is low. A shadow that
                is not yet applied is dropped. Playback and the active
                configuration are kept.
==============  ==============================================================

Each reset must stay low for a minimum time. The clk_dsp domain needs two
synchronizer stages, two reset pipeline stages, the gate latch and one edge
for the cleared pipeline, which is 6 clk_dsp cycles. The pclk side must also
see STATUS.DSP_RESET through its two-stage synchronizer to cancel a pending
commit, which takes up to 3 pclk cycles. ``rst_dsp_n`` must therefore stay low
for at least 4 pclk cycles plus 8 clk_dsp cycles (48 ns at the nominal
frequencies). ``presetn`` must stay low for at least 6 pclk cycles (60 ns),
which covers its synchronizer, pipeline and the clk_dsp side seeing the
request fall.

Within 4 clk_dsp cycles after ``rst_dsp_n`` falls, ``dacN_valid``, ``dacN_i``
and ``dacN_q`` are zero and ``fifo_below_half`` is all high. After ``presetn``
rises, ``apb_pready`` stays low until the reset pipeline releases. It rises at
the fifth pclk edge after ``presetn`` rises. When the rise misses the recovery
time of the first synchronizer stage at the first edge, it can be the sixth.
An access in the first cycle after the reset therefore waits and then
completes. After ``rst_dsp_n`` rises, ``s_axis_tready``
rises within 8 clk_dsp cycles.

12. Floorplan
=============

The outline is a 2:1 rectangle, long side east-west. Its core area is the
standard-cell area of both levels as it enters placement (synthesized, with
the scan flops swapped in and the spare cells placed, before taps and
before any buffer of placement, the tree or repair) plus the SRAM area,
divided by 0.54. In the area plan of release 2.0 (section 16.3) that is
1,997 + 2 x 3,600 + 5,618 = 14,815 um2 and a core of 27,435 um2. The die is
the smallest 2:1 die whose core is a whole number of rows and sites and
holds that area. Release 1.x used 2,132 + 2 x 4,460 + 5,618 = 16,669 um2 on a
die of 252.18 x 126.09 um. The data flow runs west to east.

The outline and its strips are listed below.

==============================  ===================  =========================
Item                            Size                 Note
==============================  ===================  =========================
Die                             237.60 x 118.80 um   28,227 um2, 2:1
Core                            235.44 x 116.64 um   432 rows, 53.9% at start
Input strip (west)              3.24 um              minimum
SRAM field                      96.90 um             4 x 16.72 + 2 x 15.012
Crossbar strip                  6.51 um              minimum 6.48 um
Partition (each)                124.47 x 55.62 um    55.0% after scan
Channel between partitions      5.40 um              top clock, reset, scan
DAC strip (east)                4.32 um              minimum
==============================  ===================  =========================

The eight SRAMs (16.72 x 42.0 um) sit in the west part in two rows of four.
In each row the order is MY, channel, R0, MY, channel, R0, so every pin edge
faces one of two channels of 15.01 um, each shared by two macros and holding
their FIFO controllers. The crossbar and active configuration registers sit
in the strip between the SRAM field and the partitions, and they also spread
into the 20 um rows between and below the SRAM rows. u_port0 sits in the
northeast and u_port1, mirrored (MX), in the southeast, so that both clock
pins face the channel between them. The DAC port registers sit in the strip
at the east edge.

Each partition takes the die height that two partitions and a 5 um channel
leave, and the width that the strips leave at their minimum. It starts at
55.0% after scan with its spares, at the 55% that the plan allows (56.9% in
release 1.x).

13. Clock tree, power and scan
==============================

Insertion delay is at most 350 ps and skew at most 80 ps at every corner over
the registers of both levels. The budget is 150 ps from the root to a
partition clock pin and 180 ps inside the partition, with the sum at or below
333 ps before the 5% late derate. Every buffer and gate of both trees is
SLVT, so that a clean build lands near 260 ps at SS.

The static IR-drop limit of 2.5% per rail is shared as 2.0% at the top and
0.5% in rcx_port. Each SRAM counts as 0.8 mW spread over the macro. Signals
use M2 to M7 at the top and M2 to M6 in rcx_port. The grid is M1 and M2
rails, M5 and M6 straps, M7 straps that are the partition's supply pins, and
M8 and M9 straps at the top only. In the partition both nets alternate on M7
every 5.4 um, and the outermost strap of each net lies 6.1 um from its edge
of the core. The top is fed at bumps under 16 um pads, 36 um apart on each
rail (21 VDD and 12 VSS pads).

The partition's tree is built by the tree builder from its clock pin in the
middle of its channel edge, with its clock gates beside the pin. The top's
tree is built in five steps, which the flow's clock tree hooks carry out by
query.

1. Both port gates sit beside the clock pin and take the clock straight
   from the pin net. Each drives its partition's clock pin through a branch
   of four BUFx12f, about 228 um along the south strip, the crossbar strip
   and the channel, so both branches match. The last one sits in the
   channel beside the pin, because the partition's view is read at a sharp
   clock edge and limits the pin's slew to 30 ps.
2. Both DAC gates sit at the east end of the channel and take the ungated
   clock through a branch of five BUFx12f, 306 um along the same route and on
   through the channel. Left on the tree, their registers set the latency of
   every other top register.
3. The tree builder clocks the other registers and clock gates of the top
   with BUFx12f in clusters of 25. A gate whose registers arrive more than
   10 ps before the mean of the top's registers gets one buffer ahead of it
   for each 25 ps. One whose registers arrive more than 12 ps after it moves
   to an earlier net of the tree within 40 um.
4. Each SRAM gets a buffer of its own at its clock pin, hung where the pin
   arrives 15 ps ahead of the mean arrival of its FIFO's registers, which
   shortens the hold repair at the SRAM inputs.
5. The top's registers are brought 12 ps ahead of the partition pin arrival
   plus the partition's own mean insertion, which the partition's view step
   measures at SS on its routed database (105.6 ps at a 20 ps pin slew).
   Only buffers between the
   clock pin and the register tree are added or taken out, never on the port
   branches.

Full scan uses nine chains. A plain flop whose D comes through buffers or
inverters from the QN of one flop on the same clock net rides on the chain
behind that flop without a scan mux (section 16.2, A5). Chains 0 to 2 run in u_port0, chains 3 to 5 in
u_port1, chains 6 and 7 are the top's clk_dsp chains and chain 8 the pclk
chain. The chains are stitched by location after global placement and
reordered after the tree, leaf buffer by leaf buffer, so that most hops join
two flops of one leaf and need no hold buffer. The clk_dsp chains are
balanced so that the shortest is at most 20% below the longest, which sets
the shift time. Leaves beyond the partitions' west edge join a chain
in its middle, so no chain end runs past a partition, and a cut that would
fall beside them moves to the nearer side of them. The top chains' tail
buffers stay beside their scan_out pins, so each output is driven from its
pin, and each partition output whose top net reaches more than 10 um gets a
BUFx4 beside its pin. Reset synchronizers
and the first stage of each crossing synchronizer stay off the chains. In
shift mode the SRAMs are held disabled.

14. Timing plan
===============

Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV,
28 ps setup and 8 ps hold uncertainty. The SRAM Liberty is typical only, so
its arcs get a 10% derate and every SRAM timing figure is an estimate. Every
multiplier of 14 by 14 bits or more spans at least two pipeline stages.
There is no multicycle or false path inside clk_dsp. The Vt plan is LVT for
flops, SLVT for the clock trees and on critical paths, and SLVT at most 35%
of the cells of each level. Hold repair aims 15 ps above zero. Extraction
reads hold up to 9.4 ps below the tree stage's estimate in the partition
and 16.2 ps at the top, at 0.1% of endpoints 7.5 and 12.4 ps (N07 and N08),
and the repair after global routing covers the rest.

15. Design status
=================

Release 1.0 is the RTL frozen at commit be51189. Release 1.1 is release 1.0
with ECO 1, which adds the register FRAME (section 10.2) and the revision
0x02 in ID, as a patch on a copy of the frozen sources and a scripted change
of the routed top (Weyburn-RCX ECO 1 notes). Both are built from commit
d09fa3c.

Release 2.0 carries ECO 1 in its sources and recovers area at its causes
(section 16) on a smaller die (section 12). Its function and registers are
those of release 1.1. The sections above describe release 2.0. Its RTL is
frozen at commit b66e961, whose first full pass was routed as N04 and N05. A later change to it needs a reason from a report, a
review or a failing test, which its commit and the run records give.

16. Area of release 2.0
=======================

Release 2.0 is a new base-layer revision with the function of release 1.1.
Its standard-cell area entering placement is at most 9,394 um2, 15% below
release 1.0's 11,052 um2. That area counts both levels as they enter
placement, synthesized, with the scan flops swapped in and the spare cells
placed, before taps, fillers and any buffer of placement, the tree or
repair, with the partition counted twice and the SRAMs left out.

16.1 Measured area
------------------

The release 1.1 sources were synthesized with the settings of release 1.0
(adder map off, drive strengths below x1 barred, all three Vt). The cell
area of each module by kind of cell is listed below in um2 before the scan
swap, with the partition counted once. Kinds are taken from the cell names
by ``scripts/area_by_module.py``.

==================  ======  =======  =======  =========  ======  =======  =====
Module              Cells   Area     Flops    Adder      And-or  Buffers  Other
                                              cells              + inv.
==================  ======  =======  =======  =========  ======  =======  =====
rcx_ifft16          9,174   1,246.6  329.5    448.9      223.9   89.0     155.2
rcx_polyphase       8,424   1,219.1  442.9    436.2      165.6   97.4     77.0
rcx_slot_mixer x4   8,268   1,047.1  275.3    217.2      288.0   80.0     186.5
rcx_port_gain       3,248   449.1    99.4     200.5      76.3    26.5     46.4
rcx_chan_input      932     127.8    43.2     34.3       18.3    5.3      26.7
rcx_port (own)      423     62.9     35.9     0.0        9.7     4.6      12.7
rcx_port total      30,469  4,152.8  1,226.2  1,337.1    781.8   302.8    504.5
Top level           12,727  1,896.5  1,092.3  21.0       276.2   191.1    315.9
==================  ======  =======  =======  =========  ======  =======  =====

Adder cells are XOR, XNOR and majority gates, which the carry-save trees of
the multipliers and the final adds use. The and-or cells select partial
products and multiplex. The scan swap adds 0.073 um2 to each scanned flop,
307 um2 in the partition and about 270 um2 at the top.

Flops are a third of the partition and more than half of the top. The
largest groups are the filter history (1,088 flops), the inverse FFT delay
lines (602 flops), the slot mixers (236 flops each) and, at the top, the
band FIFO read buffers (183 flops each) and five copies of each slot
frequency (staged, shadow, active, the partition edge register and the
mixer's own).

16.2 Measures
-------------

The measures below are applied. Each keeps the function, the throughput,
the rounding, the 16 channels, TAPS = 3 and every port cycle of release
1.1, so the locked bench cases apply unchanged.

=====  ==========================================================  ============
Id     Measure                                                     Saving
=====  ==========================================================  ============
A1     Synthesis may use the drive strengths below x1 (xp33, xp5,  partition
       xp67). They are a third smaller than the x1 and x2 cells    -710 um2,
       that ABC took before, and faster where the load is small.   top -190 um2
       SLVT is left out of synthesis and used only by repair and
       the clock trees, because ABC with all three Vt chose SLVT
       for 48% of the cells.
A2     Each slot mixer reads its frequency from the partition pin  -128 flops
       instead of keeping its own copy. The pin is loaded at the   per
       edge that raises the frame strobe and holds for the frame,  partition
       and the mixer reads it only in the three cycles before
       ``advance``. The pins get a budget of their own, arriving
       250 ps into the cycle, which the top's edge registers
       beside them meet, so the adds behind them have about
       660 ps.
A3     The upper half of the next phase is added in the cycle of   -64 flops
       ``advance`` from the registered lower half and its carry,   per
       so only the lower half keeps a register. The sum needs a    partition
       16-bit add after the frequency pin.
A5     Plain shift registers keep their plain flops in scan. In    -128 um2
       the mapped netlist, a flop whose D net is driven by the QN  per
       of one flop of the same clock net, directly or through one  partition
       inverter, and which no other flop of that net follows, is
       stitched behind it as it stands. Only the first flop of
       such a run is a scan flop. This covers the filter history
       (1,054 flops), the inverse FFT delay lines (450 flops) and
       a few pipeline registers, 1,751 flops in all.
       Shift mode shifts them as it does in function, and each
       stage's inversion is taken from the netlist. Synchronizer
       stages stay off the chains as before.
=====  ==========================================================  ============

The following were considered and not applied. A shared sine table for the
four slots of a port saves at most 24 um2 a table but needs a staggered slot
schedule. Dropping the shadow set changes what the active set captures when
presetn falls in the two cycles before a commit applies. The platform's
full-adder map gave 3,478 um2 against 3,451 um2 for the small drive
strengths alone, because each adder cell needs two inverters. A three-multiplier complex product saves no
rows once the products stay in carry-save form. Measure A4 of the reviewed
plan, which Booth-encoded the port gain in front of the rows instead of
registering its 27 digit bits, was withdrawn after its first synthesis. It
saved 7 um2 of flops but added 43 um2 of selection logic and buffers,
because ABC folds the encoder into every row. TAPS below 3 is excluded.

16.3 Area budget and outline
----------------------------

The budget is listed below in um2, after the scan swap, with the spare
cells at about 1% of each level, beside the figures measured on the first
full pass (runs N04 and N05).

=======================  =========  ===========  ==========  ==================
Item                     Release    Release 2.0  Measured    Note
                         1.0        plan         (N05)
=======================  =========  ===========  ==========  ==================
rcx_port (each)          4,460      3,570        3,559       A1, A2, A3, A5
Top level                2,132      1,976        1,980       A1
Spare cells              0          95           94          about 1% a level
Both levels              11,052     9,210        9,192       limit 9,394
Eight SRAMs              5,618      5,618        5,618
=======================  =========  ===========  ==========  ==================

The die is again a 2:1 rectangle with a 1.08 um core margin, at 54%
starting utilization of these cells and the SRAMs (section 12).
