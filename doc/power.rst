.. ============================================================================
.. power.rst  Weyburn-RCX power and static IR drop
.. ============================================================================

=================================
Weyburn-RCX Power and IR Drop
=================================

1. Design
=========

Weyburn-RCX has one supply domain, with the nets VDD and VSS. Most of its
switching is in the two rcx_port partitions (u_port0 and u_port1), whose slot
mixers, inverse FFT and polyphase filter run on every clk_dsp cycle while
their port plays. The top level holds the stream input, the eight band FIFO
SRAMs, the crossbar, the registers and the DAC port registers. A stopped
slot, a disabled port and a stopped playback stop their clocks at their
clock gates, so the idle and partial workloads draw a fraction of the
sustained power.

The figures in this document come from the routed databases of run T12
(weyburn_rcx) and run P07 (rcx_port), and every table names its run. They
are written by ``make power_report`` (``scripts/power_report.sh``), whose
output is kept in ``runs/t12_power_report.txt``. The release build C03, a
clean ``make signoff`` of commit cceb662, holds P07's partition and a new
top (T14) with buffers at the partition outputs and four-buffer port
branches. Its report (``runs/c03_power_report.txt``) gives 40.882 mW
sustained, 1.811 mW idle (4.4%) and 19.432 mW partial (47.5%), within 0.4%
of T12 in every workload, and signoff's IR drop of the top is unchanged at
0.54% (VDD) and 0.86% (VSS). The tables below keep T12's figures, and the
figures must be written again whenever the databases change (section 8).

2. Measurement
==============

Standard-cell power is measured at the TT corner of the kit (0.70 V, 25 C)
on the routed netlists of both levels, with the SPEF of each level and the
partition's SPEF read for both instances. The activity is that of the
gate-level testbench at the signed-off period of 941 ps, taken over a
window of 3,000 clk_dsp cycles in steady state. Glitches are not counted,
because the gate-level run has no cell delays.

The workloads and their windows are listed below.

==========  ==============  ============  ================================================
Workload    Bench test      Cycles        State in the window
==========  ==============  ============  ================================================
sustained   ``workload``    3000 to 6000  both ports and all eight slots, stream at the
                                          nominal rate, both DAC ports valid every cycle
idle        ``idle``        900 to 3900   playback stopped, clocks running, no stream
                                          traffic, no DAC port valid
partial     ``partial``     3000 to 6000  port 0 with slots 0 and 1, port 1 disabled
==========  ==============  ============  ================================================

The SRAM Liberty is typical only and its power does not follow the chip
enable. The SRAMs are therefore taken out of the measured total and counted
as 0.8 mW each, as the specification states, and every figure that includes
them is an estimate.

3. Standard-cell power
======================

The standard-cell power of each level at TT is given below in mW (runs T12
and P07). The top level is the total less both partitions and the SRAMs.

==========  ========  ========  =========  =======  ======
Workload    Level     Internal  Switching  Leakage  Total
==========  ========  ========  =========  =======  ======
sustained   top       1.52      0.95       0.10     2.56
sustained   u_port0   12.80     6.21       0.10     19.11
sustained   u_port1   12.86     6.25       0.10     19.21
sustained   all       27.18     13.40      0.30     40.88
idle        top       0.86      0.51       0.11     1.48
idle        u_port0   0.00      0.00       0.16     0.16
idle        u_port1   0.00      0.00       0.16     0.16
idle        all       0.86      0.51       0.43     1.81
partial     top       1.37      0.84       0.10     2.31
partial     u_port0   11.36     5.46       0.11     16.93
partial     u_port1   0.02      0.01       0.16     0.19
partial     all       12.75     6.31       0.37     19.43
==========  ========  ========  =========  =======  ======

In idle both partitions draw leakage only, because their clocks stop at the
port gates. In partial the disabled port 1 draws 0.03 mW beyond its leakage.
The SLVT clock trees raise the leakage from 0.25 to 0.30 mW in the
sustained workload (T08 and P05 against T12 and P07).

4. SRAMs and totals
===================

With the SRAMs at 0.8 mW each the block draws the totals below (estimates,
runs T12 and P07).

==========  ==================  ==========  ==============
Workload    Standard cells, mW  SRAMs, mW   Total, mW
==========  ==================  ==========  ==============
sustained   40.88               6.40        47.28
idle        1.81                6.40        8.21
partial     19.43               6.40        25.83
==========  ==================  ==========  ==============

The SRAM Liberty itself gives 23.91 mW for the eight at TT in every
workload. That figure is not used here.

5. Idle and partial power
=========================

The ratios to the sustained standard-cell power of 40.88 mW are given below.
The verdicts are those of ``scripts/power_ratio.sh``, which measures the
same runs (T12 and P07).

==========  ======  =====  =====  ======
Workload    mW      Ratio  Limit  Result
==========  ======  =====  =====  ======
idle        1.81    4.4%   15%    met
partial     19.43   47.5%  55%    met
==========  ======  =====  =====  ======

6. Static IR drop
=================

The drop is read from signoff's own ir check of each level. Each check takes
the currents of the same run's power check, on the sustained bench test
(``test=workload``, mode func, corner TT, 0.70 V). The top is fed at the
bumps of its ``[power]`` table, 280 points on VDD and 180 on VSS, and the
partition over its own M7 pin shapes, 39 on each net. The 2.5% per
rail is shared as 2.0% for the top and 0.5% for rcx_port, and the drops of
the two levels add.

