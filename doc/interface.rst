.. ============================================================================
.. interface.rst  Weyburn-RCX ports, registers and ordering rules
.. ============================================================================

=====================
Weyburn-RCX Interface
=====================

1. Ports
========

Weyburn-RCX takes eight recorded bands from the replay DMA on one
AXI4-Stream and drives two DAC ports, under an APB register file on its own
clock. Its function is given in the Weyburn-RCX Replay Crossbar Datasheet.
This description gives what is seen at the ports and registers, and the
Weyburn-RCX Integration Notes give the pin edges and timing budgets.

The top-level ports are listed below.

=====================  ===  =====  ========  ====================================
Port                   Dir  Width  Clock     Function
=====================  ===  =====  ========  ====================================
clk_dsp                in   1                datapath clock
rst_dsp_n              in   1      async     clk_dsp domain reset, active low
s_axis_tvalid          in   1      clk_dsp   stream word valid
s_axis_tdest           in   3      clk_dsp   band of the word
s_axis_tdata           in   64     clk_dsp   four samples (Datasheet, 2.1)
s_axis_tready          out  1      clk_dsp   stream ready
fifo_below_half        out  8      clk_dsp   bit b high while band b is below half
dac0_i, dac0_q         out  14+14  clk_dsp   port 0 sample, two's complement
dac0_valid             out  1      clk_dsp   port 0 sample carries playback
dac1_i, dac1_q         out  14+14  clk_dsp   port 1 sample, two's complement
dac1_valid             out  1      clk_dsp   port 1 sample carries playback
play_start             in   1      clk_dsp   start strobe
pclk                   in   1                APB clock, asynchronous to clk_dsp
presetn                in   1      async     pclk domain reset, active low
apb_paddr              in   12     pclk      byte address
apb_psel, apb_penable  in   1+1    pclk      transfer phase
apb_pwrite             in   1      pclk      write transfer
apb_pwdata             in   32     pclk      write data
apb_prdata             out  32     pclk      read data
apb_pready             out  1      pclk      transfer ready
apb_pslverr            out  1      pclk      transfer error
scan_en, test_mode     in   1+1              scan shift, reset bypass
scan_in, scan_out      i/o  9+9    (shift)   chains 0 to 8
=====================  ===  =====  ========  ====================================

A stream word is transferred at a rising edge of clk_dsp where
``s_axis_tvalid`` and ``s_axis_tready`` are both high, and TDEST names its
band. The stream has no TLAST, TKEEP or TSTRB. The block takes nothing at an
edge where ``s_axis_tready`` is low, and the DMA holds the word until it is
transferred, as AXI4-Stream requires.

``fifo_below_half[b]`` is high while band b holds fewer than 128 words,
counted as in the Datasheet, section 4.2. It is registered and follows a
change of level within two clk_dsp cycles.

``play_start`` is sampled at every rising edge of clk_dsp, and the edge that
samples it high is edge 0 of the frame timing and latency in the Datasheet,
section 3. ``dacN_i`` and ``dacN_q`` are zero while ``dacN_valid`` is low.

The APB slave follows AMBA APB with PREADY and PSLVERR. It has no PSTRB or
PPROT, so every write is a whole word. In mode func ``scan_en`` and
``test_mode`` are low and ``scan_out`` carries no meaning.

The partition rcx_port has the ports below. Its inputs come from registers of
the top at its west edge, and its outputs are registered.

==========================  ===  =====  =======================================
Port                        Dir  Width  Function
==========================  ===  =====  =======================================
clk_dsp                     in   1      gated port clock
rst_dsp_n                   in   1      synchronous reset, active low
test_mode, scan_en          in   1+1    scan controls
scan_in, scan_out           i/o  3+3    the partition's three chains
frame_strobe                in   1      first cycle of a running frame
frame_valid                 in   1      frame carries playback for the port
frame_restart               in   1      filter history restarts at this frame
slot_enable                 in   4      slot enabled in this frame
slot_restart                in   4      slot NCO phase restarts at this frame
slot_sample                 in   64     slot s sample {Q, I} in bits 16s+15:16s
slot_channel                in   16     slot s channel in bits 4s+3:4s
slot_freq                   in   128    slot s NCO word in bits 32s+31:32s
gain                        in   16     port gain, 1024 is unity
out_i, out_q                out  14+14  output sample
out_valid                   out  1      output sample carries playback
busy                        out  1      pipeline holds a valid frame
==========================  ===  =====  =======================================

