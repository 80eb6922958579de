# Weyburn-RCX

Weyburn-RCX is the replay crossbar and channelizer of a GNSS record-and-playback
generator. It takes eight recorded GNSS bands from the replay DMA on one
AXI4-Stream, buffers each band in its own SRAM FIFO, routes any band to any of
eight slots, shifts each slot in frequency with its own NCO, and synthesizes two
complex 14-bit outputs at 1.0625 GS/s through a 16-channel inverse FFT and
polyphase filter bank per port. It is a hard macro in ASAP7 at 1.0625 GHz, with
the port datapath hardened once as the partition `rcx_port` and placed twice.

![Top level of release 2.0 after routing (run N05), spare cells in red](runs/n05_weyburn_rcx_routed.png)

The routed partition of release 2.0 is in `runs/n04_rcx_port_routed.png`,
and the pictures of release 1.x stay beside it (`runs/eco1_routed.png`,
`runs/weyburn_rcx_routed.png`, `runs/rcx_port_routed.png`).

## Status

The last signed-off release is 1.1, at commit d09fa3c, where `make signoff`
builds release 1.0 and applies ECO 1 to it (run C07, SIGNOFF PASS at all
three configurations, every own check passing). Release 2.0 is not signed
off yet. It has reached a first full pass of both levels to GDS on its
smaller die (runs N04 and N05, RTL of b66e961, flow of ee3f93f), with its
area target met. The partition signs off (SIGNOFF PASS, 26 passed, N04).
The top's whole sign-off run fails two slew items (a 27 um net driven by
one small gate, and three pclk synchronizer clock pins far from their leaf
buffer), and the own view check fails on two partition scan outputs at FF;
the three stand in `signoff/pending` with their figures and the routing
ECOs that fix them.

Release 2.0 is the block's next base-layer revision. It carries ECO 1 (the
register FRAME and revision 0x02 in ID) in its sources, recovers area at its
causes and carries spare cells for metal-only fixes. The area plan and its
review are in `doc/specification.rst`, section 16, and
`doc/design_review.rst`, section 4 (B1 to B5). The measures are:

- A1: synthesis may use the drive strengths below x1, and leaves SLVT to
  repair and the clock trees (partition 4,152.8 to 3,443.3 um2, top 1,896.5
  to about 1,706 um2, N02).
- A2 and A3: each slot mixer reads its frequency from the partition pin and
  keeps only the lower half of the next phase in a register (192 flops per
  partition, N03).
- A5: plain shift registers ride on the scan chains without a scan mux
  (1,751 flops per partition keep their plain flop, 127.6 um2 per copy).
- A4 (port gain digits without a register) was withdrawn after synthesis,
  because it grew the port gain by 36 um2 (N03).

The targets and the figures measured so far on release 2.0 are listed
below, beside release 1.1.

