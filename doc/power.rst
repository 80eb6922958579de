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

The figures in this document come from the routed databases of run T08
(weyburn_rcx) and run P05 (rcx_port), and every table names its run. They
are written by ``make power_report`` (``scripts/power_report.sh``), whose
output is kept in ``runs/t08_power_report.txt``. The databases of a new
floorplan replace them, and the figures must then be written again (section
8).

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

The standard-cell power of each level at TT is given below in mW (runs T08
and P05). The top level is the total less both partitions and the SRAMs.

==========  ========  ========  =========  =======  ======
Workload    Level     Internal  Switching  Leakage  Total
==========  ========  ========  =========  =======  ======
sustained   top       1.58      1.10       0.06     2.74
sustained   u_port0   12.90     6.36       0.09     19.36
sustained   u_port1   12.97     6.40       0.09     19.47
sustained   all       27.45     13.87      0.25     41.57
idle        top       0.84      0.58       0.06     1.48
idle        u_port0   0.00      0.00       0.15     0.15
idle        u_port1   0.00      0.00       0.15     0.15
idle        all       0.84      0.58       0.36     1.78
partial     top       1.38      0.94       0.06     2.38
partial     u_port0   11.45     5.59       0.10     17.14
partial     u_port1   0.02      0.02       0.15     0.18
partial     all       12.85     6.54       0.31     19.71
==========  ========  ========  =========  =======  ======

In idle both partitions draw leakage only, because their clocks stop at the
port gates. In partial the disabled port 1 draws 0.03 mW beyond its leakage.

4. SRAMs and totals
===================

With the SRAMs at 0.8 mW each the block draws the totals below (estimates,
runs T08 and P05).

==========  ==================  ==========  ==============
Workload    Standard cells, mW  SRAMs, mW   Total, mW
==========  ==================  ==========  ==============
sustained   41.57               6.40        47.97
idle        1.78                6.40        8.18
partial     19.71               6.40        26.11
==========  ==================  ==========  ==============

The SRAM Liberty itself gives 23.91 mW for the eight at TT in every
workload. That figure is not used here.

5. Idle and partial power
=========================

The ratios to the sustained standard-cell power of 41.57 mW are given below.
The verdicts are those of ``scripts/power_ratio.sh``, which measures the
same runs (T08 and P05).

==========  ======  =====  =====  ======
Workload    mW      Ratio  Limit  Result
==========  ======  =====  =====  ======
idle        1.78    4.3%   15%    met
partial     19.71   47.4%  55%    met
==========  ======  =====  =====  ======

6. Static IR drop
=================

The drop is read from signoff's own ir check of each level. Each check takes
the currents of the same run's power check, on the sustained bench test
(``test=workload``, mode func, corner TT, 0.70 V). The top is fed at the
bumps of its ``[power]`` table, 280 points on VDD and 90 on VSS, and the
partition over its own M7 pin shapes, 39 on VDD and 42 on VSS. The 2.5% per
rail is shared as 2.0% for the top and 0.5% for rcx_port, and the drops of
the two levels add.

The drop of each level and rail is given below.

====  ===========  ===  =====  =====  =====  ========  ========
Rail  Level        Run  mV     %      Share  Of share  Of 2.5%
====  ===========  ===  =====  =====  =====  ========  ========
VDD   weyburn_rcx  T08  4.07   0.581  2.0%   29%       23%
VDD   rcx_port     P05  2.89   0.413  0.5%   83%       17%
VDD   both                     0.994  2.5%             40%
VSS   weyburn_rcx  T08  8.12   1.160  2.0%   58%       46%
VSS   rcx_port     P05  2.91   0.415  0.5%   83%       17%
VSS   both                     1.575  2.5%             63%
====  ===========  ===  =====  =====  =====  ========  ========

The rows for both levels add each level's worst drop, wherever it lies, so
they bound the drop that any cell sees. A partition cell sees the top's drop
at its partition plus the partition's own, which is smaller (runs T08 and
P05).

====  =========  ========================  =====================  =======  =====
Rail  Partition  Top at the partition, mV  Partition's worst, mV  Sum, mV  Sum %
====  =========  ========================  =====================  =======  =====
VDD   u_port0    1.53                      2.89                   4.42     0.632
VDD   u_port1    1.58                      2.89                   4.47     0.639
VSS   u_port0    3.23                      2.91                   6.14     0.878
VSS   u_port1    2.27                      2.91                   5.18     0.740
====  =========  ========================  =====================  =======  =====

The top's ir run carries 70.51 mW. Each partition counts with the 18.73 mW
of its own run, and the eight SRAMs with 30.31 mW, 3.79 mW each, because
signoff adds the 0.8 mW of the limits to the SRAM Liberty's own figure. The
SRAM currents are therefore above the specification's and rest on the
typical-only model, so the top's drop is an estimate on the safe side.

7. Worst instances
==================

The three worst instances that draw current on each rail are listed below,
from signoff's voltage files of each level. Fillers, taps and decaps are left
out. Locations are in um in each level's own coordinates.

====  ===========  ===  =====  ================================  ================
Rail  Level        Run  mV     Instance                          Location
====  ===========  ===  =====  ================================  ================
VDD   weyburn_rcx  T08  4.07   ``delaybuf_24_clk_dsp``           (64.31, 66.15)
VDD   weyburn_rcx  T08  4.07   ``delaybuf_23_clk_dsp``           (64.26, 66.15)
VDD   weyburn_rcx  T08  3.93   ``u_xbar/_1930_``                 (63.61, 66.15)
VSS   weyburn_rcx  T08  8.12   ``u_band_fifo_0/u_sram/u_macro``  (12.68, 107.28)
VSS   weyburn_rcx  T08  6.70   ``u_band_fifo_4/u_sram/u_macro``  (12.68, 43.54)
VSS   weyburn_rcx  T08  6.50   ``clksram_u_band_fifo_0``         (22.73, 128.52)
VDD   rcx_port     P05  2.89   ``clkbuf_4_8_0_clk_dsp_regs``     (100.82, 11.61)
VDD   rcx_port     P05  2.76   ``clkbuf_leaf_99_clk_dsp_regs``   (100.39, 1.89)
VDD   rcx_port     P05  2.73   ``u_polyphase/_12230_``           (101.28, 11.61)
VSS   rcx_port     P05  2.91   ``clkbuf_4_8_0_clk_dsp_regs``     (100.82, 11.34)
VSS   rcx_port     P05  2.74   ``u_polyphase/_12286_``           (100.58, 11.34)
VSS   rcx_port     P05  2.73   ``clkbuf_leaf_19_clk_dsp_regs``   (75.44, 59.40)
====  ===========  ===  =====  ================================  ================

The top's worst VSS drop is at the two western SRAMs, which sit farthest from
the VSS bumps and carry the largest assumed current. The top's worst VDD
drop is on clock delay buffers between the two SRAM rows.

8. Writing the figures again
============================

``make power_report TOP_RUN=T08 PORT_RUN=P05`` writes every figure above into
``build/power_report/power_report.txt``, with the run names given. It runs
``scripts/power_ratio.sh`` on the databases in ``build/`` in a tree of links
of its own, and then reads the results of the last whole signoff run of
each level. It took 9 minutes on 3 threads for T08 and P05, 7 of them to
build the gate-level simulation. With ``--report-only`` it reads the last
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
