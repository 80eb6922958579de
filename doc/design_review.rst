.. ============================================================================
.. design_review.rst  Findings against the plan and their cover
.. ============================================================================

=========================
Weyburn-RCX Design Review
=========================

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. A second reading of the plan added R14 to R17, and a review of the
changed floorplan and clock plan (the 54% outline, SLVT trees, the DAC
branch, the chain order after the tree and the 15 ps hold margin) added R18
to R20. ECO 1, which adds the register FRAME after release 1.0, was reviewed
the same way from the requirements, the specification change and the ECO
plan before its RTL patch, which added E1 to E10 (section 3). The area plan of
release 2.0 was reviewed the same way from the requirements and the
specification, which added B1 to B5 (section 4). Each finding below
gives its failing case, its severity, the fix that the specification now
carries, and the bench run or flow run that covers it. Bench runs are named
by their plusargs (``test=NAME``).

1. Findings
===========

The findings and their cover are listed below.

=====  =====================================================  ========  =====================================================  ==========================
Id     Failing case                                           Severity  Fix                                                    Covered by
=====  =====================================================  ========  =====================================================  ==========================
R1     A slot on channel 1 enters a decimation-in-frequency   high      Inverse FFT in decimation-in-time form (delays 1, 2,   bench ``r1_channels``
       pipeline at time 8 of a bit-reversed stream and                  4, 8, bit-reversed in, natural out), sample order at
       comes out as a square wave instead of a tone.                    both interfaces in the specification (section 8).
R2     Gate enables reset to closed, so gated flops never     high      Every gate enable is forced on while its domain's      gatesim, four-state run
       see their synchronous reset and the first play_start             reset is asserted (specification 11.3).                (flow scripts)
       shifts out garbage as valid.
R3     The filter history keeps random or old data after a    medium    play_start and port enable restart the history mask    bench ``r3_restart``
       reset or a stop and restart.                                     and zero the NCO phases. The mask counter has a
                                                                        reset.
R4     "L cycles after the frame" is two cycles late for a    low       S and L defined once on the play_start sampling edge   bench ``r4_r6_port_enable``
       bench written from that sentence.                                (specification 3).
R5     The kit's SRAM model ORs writes into the old word and  high      Own model of fakeram_256x64 in ``tb/models``, named    bench ``workload`` (over two
       drives X without ce_in, so a FIFO lap corrupts data.             under the macro's sign-off entry.                      FIFO laps)
R6     A port disable stops the partition clock at once and   high      A port disable is handled like a stop. The gate        bench ``r6_busy_drain``
       freezes valid frames, which leave early and stale                closes only when ``busy`` is low.                      (rcx_port), which fails
       at the next enable.                                                                                                     when ``busy`` is never set
R7     Commit handshake hangs APB after presetn alone, or     medium    Writes while pending or while DSP_RESET complete       bench ``r7_commit_resets``
       captures a mix of old and default fields.                        with ``apb_pslverr``. Shadow applied only after four
                                                                        steady cycles. A clk_dsp reset cancels a commit.
R8     Registered tready accepts a word at the edge where     medium    tready ANDed with the asynchronously asserted          bench ``r8_resets``
       rst_dsp_n falls, and the word is lost.                           synchronizer output. pready held low likewise.
R9     The insertion split leaves 172 ps inside the           medium    u_port1 mirrored so both clock pins face the channel.  own insertion and skew
       partition against a 130 ps budget.                               Split 150 ps top, 180 ps partition.                    script (flat timing)
R10    The top's IR-drop share is exceeded with point         medium    Shared as 2.0% top and 0.5% partition. Bumps modelled  signoff ir at both levels
       sources at a 50 um bump pitch.                                   as strap length under a pad at about 40 um.
R11    A 55% partition reaches 66 to 76% after scan and       medium    Partition sized from post-scan area at no more than    first synthesis and
       repair.                                                          55%. SRAM rows share two pin channels.                 placement (runs/)
R12    One pclk chain cannot meet a 20% balance with the      low       Nine chains, the clk_dsp chains balanced within 20%,   own scan flush script
       other chains.                                                    the pclk chain may be shorter.
R13    CORE_UTILIZATION and utilisation_pct count the         low       Die and core set from the flat figure with a 2:1 die,  own floorplan check (CI)
       partitions as macros and give the wrong outline.                 computed by an own script.
R14    A slot enable masks the filter history that the        medium    Only play_start and port enable mask the history. A    bench ``r4_r6_port_enable``
       port's running slots share, so 48 samples of                     slot enable restarts only that slot's NCO.
       another slot are wrong.
R15    After an underflow, the late word is played one word   medium    Miss counter per band. The next written words are      bench
       slot later and the band stays behind the others.                 discarded until it is zero. Saturation sets            ``fifo_full_underflow``
                                                                        ALIGN_LOST.