The inputs other than the clock, reset and scan pins are sampled at the edge
that ends the ``frame_strobe`` cycle and hold for the whole frame. Slot s of
u_port0 is slot s of the block, and slot s of u_port1 is slot s + 4. The
chains of u_port0 are block chains 0 to 2 and those of u_port1 are chains 3
to 5.

2. Registers
============

The APB slave has no wait states outside reset. Addresses are byte addresses
of 32-bit registers, and ``apb_paddr[1:0]`` is ignored. The staged registers
return their staged values. Reserved bits read as zero, and writes to them
are ignored.

The register map is listed below.

========  ============  ======  ==============================================
Offset    Name          Access  Fields
========  ============  ======  ==============================================
0x000     CTRL          staged  [0] ARM, [5:4] PORT_EN, [15:8] SLOT_EN
0x004     COMMIT        W, R    [0] GO (W) or PENDING (R), [1] TIMED, [2] FLUSH
0x008     STATUS        R       see below
0x00C     COMMIT_FRAME  staged  [15:0] target frame index of a timed commit
0x010     FRAME         R       [15:0] frame index, [16] VALID
0x040+4s  SLOT_CFG(s)   staged  [2:0] BAND, [11:8] CHANNEL (s = 0 to 7)
0x080+4s  NCO_FREQ(s)   staged  [31:0] frequency word (s = 0 to 7)
0x0C0+4p  GAIN(p)       staged  [15:0] gain (p = 0, 1), reset value 1024
0x0FC     ID            R       0x5243_5802
========  ============  ======  ==============================================

The low byte of ID is the revision.

Every staged field resets to zero except GAIN. SLOT_EN bits 0 to 3 belong to
port 0 and bits 4 to 7 to port 1. A write to COMMIT with GO set starts a
commit of the whole staged set, carrying the TIMED and FLUSH bits of that
write. A read of COMMIT returns PENDING in bit 0 and the TIMED and FLUSH bits
of the last commit that was started.

PENDING is set at the edge that completes a write with GO. It clears when the
handshake has finished and the acknowledge has returned to zero, when the
pclk side sees DSP_RESET, and at ``presetn``. With the nominal clocks PENDING
clears at most 9 pclk cycles (90 ns) after the edge that applies the commit.

FRAME returns the frame index of the sequencer (Datasheet, section 3) in
bits 15:0, as a copy held in the pclk domain, and VALID in bit 16. The copy
is refreshed by a four-phase handshake that runs without pause, and every
refresh loads all 16 bits from one clk_dsp edge, so a read never returns a
mix of two indices. With the nominal clocks a round takes 6 pclk cycles, and
a read returns a value that the frame counter held at a clk_dsp edge less
than 9 pclk cycles (90 ns) before the pclk edge that ends the setup cycle of
the read. While the clk_dsp domain is in reset the counter counts as zero.
Because 90 ns is less than 6 frames, FRAME is at most 6 behind the counter,
modulo 2^16, unless a ``play_start`` or a clk_dsp reset restarted the count
within that window.

VALID is 0 from ``presetn`` until the first refresh after it, and FRAME then
reads 0 in bits 15:0. The first refresh comes within 9 pclk cycles after
``presetn`` rises when the clk_dsp domain is out of reset, and otherwise
within 9 pclk cycles after STATUS.DSP_RESET clears. A clk_dsp reset leaves
VALID at 1, because zero is then the true count. In every read whose setup
cycle sees STATUS.DSP_RESET at 1, FRAME reads 0 in bits 15:0, exactly as
STATUS reads DSP_RESET.

