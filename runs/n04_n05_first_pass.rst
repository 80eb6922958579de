.. ============================================================================
.. n04_n05_first_pass.rst  Release 2.0 first full pass of both levels
.. ============================================================================

======================================================
N04 and N05 Release 2.0 first full pass of both levels
======================================================

N04 built rcx_port from the RTL of b66e961 (A1 to A3) with the plain shift
registers on the chains (A5), the spare cells and the 124.47 x 55.62 um
outline, at 8 threads. The swap log read "1751 flops kept plain behind the
flop they follow, 127.65 um2 saved", and the partition entered placement at
3,548 um2 after scan and 3,584 um2 with its spares (55.0% of its core,
56.9% in release 1.x). Placement met setup with 86.8 ps to spare (ideal
clocks), the tree stage added 1,170 hold buffers, global routing had no
overflow and the detailed router ended with no violation. The flow's final
report read +52.9 ps of setup at SS.

The whole sign-off run of N04 failed two checks. ``record`` failed because
``runs/signoff.csv`` holds release 1.x's figures, and ``routing`` read:

::

  fail rules/Metal_Spacing/M1: 2 ... inst:u_ifft16/_09799_ and u_ifft16/net1489
  at 62.494 10.305 um, u_ifft16/_02640_ and u_ifft16/net1489 at 62.519 10.309 um

Both faults sit at the M1 pin access of one A2O1A1Ixp33 and its
neighbours, which the router's own check passed. The scripted routing ECO
(``flow/common/route_eco.tcl``, ``make rcx_port_route_eco``) starts from the
router's database, moves the cells named in ``ROUTE_ECO_CELLS`` to the
nearest free site, routes their nets again and fills the rows. It moved
``u_ifft16/_09799_`` one site and routed five nets again, the router ended
with no violation, and the next sign-off run passed ``routing`` (5 of 5).

=================================  ==============  ==============
rcx_port, signoff                  P07 (1.x)       N04
=================================  ==============  ==============
Setup slack, SS                    +58.3 ps        +55.3 ps
Hold slack, worst                  +10.4 ps        +10.1 ps
Cell area (um2)                    4,536           3,761
Core utilization, routed           57.9%           57.5%
Standard-cell power, workload      n/a             15.69 mW
Hold buffers                       642             1,170
=================================  ==============  ==============

N05 built the top on N04's views (partition insertion 102.4 ps at SS). Its
first attempt stopped after global routing:

::

  [INFO DPL-0035]  wire2874
  [ERROR DPL-0036] Detailed placement failed.

A probe of the same repair on the tree database showed the two buffers at
y = 117.72 um, on the core's north edge above u_port0, on the scan hop from
``u_config_sync/port0_freq[82]`` in the crossbar strip to
``dac0_i[13]`` in the DAC strip. The route runs over the partition, which is
206 rows tall, and the detailed placer looks only 100 rows away. The flow's
call is widened in ``flow/weyburn_rcx/global_route.tcl``, and the top then
routed with no violation. The first top run had been routed on the
partition views from before the routing ECO, so N05 was built again from
its placement on the views after it.

Flat timing of both levels on N04 and N05 (``scripts/flat_timing.sh``):

==========================  ==============  ==============
Figure                      Release 1.1     N05
==========================  ==============  ==============
Setup, SS                   +180.1 ps       +26.9 ps
Hold, SS                    +32.2 ps        +28.3 ps
Hold, FF                    +6.5 ps         +10.3 ps
Insertion, SS and FF        259.1, 181.0    257.9, 178.9
Skew, SS and FF             59.0, 48.1      62.7, 47.0
Area entering placement     11,052 um2      9,192 um2
==========================  ==============  ==============

The first flat run failed its clocking item on 82 register clock pins with
no clock arrival. These are the spare flops, whose clock sits on a tie
cell, and the script now counts them apart.

The top's whole sign-off run with ``--record`` gave 28 passed and failed
two items, against release 1.x's clean run:

::

  fail slew/func/SS: 2 pins over; worst u_regs/_1879_/B2 0.3273 ns (at most 0.32)
  fail slew/func/TT: 62.479 ps (at most 60), u_regs/g_band[4].u_underflow_sync/
    sync_stage1$_DFF_P_/CLK; 3 of 3745 pins over

The first is a 27 um net from one AOI221xp5 in u_regs, which repair held
under 80% of the limit only on the global-route estimate. The second comes
from the pclk tree, which has four leaf buffers over the die, so three
synchronizer flops in the SRAM channels sit 60 to 70 um from theirs. Both
stand in ``signoff/pending`` with the routing ECO that fixes them (the gate
sized up, a leaf buffer beside the far flops). IR drop read 0.80% at the
top and 0.498% in the partition, against shares of 2.0% and 0.5%.

N06 started that ECO on a copy of N05 with the routing ECO stage, which
now also sizes named cells and moves named clock sinks onto a new leaf
buffer: ``u_regs/_1878_`` to AOI221x1, and the underflow synchronizers of
bands 4 and 5, and of bands 0 and 1, each pair on a BUFx4f beside it. Its
detailed route still had 323 violations in its second pass when this record
was written, so its result is not known and it is not part of N05.

Not run at this point: the power and IR report with the three workloads,
and the measurement of the hold shift between the tree stage and
extraction.