R16    Stopping leaves unequal old data in the FIFOs, so the  medium    Flush command, accepted only while stopped, empties    bench ``flush``
       next recording starts misaligned.                                the skid buffer, FIFOs and read buffers.
R17    Reset assertion skew lets part of the staged set       medium    Two more flops after each reset synchronizer before    STA of the reset
       clear in the edge where the commit request rises.                any synchronous reset or gate enable, so assertion     pipeline, bench
                                                                        is clocked and timed.                                  ``r7_commit_resets``
R18    A scan hop between two leaves, repaired to +15 ps at   medium    The margin stays at 15 ps, because 20 ps would buffer  flat timing at FF, both
       the tree stage, loses up to 15.4 ps to extraction                every hop on one leaf again (19.0 to 19.7 ps). The     modes, on each routed
       (P06) and 4.3 ps more in flat timing, and reads                  shift is measured on each run, flat hold at FF is a    database
       -4.4 ps at FF.                                                   check of make signoff, and a miss is mended by an
                                                                        ECO on the routed database.
R19    The first root delay buffer takes load off the pin     low       One fixed root buffer takes every load of the pin net  balance lines of the
       net and speeds the partition pins up by 33 ps, more              but the port gates, so the pin net's load stays the    top's tree log, flat
       than the balance window, so the loop can add and                 same while delay buffers are added or taken out.       skew
       remove a buffer in every round and end at a 26 to
       30 ps lead.
R20    Figures in the specification and the flow settings     low       Corrected.                                             reading
       did not recompute (die area, where the tree lands).
=====  =====================================================  ========  =====================================================  ==========================

2. Results on the layout
========================

The layout-dependent findings were checked on the routed databases of runs
P07 (partition) and T12 (top), and the release build C03, which rebuilt
P07 and the top of run T14. Their results are listed below.

=====  =========================================================================
Id     Result
=====  =========================================================================
R2     gatesim passes at both levels from random and all-ones starts, and the
       four-state run has no unknown control output.
R9     Flat, the latest register of both levels arrives 259.1 ps after the
       clock pin at SS and the skew is 60.3 ps (181.0 ps and 48.8 ps at FF,
       C03).
R10    IR drop is 0.46% and 0.41% in the partition, and 0.54% and 0.86% at the top
       with the bump sources, each within its share.
R11    The partition starts at 56.9% after scan, above the plan's 55%, since
       the 54% outline leaves no more room. Hold repair adds 642 buffers
       (46.8 um2) instead of 3,608, the routed partition holds 4,536 um2 of
       cells, 57.9% of its core, and it signs off.
R12    The scan flush passes on all nine chains of the routed netlists
       (1,401 to 1,623 flops on clk_dsp, 409 on pclk).
R13    The floorplan check computes 53.8% on the cells of both levels as they
       enter placement, and fails on the outline of the first full pass.
R18    Flat hold at FF is +6.9 ps in both modes in C03 (+7.0 ps on T12), and
       +10.4 ps in the partition's own run (P07), so no miss reached an ECO.
       The top's own hold reads +5.2 ps since the partition views carry
       early output arcs. The margin stays under watch, since P06's worst
       shift was 15.4 ps.
R19    The top needed no root delay buffer in T11 and T12, and the lead read
       27.8 ps flat at SS (top mean 217.6 ps, partitions 245.4 ps), with a
       skew of 59.9 ps.
=====  =========================================================================

3. ECO 1 findings
=================

The change that makes the frame index readable (Weyburn-RCX ECO 1 Notes) was
reviewed before its RTL patch. Its findings and their cover are listed
below.

=====  =====================================================  ========  =====================================================  ==========================
Id     Failing case                                           Severity  Fix                                                    Covered by
=====  =====================================================  ========  =====================================================  ==========================
E1     FRAME reads 0 after ``presetn`` until its first        medium    FRAME.VALID (bit 16), cleared by ``presetn`` and set   bench, first access after
       refresh. A timed commit built from that read targets             by each refresh. Software reads FRAME until VALID is   ``presetn`` (section 4 of
       frame 13 of a count near 30,000 and waits about                  1.                                                     the verification notes)
       535 us with every staged write refused.
E2     A load of the hold register during a clk_dsp reset     medium    The clk_dsp side neither loads nor raises the          bench, ``rst_dsp_n``
       lands within 0.5 ns of the pclk load edge, so FRAME              acknowledge while its reset is asserted, stated in     stepped across a round,
       can return a mix of two indices (0x7F00 for 0x7FFF).             the Datasheet, section 10.2, and in the RTL.           signoff crossings
