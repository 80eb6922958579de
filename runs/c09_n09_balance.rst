.. ============================================================================
.. c09_n09_balance.rst  Balanced top chains, clean-clone build C09
.. ============================================================================

==================================================
C09 and N09 Balanced top chains from a clean clone
==================================================

1. Cause and fix
================

On N08 the clk_dsp chains held 1,320 to 1,355 flops in the partitions and
1,672 and 1,590 at the top, so the shortest lay 21.1% below the longest,
over the 20% of the plan. Both top chains held 1,631 flops after placement.
The reorder after the tree cuts the clk_dsp runs of the top into two chains
of equal flop count, but never beside a run of the DAC registers, which lie
east of the partitions' west edge, so that no chain end is wired from there
to the scan pins on the south edge. On N08 the cut fell beside those runs
and moved forward past all of them, 41 flops, while the legal cut on the
other side of them lay closer.

The reorder (``flow/common/scan_reorder.tcl``) now tries both sides and
takes the cut nearer the target. A cut that is already legal stays where it
was, so the partition's chains are unchanged. The tree stage of N09 logged:

::

  scan reorder: clk_dsp 3262 flops in 3262 runs on 324 leaves, 2 beyond the partitions, chains of 1612/1650 flops
  scan reorder: pclk 427 flops in 427 runs on 66 leaves, 0 beyond the partitions, chains of 427 flops

The 20% rule is now held by the scan flush on the routed netlists over the
chains of each clock (``scripts/scan_flush.sh``). Its self-test writes the
traced chain list again with the longest chain of a clock one third longer,
and the balance check must fail on it. It did, on N09's chains
(``n09_scan_flush_selftest.txt``):

::

  FAIL balance clk_dsp chains 1320 (chain 0) to 2200 (chain 7) flops, shortest 40.0% below the longest, limit 20%

On N09 the flush reads:

::

  6 clk_dsp    1612      0      0     1753  PASS
  7 clk_dsp    1650      0      0     1715  PASS
  8 pclk        427      0      1     2938  PASS
  PASS balance clk_dsp chains 1320 (chain 0) to 1650 (chain 7) flops, shortest 20.0% below the longest, limit 20%

1,650 is the longest chain that meets the rule against the partitions'
1,320, so the balance is met with no margin.

2. The runs
===========

C09 is ``RECORD=1 make signoff`` in a clean clone of 06a47a1 on 8 threads.
Its layout stage rebuilt both levels from the RTL in 3 h 40 min, beside a
CI run on the other 7 cores. The partition came out byte for byte as N07
(``6_final.odb`` compared equal, and its picture is unchanged). The top is
new from the tree stage on and is run N09. Its routing ECO again put one
buffer at ``scan_in[7]``, and the router went from 311 violations to 304,
304 and 0.

The clone's ``make signoff`` was stopped at its first sign-off step, so that
the sign-off steps could run side by side instead of one after another. They
ran in the working checkout on copies of C09's databases:

- ``signoff run signoff/rcx_port.toml --release`` on the partition
  (``c09_release_rcx_port.txt``), which compared every figure with N07's
  record and passed. Its folder was copied to ``build/signoff/rcx_port``,
  where the top's ``levels`` check reads the partition's run.
- ``make handoff`` and ``make views``, committed at 7282b75, because the
  top's Liberty views and SDC changed with the new chains.
- ``signoff run signoff/weyburn_rcx.toml --record`` on N09
  (``n09_signoff_weyburn_rcx.txt``), then the top's ``--release`` run, which
  passed with 31 items and every figure equal to the record
  (``n09_release_weyburn_rcx.txt``).
- The own checks of ``scripts/signoff_all.sh``, each with the script and
  arguments that it uses there.

3. Figures
==========

The top's sign-off run on N09 ended in SIGNOFF PASS with 30 items. The
table gives N08 and N09 side by side. Flat figures are from
``scripts/flat_timing.sh`` on both levels, the others from the top's
sign-off runs.

=====================================  ===========  ===========
Figure                                 N08          N09
=====================================  ===========  ===========
Sign-off setup slack, top              +36.6 ps     +28.9 ps
Sign-off hold slack, top               +11.2 ps     +10.1 ps
Cell area, top                         2,477.2 um2  2,477.2 um2
Power, top's workload                  64.21 mW     64.21 mW
Top chains 6 and 7, flops              1,672/1,590  1,612/1,650
clk_dsp chain balance                  21.1%        20.0%
Flat setup, func, SS                   +36.6 ps     +28.9 ps
Flat hold, SS and FF                   +28.2/+11.1  +33.5/+10.1
Insertion, SS and FF                   262.7/182.6  262.7/182.3
Skew, SS and FF                        61.2/47.3    62.3/48.2
View check, largest at SS and FF       2.9/2.3 ps   2.6/2.4 ps
=====================================  ===========  ===========

The flat setup path of N09 runs from ``u_sequencer/fresh`` to the clock gate
of ``u_band_fifo_0``'s entry register, at the top. It lost 7.7 ps against
N08 with the new routing of the top; the cause was not examined. The hold shift of
``scripts/hold_shift.sh`` was not measured on N09.
