.. ============================================================================
.. integration.rst  Weyburn-RCX hard macro integration notes
.. ============================================================================

=============================
Weyburn-RCX Integration Notes
=============================

1. Macro and views
==================

Weyburn-RCX is delivered as one hard macro, weyburn_rcx, in ASAP7. It contains
both rcx_port partitions (u_port0 and u_port1) and the eight fakeram_256x64
band FIFO SRAMs, and it is built for 1.0625 GHz on clk_dsp. Its behaviour is
given in the Weyburn-RCX Replay Crossbar Datasheet and its ports, registers
and ordering rules in the Weyburn-RCX Interface. Every figure that depends on
the layout is collected in section 10, so that a new floorplan changes them
in one place.

The views are built by ``make handoff`` into ``build/handoff/`` from the
routed databases that ``make layout`` leaves in ``build/``. Each timing view
is written in a session that holds its own corner only, from the functional
SDC without its boundary driver, with the extracted parasitics and the built
clock tree of both levels. The LEF is an abstract of the routed top with
every used layer blocked. The GDS holds both partitions merged. The SDC of
each mode is written from the routed database with every clock arrival
resolved at SS, so it needs none of the project's Tcl. The text views that
integration reads (LEF, both Liberty views and both SDCs) are committed in
``views/``, and the whole sign-off run of the top compares them with the
views that ``make handoff`` writes again. The netlist is 8.6 MB and is not
committed.

These notes describe release 2.0, whose ID reads 0x5243_5802. Releases 1.0
and 1.1 are built from commit d09fa3c, whose documents describe them.

The hand-off views are listed below.

==========================  ==================================================
File                        Content
==========================  ==================================================
weyburn_rcx.gds             layout, with both partitions merged
weyburn_rcx.lef             abstract with outline, signal pins and supply pins
weyburn_rcx_slow.lib        timing model at SS (0.63 V, 100 C)
weyburn_rcx_fast.lib        timing model at FF
weyburn_rcx.v               routed netlist of both levels
weyburn_rcx.spef            extracted parasitics of the top level
rcx_port.spef               extracted parasitics of the partition
weyburn_rcx.func.sdc        block constraints, mode func
weyburn_rcx.shift.sdc       block constraints, mode shift
==========================  ==================================================

The PDK provides fakeram_256x64 as LEF and Liberty only, so the GDS
references the SRAM cell without its layout. Its Liberty is typical only and
stands in at both corners, so every timing figure through an SRAM is an
estimate. The Liberty views carry no OCV derate and no uncertainty. Each
clocked output has two arcs from its clock pin, one with the latest and one
with the earliest arrival. The early arc is marked ``min_delay_arc`` and
carries ``sdf_cond : "early"``, because sta merges two arcs that are equal
in pins, type and conditions. A tool that keeps both takes the later for
setup and the earlier for hold. ``scripts/check_views.sh`` compares every
port figure of both views with flat timing of the routed levels, and all 466
agree within 5 ps at SS and FF (N09, largest 2.6 ps and 2.4 ps).

The views hold scalar checks and lumped-load output tables, so their
figures stand for a sharp edge at the input pins and a short net behind the
outputs. Integration should keep the slew at the block's inputs within
about 40 ps at SS and place the first load of each output close to its pin.

2. Pins
=======

The pins are grouped by edge as below. Signal pins on the west and east edges
are on M4 and those on the south edge on M5. The north edge has no pins. The
coordinates are given in section 10, and the LEF holds the position of each
pin.

=====================  ======================================================  =====
Edge                   Pins                                                    Count
=====================  ======================================================  =====
West                   ``s_axis_tvalid``, ``s_axis_tdest``, ``s_axis_tdata``,  77
                       ``s_axis_tready``, ``fifo_below_half``
East, north half       ``dac0_i``, ``dac0_q``, ``dac0_valid``                  29
East, south half       ``dac1_i``, ``dac1_q``, ``dac1_valid``                  29
South, west end        ``clk_dsp``, then ``rst_dsp_n``                         2
South                  ``pclk``, ``presetn``, ``play_start``, the APB pins,    104
                       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
=====================  ======================================================  =====

The 241 signal pins face their neighbours in the data flow. The replay DMA
sits to the west, the DAC pairs to the east, and the timing block and the APB
bus to the south. Every south pin lies west of the partitions.

3. Clocks
=========

