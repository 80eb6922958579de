.. ============================================================================
.. t11_t12_top_signoff.rst  weyburn_rcx whole sign-off on P07
.. ============================================================================

===============================================
T11 and T12 weyburn_rcx whole sign-off on P07
===============================================

T11 built the top from synthesis on P07's views with the tree of T10 and
one more change, a fixed root buffer (R19). Its balance needed no root
delay buffer:

::

  weyburn_rcx balance 0: top registers 237.9 ps, partition pins 154.0 ps,
                         partition registers 255.7 ps, off the lead by -5.8 ps
  weyburn_rcx balance: 0 root delay buffers, port branches port1 3 port0 3

The whole ``signoff run`` of T11 failed one check:

::

  FAIL  clocks       14 of 16 items passed
        fail slew/func/TT: 75.129 ps (at most 60), dac0_i[10]$_SDFF_PN0_/CLK;
             27 of 3706 pins over
  SIGNOFF FAIL weyburn_rcx (not signed off): 29 passed; failed: clocks

Since T10 the DAC gates sit at the east end of the channel and drive their
29 registers each directly, over 60 um of the east edge. The tree builder
no longer buffers these nets, because the gates are held out of the tree.
T12 adds one BUFx12f at the centroid of each gate's registers
(``flow/weyburn_rcx/post_cts.tcl``) and was rebuilt from the tree stage on
T11's placement:

::

  weyburn_rcx u_dac0_clock_gate/u_icg: 29 registers on a buffer at their centroid
  PASS  clocks       16 of 16 items passed

The figures of both runs are listed below. Flat timing comes from
``scripts/flat_timing.sh`` in both modes, and the hold buffers are counted
on the routed databases.

=============================  ==============  ==============
Figure                         T11             T12
=============================  ==============  ==============
Insertion, latest, SS          258.4 ps        262.5 ps
Insertion, latest, FF          187.9 ps        191.2 ps
Skew, SS / FF                  55.4 / 52.7 ps  59.9 / 56.2 ps
Setup WNS flat, SS             +173.8 ps       +173.8 ps
Hold WNS flat, SS / FF         +32.6 / +7.0    +32.6 / +7.0
Clock slew at TT               75.1 ps (FAIL)  within 60 ps
Top hold buffers               1,543           1,551
Top cell area                  2,568.3 um2     2,568.9 um2
=============================  ==============  ==============

A clean clone of commit 5ddae39, which holds the flow of P07 and T11, was
built with ``make layout`` beside these runs at the same thread count. Its
netlists, DEFs and Liberty views of both levels are identical to P07's and
T11's, and its SPEFs differ only in the date line.

A clean clone of commit 46ea5cf, which holds the flow of P07 and T12, then
ran ``RECORD=1 make signoff`` as one piece (C02), in 1 hour 43 minutes on 8
threads beside other runs. Its netlists, DEFs and Liberty views of both
levels are identical to P07's and T12's, and its record equals theirs.

::

  SIGNOFF PASS rcx_port: 26 passed; not applicable: frozen, macros, antenna,
               rebuilt, levels, goals, faults, record
  SIGNOFF PASS weyburn_rcx: 30 passed; not applicable: frozen, antenna,
               faults, record
  FAIL  check_views, see build/signoff_all/check_views.log
  failed: check_views

Every other own check passed (``runs/c02_make_signoff.txt``). The view check
fails because each output arc of the Liberty views holds its late delay
only, which the integration notes describe.