E3     The interface said that a clk_dsp reset after the      medium    Section 2 of the interface separates the two. A        bench, clk_dsp reset
       write with GO makes the commit wait for the                      ``play_start`` restarts the count, and a clk_dsp       after a timed commit
       restarted index, while sections 4.2 and 10.2 cancel              reset after GO cancels the commit.
       it.
E4     The ECO plan copied only D-pin cones, so the two new   medium    The plan copies the enable cone of each new gate,      signoff equiv on the ECO
       clock gates and their enables were lost, and the                 hangs the gated flops on their gate, and equivalence   database, flow log of the
       hold register would follow the counter in every                  compares the ECO's own netlist with the resynthesized  clock hook-up
       cycle.                                                           patch.
E5     The ECO had no bench change, so the new ID fails the   medium    The bench change is part of the patch, with the        signoff bench, coverage
       old bench and FRAME goes untested, leaving its                   FRAME cases of the verification notes.                 and mutants of the ECO
       mutants alive.                                                                                                          configuration
E6     Repair on new nets only cannot add hold delay where    low       Each new endpoint on a released net first gets a       ECO log (branch buffers),
       a new flop hangs on a released counter net.                      buffer of its own on that branch, and repair works     signoff hold of the ECO
                                                                        there.
E7     The plan made every new flop a scan flop, so the new   low       Both stages of each ``rcx_sync`` stay plain flops off  scan flush and crossings
       synchronizers' first stages would join chains 7 and              the chains, as in release 1.0.                         on the ECO database
       8.
E8     The stated round (6 to 8 pclk), age (12 pclk), lag     low       Derived again from the handshake: a round of 6 pclk    bench, FRAME against the
       (8 frames) and smallest k (13) do not follow from                cycles, an age under 9 pclk cycles, at most 6 frames   bench's own frame index
       the handshake, and the wait was 987 us, not 986.                 and k = 11.
E9     FRAME was cleared one pclk edge after STATUS showed    low       The FRAME read data is forced to zero in the same      bench, alternating FRAME
       DSP_RESET, and the refresh bound after ``presetn``               cycles as DSP_RESET reads 1. The refresh bound after   and STATUS reads across
       failed while ``rst_dsp_n`` was still low.                        ``presetn`` counts from the later release.             the rise
E10    Software could not tell when FRAME shows a count       low       A FRAME read 9 pclk cycles after a read of RUNNING     bench, timed commit after
       restarted by ``play_start``.                                     = 1 shows the restarted count.                         ``play_start``
=====  =====================================================  ========  =====================================================  ==========================

The results of E1 to E10 on the patched bench (V10 of the Weyburn-RCX
Verification) and on the ECO database of run E08 are listed below.

=====  =========================================================================
Id     Result
=====  =========================================================================
E1     VALID reads 0 in the first access after ``presetn`` and a timed commit
       from the first VALID read lands (V10, r8_resets).
E2     Every FRAME read around ``rst_dsp_n`` stepped across a round is a whole
       index within the bound (V10, reset_edges), and signoff crossings
       passes on E08 with the frame index as a qualified crossing.
E3     A clk_dsp reset after the write with GO clears PENDING and nothing
       applies (V10, r8_resets).
E4     The new gates carry their enable cones, and the gated flops hang on
       them (E08 flow log). Equivalence passes on the ECO database against
       the resynthesized patch (6 of 6 items, E08).
E5     The patched bench passes with coverage of every line and branch and
       30 of 30 and 19 of 20 mutants caught (V10).
E6     18 new endpoints on released nets got a branch buffer, and every new
       path meets hold at sign-off (E08). In E07 a released scan hop lost
       3.7 ps to the load of the new leaf buffer. The new leaf buffers now
       hang on a branch whose released registers have hold and setup to
       spare, and the top's hold is +6.5 ps at FF against the goal of
       +5.0 ps (E08).
E7     The scan flush passes on all nine chains of E08, with the two new
       synchronizers off the chains.
E8     Timed commits at FRAME + 11 with the accesses back to back land
       exactly at all 96 phases of frame and round (V10, r1_channels).
E9     FRAME reads 0 in every read whose setup cycle sees DSP_RESET (V10,
       r8_resets).
E10    A read 9 pclk cycles after RUNNING = 1 shows the restarted count (V10,
       r3_restart).
=====  =========================================================================

4. Findings on the area plan of release 2.0
===========================================

The area plan of release 2.0 (Datasheet, section 16) was reviewed before its
RTL change. The cycle behaviour of A2 to A4 and the outline hold, and so do
the start latency, the equal port latency, the saturated output and the
rounding. The timing and mapping figures in B1 and B2 come from small trial
maps with yosys and ABC on the kit's SS libraries, not from a run of the
flow. Each fix is the change that the plan is to carry. The findings and
their cover are listed below.