clk_dsp enters at the southwest corner and pclk on the south edge. The two are
asynchronous. Each crossing between them is synchronized inside the macro,
and the chip constraints must declare the clocks asynchronous.

The clocks in each mode are listed below.

=========  ===============  ==============  ==================================
Clock      Mode func        Mode shift      Uncertainty (setup, hold)
=========  ===============  ==============  ==================================
clk_dsp    1062.5 MHz       100 MHz         28 ps, 8 ps
pclk       100 MHz          100 MHz         28 ps, 8 ps
=========  ===============  ==============  ==================================

Either clock may run slower than in the table, in any ratio to the other, and
the function and the ordering rules hold. Figures stated with the nominal
clocks, such as the age of FRAME, the step k of a timed commit and times in
ns, hold only there.

Outside reset, pclk may stop between APB accesses while COMMIT.PENDING reads
0, and clk_dsp may stop while playback is stopped and both ports have
drained. A stop only delays the handshakes, and the lags of STATUS and FRAME
are counted in pclk edges.

The chip clock tree must treat the clk_dsp and pclk pins as sinks that carry
the macro's own insertion delay. The Liberty views give it at each corner as
clock tree path arcs, and the measured clk_dsp figures are in section 10. The
insertion and skew limits of the Datasheet, section 13, apply over the
registers of both levels, counted from the clk_dsp pin. Each port clock gate
sits beside the clock pin and feeds its partition through a branch of the
same length as the other port's.

``scan_en`` and ``test_mode`` must be held low in mode func, where the block
constraints treat them as constants.

4. Resets
=========

``rst_dsp_n`` resets the clk_dsp domain and ``presetn`` the pclk domain. Each
is asserted asynchronously and released through a synchronizer, so the chip
can drive them from any clock and release them in either order. Both reset
pins act on any low pulse, so they must be driven free of glitches. Both
clocks must run while either reset is low, because each minimum length covers
synchronizers in both domains.

The requirements on the chip reset controller are listed below. What each
minimum covers, and the behaviour of the ports at each reset, are given in
the Weyburn-RCX Interface, sections 3 and 4.5.

==========  ===============================  =================================
Reset       Minimum low time                 After release
==========  ===============================  =================================
rst_dsp_n   4 pclk plus 8 clk_dsp cycles     The FIFOs are empty and ARM is
            (48 ns at nominal clocks)        clear. The DMA restarts its
                                             recording.
presetn     6 pclk cycles (60 ns)            The staged set is at its reset
                                             values and is written again
                                             before the next commit.
==========  ===============================  =================================

5. Boundary timing
==================

Each budget below is the delay outside the macro, counted from the mean
arrival of the clock at the macro's registers rather than at the clock pin.
The minimum external delay is zero for every port. Budgets marked "design"
are this design's choice where the requirements leave a port open, and they
bind the chip like the others.

The budgets in mode func are listed below.

=========================  =======  ==================  ======================
Interface                  Clock    Input               Output
=========================  =======  ==================  ======================
Stream (``s_axis_t*``)     clk_dsp  420 ps              420 ps (design)
FIFO flags                 clk_dsp                      380 ps
DAC ports 0 and 1          clk_dsp                      470 ps
``play_start``             clk_dsp  510 ps
APB                        pclk     4.0 ns              4.0 ns (design)
Scan chains 0 to 7         clk_dsp  200 ps (design)     200 ps (design)
Scan chain 8               pclk     4.0 ns (design)     4.0 ns (design)
=========================  =======  ==================  ======================

In mode shift the stream, flag, DAC and start budgets stay as above, and the
scan pins and both resets get 4.0 ns. In mode func the resets have no
budget, because their assertion is asynchronous and their release is
synchronized inside. The macro bounds its own path from each reset pin to
its synchronizer and ready gating to one clk_dsp period.

6. Power
========

The macro has one supply domain with the nets VDD and VSS. Its grid runs from
M1 and M2 rails through M5, M6 and M7 straps to M8 and M9 straps over the
whole die, and the M9 straps are the supply pins. The partitions take their
supply on their own M7 straps from the M8 straps above. Signals use M2 to M7
at the top and M2 to M6 in the partitions, M8 and M9 carry power only, and no
chip signal can cross the macro.

