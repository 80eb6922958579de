.. ============================================================================
.. eco.rst  ECO 1 on release 1.0: frame index register
.. ============================================================================

=========================
Weyburn-RCX ECO 1 Notes
=========================

1. Change
=========

ECO 1 makes the frame index of the sequencer readable over APB in the
register FRAME at offset 0x010, and raises the revision in the low byte of
ID from 0x01 to 0x02. Timed commits need a target frame index, and release
1.0 gives software no way to read it, so a timed commit whose frame has
passed waits up to 65,536 frames (about 987 us) with PENDING set while every
staged write is refused. The behaviour of FRAME is given in the Weyburn-RCX
Interface, section 2, and its handshake in the Weyburn-RCX Replay Crossbar
Datasheet, section 10.2. Release 1.1 is release 1.0 with this ECO.

The patch, the ECO flow and its sign-off configuration named below belong to
commit d09fa3c, where ``make signoff`` builds release 1.0 and release 1.1.
Release 2.0 carries the change in its sources, so these notes describe how
release 1.1 was built.

The change is made as an ECO on the routed top database of release 1.0. The
partition rcx_port, its GDS, LEF and views stay those of release 1.0, and so
do every top port and pin shape, the pin order, the outline, the macros and
the power grid. The frozen RTL, flow scripts and sign-off configurations
stay as they are, so ``make layout`` still rebuilds release 1.0 and its
sign-off configuration still passes on it.

2. Logic
========

The change is the patch ``eco/eco1.patch``, which ``make eco_src`` applies to
a copy of the RTL, the constraints, the testbench and the design file in
``build/eco1/src``. Its RTL touches the top level only (rcx_regs,
rcx_sequencer and weyburn_rcx), and its testbench adds the FRAME cases of
the Weyburn-RCX Verification, section 9. In the patched rcx_regs, FRAME is
decoded beside the other registers and ORed into the read data at the end.
The reference model and the case files it writes stay those of release
1.0, because the release 1.0 bench reads them. They hold ID 0x5243_5801,
which the release 1.1 bench expects as 0x5243_5802, and the model has no
FRAME. The bench keeps its own frame count from the frame timing of the
Datasheet, section 3.

The registers that the patch adds or changes are listed below.

==========================================  ========  =====  ===============================================
Register                                    Clock     Bits   Function
==========================================  ========  =====  ===============================================
u_sequencer.frame_hold                      clk_dsp   16     frame index loaded for the pclk side
u_sequencer.frame_acknowledge               clk_dsp   1      frame handshake acknowledge
u_sequencer.u_frame_request_sync            clk_dsp   2      frame request synchronizer
u_regs.frame_request                        pclk      1      frame handshake request
u_regs.frame_value                          pclk      16     FRAME read value
u_regs.frame_valid                          pclk      1      FRAME.VALID
u_regs.u_frame_acknowledge_sync             pclk      2      frame acknowledge synchronizer
u_regs.apb_prdata[16:0],                    pclk      18     read decode of FRAME and the new ID
u_regs.apb_pslverr
==========================================  ========  =====  ===============================================

frame_hold sits behind a clock gate of its own
(u_sequencer.u_frame_hold_clock_gate), opened only by a load, and frame_value with
frame_valid behind a gate (u_regs.u_frame_clock_gate) opened by a load, by
DSP_RESET and by the pclk reset. The two handshake flops run on the ungated
clock, as the synchronizers do, because they change in every round. Both
stages of the two synchronizers stay plain flops, off the chains, as every
``rcx_sync`` is in release 1.0.

The new crossing from frame_hold to frame_value gets the bound that the
staged configuration bus has, ``set_max_delay 941`` with no hold check, in a
patched copy of both mode SDCs. The reason is the same: the source is held
from the acknowledge until well after the load, which comes at least two
pclk edges after the acknowledge rises. The request and acknowledge reach
first stages named ``sync_stage1`` and fall under the existing bounds.

3. Physical ECO
===============

