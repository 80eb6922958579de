.. ============================================================================
.. verification.rst  Testbench checks, reset cover and results
.. ============================================================================

========================
Weyburn-RCX Verification
========================

1. Testbench
============

The top-level testbench ``tb_weyburn_rcx`` drives the ports of weyburn_rcx
from the case files in ``tests/cases`` and compares both DAC ports in every
cycle with the samples that the reference model predicts. Where a check needs
timing finer than a clk_dsp cycle, or a reference recorded in the same run, a
case adds sequences of the bench's own after its case file. The bench reads
and drives the ports only, so the same runs serve on the netlists.

Besides the sample comparison, the checks below hold in every cycle of every
run.

=====================  ========================================================
Check                  Rule
=====================  ========================================================
rcx_stream_monitor     ``s_axis_tready`` is low and no word is transferred
                       while ``rst_dsp_n`` is low. ``fifo_below_half`` is all
                       high from the fourth cycle after ``rst_dsp_n`` falls.
                       ``s_axis_tready`` is high within 8 cycles of release.
rcx_dac_monitor        ``dacN_valid``, ``dacN_i`` and ``dacN_q`` are zero from
                       the fourth cycle after ``rst_dsp_n`` falls, and the
                       samples are zero while ``dacN_valid`` is low.
rcx_apb_monitor        ``apb_pready`` is low while ``presetn`` is low, and an
                       access waits at most 5 pclk edges after release.
                       No write to the staged set or to COMMIT is accepted
                       while a commit is pending, and PENDING reads 1 only
                       then.
overflow_check         The words accepted for a band since the last reset or
                       flush, less one word per 64 cycles since the first
                       ``play_start``, never exceed 260 (258 in the band and
                       2 in the skid buffer).
flag_check             ``fifo_below_half`` agrees with the words accepted
                       before the first ``play_start``.
=====================  ========================================================

A commit counts as pending in the APB monitor from the write with GO that
completes without ``apb_pslverr`` until a read shows PENDING clear, until
``presetn``, or until a ``rst_dsp_n`` of at least its minimum length ends, by
which time the specification has it cancelled. The overflow bound is a lower
bound on what the block holds, because a band plays at most one word per
64 cycles and a late word that is discarded replaces a word slot that was
counted as played. Words accepted while a FLUSH commit is outstanding are not
counted, since the flush may drop them.

2. Runs
=======

Every result in this document comes from one of the runs below.

=====  ====================================================================
Run    Content
=====  ====================================================================
V1     ``signoff run signoff/weyburn_rcx.toml --only lock,design,bench``
       on the checkout, out folder ``build/verif/final``. Eleven bench
       runs, each ending in BENCH PASS, and SIGNOFF PARTIAL with lock,
       design and bench passed.
V2     The same command with coverage and mutants added, as CI runs it,
       on a copy of the checkout whose bench list also holds
       ``+test=reset_edges +ignore_flags``, out folder
       ``build/verif/listed_ci``. Twelve bench runs, each ending in
       BENCH PASS, coverage of all 1,011 lines and 266 branches, and 29 of
       30 mutants and 19 of 20 in control logic caught.
V3     The bench of V1, built alike, on reset_edges from random starts
       of the RTL (``+verilator+rand+reset+2`` with seeds 1 to 8) and
       from all ones (``+verilator+rand+reset+1`` with seeds 1 and 2).
V4     Copies of the checkout with one fault each, section 7.
V5     A copy of the bench with a probe on the commit handshake inside the
       design, run on r7_commit_resets with the sweep before and after
       the change of section 4.
V6     The whole ``signoff run`` of both routed levels in run C03, a clean
       ``make signoff`` of commit cceb662 that rebuilt P07 (rcx_port) and
       T14 (weyburn_rcx), with the twelve bench cases and the aligned
       trials: gatesim 24 of 24 items from random and all-ones starts at
       the top, crossings 6 of 6, exceptions 3 of 3, and SIGNOFF PASS at
       both levels, also with ``--release``. With it, the project's flat
       timing, scan flush, floorplan and four-state scripts on the same
       databases (the floorplan script with the chain search of dfcc7da).