The specification takes each SRAM as 0.8 mW spread over the macro. The ir
check instead adds that 0.8 mW to the 2.99 mW of the SRAM Liberty's own
figure, so each SRAM draws 3.79 mW in it, 30.31 mW for the eight. The
drops below are therefore larger than the specification's case would give,
and the check that they pass is stricter than the specification.

The drop of each level and rail is given below.

====  ===========  ===  =====  =====  =====  ========  ========
Rail  Level        Run  mV     %      Share  Of share  Of 2.5%
====  ===========  ===  =====  =====  =====  ========  ========
VDD   weyburn_rcx  T12  3.77   0.539  2.0%   27%       22%
VDD   rcx_port     P07  3.20   0.457  0.5%   91%       18%
VDD   both                     0.997  2.5%             40%
VSS   weyburn_rcx  T12  6.03   0.862  2.0%   43%       34%
VSS   rcx_port     P07  2.90   0.414  0.5%   83%       17%
VSS   both                     1.276  2.5%             51%
====  ===========  ===  =====  =====  =====  ========  ========

The rows for both levels add each level's worst drop, wherever it lies, so
they bound the drop that any cell sees. A partition cell sees the top's drop
at its partition plus the partition's own, which is smaller (runs T12 and
P07).

====  =========  ========================  =====================  =======  =====
Rail  Partition  Top at the partition, mV  Partition's worst, mV  Sum, mV  Sum %
====  =========  ========================  =====================  =======  =====
VDD   u_port0    1.22                      3.20                   4.42     0.631
VDD   u_port1    2.75                      3.20                   5.95     0.850
VSS   u_port0    0.97                      2.90                   3.87     0.553
VSS   u_port1    1.23                      2.90                   4.13     0.590
====  =========  ========================  =====================  =======  =====

The top's ir run carries 69.88 mW. Each partition counts with the 18.50 mW
of its own run, and the eight SRAMs with 30.31 mW as given above. The SRAM
currents rest on the typical-only model, so the top's drop is an estimate
on the safe side.

7. Worst instances
==================

The three worst instances that draw current on each rail are listed below,
from signoff's voltage files of each level. Fillers, taps and decaps are left
out. Locations are in um in each level's own coordinates.

====  ===========  ===  =====  ================================  ================
Rail  Level        Run  mV     Instance                          Location
====  ===========  ===  =====  ================================  ================
VDD   weyburn_rcx  T12  3.77   ``u_band_fifo_0/u_sram/u_macro``  (12.68, 104.16)
VDD   weyburn_rcx  T12  3.68   ``u_band_fifo_1/u_sram/u_macro``  (44.41, 104.16)
VDD   weyburn_rcx  T12  3.62   ``u_xbar/_2123_``                 (62.59, 64.53)
VSS   weyburn_rcx  T12  6.03   ``u_band_fifo_0/u_sram/u_macro``  (12.68, 103.78)
VSS   weyburn_rcx  T12  5.10   ``u_band_fifo_4/u_sram/u_macro``  (12.68, 41.81)
VSS   weyburn_rcx  T12  4.33   ``u_band_fifo_1/u_sram/u_macro``  (44.41, 103.78)
VDD   rcx_port     P07  3.20   ``clkbuf_4_13_0_clk_dsp_regs``    (97.15, 48.33)
VDD   rcx_port     P07  3.20   ``clkbuf_4_12_0_clk_dsp_regs``    (96.17, 47.25)
VDD   rcx_port     P07  3.04   ``clkload9``                      (96.71, 47.25)
VSS   rcx_port     P07  2.90   ``clkbuf_4_12_0_clk_dsp_regs``    (96.17, 46.98)
VSS   rcx_port     P07  2.89   ``clkbuf_4_13_0_clk_dsp_regs``    (97.15, 48.06)
VSS   rcx_port     P07  2.88   ``clkbuf_leaf_46_clk_dsp_regs``   (112.91, 56.70)
====  ===========  ===  =====  ================================  ================

The top's worst drop on both rails is at the western SRAMs, which carry the
largest assumed current. The partition's worst drop is on its clock
buffers.

8. Writing the figures again
============================

``make power_report TOP_RUN=T12 PORT_RUN=P07`` writes every figure above into
``build/power_report/power_report.txt``, with the run names given. It runs
``scripts/power_ratio.sh`` on the databases in ``build/`` in a tree of links
of its own, and then reads the results of the last whole signoff run of
each level. It took 9 minutes on 3 threads for T08 and P05, 7 of them to
build the gate-level simulation, and 11 minutes for T12 and P07 on a loaded
machine. With ``--report-only`` it reads the last
measurement again in about a second.

The report fails, without figures, when an input is missing or unreadable.
It also fails when the power runs were made on other netlists, or when a
signoff report was made on another database than the one in ``build/``, so
signoff must be run on new databases first. ``scripts/power_report.sh
--selftest`` feeds it four wrong inputs (a report without ir results, a
report of another database, a missing VSS voltage file and a power run
without u_port1), and each must stop it with its own message.

9. Not measured
===============

IR drop is analysed for the sustained workload only, since the idle and
partial workloads draw less. Dynamic drop and current density are not
analysed. Power is measured at TT only, and glitch power is left out.