To time a commit, software reads FRAME until VALID is 1, writes COMMIT_FRAME
with FRAME + k, and writes COMMIT with GO and TIMED set (0x3). With the three
accesses back to back (no idle pclk cycle between them), k = 11 is the
smallest step that always lands, and the commit then applies at the
boundary of frame FRAME + k exactly. For every further D ns between the
read and the COMMIT write, k grows by D / 15.06 rounded up. A larger k only
waits longer. A ``play_start`` between the read and the target frame
restarts the count, and the commit then waits for that index of the
restarted count (section 4.4). A FRAME read whose setup cycle ends at least
9 pclk cycles after the end of the setup cycle of a read that returned
STATUS.RUNNING = 1 shows the restarted count. A clk_dsp reset after the
write with GO cancels the commit (section 4.2). After a clk_dsp reset that
ends before the write, software reads FRAME again once DSP_RESET reads 0.

STATUS holds the bits below. PENDING is kept in the pclk domain. Every other
bit comes from the clk_dsp domain through a synchronizer of its own and lags
the clk_dsp domain by up to three pclk cycles.

=======  ==============  =====================================================
Bit      Name            Meaning
=======  ==============  =====================================================
0        PENDING         a commit is in progress
1        DSP_RESET       the clk_dsp domain is in reset
2        ARMED           the active set has ARM
3        RUNNING         playback runs
4        FLUSH_REFUSED   a flush met running playback or a draining port
15:8     UNDERFLOW       band b missed a word (sticky, bit 8 + b)
23:16    ALIGN_LOST      band b miss counter saturated (sticky, bit 16 + b)
=======  ==============  =====================================================

The response to each access is given below. The conditions are those seen in
the setup cycle of the access. Read data is zero for every write and for
every access that ends with ``apb_pslverr`` high.

===================================  ================  ========================
Access                               Condition         Response
===================================  ================  ========================
Read of a mapped register                              data
Read of an unmapped address                            ``apb_pslverr``
Write to a staged register           PENDING clear     written
Write to a staged register           PENDING set       ``apb_pslverr``
Write to COMMIT with GO set          PENDING clear,    commit starts, PENDING
                                     DSP_RESET clear   set
Write to COMMIT with GO set          PENDING or        ``apb_pslverr``
                                     DSP_RESET set
Write to COMMIT with GO clear        PENDING clear     no change
Write to COMMIT with GO clear        PENDING set       ``apb_pslverr``
Write to STATUS, FRAME, ID or                          ``apb_pslverr``
unmapped
===================================  ================  ========================

An access that ends with ``apb_pslverr`` high changes nothing.

3. Resets
=========

Each reset acts on its own domain, with the effects that the Datasheet,
section 11.3, gives. ``rst_dsp_n`` and ``presetn`` may be asserted and
released in any order and at any time, and both clocks must run while either
is low.

The ports during each reset are listed below.

==========  ===================================================================
Reset       Ports while the reset is low
==========  ===================================================================
rst_dsp_n   ``s_axis_tready`` falls as soon as ``rst_dsp_n`` falls.
            ``dacN_valid``, ``dacN_i`` and ``dacN_q`` are zero and
            ``fifo_below_half`` is all high within 4 clk_dsp cycles.
            ``play_start`` has no effect. STATUS.DSP_RESET reads 1 within
            3 pclk cycles, FRAME reads 0 in bits 15:0 while it does, and
            APB keeps working.
presetn     ``apb_pready`` falls as soon as ``presetn`` falls, and no access
            completes. The stream, playback and the DAC ports carry on.
            FRAME reads 0 with VALID clear until its first refresh after
            the reset.
==========  ===================================================================

Each reset must stay low for a minimum time, which covers the logic listed
below. The times in ns are those at the nominal clocks.

