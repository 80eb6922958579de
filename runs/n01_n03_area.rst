.. ============================================================================
.. n01_n03_area.rst  Release 2.0 area, measured and recovered in synthesis
.. ============================================================================

===========================================================
N01 to N03 Release 2.0 area, measured and recovered
===========================================================

N01 synthesized the release 1.1 sources (ECO 1 folded in, commit 6dacf33)
with the settings of release 1.0. rcx_port gave 30,469 cells and 4,152.8 um2,
the top 12,727 cells and 1,896.5 um2 (``scripts/area_by_module.py`` on the
stat reports). Flops are a third of the partition and more than half of the
top, and the adder cells (XOR, XNOR, majority) of the carry-save trees most
of the rest. The table by module stands in the Weyburn-RCX Replay Crossbar
Datasheet, section 16.1.

The stat report showed that ABC only used x1 and larger cells, because the
platform bars every cell whose name holds ``xp``. N02 synthesized and placed
the partition (through detailed placement, repair_design included, ideal
clocks, SS) with four mappings. Each was judged at placement against P02,
the release 1.0 partition at the same stage.

=================================  =========  ==========  =======  ============
Mapping                            Cells      Synth um2   SLVT     Placed WNS
=================================  =========  ==========  =======  ============
Release 1.0 settings (P02)         30,469     4,152.8     28.6%    +45.8 ps
Platform adder map                 31,978     3,945.9     15.5%    +9.9 ps
Adder map and xp cells             31,042     3,478.1     49.3%    +56.0 ps
xp cells                           28,806     3,451.2     48.5%    +61.1 ps
xp cells, no SLVT in synthesis     28,808     3,443.3     0.0%     +43.8 ps
ABC area script                    43,152     5,225.8     n/a      not placed
=================================  =========  ==========  =======  ============

The adder map puts two inverters beside every FAx1 and HAxp5, which eat
most of its gain, and the ABC area script maps each XOR tree into a larger
netlist. The small cells alone gave the smallest netlist and kept the
placed slack of release 1.0. With all three Vt, ABC chose SLVT for almost
half of the cells, against a limit of 35%, so synthesis now leaves SLVT to
repair and the clock trees (measure A1, commit c28044c). The top fell from
1,896.5 to 1,706.4 um2 with the small cells.

N03 synthesized the partition with A1 and the RTL measures A2 to A4 (built
in ``build/n01``). The slot mixers fell from 843.9 to 770.7 um2 (four
copies), as planned. The port gain grew from 372.2 to 408.7 um2: with the
digit register gone, ABC folded the Booth encoder into each of the 40 rows
that the digits select, and added 24 um2 of selection logic and 10 um2 of
buffers for 7 um2 of flops saved. A4 was withdrawn. The first placement of
N03 stopped at the placed-design check, because the spare cells created
after global placement had no supply pins joined (640 open VDD and VSS
pins). ``flow/common/spares.tcl`` now joins them itself.

=================================  ===========  =========
rcx_port, synthesized (um2)        N01          N03
=================================  ===========  =========
rcx_ifft16                         1,246.6      1,024.7
rcx_polyphase                      1,219.1      1,042.5
rcx_slot_mixer (four)              1,047.1      770.7
rcx_port_gain                      449.1        408.7
rcx_chan_input                     127.8        111.1
rcx_port (own cells)               62.9         60.4
Total                              4,152.8      3,418.1
=================================  ===========  =========

Not checked at this stage: hold after the tree, routing, and the top with
these partitions.