=====  =====================================================  ========  =====================================================  ==========================
Id     Failing case                                           Severity  Fix                                                    Covered by
=====  =====================================================  ========  =====================================================  ==========================
B1     A2 and A3 put a 16-bit add with carry between          high      ``slot_freq`` gets a port budget of its own in         signoff setup and port
       ``slot_freq`` and the phase registers. The pin                   rcx_port, arriving by 0.25 ns, which the top's edge    budgets of rcx_port at SS,
       arrives at 470 ps, which leaves 443 ps at SS for the             registers beside the pins meet, and the mixers are     CI's early run on the
       wire from the west pins, the add and setup, before               synthesized against that arrival. The phase adds       synthesized partition
       the 5% derate. Trial maps of the add in LVT, with an             then have about 660 ps.
       ideal clock and no wire, arrive 36 ps late (stock
       ABC script), 224 ps late (mapped for the full
       period, still 103 ps late with every gate SLVT) and
       5.5 ps early (mapped for 350 ps).
B2     DFFHQNx1 has only QN, so a stock map of a delay        medium    The rule reads the mapped netlist. A stage is a        own scan flush script on
       line puts an inverter between each QN and the next               flop whose D is the QN of one flop of the same         all nine chains, CI scan
       D (yosys and ABC give one INVx1 per stage of a                   clock, directly or through one inverter, and no        check of the chains
       four-stage line). A5 as written then finds none of               other flop loads that net. The flush and the test
       its 1,504 flops. Through the inverter a stage does               patterns take each stage's inversion from the
       not invert, so a 32-flop history run inverts once,               netlist, and the saving is counted on the
       not 32 times, and the rule that a chain of odd                   synthesized partition.
       length returns its input inverted gives the flush
       the wrong polarity.
B3     At the top, stage 2 of each ``rcx_sync`` and of each   low       A5 applies in rcx_port only, where its saving is       scan flush and CI scan
       reset synchronizer takes its D from stage 1 on the               counted, and never to a flop whose driver stays off    check at the top, signoff
       same clock. The rule makes stage 1 the scanned head              the chains.                                            crossings
       of a run, while the Datasheet, section 13, and E7
       keep those stages off the chains.
B4     A2 to A4 take 219 flops from each partition, so        low       Section 13 names the measure and section 16 gives      CI scan check, scan flush
       chains 0 to 5 fall to 1,328 and 1,329 flops while                the chain lengths of release 2.0. The longest chain    (chain lengths)
       chains 6 and 7 keep 1,639 and 1,623. The longest                 sets the shift time and A2 to A4 do not lengthen
       chain is then 23.4% above the shortest (17.0% in                 it, so the spread is taken below the longest chain,
       release 1.1), against the 20% of the Datasheet,                  and the CI scan check computes the same.
       section 13. Only measured below the longest is it
       within (19.0%).
B5     15% below 11,052 um2 is 9,394 um2, so an area of       low       The limit is 9,394 um2, which the plan's 9,190 meets   area entering placement
       9,395 to 9,400 um2 meets the stated limit and misses             by 204 um2. The saving of A1 is taken from one         in the first synthesis and
       15%. A1 alone is given as 3,451 um2, while 4,152.8               synthesis run.                                         placement of release 2.0
       less 709 is 3,443.8 um2.                                                                                                (runs/)
=====  =====================================================  ========  =====================================================  ==========================

5. Results of the area plan on the layout
=========================================

The findings of section 4 were checked on the second full pass of release
2.0, runs N07 (partition) and N08 (top), and B4 and B5 again on N09, the
top rebuilt from its tree on balanced chains. N07, N08 and N09 give SIGNOFF
PASS. Their results are listed below.

=====  =========================================================================
Id     Result
=====  =========================================================================
B1     The slot_freq pins carry their own 250 ps budget. The partition's
       sign-off run passes sdc, slack and clocks at +53.4 ps of setup at SS,
       and flat timing of both levels reads +36.6 ps at SS.
B2     The swap takes the rule from the mapped netlist and keeps 1,751 plain
       flops per partition. The scan flush passes on all nine chains of the
       routed netlists with each stage's inversion from the netlist.
B3     At the top no flop qualifies, since the 28 that share a leader's
       clock net are synchronizer stages, which stay off the chains.
B4     On N08 the clk_dsp chains held 1,320 to 1,355 flops in the
       partitions and 1,672 and 1,590 at the top, 21.1% apart, over the 20%
       of the plan, because the top's reorder moved its cut past the DAC
       registers' runs. With the cut on the nearer side, N09 holds 1,612 and
       1,650 at the top, 20.0% apart, and the scan flush checks the balance
       on the routed netlists.
B5     The cells entering placement are 9,192 um2 with the spares, under the
       9,394 um2 bound (floorplan check on N08 and N09).
=====  =========================================================================
