.. ============================================================================
.. e08_eco1.rst  ECO 1 with its clock leaves on a branch with slack to spare
.. ============================================================================

===================================================
E08 ECO 1 with clock leaves on a branch with slack
===================================================

E07 missed the ECO's goal on released hold by 0.4 ps. Its leaf buffer for
the new clk_dsp sinks was driven from ``clknet_0_clk_dsp_regs``, the first
level below the root of the register tree, so its input and wire delayed
every register of that tree by about 4 ps. The released scan hop from
``u_xbar/port0_sample[15]``, on another branch, to
``u_sequencer/frame_cycle[0]`` fell from +8.3 ps to +4.6 ps at FF. The
ECO's own timer did not show it, because it runs on estimated wires and
read the hop with more slack than extraction gives.

1. Cause and fix
================

Any load on a clock net delays every register below it. The fix chooses
the net by the released timing of those registers, and not by distance
alone. ``flow/eco1/clock_slack.tcl`` now times the released database with
its own SPEF, one session per corner and mode, and writes for each
register, clock gate and macro its worst hold slack and the worst setup
slack of the paths that it launches. ``flow/eco1/eco.tcl`` places each new
leaf buffer beside the nearest released leaf buffer whose parent net feeds
only registers with at least 15 ps of hold and 215 ps of setup, and of the
same cell, instead of at the mean of the sinks. The session's lines on the
choice are:

::

  clock clk_dsp: clkbuf_leaf_8_clk_dsp on clknet_1_0__leaf_clk_dsp passed over, 2.7 um away, released hold 6.92 ps, setup 318.44 ps
  clock clk_dsp: u_xbar/delaybuf_20_clk_dsp on u_xbar/delaynet_19_clk_dsp passed over, 5.2 um away, released hold 14.53 ps, setup 468.99 ps
  clock clk_dsp: clkbuf_2_3_0_clk_dsp_regs on clknet_0_clk_dsp_regs passed over, 5.7 um away, released hold 8.13 ps, setup 210.48 ps
  ...
  clock 4 sinks of clk_dsp on eco1_clkbuf_clk_dsp, beside clksram_u_band_fifo_6 on clknet_leaf_7_clk_dsp, 10.2 um from the sinks, released hold 17.17 ps, setup 287.58 ps
  clock 4 sinks of pclk on eco1_clkbuf_pclk, beside clkbuf_leaf_0_pclk on delaynet_4_pclk, 6.4 um from the sinks, released hold 15.85 ps, setup 775.47 ps

The four slack sessions take 20 s side by side. Global routing of E08
reported 18 branch buffers, 53 repair cells and 1 hold cell at global
route (E07: 40 and 31), 959 nets without wires, and no overflow. Detailed
routing took 25 minutes on 8 threads and ended with no violation.

2. E08 against T14 and E07
==========================

The ECO figures are from the sign-off run of the ECO configuration with
``RECORD=1`` (``e08_signoff_weyburn_rcx_eco1.txt``), and the flat figures
from ``scripts/flat_timing.sh`` on the routed netlists and SPEFs of each
top and P07, in the same ``scripts/signoff_eco1.sh`` run.

====================================  ==============  ==============  ==============
Figure                                T14             E07             E08
====================================  ==============  ==============  ==============
cells added, removed, moved           n/a             524, 304, 0     507, 304, 0
cells resized                         n/a             0               0
nets rerouted                         n/a             1,635           1,605
top setup at SS (ps)                  +192.1          +191.4          +191.5
top hold at FF (ps)                   +5.2            +4.6            +6.5
flat setup at SS (ps)                 +180.1          +180.1          +180.1
flat hold at SS and FF (ps)           +32.3, +6.9     +31.8, +4.6     +32.2, +6.5
latest register at SS and FF (ps)     259.1, 181.0    259.1, 181.0    259.1, 181.0
skew at SS and FF (ps)                60.3, 48.8      59.4, 48.3      59.0, 48.1
clock slew at TT (ps)                 n/a             58.1            58.0
router and DRC violations             0, 0            0, 0            0, 0
IR drop, worst rail                   0.86%           0.86%           0.86%
top clk_dsp chains (flops)            1,622, 1,623    1,623, 1,639    1,623, 1,639
pclk chain (flops)                    409             427             427
====================================  ==============  ==============  ==============

Every check of the sign-off run passed but goals, whose only failing item
asked for the pending row on hold_slack_ns to be removed, because nothing
failed under it any more. With the row removed, ``signoff run --release``
was run on the same database (``release_1_1.txt``).

The top's hold is now set by a path of release 1.0. The flat worst hold at
FF is the released path from ``u_band_fifo_5/band_sample[13]`` to
``u_xbar/band_held[93]`` at +6.5 ps, 0.5 ps below T14's +7.0 ps on the same
path, which was T14's second worst. Neither flop is below the loaded net.
Detailed routing of the ECO rerouted some released clock wires near the
patch (``u_xbar/strip_clock`` and ``u_band_fifo_5/sample_clock``, among
others, are longer), and the capture clock now arrives 0.5 ps later. Keeping released wires in place
would need the changed nets routed alone in a scratch session and spliced
into the database, which was not tried. The loss is within the ECO's goal
and hold is met at every corner.

3. Reproduced in a clone
========================

In the clone of run C05, whose release 1.0 databases come from its own
clean ``make layout`` and equal T14 and P07 byte for byte, ``make eco`` at
commit bfdab10 gave E08's ``6_final.odb`` and ``6_final.v`` byte for byte.
Its SPEF, GDS and synthesized netlist differ only in the date, the GDS time
stamp and the source paths. ``make eco_handoff eco_check_views`` and
``scripts/signoff_eco1.sh`` then ran there at ab90294, which adds only
records, and compared with E08's record: SIGNOFF PASS of the ECO
configuration (31 passed, lock not applicable without the locked files
beside the clone), and every own check passed with E08's figures
(``c06_eco_signoff.txt``).