V7     The probe of V5 on the bench with the aligned trials of section 4,
       run on r7_commit_resets.
V8     ``signoff run --only lock,design,bench,coverage,mutants`` on the
       checkout with the aligned trials, out folders
       ``build/verif/v8_top`` (weyburn_rcx) and
       ``build/verif/v8_port`` (rcx_port), with ``-j 2`` each.
V9     The mutant builds of the sign-off draw, rebuilt with a copy of the
       bench that prints internal signals, each case run with and without
       the mutant of section 7 that it concerns.
V10    ``signoff run signoff/weyburn_rcx_eco1.toml --only
       lock,design,bench,coverage,mutants -j 5`` on the patched copy that
       ``make eco_src`` writes (release 1.1), as CI runs it. Twelve bench
       runs, each ending in BENCH PASS, coverage of all 1,032 lines and 273
       branches, 30 of 30 mutants (one replaced as equivalent) and 19 of 20
       in control logic caught.
V11    Copies of the release 1.1 bench with one fault each, section 9.
V12    ``signoff run signoff/rcx_port.toml --only
       lock,design,bench,coverage,mutants -j 4`` on release 2.0 with the
       case r6_busy_drain, out folder ``build/mut_port_r6``, and the same
       command without that case, out folder ``build/mut_port``.
V13    ``signoff run signoff/weyburn_rcx.toml --only
       lock,design,bench,coverage,mutants -j 3`` on release 2.0, out
       folder ``build/mut_top``.
V14    A copy of release 2.0 in which the condition that loads ``busy`` in
       ``rtl/rcx_port.sv`` is held at 0, run with ``signoff run
       signoff/rcx_port.toml --only design,bench -j 2``.
=====  ====================================================================

r7_commit_resets now runs about 1.55 million clk_dsp cycles, against
0.44 million before the sweep of section 4 was extended, and took 11.6 s of
the 13.4 s of simulation at weyburn_rcx in V8 (12.3 s of 13.7 s in V1,
before the aligned trials). reset_edges runs about 14,600 cycles, of
which 7,022 come from its case file.

3. Resets
=========

The reset behaviour follows the Weyburn-RCX Replay Crossbar Datasheet,
section 11.3, and the Weyburn-RCX Interface, sections 3, 4.2 and 4.5. The
minimum lengths are 4 pclk plus 8 clk_dsp cycles for ``rst_dsp_n`` and
6 pclk cycles for ``presetn``. The case file of reset_edges gives them as 51
and 64 clk_dsp cycles (47.99 ns and 60.22 ns), and the bench's own sequences
hold the resets for exactly 47.53 ns and 60 ns.

Each reset requirement and the case that shows it are listed below.

=====================================  ========================================  ======
Requirement                            Shown by                                  Result
=====================================  ========================================  ======
Each reset alone in mid-traffic        r8_resets. Its case file asserts          V1
                                       ``presetn`` alone for 96 cycles in        pass
                                       playback (outputs unchanged, staged set
                                       back to reset values), ``rst_dsp_n``
                                       alone for 64 cycles between two stream
                                       words (outputs and status reset, kept
                                       staged set played again), and both for
                                       128 cycles. Its own sequence applies
                                       each reset at its minimum length 200 ps
                                       before an edge that would complete an
                                       APB read or take a stream word, and
                                       compares the playback with a reference.
                                       reset_edges repeats each reset alone in
                                       playback at its minimum length.
APB access in the first pclk cycle     reset_edges. A write whose setup meets    V1, V2
after ``presetn``                      the first pclk edge after release, and    pass
                                       one that starts after it, at five
                                       release phases, a write held over
                                       ``presetn``, and a commit as the first
                                       access. Each waits, completes without
                                       ``apb_pslverr`` and takes effect.
APB access in the first pclk cycle     r7_commit_resets and r8_resets. A         V1
after ``rst_dsp_n``                    commit is refused while DSP_RESET reads   pass
                                       1 and applies otherwise.