The ECO is a scripted stage on the routed top database of release 1.0
(T14's ``6_final.odb`` as ``make layout`` writes it). The patched RTL is
synthesized with the top's own settings into the variant eco1, and the
stage takes from that netlist only what changed. It runs in the sessions
below, of which the third edits, places and repairs.

1. ``flow/eco1/clock_slack.tcl`` times the released database with its own
   SPEF, one session for each corner and mode, and writes for every
   register, clock gate and macro the worst hold slack at its data and
   enable pins and the worst setup slack of the paths that it launches.
2. ``flow/eco1/cones.tcl`` reads the new netlist and writes, for every
   register and clock gate that the patch adds or changes, the fan-in cone
   of each of its inputs (D, and the enable of a gate) down to registers,
   ports and partition pins.
3. ``flow/eco1/eco.tcl`` reads the released database and the cones. A net is
   named by what drives it: a port, a register pin, or a gate function over
   the names of its inputs, with buffers passed through and drive strength
   and Vt left out. Register names match between the two netlists, while
   gate and net names do not, so a cone net whose name exists in the
   database is taken from there and the copy stops. A register that the
   database lacks is added, and one that it has is rewired only at the
   pins whose cone name differs. The old cones of rewired pins are swept
   until every remaining gate drives something.
4. In the same session the new cells are placed at the mean of their
   neighbours and legalized with every released cell locked. The new clock
   gates and ungated flops of each clock get a leaf buffer of their own,
   of the same cell as a released leaf buffer, placed beside it and driven
   from the same net, so the tree keeps its depth and no released leaf net
   gains load. The buffer's input still loads that parent net and delays
   every register below it by a few ps, so the released leaf buffer is the
   nearest one whose parent net feeds only registers with at least 15 ps
   of released hold slack and 215 ps of released setup slack, from step 1.
   These are the ECO's goals (+5 ps and +191 ps) with 10 ps and 24 ps to
   spare for the load and for the estimated wires of the session. The
   gated flops hang on their own gate. The new scan flops are stitched
   into the released chain link of their clock nearest to them, and the
   synchronizer flops stay plain. Each new endpoint on a released net gets
   a buffer of its own on that branch, and hold and slew are repaired with
   the released nets marked dont_touch, at placement and again at the
   incremental global route, to twice the flow's margin, because the
   estimated wires of the new clock branches read hold more hopefully than
   extraction. The global route is written as ``eco1_grt.odb`` and judged
   there.
5. ``flow/eco1/route.tcl`` routes in detail from that global route, fills
   and writes ``5_route.odb`` of the variant eco1. The flow's own final
   stage then writes the database, netlist, SPEF and GDS of the ECO.

Synthesis of the patched module restructures the whole read decode of
u_regs, so the cones of ``apb_prdata[16:0]`` and ``apb_pslverr`` find few of
their gates in the database. The ECO of run E08 adds 507 cells: 433 from the
new netlist (41 registers and clock gates, 392 gates), two leaf clock
buffers, 18 branch buffers and 54 hold and slew buffers. It removes 304
gates of the old read decode, which ``make eco_frozen`` names in the frozen
table of the sign-off configuration, and moves and resizes no released
cell.

``make eco`` runs these steps after ``make layout``, ``make eco_grt``
stops at the global route, and ``make signoff`` builds release 1.0, then
the ECO, and signs off all three configurations.

4. Sign-off
===========

``signoff/weyburn_rcx_eco1.toml`` includes the same locked limits as the
top. Its design is the patched copy, its ``files.synth`` the resynthesized
patched netlist. Equivalence compares the netlist that the ECO database
gives with that netlist, register by register and clock gate by clock gate,
and the RTL comparison compares it with the patched RTL.
Its [frozen] table starts from the released database and keeps ports, pins,
pin order, outline and placement, with each released cell that the patch
removes named with its reason. Its own goals bound the cells added, the
cells moved and the nets rerouted, and keep the setup and hold slack of the
released paths. Its [[rebuilt]] entries compare the hand-off views of
release 1.1, which stand beside those of release 1.0.

The project's own checks run on the ECO database too: flat timing of both
levels, the scan flush, the four-state run, the targets (SLVT share and
gated flops), the power ratios, the views against flat timing and the
floorplan check.

5. Results
==========

The ECO of run E08 (commit 621ce9e) signs off. Its sign-off run with
``RECORD=1`` passed every check, and ``signoff run --release`` then gave
SIGNOFF PASS with nothing open. In the clone of run C05, ``make eco`` on
that clone's own release 1.0 databases gave the same database byte for
byte, and ``make signoff`` as one piece in a clean clone of 8f62b44 (run
C07) rebuilt release 1.0 and the ECO byte for byte and signed off all three
configurations. Its figures against release 1.0 (T14) and the ECO before it (E07)
are listed below, and the records of runs E01 to E08 give the runs that
led to it.

===================================  ============  ============  ============
Figure                               T14           E07           E08
===================================  ============  ============  ============
top setup at SS (ps)                 +192.1        +191.4        +191.5
top hold at FF (ps)                  +5.2          +4.6          +6.5
flat hold at SS and FF (ps)          +32.3, +6.9   +31.8, +4.6   +32.2, +6.5
latest register at SS and FF (ps)    259.1, 181.0  259.1, 181.0  259.1, 181.0
skew at SS and FF (ps)               60.3, 48.8    59.4, 48.3    59.0, 48.1
cells added, removed, moved          n/a           524, 304, 0   507, 304, 0
nets rerouted                        n/a           1,635         1,605
===================================  ============  ============  ============

E07 missed the ECO's goal on released hold, because its clk_dsp leaf
buffer loaded the first level of the register tree. In E08 the flat worst
hold at FF is a released path at +6.5 ps, 0.5 ps below its own figure in
T14, because detailed routing lengthened some released clock wires near
the patch.
