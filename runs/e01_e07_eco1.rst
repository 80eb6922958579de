.. ============================================================================
.. e01_e07_eco1.rst  ECO 1 on the routed top of release 1.0
.. ============================================================================

=====================================
E01 to E07 ECO 1 on the routed top
=====================================

ECO 1 adds the register FRAME (Weyburn-RCX ECO 1 Notes) to the routed top
of release 1.0, T14 as ``make layout`` writes it. Every run started from
that database and the partition P07, resynthesized the patch of its commit
in 41 s, and took 25 to 35 minutes on 8 threads, most of it in detailed
routing. Changes were judged at the incremental global route first
(``make eco_grt``), where eight trials settled the steps below before the
first detailed route.

1. Global route trials
======================

The first trial copied 434 cells and failed setup by 461 ps and hold by
199 ps at global route. The mode SDC had been read before the new cells
existed, so the crossing bounds found no frame_hold and frame_value
registers, and the port budgets were taken with ideal clocks. The SDC is
now read once the cells exist and the tree is propagated. Setup then came
to +622 ps on new paths, and the worst new hold was +5.5 ps.

The new cells first gathered at the east edge and at the scan_en input,
because the reset and scan enable trees pulled them there. Port signals and
nets with buffered copies no longer count when a new cell is placed, and
each new input is moved to the nearest buffered copy of its signal once
the cells have places (245 inputs). The largest move in legalization fell
to 11.1 um.

Hold on the frame_hold D pins stayed at +8 to +14 ps after repair, because
they hung on the released counter nets, which repair may not touch. Each
new endpoint on a released net now gets a buffer of its own on that branch
(18), and repair then reaches 15 ps there.

Rewriting the read decode so that FRAME is ORed in after the release 1.0
decode did not shorten the patch: synthesis restructures the whole read
decode of u_regs either way (433 cells against 434). The RTL keeps that
form, which reads as the change it is.

2. Routed runs
==============

E01 routed to zero violations, but its session stopped while writing,
because its script had been edited during the run and OpenROAD reads a
script as it goes. The global route is since written as ``eco1_grt.odb``
and detailed routing runs in a session of its own.

E02's database was removed by a later make target while its own checks
ran, and E03 rebuilt it. The two gave the same database (the same removed
cells and equal hand-off views). E03's whole sign-off run failed two
checks:

::

  FAIL  clocks       14 of 16 items passed
        fail slew/func/TT: 64.114 ps (at most 60), u_dsp_reset_sync/u_sync_stage1/CLK; 7 of 3745 pins over
  FAIL  goals        6 of 9 items passed
        fail setup_slack_ns: 0.19147 (at least 0.192)
        fail hold_slack_ns: 0.004274 (at least 0.0052)

The new clk_dsp sinks hung on the released leaf net nearest to them, whose
wire they lengthened. Its flops slowed to 64.1 ps edges, and a released
scan hop on the same leaf (``u_xbar/port0_sample[15]`` to
``u_sequencer/frame_cycle[0]``) fell from +8.3 ps to +4.3 ps of flat hold
at FF. E04 chose among the leaves within 40 um the one with the most hold slack,
and was stopped during detailed routing in favour of E05's fix: the new sinks of each clock
get a leaf buffer of their own, of the same cell as the nearest released
leaf buffer and driven from the same net, so the tree keeps its depth and
the released leaf nets keep their loads.

E05, with that buffer, passed the clock slew check and restored the
released scan hop (flat hold at SS +32.3 ps again on a released path), but
missed hold on a new scan hop at FF:

::

  FAIL  slack        43 of 45 items passed
        fail hold/func/FF: -0.003587 ns (at least 0), u_regs/frame_request$_SDFF_PN0_/QN to u_regs/frame_value[12]$_SDFF_PN0_/SI

The ungated frame_request on its new leaf buffer launches 33 ps before the
gated frame_value flops capture, and the ECO's session had read that hop
at about +17 ps. E06 repaired new paths to twice the flow's margin (30 ps)
and missed the same hop by 3.4 ps. A fresh session of E06's global-route
database read the hop at -3.4 ps from the same estimated wires, so the
fault was the ECO session's own timer: it had read the mode SDC before the
new leaf buffers and gates were hung on the tree and kept the old clock
network. A post-route stage that gave the hop a hold buffer on extracted
wires (-0.5 ps there) stopped in detailed routing on a connectivity break
of the released net ``apb_paddr[6]`` and was dropped. The SDC is now read
after every edit, and repair at the global route puts a hold buffer on the
hop (a fresh session reads +41 ps).

E07 is the ECO of commit 8a4073e. Its figures are given below against T14
and E03.

3. E07 against T14
==================

The ECO figures are from the frozen table and the goals of signoff's run
of the ECO configuration in C05, whose ECO database equals E07's byte for
byte, and the own checks on E07. Flat timing is ``scripts/flat_timing.sh``
in mode func on the routed netlists and SPEFs of each top and P07.

====================================  ==============  ==============  ==============
Figure                                T14             E03             E07
====================================  ==============  ==============  ==============
cells added, removed, moved           n/a             460, 304, 0     524, 304, 0
nets rerouted                         n/a             1,572           1,635
top setup at SS (ps)                  +192.1          +191.5          +191.4
top hold at FF (ps)                   +5.2            +4.3            +4.6
clock slew check at TT                pass            64.1 ps, fail   pass
flat setup at SS (ps)                 +180.1          +180.1          +180.1
flat hold at SS and FF (ps)           +32.3, +6.9     +29.4, +4.3     +31.8, +4.6
latest register at SS and FF (ps)     259.1, 181.0    264.4, 181.0    259.1, 181.0
skew at SS and FF (ps)                60.3, 48.8      64.1, 47.9      59.4, 48.3
top clk_dsp chains (flops)            1,622, 1,623    1,623, 1,639    1,623, 1,639
pclk chain (flops)                    409             n/a             427
flops behind gates                    99.3%           99.3%           99.3%
SLVT share, top and all               22.4%, 23.7%    21.7%, 23.6%    21.7%, 23.5%
idle and partial power ratio          4.4%, 47.5%     n/a             4.5%, 47.6%
====================================  ==============  ==============  ==============

E07's worst hold is still the released scan hop of E03, from
``u_xbar/port0_sample[15]`` to ``u_sequencer/frame_cycle[0]``, at +4.6 ps
against +8.3 ps in T14. The new leaf buffer for the clk_dsp sinks is the
sixth load of ``clknet_0_clk_dsp_regs``, and the leaf of frame_cycle[0]
behind it now sees its edge 4 ps later (169.0 ps against 165.0 ps at FF)
while the launching flop does not. That misses the ECO's own goal of
+5.0 ps, and the item stands in ``signoff/pending``. Its fix is a new leaf
that no released hold path shares, which needs another ECO run and was not
made.