Stream word in the first clk_dsp       reset_edges. Words offered from inside    V1, V2
cycle after ``rst_dsp_n``              the reset are held over its end, after    pass
                                       power-up, ``rst_dsp_n`` alone and both
                                       resets, and at three release phases.
                                       They are taken once ``s_axis_tready``
                                       rises and played sample for sample.
``play_start`` in the first cycle      reset_edges. After ``rst_dsp_n`` it is    V1, V2
after each reset                       ignored (ARM clear, RUNNING 0, no valid   pass
                                       sample). After ``presetn`` alone, armed
                                       and stopped, it starts playback with the
                                       first sample at L = 60.
Minimum length, together, from a       reset_edges from power-up, both resets    V3
random start                           asserted together and each released       pass
                                       at its own minimum, from 8 random and
                                       2 all-ones starts of the RTL.
Minimum length, alone                  reset_edges in playback, and every trial  V1, V2
                                       of r7_commit_resets and r8_resets.        pass
Minimum length in each cycle of the    r7_commit_resets, section 4.              V1
commit handshake                                                                 pass
No transfer while the logic behind     rcx_stream_monitor and rcx_apb_monitor    V1, V2
the port is in reset                   in every run, and the first-cycle         pass
                                       accesses above, which show that a
                                       transfer taken as the reset pipeline
                                       releases is not lost.
=====================================  ========================================  ======

4. Commit handshake sweep
=========================

A commit passes through the phases of the Weyburn-RCX Interface,
section 4.2. Each trial of the sweep in r7_commit_resets writes COMMIT with
GO and asserts ``rst_dsp_n``, ``presetn`` or both at their minimum lengths
at a set offset from 1 ns after the edge that completes the write. It checks
that APB does not hang, that the staged set is kept or reset as the reset
demands, and that the next playback is exactly one of the configurations
that the outcome table allows and never a mix.

The offsets are listed below. In a trial with frame shift n, the clean start
before the commit releases ``rst_dsp_n`` n clk_dsp cycles late, which moves
the frame count against pclk and so the wait for the boundary.

=====================  ==========================================  ===========
Resets                 Offsets in ns                               Frame shift
=====================  ==========================================  ===========
``rst_dsp_n``, both    -19.5 to 90 in steps of 0.83, then to 130   0
                       in steps of 2.9
``rst_dsp_n``, both    -19.5 to 90 in steps of 0.83                5
``presetn``            -19.5 to -2.1 in steps of 2.9, 0 to 40 in   0
                       steps of 0.83, then to 130 in steps of 2.9
all three              0.42 to 60 in steps of 0.83                 5
=====================  ==========================================  ===========

A negative offset falls in the write itself. ``presetn`` then holds the
write over the reset, and it completes afterwards as a new commit of the
reset staged set. The probe of run V5 counted, for each phase, the cycles
from the start of the phase in which a reset was asserted. Phase 1 is the
write. Phase 3 starts in the cycle in which the capture condition holds,
and phase 4 in the cycle in which the commit applies. Phases 2 to 5 are
counted in clk_dsp cycles for a reset that reaches clk_dsp and in whole pclk
periods for ``presetn`` alone. The longest phases seen were 2, 20, 35 and
30 clk_dsp cycles.

The sweep leaves three cycles unhit, because each needs one alignment of the
frame count and pclk that no step meets. For ``rst_dsp_n`` alone these are
the last cycle of the longest wait for the boundary (phase 3, cycle 19) and
the last cycle of the longest acknowledge phase (phase 4, cycle 34). For
``presetn`` alone it is the fourth pclk period of phase 4, which only an
acknowledge phase longer than 30 ns has. The Design Verification lecture
notes, section What is the Fundamental Problem with Simulation?, point out
that a transition from one specific state is not reached unless a test
steers to it, so three aligned trials follow the sweep.

