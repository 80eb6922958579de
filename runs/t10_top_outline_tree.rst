.. ============================================================================
.. t10_top_outline_tree.rst  weyburn_rcx on the 54% outline
.. ============================================================================

=========================================
T10 weyburn_rcx on the 54% outline
=========================================

T10 built the top on the new die, 252.18 x 126.09 um, with P06's views. A
trial on P06's placed views first ran the floorplan, placement and tree
stages, which is where the tree below was worked out.

Floorplan. ``scripts/check_floorplan.tcl`` now counts the cells of both
levels as they enter placement, from each level's floorplan database:

::

  PASS  aspect      die 252.180 x 126.090 um, 2.0000:1
  PASS  utilization 53.8% (top 2142, partitions 2 x 4460, SRAMs 5618 um2
                    over core 30985 um2; 54 +/- 2)
  PASS  partitions  u_port0 R0 at (107.76, 65.57), u_port1 MX at
                    (107.76, 1.10), channel 5.06 um

On the outline of the first full pass the same check fails with 50.9%
(``tests/cases/floorplan_wrong_outline.tcl``). The top's cell area at the
floorplan is 2,142 um2 against 2,132 um2 in the basis, because synthesis
reads the new partition views.

Top tree. With the DAC gates on the tree, the tree builder brought every
top register to their latency. The DAC registers lie 370 um of wire from
the clock pin, and the trial read the top's registers at 280 to 316 ps at
the tree stage, 40 ps after the partitions. The DAC gates now have a branch
of their own through the channel (``flow/weyburn_rcx/cts.tcl``,
``post_cts.tcl``):

::

  weyburn_rcx port0 branch: 229 um, 3 buffers
  weyburn_rcx DAC branch: 306 um, 5 buffers
  weyburn_rcx balance 0: top registers 244.4 ps, partition pins 187.0 ps,
                         partition registers 288.7 ps, off the lead by -32.3 ps
  weyburn_rcx balance 1: top registers 237.9 ps, partition pins 154.0 ps,
                         partition registers 255.7 ps, off the lead by -5.8 ps

The SRAM clocks are now hung after the gated groups are balanced. Hung
before, against the FIFO means of that moment, they arrived 43 ps after
their FIFO registers once the late gates had moved up, and the top took
4,728 hold buffers in the trial.

Routing. The first global route stopped in detailed placement:

::

  [INFO RSZ-0038] Inserted 15 buffers in 4 nets.
  [INFO DPL-0035]  wire2040
  [INFO DPL-0035]  wire2039
  [ERROR DPL-0036] Detailed placement failed.

The reordered chain 7 ended on dac1_i[11] in the DAC strip, so its tail ran
from (248.3, 14.3) past u_port1 to the scan pins, and the repair buffers on
it landed over the partition, out of the placer's reach. Leaves beyond the
partitions' west edge now join a chain where they add the least wire, and
no chain ends among them. Chain 7 then ended at (104.8, 123.9), and T10
routed with no violation in 19 minutes.

Flat timing of T10 with P06 (``scripts/flat_timing.sh``, mode func):

=============================  ==============  ==============
Figure                         T08 with P05    T10 with P06
=============================  ==============  ==============
Insertion, latest, SS          338.7 ps        258.2 ps
Insertion, latest, FF          216.1 ps        187.8 ps
Skew, SS / FF                  55.1 / 36.4 ps  55.8 / 53.1 ps
Setup WNS, SS                  +79.3 ps        +173.9 ps
Hold WNS, SS / FF              +29.0 / +9.6    +32.5 / +6.7
Top hold buffers (tree stage)  5,370 routed    1,367
=============================  ==============  ==============

The global-route usage of the crossbar strip fell with the smaller die,
because fewer hold buffers crowd it (``make weyburn_rcx_congestion``, the
heat map of the global router in percent per gcell):

::

  T08 crossbar_strip  6.5 x 129.6 um  mean 57.0%  p95 78.4%  max 91.9%  over 80% 2.8%
  T10 crossbar_strip  6.5 x 126.1 um  mean 54.5%  p95 74.3%  max 91.4%  over 80% 1.0%

P06 failed its IR check, so T10 was taken no further than its flat timing
and the timing checks of a signoff run, which passed (slack 45 of 45,
corners 11 of 11). The final top, T11, was built on P07 (t11_top_signoff.rst).
