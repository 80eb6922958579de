.. ============================================================================
.. runs.rst  Table of implementation runs
.. ============================================================================

=================
Weyburn-RCX Runs
=================

Each run that decided something has a record beside this table. Timing is
from the flow's reports at SS (setup) and FF (hold), with ideal clocks before
the tree. P04's figures come from signoff's timing, routing and DRC checks
on the routed partition, and P05 to T08 from signoff runs of the routed
levels. Figures through the SRAMs rest on their typical-only Liberty, and
the top's figures before T05 on estimated partition views, so those are
estimates.

The runs are listed below.

=====  ===========  ===============  ============  =========  =========  =======  ========  ===  =========  =======
Run    Level        Stage reached    RTL commit    WNS (ps)   TNS (ps)   Hold     Overflow  DRC  Area um2   Cells
=====  ===========  ===============  ============  =========  =========  =======  ========  ===  =========  =======
P01    rcx_port     detailed place   before 4298b  -98.6      -2,491.7   n/a      n/a       n/a  4,459.5    33,556
P02    rcx_port     detailed place   4298b55       +45.8      0          +6.7     n/a       n/a  4,152.8    30,469
T01    weyburn_rcx  detailed place   92afbbf       -101.6     -31,472    n/a      n/a       n/a  1,865      12,512
T02    rcx_port     detailed place   4298b55       +72.4      0          +6.6     n/a       n/a  4,098      30,320
T02    weyburn_rcx  detailed place   4298b55       +235.8     0          -9.1     n/a       n/a  1,960      16,428
P03    rcx_port     finish, no scan  4298b55       -11.7      -17.2      n/a      0         0    n/a        n/a
T03    rcx_port     detailed place   4298b55       +70.5      0          -9.2     n/a       n/a  4,457      n/a
T03    weyburn_rcx  detailed place   4298b55       +206.2     0          -5.1     n/a       n/a  n/a        n/a
T04    weyburn_rcx  detailed place   4298b55       +153.7     0          -5.0     n/a       n/a  n/a        n/a
P04    rcx_port     finish, scan     4298b55       +54.2      0          +15.2    0         0    4,774      n/a
P05    rcx_port     whole sign-off   4298b55       +61.6      0          +13.9    0         0    4,751      n/a
T05    weyburn_rcx  finish           4298b55       +47.7      0          -110.3   0         0    n/a        n/a
T06    weyburn_rcx  finish           4298b55       +63.1      0          -32.8    0         0    n/a        n/a
T07    weyburn_rcx  whole sign-off   4298b55       +79.7      0          -7.3     0         0    2,855      n/a
T08    weyburn_rcx  whole sign-off   4298b55       +79.3      0          +9.6     0         0    2,855      n/a
T09    weyburn_rcx  finish, clean    4298b55       +77.7      0          -1.7     0         0    n/a        n/a
P06    rcx_port     whole sign-off   be51189       +58.2      0          +10.1    0         0    4,536      30,365
T10    weyburn_rcx  finish           be51189       +173.9     0          +6.7     0         0    n/a        n/a
P07    rcx_port     whole sign-off   be51189       +58.3      0          +10.4    0         0    4,536      30,365
T11    weyburn_rcx  whole sign-off   be51189       +189.1     0          +7.5     0         0    2,568      15,602
T12    weyburn_rcx  whole sign-off   be51189       +209.8     0          +9.0     0         0    2,569      15,610
C01    both         layout, clean    be51189       as P07     0          as T11   0         0    as P07     as T11
C02    both         make signoff     be51189       as P07     0          as T12   0         0    as P07     as T12
T13    weyburn_rcx  signoff, part    be51189       +188.4     0          +6.0     0         0    2,600      n/a
T14    weyburn_rcx  signoff, part    be51189       +192.1     0          +5.2     0         0    2,593      n/a
C03    both         make signoff     be51189       as P07     0          as T14   0         0    as P07     as T14
C05    both         make signoff     be51189       as P07     0          as T14   0         0    as P07     as T14
E03    ECO 1 top    whole sign-off   eco 874f600   +191.5     0          +4.3     0         0    n/a        +460
E05    ECO 1 top    sign-off, part   eco 4eb790d   +191.5     0          -3.6     0         n/a  n/a        +458
E07    ECO 1 top    whole sign-off   eco 8a4073e   +191.4     0          +4.6     0         0    2,624      +524
E08    ECO 1 top    whole sign-off   eco 621ce9e   +191.5     0          +6.5     0         0    2,622      +507
C06    ECO 1 top    make eco, clone  eco 621ce9e   as E08     0          as E08   0         0    as E08     as E08
C07    both, ECO 1  make signoff     be51189       as E08     0          as E08     0         0    as E08     as E08
N01    both         synthesis        6dacf33       n/a        n/a        n/a      n/a       n/a  4,152.8    30,469
N02    rcx_port     detailed place   c28044c       +43.8      0          n/a      n/a       n/a  3,443.3    28,808
N03    rcx_port     synthesis        A2 to A4      n/a        n/a        n/a      n/a       n/a  3,418.1    29,047
N04    rcx_port     whole sign-off   b66e961       +55.3      0          +10.1    0         0    3,761      28,586
N05    weyburn_rcx  whole sign-off   b66e961       +26.9      0          +10.3    0         0    2,001      12,181
N07    rcx_port     whole sign-off   b66e961       +53.4      0          +9.7     0         0    3,761      28,586
N08    weyburn_rcx  whole sign-off   b66e961       +36.6      0          +11.2    0         0    2,477      12,181
C09    both         make, layout     b66e961       N07, N09   0          N07/N09  0         0    N07, N09   N07, N09
N09    weyburn_rcx  whole sign-off   b66e961       +28.9      0          +10.1    0         0    2,477      12,181
=====  ===========  ===============  ============  =========  =========  =======  ========  ===  =========  =======