An aligned trial starts the COMMIT write at the first pclk edge from which
the write completes between 0.15 and 0.45 of a clk_dsp cycle before a
clk_dsp edge E, where E lies a set number of edges (the position), modulo
16, after the ``rst_dsp_n`` release. The frame count runs from that release,
so the position fixes the wait for the boundary and the fraction fixes the
acknowledge crossing. The reset then falls a set time after a later edge.
The trials are listed below.

=====================  ========  =====================  ======================
Reset                  Position  Reset asserted         Cycle hit
=====================  ========  =====================  ======================
``rst_dsp_n``          15        0.47 ns after E + 20   phase 3, cycle 19
``rst_dsp_n``          10        0.47 ns after E + 44   phase 4, cycle 34
``presetn``            10        31.4 ns after E + 10   phase 4, pclk period 4
=====================  ========  =====================  ======================

The positions come from the probe. At position 15 the shadow is held one
cycle after a boundary, so the wait takes 20 cycles and the commit applies
at E + 21. At position 10 the acknowledge phase runs from E + 10 for
35 cycles (32.9 ns). The three trials add about 9,000 cycles to the run.

The cycles hit by the earlier sweep, by the sweep of the table above, and by
the sweep with the aligned trials are listed below.

===================  ======  =======  ===========  ============
Reset                Cycles  Earlier  Sweep (V5)   Aligned (V7)
===================  ======  =======  ===========  ============
``rst_dsp_n`` alone  87      49       85           87
both                 87      51       87           87
``presetn`` alone    10      8        9            10
===================  ======  =======  ===========  ============

Every trial of the sweep and the aligned trials ends in BENCH PASS in V7
and V8.

5. Assertions
=============

The Design Verification lecture notes, section Assertions, name FIFO
no-overflow and one-hot selects as the usual assertions. They are listed
below with where they stand.

=====================  ===================  =====================================  ======
Assertion              Place                Fires on                               Result
=====================  ===================  =====================================  ======
no_overflow            rcx_band_fifo (RTL)  write at 256 words, fault never_full   V1
                                                                                   pass
buffer_room            rcx_band_fifo (RTL)  store into a full read buffer, fault   V1
                                            buffer_over                            pass
skid_no_overrun        rcx_stream_in (RTL)  push into a full skid buffer, fault    V1
                                            skid_overrun                           pass
onehot_select          rcx_xbar (RTL)       two bits in a slot's band select,      V1
                                            fault two_hot                          pass
overflow_check         testbench            261 words held for band 0, fault       V1
                                            never_full                             pass
=====================  ===================  =====================================  ======

The RTL assertions run in every bench run at RTL, and a failure stops the
run. The FIFO bound stands in the testbench as well, on the ports. The
one-hot select stands only in the RTL, because the select is not visible at
the ports and the bench may not reach inside the design. Its effect is
covered at the ports by the sample comparison, which fault two_hot also
fails.

6. Timing exceptions
====================

No SDC of either level has a multicycle path, or a false path or maximum
delay inside one clock, and those of rcx_port have no exception at all.
Every exception of the top runs between pclk and clk_dsp or from an
asynchronous reset pin, and each is listed below with its reason and what
shows that it holds.

===  ==================================  ==========================  ================================
No.  Exception (modes)                   Reason                      Proof or assertion
===  ==================================  ==========================  ================================
1    ``set_max_delay 941`` from          asynchronous assertion      reset crossings in the sign-off
     ``rst_dsp_n`` and ``presetn``       into rcx_reset_sync and     configuration (signoff
     (func)                              the ready gating, release   crossings, not run here). In
                                         synchronized                the bench, resets at phases
                                                                     finer than a cycle, with the
                                                                     stream and APB monitors
2    ``set_false_path -hold`` from the   as 1                        as 1
     same pins (func)
3    ``set_max_delay 941`` from pclk     commit request into its     synchronizer crossing (signoff
     registers to clk_dsp first stages   two-stage synchronizer      crossings, V6 pass). In
     (func, shift)                                                   the bench, section 4
4    ``set_false_path -hold`` on the     as 3                        as 3
     same paths (func, shift)
