.. ============================================================================
.. t13_t14_views.rst  Hand-off views against flat timing
.. ============================================================================

==========================================
T13 and T14 hand-off views and flat timing
==========================================

The Liberty views of T12 failed ``scripts/check_views.sh`` on 129 of 466
port figures at SS and 127 at FF. Two causes were read from the failing
figures and the paths behind them.

The first is the timing model itself. ``write_timing_model`` builds each
clock-to-output arc from the latest arrival only, so a view gave every early
arrival as late as the latest one (``s_axis_tready`` 110 ps, the APB and DAC
ports 12 to 20 ps). This held for the partition's views as well, so the
top's own hold checks of partition outputs were optimistic by the same kind
of difference. ``flow/common/view_arcs.tcl`` now measures each output's
earliest arrival in the session that wrote the view and adds a second arc
with it. sta merges two arcs that are equal in pins, type and conditions,
so the copy carries ``min_delay_arc`` and an ``sdf_cond`` of its own. With
both arcs, a view of T12 rewritten in place gave the early figures within
5 ps:

::

  before  FAIL check_views slow: 129 of 466 port figures differ by more than 5.0 ps (early 109, setup 6, hold 6, late 8)
  after   FAIL check_views slow: 28 of 466 port figures differ by more than 5.0 ps (setup 6, hold 6, late 8, early 8)

The second cause was slow edges at the partition pins. A view's checks are
scalars and its output tables follow a lumped load, so neither follows the
slew or the wire at a pin. T12 delivered the partition's clock pin at a
66 ps slew, ``scan_in`` to the partition pins at 250 to 320 ps and
``test_mode`` at 329 ps, and 69 of 488 partition inputs were above 60 ps.
The partition's scan outputs and the top's own chain tails drove 20 to
40 fF of top wire. The flat first cell behind ``u_port1/scan_in[0]`` took
71 ps against 19 ps in the view. T13 therefore writes the partition's views
at a 20 ps input slew, gives its data pins a 40 ps ``max_transition`` and
its clock pin 30 ps, and limits each output's load. The top repairs to 80%
of each limit (``SLEW_MARGIN = 20``), and the last port branch buffer now
sits in the channel beside the partition's clock pin, so the branches have
four buffers instead of three.

T13 left 11 figures at SS and 8 at FF, all on ``scan_out``, with the view
5 to 15 ps early, and failed signoff's electrical check on its own new
limit, because an output's Liberty capacitance is its net inside the
partition (11.5 fF on ``scan_out[0]``):

::

  FAIL check_views slow: 11 of 466 port figures differ by more than 5.0 ps (late 5, early 6)
  FAIL check_views fast: 8 of 466 port figures differ by more than 5.0 ps (late 6, early 2)
  u_port0/scan_out[0]    10.000000   15.944501   -5.944501 (VIOLATED)

The scan reorder had moved each top chain's tail buffer to its last flop,
so the buffer drove up to 200 um of wire to its port, and repair_design does
not judge the slew at an output port. T14 keeps the top tails beside their
ports (``RCX_SCAN_TAIL_AT_PORT``), puts a BUFx4 beside each partition
output whose top net reaches more than 10 um (nine of them), sets each
output's limit to its own capacitance plus 10 fF, and gives ``scan_en`` and
``test_mode``, which are constant in every mode, no slew limit. T14 is a
clean build of the top from synthesis on P07 with the new views.

::

  PASS check_views slow: 466 port figures within 5.0 ps, largest -4.2 ps (scan_in[4] setup clk_dsp)
  PASS check_views fast: 466 port figures within 5.0 ps, largest -5.0 ps (scan_out[3] late clk_dsp)

The figures of the three runs are listed below. Flat timing is
``scripts/flat_timing.sh`` in mode func on the routed netlists and SPEFs of
each top and P07.

====================================  ============  ============  ============
Figure                                T12           T13           T14
====================================  ============  ============  ============
check_views, figures over 5 ps, SS    129           11            0
check_views, figures over 5 ps, FF    127           8             0
largest difference, SS and FF (ps)    110, 63       -11, -15      -4.2, -5.0
buffers of placement repair           422           772           764
hold buffers, tree and global route   1,551         1,537         1,460
top signoff setup and hold (ps)       +209.8, +9.0  +188.4, +6.0  +192.1, +5.2
flat setup at SS (ps)                 +173.8        n/a           +180.1
flat hold at SS and FF (ps)           +32.6, +7.0   n/a, +10.7    +32.3, +6.9
latest register at SS and FF (ps)     262.5, 191.2  n/a, 189.7    259.1, 181.0
skew at SS and FF (ps)                59.9, 56.2    n/a, 54.9     60.3, 48.8
====================================  ============  ============  ============

The check's tolerance stayed at 5 ps, and the largest FF difference sits at
it. The views are written at a 20 ps input slew against the top's 0 to
40 ps, which bounds the first cell's error at about 4 ps, and T14's
largest figure is a partition scan output whose net inside the partition
still runs from its last flop to the pin. That is a partition change and
was not made.