The static IR-drop limit is 2.5% per rail. The top level takes 2.0% from the
bumps to the partition pins and rcx_port takes 0.5%. The analysis feeds the
M9 straps from bump pads placed on a square grid for each rail, with each VSS
bump at the centre of a square of VDD bumps, at the pitch and pad size of
section 10. The chip bump plan must be at least as dense over the macro, and
any drop ahead of the bumps belongs to the chip budget. Each SRAM is counted
as 0.8 mW spread over its area.

7. Scan
=======

Scan is full, on nine chains, and the routed netlists hold it. Mode shift
runs with ``scan_en`` and ``test_mode`` high and both clocks at 100 MHz.
``scan_en`` opens every clock gate through its SE pin, ``test_mode`` bypasses
the reset synchronizers, so the tester drives both resets directly, and the
SRAMs are held disabled.

The chains are listed below. Their lengths are in section 10.

======  =======  ============================================================
Chain   Clock    Contents
======  =======  ============================================================
0 to 2  clk_dsp  u_port0
3 to 5  clk_dsp  u_port1
6, 7    clk_dsp  top-level clk_dsp registers
8       pclk     top-level pclk registers
======  =======  ============================================================

The plain stages of a shift register (the filter history, the inverse FFT
delay lines and a few pipeline registers) ride on the chains behind the
scan flop that heads them, without a scan mux, since they shift in mode
shift as they do in function. Each partition holds 1,751 such flops. The
ASAP7 scan flop has only an inverting output, and a plain stage inverts or
not as its netlist does, so the tester takes each chain's parity from the
netlist. The clk_dsp chains are balanced so that the shortest is at most
20% below the longest. The reset synchronizers, the first stage of each
crossing synchronizer and the spare flops stay off the chains.

8. Software bring-up
====================

8.1 Start of playback
---------------------

A commit carries the whole staged set, and the set keeps its values, so only
changed registers need writing. Playback is started as follows.

1. Release both resets after their minimum lengths and wait until
   STATUS.DSP_RESET reads 0. ID reads 0x5243_5802.
2. Write SLOT_CFG, NCO_FREQ and GAIN, and CTRL with PORT_EN and SLOT_EN.
3. Write COMMIT with GO set (0x1) and poll COMMIT until PENDING reads 0.
4. Let the DMA preload every band until its flag falls (section 9).
5. Set CTRL.ARM and commit again. STATUS.ARMED then reads 1. ARM may also be
   carried by the commit of step 3.
6. Pulse ``play_start`` for at least one clk_dsp cycle. STATUS.RUNNING reads
   1, and the first valid sample leaves on both ports after the latency L of
   the Datasheet, section 3.

8.2 Changes during playback
---------------------------

An untimed commit applies at the first frame boundary after it reaches the
clk_dsp side, and software cannot tell which frame that is. A change that
must land on a known frame is written with COMMIT_FRAME set to the target
frame index, followed by COMMIT with GO and TIMED set (0x3). A frame lasts
16 clk_dsp cycles (15.06 ns), and the index wraps every 65,536 frames
(987 us).

Software reads the index in FRAME. It reads FRAME until
VALID is 1, writes COMMIT_FRAME with FRAME + 11 and then COMMIT with 0x3,
the three accesses back to back, and the change applies at the boundary of
frame FRAME + 11 exactly. Each further 15.06 ns between the read and the
COMMIT write adds one frame to the step (Weyburn-RCX Interface, section 2).
After a ``play_start``, FRAME shows the restarted count from the read that
starts 9 pclk cycles after a read of STATUS.RUNNING = 1.

A timed commit that misses its frame applies only after the next
wrap. Until then PENDING stays set and every staged write is refused, and
only a reset cancels the commit.

Playback is stopped by clearing CTRL.ARM and committing. Frames before the
boundary where the commit applies still leave both ports, and STATUS.RUNNING
then reads 0. A later ARM commit and ``play_start`` resume the bands where
they stopped.

8.3 New recording
-----------------

The band FIFOs are flushed before a new recording as follows.

1. Stop playback as above and wait until PENDING reads 0. Read the UNDERFLOW
   and ALIGN_LOST bits of STATUS first if they are needed, because the flush
   clears them.
2. Halt the DMA. It sends nothing from here until step 4 is complete.
3. Write COMMIT with GO and FLUSH set (0x5) and poll PENDING.
4. Read STATUS.FLUSH_REFUSED. It is set when a port still held a valid frame
   from the last playback, and step 3 is then repeated.
5. Restart the DMA and continue from step 4 of section 8.1.