5    ``set_max_delay 941`` from          acknowledge and status      synchronizer crossings (V6
     clk_dsp registers to pclk first     bits, one synchronizer      pass). In the bench, STATUS
     stages (func, shift)                each                        reads checked against the
                                                                     model's lag
6    ``set_false_path -hold`` on the     as 5                        as 5
     same paths (func, shift)
7    ``set_max_delay 941`` from the      staged set held while the   qualified crossing (V6 pass),
     staged registers to the shadow      request is up, captured     which does not judge
     registers (func, shift)             two or more edges after     stability. In the bench,
                                         the request reaches its     rcx_apb_monitor (no staged
                                         first stage                 write while pending) and the
                                                                     ``presetn`` trials of section 4
8    ``set_false_path -hold`` on the     as 7                        as 7
     same paths (func, shift)
===  ==================================  ==========================  ================================

The staged set is not held while ``presetn`` returns it to reset values,
which can happen while the request is up. The four steady cycles that the
shadow waits before it applies cover that case, and the ``presetn`` trials of
section 4 show that no mix of old and reset fields is ever played.

7. Checks seen to fail
======================

Each new or tightened check was run once on a copy of the checkout with one
fault, as listed below. Run V4 holds these runs.

======================  ==========================================  ==========================================
Fault                   Edit in the copy                            Check that failed
======================  ==========================================  ==========================================
dac_late                DAC port 0 register cleared two cycles      rcx_dac_monitor and the 4-cycle windows
                        late                                        of reset_edges, also r8_resets. The
                                                                    bench before this change passed it.
flags_late              flag register cleared two cycles late       rcx_stream_monitor in
                                                                    fifo_full_underflow
staged_while_pending    staged writes accepted while pending        rcx_apb_monitor in r7_commit_resets
pending_in_dsp_reset    STATUS.PENDING reads 1 during a clk_dsp     rcx_apb_monitor in r7_commit_resets
                        reset
never_full              band FIFO never full                        overflow_check and no_overflow in
                                                                    fifo_full_underflow
two_hot                 a second bit in each band select            onehot_select and the sample
                                                                    comparison in collisions
pready_early            ``apb_pready`` rises with the               first-access checks of reset_edges
                        synchronizer, before the reset pipeline     (write lost), also r7 and r8
tready_early            ``s_axis_tready`` rises before the reset    reset_edges, its case file and the held
                        pipeline releases                           words of its own sequence
arm_kept                ARM survives ``rst_dsp_n``                  STATUS reads of reset_edges
no_reset_before_play    the bench's own ``rst_dsp_n`` left out      ``play_start`` and held-word checks of
                                                                    reset_edges
wrong_expected          one expected sample of reset_edges          the sample comparison of reset_edges
                        changed
======================  ==========================================  ==========================================

In V8 the benches catch 29 of 30 mutants and 19 of 20 in control logic at
weyburn_rcx, and 28 of 30 and 18 of 20 at rcx_port, the same counts as
before the aligned trials of section 4. The six mutants that survive every
bench run were each traced through the RTL to the ports of weyburn_rcx.
None changes a port in a way that the specification forbids, so each stays
listed here rather than being met by a test outside the specification. They
are listed below with their effect.

===========  ===  ==================================  ==========================================
Level        No.  Mutant                              Effect at the ports
===========  ===  ==================================  ==========================================
weyburn_rcx  16   the gate of NCO_FREQ(5) clocked by  The register loads in the middle of the
                  inverted pclk                       access phase instead of at its end, and
                                                      clears half a pclk cycle early at
                                                      ``presetn``. APB holds ``apb_pwdata``
                                                      through the access phase, a write that
                                                      ``presetn`` interrupts is undone by the
                                                      reset of the staged set, and the shadow
                                                      captures the staged set within three
                                                      clk_dsp cycles (2.8 ns) of the edge that
                                                      raises the request, before the next
                                                      falling pclk edge. No port changes.
