.. ============================================================================
.. n07_n08_release.rst  Release 2.0 second pass of both levels
.. ============================================================================

==================================================
N07 and N08 Release 2.0 second pass of both levels
==================================================

1. Causes and fixes
===================

N05 left three items open: the top's clock-pin slew at TT on three pclk
synchronizers (62.5 ps against 60 ps), one data slew at SS (327.3 ps
against 320 ps) and the view check on two partition scan outputs at FF (5.6
and 5.7 ps against 5.0 ps). N06, a routing ECO on a copy of N05 that sized
the gate up and split the pclk leaves by name, was not finished, and its
database was lost with the build folder. This pass therefore built both
levels again from the RTL of b66e961, with three changes to the flow that
act by query instead of by name.

1. rcx_port keeps each chain's tail buffer beside its scan_out pin when the
   chains are reordered after the tree (``RCX_SCAN_TAIL_AT_PORT = 1``, as at
   the top). The output then leaves the partition from its pin instead of
   from a wire back to the last flop.
2. The top's tree hook gives every register clock pin more than 40 um from
   its driver a BUFx4f beside it, shared by the far pins of that net within
   20 um. The log of N08:

   ::

     weyburn_rcx far leaf clkfar_5: 3 registers of clknet_2_0_0_pclk_regs, first u_regs/g_band\[4\].u_align_lost_sync/sync_stage1$_DFF_P_
     weyburn_rcx far leaf clkfar_6: 4 registers of clknet_2_2_0_pclk_regs, first u_regs/g_band\[0\].u_align_lost_sync/data_out$_DFF_P_
     weyburn_rcx far leaf clkfar_7: 1 registers of clknet_2_2_0_pclk_regs, first u_regs/g_band\[5\].u_underflow_sync/sync_stage1$_DFF_P_
     weyburn_rcx far leaf buffers: 8

   Four of the eight groups are on clk_dsp (the reset pipeline, one frame
   index bit and two groups of active configuration registers). The balance
   of the gated groups runs after this step, and the top came out 4.4 ps
   from its lead with no root delay buffer.
3. The routing ECO lists moved out of the level settings into
   ``flow/route_eco/``, which only the ECO stage reads, and the partition's
   list is empty, since its N04 cell named a fault of N04's layout.

N07 (rcx_port) signed off at once. A ``clocks`` and ``electrical`` run on
N08 before its ECO passed every slew item, so both slew rows left
``signoff/pending``. Why the SS data slew of N05 is gone was not examined.
That run failed a new item:

::

  fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[7]

``scan_in[7]`` had no buffer from global placement on. In N05 a hold buffer
stood between the port and the first flop of chain 7, and in N08 the chain's
head after the reorder needed none. The routing ECO now has a step by
query, set for the top only (``TOP_ROUTE_ECO_PORT_BUFFERS = 1``), that puts
a BUFx2 beside every signal port that meets a cell other than a buffer. It
found ``scan_in[7]`` alone. The router worked over the whole top again and
went from 322 violations after its first pass to 299, 298, 3 and 0, in
21 minutes at 8 threads.

2. Results
==========

The partition's figures are from its whole sign-off run with ``--record``
(``runs/n07_signoff_rcx_port.txt``), the view check from
``runs/n08_check_views.txt``, and the flat figures from
``scripts/flat_timing.sh`` on the N07 and N08 databases.

=================================  ==============  ==============
Figure                             N04 and N05     N07 and N08
=================================  ==============  ==============
rcx_port signoff                   PASS, 26        PASS, 26
rcx_port setup slack, SS           +55.3 ps        +53.4 ps
rcx_port hold slack, worst         +10.1 ps        +9.7 ps
rcx_port hold buffers              1,170           1,170 + 66
Flat setup, SS                     +26.9 ps        +36.6 ps
Flat hold, SS and FF               +28.3, +10.3    +28.2, +11.1
Insertion, SS and FF               257.9, 178.9    262.7, 182.6
Skew, SS and FF                    62.7, 47.0      61.2, 47.3
View check, largest, SS and FF     n/a, 5.7 ps     2.9 ps, 2.3 ps
Top clk_dsp chains                 1,631, 1,631    1,672, 1,590
=================================  ==============  ==============

The scan flush passes on all nine chains, the four-state run passes, and
the targets script reads 99.3% of 11,771 flops behind gates and 2.0% SLVT.
The floorplan check reads 9,192 um2 entering placement and 53.9%, as on N05.

3. Hold margin
==============

``scripts/hold_shift.sh`` compares each register input's hold slack at the
tree stage (placement parasitics) with the extracted one, at FF alone, over
the inputs within 40 ps of a miss at the tree stage. On N07:

::

  inputs compared        4914 (tree-stage hold slack under 40 ps)
  extracted - estimated  worst -9.4 ps, 0.1% -7.5 ps, 1% -4.8 ps, median -0.4 ps
  worst hold slack       tree stage +14.7 ps, extracted +11.1 ps

The same measurement on N08, on the top's own registers with the partitions
as their views:

::

  inputs compared        6067 (tree-stage hold slack under 40 ps)
  extracted - estimated  worst -16.2 ps, 0.1% -12.4 ps, 1% -5.5 ps, median -0.1 ps
  worst hold slack       tree stage +14.5 ps, extracted +11.2 ps

The margin of 15 ps covers the partition's worst shift, and the top's
worst shift is 1.2 ps beyond it. That input ended with slack to spare,
because the repair after global routing added 104 more hold buffers at the
top (66 in the partition), and the worst extracted hold slack is +11.2 ps.
Flat timing's worst hold at FF (+11.1 ps) lies above the partition's own
run (+9.7 ps). The margin stays at 15 ps.