| target | limit | release 2.0 (N04, N05) | release 1.1 (E08) | state of 2.0 |
|---|---|---|---|---|
| standard-cell area entering placement | at most 9,394 um2 (15% below 11,052) | 9,192 um2: top 2,001, partitions 2 x 3,596, spares included (floorplan check on N05) | 11,052 um2 | met |
| outline | 2:1 at 54%; die goal 28,350 um2 | 237.60 x 118.80 um (28,227 um2), 53.9%; signoff goals 4 of 4 | 252.18 x 126.09 um | met |
| clk_dsp setup at SS, 5% OCV, 28 ps uncertainty | slack >= 0 | rcx_port +55.3 ps, top +26.9 ps (signoff); flat +26.9 ps | flat +180.1 ps | met |
| hold at SS and FF, both modes | slack >= 0 | rcx_port +10.1 ps, top +10.3 ps (signoff); flat +28.3 ps (SS), +10.3 ps (FF) | flat +32.2 ps, +6.5 ps | met |
| clock insertion, skew | <= 350 ps, <= 80 ps | 257.9 ps and 62.7 ps at SS, 178.9 ps and 47.0 ps at FF (flat) | 259.1 ps, 59.0 ps | met |
| slew, capacitance, fanout | Liberty and SDC limits; clock pins <= 60 ps at TT | partition passes; top 327.3 ps on one data pin (320) and 62.5 ps on three pclk clock pins (60) | pass | open (pending) |
| routing, DRC, LVS | no open, short or DRC | pass at both levels (partition after its routing ECO) | pass | met |
| static IR drop | 2.0% top, 0.5% partition | top 0.80%, partition 0.498% | 0.86%, 0.46% | met |
| SLVT share | <= 35% of cells | 2.0% of all cells (top 6.1%, partition 0.9%) | 23.5% | met |
| flops behind clock gates | >= 90% | 99.3% of 11,771, spare flops (82) counted apart | 99.3% | met |
| scan | full scan, nine chains, clk_dsp chains within 20% | flush passes on all nine: 1,320 to 1,355 in the partitions (3,502 plain followers), 1,631 twice at the top, 427 on pclk | pass | met |
| throughput, start latency | 1 per port per cycle; <= 72 cycles, equal | 1.0; 60 on both ports | 1.0; 60 | met |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | coverage passes; top 100% and 95%, partition 93.3% and 90% | pass | met |
| hand-off views | within 5 ps of flat timing | 464 of 466 port figures; two partition scan outputs at FF 5.6 and 5.7 ps | pass | open (pending) |
| idle and partial power | <= 15% and <= 55% of full load | not measured on N05 | 4.5%, 47.6% | open |
| spare cells | about 1% of each level | 16 clusters (36.6 um2) per partition, 9 (20.6 um2) at the top | none | built |
| size | about 51,000 cells | rcx_port 28,586 and top 12,181 synthesized (30,469 and 12,727 before) | 73,450 | corrected planned size |

The partition's figures come from its whole sign-off run
(`runs/n04_signoff_rcx_port.txt`, SIGNOFF PASS), the top's from its whole
sign-off run (`runs/n05_signoff_weyburn_rcx.txt`, 28 passed, `clocks` and
`electrical` failed), and the flat figures and own checks from the N04
and N05 databases (`runs/n04_n05_first_pass.rst`).

The RTL of release 2.0 is frozen at commit b66e961, whose first full pass
is N04 and N05.

## What is closed and what is open

Closed at this commit:

- The locked bench and cases of release 1.1 are the project's bench. The
  RTL with ECO 1 folded in passes them (`signoff run --only
  lock,design,bench`, 16 of 16), and the partition's unit benches now follow
  the 3-tap filter and pass.
- The area plan, its review and the measures A1, A2, A3 and A5. The area
  entering placement is 9,192 um2, 16.8% below release 1.0.
- The outline for the smaller area, with the strips at their minimum as
  before. Each partition starts at 55.0% after scan with its spares.
- Spare cells in both levels, listed in the integration notes (section
  10.3), with the flops off the chains and counted apart in the gated-flop
  figure.
- CI runs the top's bench, the partition's and unit benches, and the flow
  side by side. A clean clone of 81ad61e passed with 21 passed, 0 failed,
  in 36 minutes at 8 threads, with a 6-thread routing run beside it on the
  15 cores; the top's bench with its mutants was the longest step. The 20
  minutes that CI aims at was not shown on an idle machine.
- The partition's whole sign-off run on N04 after its routing ECO, with
  `--record`: SIGNOFF PASS, 26 passed (`runs/n04_signoff_rcx_port.txt`).

Open:

- The top's whole sign-off run on N05 fails `electrical` (327.3 ps of
  slew at `u_regs/_1879_/B2` against 320 ps, both modes at SS) and
  `clocks` (62.5 ps of clock-pin slew at TT against 60 ps on three pclk
  synchronizer flops in the SRAM channels). Both stand in
  `signoff/pending` with the routing ECO that fixes them, which was not
  built at this commit.
- `scripts/check_views.sh` fails on two partition scan outputs at FF, 5.6
  and 5.7 ps between the view and flat timing against 5.0 ps, because each
  still runs from its last flop to the pin (`signoff/pending`).