weyburn_rcx  108  reset term left out of the flag     A band at or above half gets its flag
                  gate enable                         set at the fourth clk_dsp edge after
                                                      ``rst_dsp_n`` falls instead of the third,
                                                      once its own FIFO flag has been reset.
                                                      The Datasheet, section 11.3, allows 4
                                                      cycles, and rcx_stream_monitor checks
                                                      exactly that bound (V9,
                                                      fifo_full_underflow, band 0 flag set
                                                      after edge 3 without the mutant and
                                                      after edge 4 with it).
rcx_port     14   bit 9 of the cos factor stuck at 0  Only W(1) (cos 3784) has bits 11 to 9
                  in one Booth negate term of the     set, and its digit there has zero
                  imaginary part                      magnitude. The mutant turns it into a
                                                      negative zero, a row of all ones whose
                                                      negate bit adds one back in the next row,
                                                      so every product is unchanged.
rcx_port     22   a valid frame strobe no longer      The change reaches the logic of ``busy``
                  sets ``busy``                       alone, and the counter behind it still
                                                      loads. ``busy`` of the partition rises
                                                      one cycle late when a valid frame
                                                      follows an idle port, and is unchanged
                                                      otherwise. The top uses ``busy`` only
                                                      ORed with the frame valid bit at the
                                                      partition edge (gate request and flush
                                                      refusal), which the sequencer loads with
                                                      the strobe and holds for the 16 cycles
                                                      of the frame, so it is high in that
                                                      cycle. No port changes (V9,
                                                      r4_r6_port_enable, and V12,
                                                      r6_busy_drain).
rcx_port     104  port gain of a frame loaded in      The gain is taken at the last cycle
                  every cycle but the strobe cycle    before the frame moves on instead of at
                                                      the strobe. The top loads the gain only
                                                      on the edge before a strobe, and the
                                                      partition inputs hold for the whole
                                                      frame, so both samples are equal.
rcx_port     105  ``out_valid`` of slot 1 kept over   A stale valid and sample of slot 1 pass
                  ``rst_dsp_n``                       into the channel input until step 6 of
                                                      the next frame reloads them, and keep the
                                                      slot clock running. They reach only
                                                      frames that are not valid, the IFFT works
                                                      on whole blocks aligned to the strobe,
                                                      and the first valid frame after a reset
                                                      restarts the filter history. No DAC
                                                      sample changes.
===========  ===  ==================================  ==========================================

8. Design review findings
=========================

The findings R1 to R17 of the Weyburn-RCX Design Review are listed below
with the case or run that shows each, and the result of the runs of
section 2. The findings R18 to R20 concern the layout, and the design
review gives their results.

=====  ==========================================  ======================================
Id     Shown by                                    Result
=====  ==========================================  ======================================
R1     r1_channels                                 V1 pass
R2     gatesim and the four-state run              V6 pass at both levels, four-state run
                                                   pass. reset_edges from random and
                                                   all-ones RTL starts passes (V3)
R3     r3_restart                                  V1 pass
R4     r4_r6_port_enable                           V1 pass
R5     workload, over two laps of every FIFO       V1 pass
R6     r6_busy_drain (rcx_port),                   V12 pass, r6_busy_drain fails with
       r4_r6_port_enable                           ``busy`` never set (V14)
R7     r7_commit_resets (section 4), reset_edges,  V1 and V2 pass
       rcx_apb_monitor
R8     r8_resets, reset_edges, rcx_stream_monitor  V1 and V2 pass
       and rcx_apb_monitor
R9     flat timing script                          V6 pass, 259.1 ps at SS, skew 60.3 ps
R10    signoff ir at both levels                   V6 pass, 0.46% in the partition and
                                                   0.86% at the top (worst rails)
R11    synthesis and placement of both levels      56.9% after scan (P07), signs off
R12    scan flush script                           V6 pass on all nine chains
R13    floorplan check                             V6 pass at 53.8%, fails on the outline
                                                   of the first full pass