9. DMA flow control
===================

A band plays one stream word every 64 cycles, and the eight bands together one
word every 8 cycles. The stream accepts at most one word every 2 cycles, which
leaves the DMA a factor of four in hand. ``fifo_below_half[b]`` is high while
band b holds fewer than 128 words, and the DMA should send words for a band
while its flag is high. When the flag rises the band still holds 127 words,
8,128 cycles (7.6 us) of samples, which bounds the DMA's response time. All
eight bands drain in lockstep while playback runs, routed or not, and all of
them must be fed.

A word for a full band waits in the two-word skid buffer, which then fills
and holds ``s_axis_tready`` low for the whole stream. A DMA that ignores the
flags therefore holds back the other bands, which can then underflow. While
playback is stopped such a stall lasts until a flush.

A band that has no word when one is due plays four zero samples in its place
and sets its STATUS.UNDERFLOW bit. The late words of that band are then
discarded as they arrive, one for each miss, to keep the band aligned with
the others, and the DMA keeps sending in order. More than 15 outstanding
misses set the band's STATUS.ALIGN_LOST bit. The band is then out of
alignment, and playback must be stopped and flushed.

10. Layout figures
==================

The figures below depend on the floorplan and the routed database. Each names
the run that made it, and the pin and bump figures are derived in the
paragraphs after the table from the committed pin and bump scripts. Every
other section refers to this one.

=========================================  ==============================  ======
Figure                                     Value                           Source
=========================================  ==============================  ======
Die outline                                237.60 x 118.80 um (2:1)        N09
Core, 1.08 um margin on each side          235.44 x 116.64 um              N09
Flat starting utilization                  53.9%                           N09
Partition outline (u_port0, u_port1)       124.47 x 55.62 um               N07
``clk_dsp`` pin, south edge, M5            x = 5.004 um                    10.1
``rst_dsp_n`` pin, south edge, M5          x = 5.484 um                    10.1
Other south pins                           x = 5.964 to 101.224 um         10.1
DAC port 0 pins, east edge                 y = 59.40 to 118.80 um          10.1
DAC port 1 pins, east edge                 y = 0 to 59.40 um               10.1
clk_dsp insertion, SS, latest              262.7 ps                        N09
clk_dsp insertion, FF, latest              182.3 ps                        N09
clk_dsp skew, SS and FF                    62.3 ps, 48.2 ps                N09
Partition mean insertion from its pin, SS  102.7 ps at a 20 ps pin slew    N07
Bump pitch for each rail, pad size         36 um, 16 um                    T12
Bumps over the die                         21 VDD, 12 VSS                  10.2
M8 and M9 strap pitch for each net         9 um                            T12
Static IR drop, top, VDD and VSS           0.53%, 0.80%                    N09
Static IR drop, partition, VDD and VSS     0.50%, 0.46%                    N07
Standard-cell power at TT, sustained       34.94 mW                        N09
Standard-cell power at TT, idle, partial   1.50 mW, 16.56 mW               N09
SRAM power at TT (estimate)                8 x 0.8 mW                      T12
Scan chain lengths, chains 0 to 5          1,320 to 1,355 flops            N07
Scan chain lengths, chains 6, 7 and 8      1,612, 1,650 and 427 flops      N09
=========================================  ==============================  ======

Insertion is measured from the clk_dsp pin over the registers of both levels.
The power figures come from the routed netlists and parasitics, with the
activity of the sustained, idle and partial workloads. The SRAM figure rests
on the typical-only SRAM model and counts each SRAM at 0.8 mW, as the
requirements take it for the IR drop.

10.1 Pin coordinates
--------------------

The pin script places ``clk_dsp`` on the first M5 track at or east of
x = 5 um. M5 tracks lie at 0.012 + 0.048n um, so that is track 104 at
5.004 um. ``rst_dsp_n`` sits ten tracks further east, at 5.484 um. The other
south pins start twenty tracks east of ``clk_dsp``, at 5.964 um, and end at
the east edge of the SRAM field, at 101.224 um. That edge lies at the core
margin (1.08 um), the input strip (3.24 um), four SRAMs (4 x 16.72 um) and
two pin channels (2 x 15.012 um) from the west edge of the die. The DAC pins
of port 0 take the north half of the east edge and those of port 1 the south
half, split at half the die height. The west pins lie on the west edge
wherever the pin placer puts them.