==========  ======================  ===========================================
Reset       Minimum low time        Covers
==========  ======================  ===========================================
rst_dsp_n   4 pclk plus 8 clk_dsp   the clk_dsp synchronizer (2 cycles), its
            cycles (48 ns)          reset pipeline (2), the clock-gate latch
                                    (1) and the edge that clears the
                                    pipelines (1), and the pclk side seeing
                                    DSP_RESET through its synchronizer to
                                    cancel a pending commit (up to 3 pclk
                                    cycles), plus a margin of 2 clk_dsp
                                    cycles and 1 pclk cycle
presetn     6 pclk cycles (60 ns)   the pclk synchronizer and reset pipeline,
                                    and the clk_dsp side seeing the commit
                                    and frame requests fall
==========  ======================  ===========================================

A shorter reset is outside this description. A ``rst_dsp_n`` pulse that the
pclk synchronizer misses, for example, can leave PENDING set with no commit
in progress until ``presetn``.

4. Ordering rules
=================

Where two requests meet on one address or resource, the outcome is given in
the tables below, or the order is stated to be free. A condition on an APB
access is the one seen in its setup cycle.

4.1 Registers and commit
------------------------

The outcomes at the register file and the commit handshake are listed below.

=============================================  ================================
Case                                           Outcome
=============================================  ================================
Staged write while PENDING is set              ``apb_pslverr``, nothing
                                               changes. The write is refused
                                               even if PENDING clears during
                                               its access phase.
Write to COMMIT while PENDING is set           ``apb_pslverr`` with GO set or
                                               clear. TIMED and FLUSH keep
                                               their values.
Write to COMMIT with GO clear                  Completes normally and changes
                                               nothing.
Staged write during a clk_dsp reset            Written. The next commit
                                               carries it.
Write with GO while DSP_RESET reads 1          ``apb_pslverr``, nothing
                                               changes.
Write with GO as DSP_RESET rises               With DSP_RESET clear in the
                                               setup cycle, the write
                                               completes without error, loads
                                               TIMED and FLUSH and sets
                                               PENDING for one to three pclk
                                               cycles, until the clk_dsp reset
                                               cancels the commit. Nothing is
                                               applied.
Commit reaching clk_dsp near a boundary        Applied at the first boundary
                                               after four cycles of steady
                                               request since the capture.
                                               Software cannot tell which
                                               frame that is and uses TIMED
                                               with a frame taken from FRAME
                                               (section 2) for a known frame.
Timed commit at FRAME + k                      Applied at the boundary of
                                               frame FRAME + k when k meets
                                               the rule of section 2.
Timed commit whose frame has passed            Applied when the frame index
                                               next equals COMMIT_FRAME, up to
                                               65,536 frames later. PENDING
                                               stays set until then.
Timed commit while playback is stopped         The frame counter runs while
                                               stopped, so the commit applies
                                               when the index matches.
Commit with FLUSH while playback runs          Flush refused and FLUSH_REFUSED
                                               set. The rest of the commit
                                               applies.
Commit with ARM = 0 and FLUSH while running    The stop applies and the flush
                                               is refused, because playback
                                               still runs at that boundary.
Commit with FLUSH while a port drains          The flush is refused as above
                                               until neither port holds a
                                               valid frame.
Commit with FLUSH while stopped and drained    The flush acts in the cycle
                                               after the boundary where the
                                               commit applies, and
                                               FLUSH_REFUSED clears.
Commit written after a FLUSH commit            ``apb_pslverr`` until PENDING
                                               clears, and by then the flush
                                               has acted.
Two slots of a port on one channel             Their mixer outputs are summed.
One band on several slots                      Every such slot receives the
                                               band's sample.
=============================================  ================================

4.2 Commit against the resets
-----------------------------

A commit passes through the phases below.

1. The write with GO is in its access phase.
2. The request is up and the clk_dsp side has not captured it.
3. The shadow is captured and waits for four steady cycles and its boundary.
4. The commit has applied and the acknowledge is high.
5. The acknowledge has fallen and PENDING has not yet cleared.

The outcome of each reset in each phase is given below, for a reset of at
least its minimum length.