R14    r4_r6_port_enable                           V1 pass
R15    fifo_full_underflow                         V1 pass
R16    flush                                       V1 pass
R17    r7_commit_resets, and STA of the reset      bench V1 pass, STA in V6 pass
       pipeline
=====  ==========================================  ======================================

9. Release 1.1
==============

Release 1.1 adds the register FRAME. Its checks stand in the bench of the
patched copy (``eco/eco1.patch``), which release 1.0 does not run. The bench
keeps its twelve runs and takes 21.0 s in all.

Release 1.1 is checked against the register FRAME of the Weyburn-RCX
Interface, section 2, and the frame handshake of the Weyburn-RCX Replay
Crossbar Datasheet, section 10.2. The testbench keeps its own model of the
frame counter. A count starts at each accepted ``play_start``, with frame 0
in cycle S = 2 after the sampling edge, and at each ``rst_dsp_n``, where it
reads 0 until frame 0 starts within 8 cycles of the release. Every FRAME read
is judged against the clk_dsp edges less than 90 ns before the pclk edge that
ends its setup cycle, or for an access that waited on ``apb_pready``, the
edge at which it rose. The read must return an index that the model held
there, at most 6 frames behind the counter, and never older than the read
before it within one count. It returns 0 while STATUS.DSP_RESET is set in its
setup cycle, taken as from the third pclk edge after ``rst_dsp_n`` falls to
the first edge after it rises. VALID is 0 from ``presetn`` until the first
refresh, is due 90 ns after ``presetn`` rises or after the clk_dsp domain is
out of reset, and never clears without ``presetn``. The case files still
carry the release 1.0 ID, so an ID read in a case file is compared with
0x5243_5802.

The FRAME checks and the runs that hold them are listed below.

=================  ==========================================================
Run                FRAME checks
=================  ==========================================================
r7_commit_resets   ID reads 0x5243_5802. FRAME reads at 0x010 and 0x013
                   without ``apb_pslverr``. Writes to FRAME end with
                   ``apb_pslverr`` and change no register.
idle               Reads of the stopped count from the ``rst_dsp_n``
                   release, and a timed ARM at FRAME + 11 with
                   ``play_start`` held high, which starts playback at the
                   boundary. Reads back to back across the carries into
                   0x0100, 0x0200 and so on to 0x8000.
r1_channels        Timed commits at FRAME + 11 with the three accesses back
                   to back, which switch port 1 on or off. Its first or last
                   valid sample must fall exactly in cycle L + 16F. The read
                   starts at each of the 96 pairs of frame cycle and pclk
                   cycle of the 6-cycle round. With 1 to 3 idle pclk cycles
                   k becomes 12, 13 and 13, at all 16 frame cycles.
r3_restart         Reads across the carry into 0x0100 and a ``play_start``
                   that is ignored while running. 13 restarts with
                   ``play_start`` stepped by 5 clk_dsp cycles over a round,
                   with reads back to back across each. A read whose setup
                   ends 90 ns after a read of RUNNING = 1 must show the
                   restarted count alone.
r8_resets          STATUS and FRAME read in turn while ``rst_dsp_n`` falls
                   at 10 steps across a pclk cycle. First accesses after
                   both resets, ``rst_dsp_n`` alone, ``presetn`` alone, and
                   both with ``presetn`` released first, where VALID must
                   read 0 until the clk_dsp domain leaves reset. A timed
                   commit built from the first VALID read lands at its
                   boundary in each case. ``rst_dsp_n`` 1 to 116 ns after
                   the write with GO of a timed commit clears PENDING, and
                   nothing applies in the next count.
reset_edges        ``rst_dsp_n`` at 64 steps of one clk_dsp cycle over a
                   round, and ``presetn`` and both resets at 24 steps of
                   2.5 ns, each at its minimum length from a round start
                   fixed by a ``presetn`` release, with STATUS and FRAME
                   read in turn throughout.
=================  ==========================================================

