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

The figures in this document come from the routed databases of release
2.0, run N09 (weyburn_rcx) and run N07 (rcx_port), and every table names its
run. They are written by ``make power_report`` (``scripts/power_report.sh``),
whose output is kept in ``runs/n09_power_report.txt``, and they must be
written again whenever the databases change (section 8).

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

The standard-cell power of each level at TT is given below in mW (runs N09
and N07). The top level is the total less both partitions and the SRAMs.

==========  ========  ========  =========  =======  ======
Workload    Level     Internal  Switching  Leakage  Total
==========  ========  ========  =========  =======  ======
sustained   top       1.52      0.92       0.06     2.51
sustained   u_port0   10.50     5.66       0.03     16.18
sustained   u_port1   10.55     5.68       0.03     16.25
sustained   all       22.56     12.26      0.12     34.94
idle        top       0.86      0.49       0.07     1.41
idle        u_port0   0.00      0.00       0.04     0.04
idle        u_port1   0.00      0.00       0.04     0.04
idle        all       0.86      0.49       0.15     1.50
partial     top       1.36      0.80       0.06     2.22
partial     u_port0   9.30      4.97       0.03     14.29
partial     u_port1   0.00      0.00       0.04     0.05
partial     all       10.65     5.77       0.14     16.56
==========  ========  ========  =========  =======  ======

In idle both partitions draw leakage only, because their clocks stop at the
port gates. In partial the disabled port 1 draws 0.004 mW beyond its
leakage. The sustained figure is 14.5% below release 1.x's 40.88 mW (C03),
nearly all of it in the partitions (16.2 mW each against 19.1 mW), and the
leakage fell from 0.30 to 0.12 mW, with the SLVT share down from 23.5% to
2.0%.

4. SRAMs and totals
===================

With the SRAMs at 0.8 mW each the block draws the totals below (estimates,
runs N09 and N07).

==========  ==================  ==========  ==============
Workload    Standard cells, mW  SRAMs, mW   Total, mW
==========  ==================  ==========  ==============
sustained   34.94               6.40        41.34
idle        1.50                6.40        7.90
partial     16.56               6.40        22.96
==========  ==================  ==========  ==============

The SRAM Liberty itself gives 23.91 mW for the eight at TT in every
workload. That figure is not used here.

5. Idle and partial power
=========================

The ratios to the sustained standard-cell power of 34.94 mW are given below.
The verdicts are those of ``scripts/power_ratio.sh``, which measures the
same runs (N09 and N07).

==========  ======  =====  =====  ======
Workload    mW      Ratio  Limit  Result
==========  ======  =====  =====  ======
idle        1.50    4.3%   15%    met
partial     16.56   47.4%  55%    met
==========  ======  =====  =====  ======

6. Static IR drop
=================

The drop is read from signoff's own ir check of each level. Each check takes
the currents of the same run's power check, on the sustained bench test
(``test=workload``, mode func, corner TT, 0.70 V). The top is fed at the
bumps of its ``[power]`` table, 210 points on VDD and 120 on VSS, and the
partition over its own M7 pin shapes, 33 on VDD and 36 on VSS. The 2.5% per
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
VDD   weyburn_rcx  N09  3.70   0.528  2.0%   26%       21%
VDD   rcx_port     N07  3.48   0.497  0.5%   99%       20%
VDD   both                     1.025  2.5%             41%
VSS   weyburn_rcx  N09  5.56   0.795  2.0%   40%       32%
VSS   rcx_port     N07  3.24   0.463  0.5%   93%       19%
VSS   both                     1.258  2.5%             50%
====  ===========  ===  =====  =====  =====  ========  ========

The partition's VDD drop uses 99% of its 0.5% share, against 91% in
release 1.x (P07), so it has almost no margin left.

The rows for both levels add each level's worst drop, wherever it lies, so
they bound the drop that any cell sees. A partition cell sees the top's drop
at its partition plus the partition's own, which is smaller (runs N09 and
N07).

====  =========  ========================  =====================  =======  =====
Rail  Partition  Top at the partition, mV  Partition's worst, mV  Sum, mV  Sum %
====  =========  ========================  =====================  =======  =====
VDD   u_port0    1.04                      3.48                   4.52     0.646
VDD   u_port1    2.28                      3.48                   5.76     0.823
VSS   u_port0    2.96                      3.24                   6.20     0.886
VSS   u_port1    1.97                      3.24                   5.21     0.744
====  =========  ========================  =====================  =======  =====

The top's ir run carries 64.21 mW. Each partition counts with the 15.69 mW
of its own run, and the eight SRAMs with 30.31 mW as given above. The SRAM
currents rest on the typical-only model, so the top's drop is an estimate
on the safe side.

7. Worst instances
==================

The three worst instances that draw current on each rail are listed below,
from signoff's voltage files of each level. Fillers, taps and decaps are left
out. Locations are in um in each level's own coordinates.

====  ===========  ===  =====  ==================================  ================
Rail  Level        Run  mV     Instance                            Location
====  ===========  ===  =====  ==================================  ================
VDD   weyburn_rcx  N09  3.70   ``u_band_fifo_2/u_sram/u_macro``    (61.13, 96.86)
VDD   weyburn_rcx  N09  3.62   ``clkbuf_1_1__f_clk_dsp``           (48.38, 74.25)
VDD   weyburn_rcx  N09  3.57   ``clkload0``                        (48.60, 74.25)
VSS   weyburn_rcx  N09  5.56   ``u_band_fifo_0/u_sram/u_macro``    (12.68, 96.48)
VSS   weyburn_rcx  N09  5.32   ``clksram_u_band_fifo_1``           (34.34, 117.72)
VSS   weyburn_rcx  N09  5.08   ``clksram_u_band_fifo_0``           (22.73, 117.72)
VDD   rcx_port     N07  3.48   ``u_polyphase/history_i[1][247]``   (122.74, 5.67)
VDD   rcx_port     N07  3.48   ``u_polyphase/_08401_``             (123.09, 5.67)
VDD   rcx_port     N07  3.47   ``u_polyphase/history_i[1][230]``   (122.47, 5.67)
VSS   rcx_port     N07  3.24   ``clkbuf_leaf_93_clk_dsp_regs``     (78.62, 3.24)
VSS   rcx_port     N07  3.17   ``u_polyphase/history_q[0][161]``   (78.95, 3.24)
VSS   rcx_port     N07  3.07   ``u_polyphase/_08289_``             (78.33, 3.24)
====  ===========  ===  =====  ==================================  ================

The top's worst drop is at the SRAMs, which carry the largest assumed
current, and at the clock buffers of the SRAM field. The partition's worst
drop lies in the polyphase filter at its east and south edges. The
partition's flop names are given without their ``$_DFF_P_`` suffix.

8. Writing the figures again
============================

``make power_report TOP_RUN=N09 PORT_RUN=N07`` writes every figure above into
``build/power_report/power_report.txt``, with the run names given. It runs
``scripts/power_ratio.sh`` on the databases in ``build/`` in a tree of links
of its own, and then reads the results of the last whole signoff run of
each level. It took 32 minutes for N09 and N07 on a loaded machine, most
of them to build the gate-level simulation. With ``--report-only`` it reads
the last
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