Area and cells are synthesized figures for P01 and P02 and placed figures
for T02 and T03, and signoff's cell area from P05 on. The hold column is the
worst hold slack at FF up to P04, and from P05 on signoff's worst hold or
removal slack over every mode and corner. T10's figures are flat timing of
both levels, since P06 failed its IR check and T10 went no further. T05 to T08 are the same
placement, routed again from the clock tree. The RTL commit is that of the
synthesized netlist; be51189, the frozen RTL, differs from it only in
assertions, which are not synthesized, and signoff's rtl check compares the
final netlists with it. The ECO runs (E) name the commit of their flow,
start from T14, and give their cells as the count added to it. The N
runs are release 2.0: N01 to N03 give synthesized area and cells of the
partition, N02 the best of its mapping trials and its placed slack with
ideal clocks, N04 signoff's figures on the routed partition after its
routing ECO, and N05 flat timing of both levels and the top's area as it
enters placement, spares included. N04's DRC column is after the ECO;
before it the sign-off DRC found two M1 spacing faults. C09 gives the layout
stage of a clean-clone ``make signoff``, whose partition is N07 again and
whose top is N09.

The records are:

* P01, first synthesis and placement of rcx_port (p01_first_partition.rst)
* P02, rcx_port with TAPS = 3 (p02_partition_taps3.rst)
* T01, first top-level placement (t01_first_top.rst)
* T02, reshaped outline and placement of both levels (t02_reshaped_top.rst)
* P03, rcx_port routed without scan (p03_partition_route_trial.rst)
* T03, both levels placed with scan (t03_scan_placed.rst)
* T04, top global placement without timing drive (t04_top_routability_gpl.rst)
* P04, rcx_port routed with scan and its own clock tree (p04_partition_routed.rst)
* P05, rcx_port whole sign-off run (p05_partition_signoff.rst)
* T05 to T09, top clock tree, routing, whole sign-off and a clean rebuild (t05_top_tree_route.rst)
* P06, rcx_port on the 54% outline with the hold buffers cut at their cause (p06_partition_outline_hold.rst)
* T10, the top on the 54% outline and its new tree (t10_top_outline_tree.rst)
* P07, rcx_port with its M7 straps re-placed, whole sign-off (p07_partition_signoff.rst)
* T11 and T12, whole sign-off of the top on P07, C01, a clean clone of 5ddae39 built beside them, and C02, ``make signoff`` of a clean clone of 46ea5cf (t11_t12_top_signoff.rst, c02_make_signoff.txt)
* T13 and T14, the top rebuilt on P07 with early output arcs and pin limits in both levels' views, checked against flat timing (t13_t14_views.rst, t14_check_views.txt)
* C03, ``RECORD=1 make signoff`` of a clean clone of cceb662, which rebuilt P07 and T14 byte for byte, and the release runs on its databases (c03_make_signoff.txt, c03_power_report.txt, release_1_0.txt)
* C05, ``make signoff`` of a clean clone of 874f600: release 1.0 rebuilt byte for byte and signed off again, then the ECO of 8a4073e on the clone's own databases (c05_make_signoff.txt)
* E01 to E07, ECO 1 on the routed top of release 1.0, its global-route trials and its sign-off (e01_e07_eco1.rst, e07_signoff_weyburn_rcx_eco1.txt)
* E08, ECO 1 with its new clock leaves on a branch whose released registers have slack to spare, its sign-off with RECORD=1, the own checks and the release run (e08_eco1.rst, e08_signoff_weyburn_rcx_eco1.txt, e08_own_checks.txt, release_1_1.txt, eco1_routed.png)
* C06, ``make eco`` of bfdab10 in the clone of C05 on that clone's own release 1.0 databases, and ``scripts/signoff_eco1.sh`` there at ab90294, with SIGNOFF PASS (e08_eco1.rst, section 3, c06_eco_signoff.txt)
* C07, ``make signoff`` as one piece in a clean clone of 8f62b44: P07, T14 and E08 rebuilt byte for byte, SIGNOFF PASS at rcx_port, weyburn_rcx and the ECO configuration, every own check passing on both top databases, 3 h 23 min on 8 threads (c07_make_signoff.txt)
* N01 to N03, release 2.0 area measured and recovered in synthesis (n01_n03_area.rst)
* N04 and N05, release 2.0 first full pass of both levels (n04_n05_first_pass.rst)
* N07 and N08, release 2.0 second pass of both levels from an empty build folder, both signed off with ``--record``, the top after its port-buffer routing ECO, with the view check, power report and hold shift (n07_n08_release.rst, n07_signoff_rcx_port.txt, n08_signoff_weyburn_rcx.txt, n08_check_views.txt, n08_power_report.txt, n08_power_ratio_selftest.txt)
* C09 and N09, ``RECORD=1 make signoff`` in a clean clone of 06a47a1, stopped after its layout, which rebuilt N07 byte for byte and built the top again from its tree on balanced scan chains (N09); the partition's ``--release`` run, the top's ``--record`` and ``--release`` runs and the own checks on copies of its databases (c09_n09_balance.rst, c09_release_rcx_port.txt, n09_signoff_weyburn_rcx.txt, n09_release_weyburn_rcx.txt, n09_scan_flush_selftest.txt, n09_power_report.txt, n09_weyburn_rcx_routed.png)