The counter's first frame after a ``rst_dsp_n`` release cannot be placed to
the cycle at the ports, so the model allows it anywhere from 1 to 9 cycles
after the release, and the timed starts from a stopped count are judged in
that window. The index wrap from 0xFFFF to 0 takes 65,536 frames (987 us)
and is not run. STATUS.DSP_RESET just after the release is judged from the
synchronizer depth, because reads 20 ns apart cannot bracket it.

Each FRAME check was seen to fail once, in copies of the bench with one
fault each (V11): the old ID, a lag bound of 2 frames, the forced zero
inverted, k - 1 expected in r1_channels, the bench's count not restarted in
r3_restart, its origin moved by 16 cycles, the backwards test inverted,
VALID due after 20 ns, the VALID = 0 rule inverted, the DSP_RESET bound
inverted, the timed start window moved by one frame, and the reset left
out of the commit-cancel trials. Every copy failed with the message of its
own check.

In V10 the benches catch 30 of 30 mutants and 19 of 20 in control logic.
The draw reaches the new logic three times (the frame request, the enable of
the hold register's gate and ``apb_pslverr``), and all three are caught.
The one survivor, number 109, is the reset term of the flag gate enable,
the same mutant as number 108 of release 1.0 (section 7).

10. Release 2.0
===============

The bench and its twelve cases are those of release 1.1. The partition's
sign-off runs the same testbench on eleven of them, without reset_edges, and
on r6_busy_drain, which runs at the partition only, since the top's bench
holds the twelve runs that the sign-off command allows. r6_busy_drain meets
every start with a timed commit due at frame 1 or 2 of the restarted count
that stops playback or disables one port, so that only ``busy`` holds the
port clock open while the earlier frames leave. Each port must give exactly
16 or 32 valid samples from cycle 60 after the sampling edge, and nothing
stale when it is enabled again.

With ``busy`` never set (V14), r6_busy_drain fails at its cycle 1788, where
both ports miss sample 0 of frame 0, and the other eleven runs pass. The
frozen frames then leave 208 cycles (port 0) and 248 cycles (port 1) before
their enables. Mutant 23 of the partition draw is a weaker change, the same
as number 22 of section 7. It holds the load condition at 0 in the logic of
``busy`` alone, so ``busy`` rises one cycle late, and it survives
r6_busy_drain too, for the reason that section 7 gives.

The mutant results are listed below.

===========  ====  ================  ======================  =========================
Level        Run   Draw of 30        Draw of 20 (control)    Survivors
===========  ====  ================  ======================  =========================
rcx_port     V12   28 caught         18 caught               14, 23, 104, 105
weyburn_rcx  V13   30 caught         19 caught               109
===========  ====  ================  ======================  =========================

Each survivor is the change that section 7 traces under the number given
below, with the same text in the mutant list, and none changes a port of
weyburn_rcx in a way that the specification forbids.

===========  ========  ==============  ======================================
Level        Survivor  Section 7       Change
===========  ========  ==============  ======================================
rcx_port     14        rcx_port 14     bit 9 of the cos factor in one Booth
                                       negate term
rcx_port     23        rcx_port 22     load condition of ``busy`` held at 0
                                       in the logic of ``busy`` alone
rcx_port     104       rcx_port 104    port gain loaded in every cycle but
                                       the strobe cycle
rcx_port     105       rcx_port 105    ``out_valid`` of slot 1 kept over
                                       ``rst_dsp_n``
weyburn_rcx  109       weyburn_rcx     reset term of the flag gate enable
                       108
===========  ========  ==============  ======================================

11. Not shown
=============

The items below were not shown by the runs of this document.

* For release 1.1, the wrap of FRAME from 0xFFFF to 0 and a timed commit
  across it (65,536 frames, 987 us), and a timed commit at FRAME + 10,
  which the specification says can miss.

* A reset alone at its minimum length from a random start. The bench asserts
  both resets at power-up, and while one domain still holds random state the
  specification defines no outcome for the other.
* The five surviving mutants of section 10, which change no port of
  weyburn_rcx or stay within the bounds of the specification.
* A one-hot check of the band selects at the ports, section 5.