=====  =========================  =========================  ======================
Phase  ``rst_dsp_n`` alone        ``presetn`` alone          Both
=====  =========================  =========================  ======================
1      Refused if DSP_RESET       The access does not        As ``presetn`` alone,
       reads 1 in the setup       complete while             and the active set
       cycle, otherwise accepted  ``presetn`` is low.        returns to reset
       and then cancelled as                                 values.
       section 4.1 gives.
2      The pclk side cancels the  Request and PENDING fall   Nothing is applied.
       commit at the edge after   with the pclk reset. The   Both sides return to
       it sees DSP_RESET, within  clk_dsp side either        reset values.
       4 pclk cycles of           applies the whole set
       ``rst_dsp_n`` falling. A   before it sees the
       request still up when the  request fall or drops it.
       clk_dsp reset ends is not  The order is free.
       captured. Nothing is
       applied.
3      The shadow is dropped at   As in phase two.           As in phase two.
       the reset. The pclk side
       cancels the commit as in
       phase two, and nothing is
       applied.
4      The active set returns to  The applied set stays in   Both sides return to
       reset values. PENDING      force. The clk_dsp side    reset values.
       clears through the cancel  sees the request fall and
       or the handshake,          lowers the acknowledge.
       whichever comes first.
5      The active set returns to  The applied set stays in   Both sides return to
       reset values and PENDING   force, and PENDING is      reset values.
       clears.                    clear.
=====  =========================  =========================  ======================

``rst_dsp_n`` reaches the logic two clk_dsp edges after it falls. A commit
that applies in that window is cleared with the rest of the active set, as
in phase 4. ``rst_dsp_n`` alone keeps the staged set, and ``presetn`` returns
it to reset values. After the resets the first commit starts from a clean
handshake, whichever reset ends first.

4.3 Stream input
----------------

The outcomes at the stream input and the band FIFOs are listed below.

=============================================  ================================
Case                                           Outcome
=============================================  ================================
Word for a full band, skid buffer with room    Accepted. It waits in the skid
                                               buffer until its band has room.
Word for band b while band c is full           Accepted and written normally,
                                               unless a word for band c is at
                                               the head of the skid buffer.
Word for band b behind a word for a full band  Accepted into the second entry
                                               if ``s_axis_tready`` is high.
                                               ``s_axis_tready`` is low from
                                               the next cycle until the head
                                               word leaves, so every band
                                               waits. A word that thereby
                                               misses its word slot is handled
                                               as a late word.
Word offered while ``s_axis_tready`` is low    Not transferred. It is taken at
                                               the first edge where
                                               ``s_axis_tready`` is high.
Word for a band with outstanding misses        Discarded when it reaches the
                                               read buffer, and the miss
                                               counter counts down.
Word accepted under 48 cycles before due       Played in its word slot or
                                               handled as late. The order is
                                               free.
Stream write and playback of one band          Both proceed, because the SRAM
                                               takes writes on even and reads
                                               on odd cycles.
Word accepted around a flush                   Dropped if accepted before or
                                               in the cycle of the flush and
                                               kept if accepted after it.
                                               The DMA stops
                                               before the FLUSH commit is
                                               written and resumes once
                                               PENDING clears.
=============================================  ================================

4.4 Start and stop
------------------

The outcomes at ``play_start`` and the playback state are listed below.

=============================================  ================================
Case                                           Outcome
=============================================  ================================
``play_start`` while playback runs             Ignored. The frame count
                                               carries on.
``play_start`` before frame 0 of a start       Ignored, so a strobe held for
                                               several cycles starts playback
                                               once.
``play_start`` while ARM is clear              Ignored, also while a commit
                                               that sets ARM is pending.
``play_start`` at the edge applying ARM = 1    Accepted. This is the edge
                                               that ends the boundary cycle in
                                               which the commit applies. A
                                               strobe sampled one edge
                                               earlier, at the edge that
                                               begins that cycle, is ignored.
                                               A FLUSH in the same commit is
                                               judged as for a stopped block
                                               and acts before frame 0.
``play_start`` during a clk_dsp reset          No effect once ``rst_dsp_n``
                                               has fallen.
