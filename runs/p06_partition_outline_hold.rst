.. ============================================================================
.. p06_partition_outline_hold.rst  rcx_port on the 54% outline
.. ============================================================================

===========================================
P06 rcx_port on the 54% outline, hold fixed
===========================================

P06 rebuilt the partition for the top die of 252.18 x 126.09 um. Three
changes went in together.

1. Outline. Each partition now takes the die height that the top leaves,
   59.40 um, and the width west of the DAC strip, 139.05 um. Its core holds
   4,460.2 um2 after the scan swap at 56.9%, against the plan's 55%, because
   every top strip is already at its minimum. ``flow/rcx_port/config.mk``
   derives the figure.
2. Hold buffers at their cause. P05 carried 3,608 hold buffers (263.0 um2),
   2,880 of them as the last stage before a scan flop's SI pin. At FF a bare
   QN to SI hop on one leaf has 19.0 to 19.7 ps of hold slack (clock to QN
   30 ps, library hold 2.6 to 5.5 ps, uncertainty 8 ps), so a repair margin
   of 20 ps buffered nearly every hop, and hops between two leaves lost
   their skew as well. Clock reconvergence pessimism removal is on in the
   flow and in ``scripts/flat_timing.tcl`` (OpenSTA's default, mode
   same_pin), and the report above shows it removing 17.9 ps on one hop.
   The chains are now reordered after the tree, leaf by leaf
   (``flow/common/scan_reorder.tcl``), and the hold margin was set from the
   measured difference between the tree stage's estimate and extraction.
3. Clock tree. The buffers and gates of the tree are SLVT, so that a clean
   build lands with margin inside the 350 ps insertion limit.

The hold margin was measured on P05 at FF over the 17,304 endpoints whose
estimated hold slack at the tree stage was under 40 ps:

::

  extracted - estimated hold slack: worst -9.7 ps, 0.1% -7.2 ps, 1% -5.7 ps,
                                    median -0.4 ps
  flat timing of both levels (T08) against the partition alone (P05): -4.3 ps

A margin of 15 ps covers both. The same measurement on P06 read a worst
shift of -15.4 ps (0.1% -10.6 ps), and its worst extracted hold slack is
+10.1 ps, so the margin held.

The reorder log and the repair that followed:

::

  scan reorder: clk_dsp 4205 flops on 171 leaves
  scan reorder: 4032 of 4202 hops between flops of one leaf
  scan stitch: clk_dsp chains 1401 1402 1402, spread 0.1%
  [INFO RSZ-0046] Found 423 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 533 hold buffers.

The figures before and after, from the routed databases:

=============================  ==============  ==============
Figure                         P05             P06
=============================  ==============  ==============
Die                            146.07 x 61.02  139.05 x 59.40
Utilization after scan         52.7%           56.9%
Hold buffers                   3,608           642
Hold buffer area               263.0 um2       46.8 um2
Hold buffers ending on SI      2,880           292
Cells, routed                  33,340          30,365
Cell area, routed              4,750.8 um2     4,535.6 um2
Mean register clock at SS      150 ps (P04)    101.7 ps
Detailed route                 25.0 min        13.5 min
Setup WNS, SS (signoff)        +61.6 ps        +58.2 ps
Hold WNS (signoff)             +13.9 ps        +10.1 ps
=============================  ==============  ==============

The whole ``signoff run`` of P06 failed three checks:

::

  FAIL  lock         fail files: signoff/weyburn_rcx.limits.toml
  FAIL  ir           fail drop/VDD: 0.55114 % (at most 0.5), 3.86 mV at
                     clkbuf_leaf_55_clk_dsp_regs (133.704, 54.81)
  FAIL  record       cell_area_um2: 4535.6, recorded as 4750.8 ...

The lock failed because the new limits of the top, with the die area goal,
had not yet been copied, and the record holds P05's figures. The drop has a
layout cause. The M7 straps, which are the supply pins, started 2 um from
the west edge of the narrower core, so VDD had no strap in the east
10.4 um, and the worst cell sat 6.2 um east of the last one. P07 moves the
straps so that each net's outermost strap lies 6.1 um from its edge of the
core.