- The power and IR report was not brought to the N04 and N05 databases.
- The top's flat setup slack is +26.9 ps at SS, against +180 ps in
  release 1.x, and is thinner than any earlier top.
- The hold margin of 15 ps was not measured again on release 2.0. The
  partition carries 1,170 hold buffers and the top 1,421 (642 and 1,460 in
  release 1.x).
- The partition needed a routing ECO (one cell moved one site, five nets
  routed again) for two M1 spacing faults at a pin that the router did not
  see. The cell is named in `flow/rcx_port/config.mk`, so a rebuild whose
  cell names differ would need the list renewed.
- The top's repair after global routing needed a wider legalization
  window for buffers on scan hops that run over a partition
  (`flow/weyburn_rcx/global_route.tcl`).
- Mutants pass their bars at both levels on release 2.0, with survivors
  that are not traced yet, among them top survivor 109, the reset term of
  the flag clock gate's enable (`rtl/weyburn_rcx.sv`). Release 1.x's six
  survivors are traced in `doc/verification.rst`, section 7.
- The four-state reset check runs in Icarus on Yosys's elaborated Verilog,
  because Icarus 13 cannot parse the RTL's unpacked array parameters.
- The SRAM has a typical-only Liberty, so every timing figure through it
  is an estimate, and its power does not follow its chip enable.
- The kit has no antenna rules and no LVS deck; signoff reports antenna as
  not applicable and traces metal and vias to the cells' pins in lvs.

## Building and testing

The project needs these installed tools: `signoff` (the project's sign-off
command), OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`, default
`/opt/orfs/flow`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog
and Python 3. Nothing else is fetched.

| command | what it does |
|---|---|
| `make ci` | the test command: the checks that run on every landing (`scripts/ci_checks.sh`), ending in one `N passed, N failed` line |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make tables` | regenerates `rtl/rcx_tables_pkg.sv` (sine, twiddles, coefficients) |
| `make place` | both levels through detailed placement |
| `make layout` | both levels to GDS, the partition first with its routing ECO, since the top reads its views |
| `make signoff` | `make layout`, then the whole `signoff` run of each level, the hand-off views and the project's own checks on the layout (`scripts/signoff_all.sh`); `RECORD=1 make signoff` writes the runs' figures into `runs/signoff.csv` instead of comparing them |
| `make handoff` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC of the block in `build/handoff/`; `make views` copies the text views into `views/` |
| `make power_report TOP_RUN=.. PORT_RUN=..` | standard-cell power by level and workload, the SRAM estimate, and signoff's IR drop by rail and level |
| `make weyburn_rcx_image` | the routed pictures of both levels with the spare cells in red |

Build results go to `build/`, which is never committed. The own checks on
the layout are `scripts/flat_timing.sh`, `scripts/power_ratio.sh` (inside
`scripts/power_report.sh`), `scripts/scan_flush.sh`,
`scripts/check_targets.tcl`, `scripts/check_floorplan.tcl`,
`scripts/check_views.sh` and `scripts/fourstate.sh`; each has been seen to
fail on a bad input (`--selftest` or the cases in `tests/cases/`).
Releases 1.0 and 1.1 are built by `make signoff` at commit d09fa3c.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench, the SRAM and kit-cell simulation models, the four-state reset bench |
| `model/` | bit-exact Python reference model, table and case generators |
| `tests/` | bench cases written by the model (`cases/`), unit benches (`unit/`) |
| `constraints/` | SDC of both levels, modes func and shift |
| `flow/` | ORFS configurations and Tcl hooks of both levels, spare cells and the routing ECO stage |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, integration notes, design review, verification table, power and IR report, ECO 1 notes of release 1.1 |
| `views/` | the hand-off text views (LEF, Liberty at SS and FF, SDC by mode), written by `make handoff` and `make views` |
| `runs/` | run table, run records, layout pictures and report excerpts |