``play_start`` meeting a due commit            The boundaries of the old count
                                               are skipped from the accepting
                                               cycle, and the commit applies
                                               at frame 0 of the restarted
                                               count. A timed commit compares
                                               with the restarted index.
Commit with ARM = 0 applying at frame 0        Playback does not start.
                                               RUNNING stays 0 and no valid
                                               sample leaves.
Commit with FLUSH due as a start is accepted   The start is taken first. The
                                               commit applies at frame 0,
                                               where the flush is refused.
``play_start`` after a stop, ports draining    Accepted once ARM is set again.
                                               The frames of the earlier
                                               playback leave first, and frame
                                               0 leaves at L.
=============================================  ================================

4.5 Accesses around the resets
------------------------------

The outcomes of port traffic close to a reset are listed below.

=============================================  ================================
Case                                           Outcome
=============================================  ================================
Stream word at an edge with ``rst_dsp_n`` low  Not accepted, because
                                               ``s_axis_tready`` falls with
                                               ``rst_dsp_n``. Words accepted
                                               earlier are lost with the
                                               FIFOs.
Stream word as ``rst_dsp_n`` ends              Not accepted. ``s_axis_tready``
                                               rises at the fifth clk_dsp edge
                                               after ``rst_dsp_n`` rises, or
                                               the sixth when the release
                                               misses the recovery time of the
                                               synchronizer, and within 8
                                               cycles in every case. The word
                                               is taken at the first edge
                                               after that.
``play_start`` as ``rst_dsp_n`` ends           Ignored, because ARM is clear
                                               until a commit sets it.
Stream and DAC ports during ``presetn`` alone  Unaffected.
APB access while ``rst_dsp_n`` alone is low    Completes without wait states,
                                               under the rules of section 4.1.
APB access in progress when ``presetn`` falls  Does not complete while
                                               ``presetn`` is low, and nothing
                                               is written. If the master holds
                                               it, it completes after the
                                               release and is judged like a
                                               new access against the reset
                                               state.
APB access as ``presetn`` ends                 Waits with ``apb_pready`` low.
                                               ``apb_pready`` rises at the
                                               fifth pclk edge after
                                               ``presetn`` rises, or the sixth
                                               when the release misses the
                                               recovery time of the
                                               synchronizer. The access
                                               completes at the next edge with
                                               a response formed at the edge
                                               where ``apb_pready`` rose.
=============================================  ================================

4.6 Status reads
----------------

The outcomes of a STATUS or COMMIT read against a changing bit are listed
below.

=============================================  ================================
Case                                           Outcome
=============================================  ================================
Read of a bit in the pclk cycle it changes     The read returns the value held
                                               in its setup cycle. A bit that
                                               changes at the edge ending the
                                               setup cycle reads old, and the
                                               next read sees the new value.
Read of bits that change together in clk_dsp   Each bit has its own
                                               synchronizer, so for up to one
                                               pclk cycle a read can return
                                               some of them old and some new.
Read of PENDING after a write with GO          Reads 1 from the next access
                                               on, until the commit ends or is
                                               cancelled.
Read after PENDING clears                      After a commit that applied,
                                               ARMED, FLUSH_REFUSED and, after
                                               a stop, RUNNING show its
                                               outcome. After an
                                               accepted flush UNDERFLOW and
                                               ALIGN_LOST read 0.
Read of STATUS during a clk_dsp reset          DSP_RESET reads 1 and the other
                                               bits of the clk_dsp domain read
                                               0 once they have passed their
                                               synchronizers. PENDING reads 0
                                               once the commit is cancelled.
Read of FRAME as the count restarts            Returns the old count or the
                                               restarted one, each a whole
                                               index, within the bound of
                                               section 2. After 9 pclk cycles
                                               only the restarted count is
                                               returned.
Read of FRAME in the pclk cycle it refreshes   Returns the value held in the
                                               setup cycle, as for STATUS.
Two reads of FRAME                             The second never returns an
                                               index older than the first,
                                               unless the count restarted or
                                               a reset came between them.
=============================================  ================================