10.2 Bumps
----------

The IR-drop analysis puts 16 um pads on a 36 um square grid for each rail,
centred on the die and each at least half a pad inside its edges, with the
VSS grid offset by half a pitch in both directions. The pitch is four M9
strap pitches, so every pad covers a strap of its own net. On the die of
release 2.0 that gives 7 x 3 VDD and 6 x 2 VSS bumps.

10.3 Spare cells
----------------

Both levels carry spare cells for a metal-only fix. Each cluster holds
four NAND2x1, four NOR2x1, four INVx1, two BUFx2, two AOI21x1, two OAI21x1,
one AO22x1, two DFFHQNx1 and one TIEHIx1, all LVT, with every input on the
cluster's own TIELOx1 (2.29 um2). The clusters are placed after global
placement among the cells of the units listed below, where a fix is most
likely. The gates are dont_touch, so repair leaves them alone. The spare
flops are left free, since a dont_touch flop stops the tree builder. They
take no clock and stay off the scan chains, and the gated-flop figure
counts them apart. Cell names start with ``spare_``, followed by the unit
and the cluster number.

The clusters of each level are listed below, with the place of each from
the global placement of its routed database.

Clusters in rcx_port (u_port0 and u_port1 alike), partition coordinates:

==============================  ==========  ==========
Cluster                         x (um)      y (um)
==============================  ==========  ==========
spare_u_slot_mixer_0                  5.69       30.00
spare_u_slot_mixer_1                 14.73       26.97
spare_u_slot_mixer_2                 23.79       27.79
spare_u_slot_mixer_3                 33.35       32.53
spare_u_chan_input_0                 33.58       20.62
spare_u_ifft16_0                     56.77        9.58
spare_u_ifft16_1                     59.75       21.56
spare_u_ifft16_2                     58.14       32.88
spare_u_ifft16_3                     58.43       45.54
spare_u_polyphase_0                  84.87       20.94
spare_u_polyphase_1                  98.79       20.15
spare_u_polyphase_2                 114.55       18.83
spare_u_port_gain_0                  87.40       48.23
spare_u_port_gain_1                 103.82       46.00
spare_u_port_gain_2                 116.89       44.52
spare_top_0                          42.08       37.21
==============================  ==========  ==========

Clusters in the top level, die coordinates:

==============================  ==========  ==========
Cluster                         x (um)      y (um)
==============================  ==========  ==========
spare_u_regs_0                       84.15        7.24
spare_u_regs_1                       82.05       18.05
spare_u_regs_2                       89.76       65.94
spare_u_sequencer_0                  75.67       11.91
spare_u_sequencer_1                 103.77       53.38
spare_u_config_sync_0               102.33       51.88
spare_u_xbar_0                       79.47       66.42
spare_u_band_fifo_2_0                73.59       93.39
spare_u_band_fifo_5_0                32.30       33.20
==============================  ==========  ==========

A metal-only fix takes the cells of the nearest cluster. Each input used
is lifted from the tie net and wired to its new driver, the output is
wired to its loads, and the changed nets are routed again on the base
layers as they stand. A spare flop needs its CLK wired to a leaf of the
clock tree near it, and timing and hold are checked again on the routed
database.

11. Known limits
================

The limits below stand at this checkout.

* The figures of section 10 come from runs N07 and N09 of release 2.0,
  which gave SIGNOFF PASS at both levels, except the bump pitch, the strap
  pitch and the SRAM estimate, which are unchanged from T12. The
  partition's VDD drop takes 99% of its 0.5% share.
* Each partition starts at 55.0% after scan with its spare cells, at the
  plan's limit, because the 54% outline leaves no more room once every top
  strip is at its minimum.
* The block is about 69,350 cells after synthesis (rcx_port 28,586 twice and
  the top 12,181) against a planned 51,000, at TAPS = 3.
* The SRAM model is typical only, so every timing and power figure through an
  SRAM is an estimate, and the GDS holds no SRAM layout.
* No run measures the pclk insertion delay. The Liberty views give it.
* The kit has no antenna rules and no LVS deck. The sign-off reports antenna
  as not applicable and traces metal and vias to the cells' pins.
* A word for a full band stalls every band (section 9), and a timed commit
  that misses its frame holds PENDING for a whole wrap of the frame index
  (section 8.2). Software has the index in FRAME, so only a late commit or a
  restart between the read and the target frame misses.
