# Weyburn-RCX

Weyburn-RCX is the replay crossbar and channelizer of a GNSS record-and-playback
generator. It takes eight recorded GNSS bands from the replay DMA on one
AXI4-Stream, buffers each band in its own SRAM FIFO, routes any band to any of
eight slots, shifts each slot in frequency with its own NCO, and synthesizes two
complex 14-bit outputs at 1.0625 GS/s through a 16-channel inverse FFT and
polyphase filter bank per port. It is a hard macro in ASAP7 at 1.0625 GHz, with
the port datapath hardened once as the partition `rcx_port` and placed twice.

![Top level of release 2.0 after routing (run N09), spare cells in red](runs/n09_weyburn_rcx_routed.png)

The routed partition of release 2.0 is in `runs/n07_rcx_port_routed.png`.

## Status

Both levels of release 2.0 give SIGNOFF PASS on the databases of runs N07
(rcx_port) and N09 (weyburn_rcx), built from commit 06a47a1 by the layout
stage of `RECORD=1 make signoff` in a clean clone (run C09): 27 items at rcx_port in a `--release` run
(`runs/c09_release_rcx_port.txt`) and 30 items at weyburn_rcx with
`--record` (`runs/n09_signoff_weyburn_rcx.txt`), and every own check on the
layout passes (`runs/c09_n09_balance.rst`). The clone rebuilt the
partition byte for byte as N07. Its `make signoff` was stopped after the
layout, and the sign-off runs and own checks were run side by side on
copies of its databases, with the commands that `scripts/signoff_all.sh`
uses. The top's `--release` run on N09 also gave SIGNOFF PASS, with 31
items and its record matching (`runs/n09_release_weyburn_rcx.txt`). The
design counts as signed off once one `make signoff` gives this as a
single run, which release 2.0 has not had yet.

Release 2.0 is the block's next base-layer revision. It carries the
register FRAME and revision 0x02 in ID in its sources, recovers area at its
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

The targets and the figures measured on release 2.0 are listed below,
beside release 1.1 (run E08, commit d09fa3c).

| target | limit | release 2.0 (N07, N09) | release 1.1 (E08) | state of 2.0 |
|---|---|---|---|---|
| standard-cell area entering placement | at most 9,394 um2 (15% below 11,052) | 9,192 um2: top 2,001, partitions 2 x 3,595, spares included (floorplan check on N09) | 11,052 um2 | met |
| outline | 2:1 at 54%; die goal 28,350 um2 | 237.60 x 118.80 um (28,227 um2), 53.9%; signoff goals 4 of 4 | 252.18 x 126.09 um | met |
| clk_dsp setup at SS, 5% OCV, 28 ps uncertainty | slack >= 0 | rcx_port +53.4 ps, top +28.9 ps (signoff); flat +28.9 ps | flat +180.1 ps | met |
| hold at SS and FF, both modes | slack >= 0 | rcx_port +9.7 ps, top +10.1 ps (signoff); flat +33.5 ps (SS), +10.1 ps (FF) | flat +32.2 ps, +6.5 ps | met |
| clock insertion, skew | <= 350 ps, <= 80 ps | 262.7 ps and 62.3 ps at SS, 182.3 ps and 48.2 ps at FF (flat) | 259.1 ps, 59.0 ps | met |
| slew, capacitance, fanout | Liberty and SDC limits; clock pins <= 60 ps at TT | pass at both levels | pass | met |
| routing, DRC, LVS | no open, short or DRC | pass at both levels (top after its routing ECO) | pass | met |
| static IR drop | 2.0% top, 0.5% partition | top 0.53% (VDD) and 0.80% (VSS), partition 0.50% and 0.46% | 0.86%, 0.46% | met |
| SLVT share | <= 35% of cells | 2.0% of all cells (top 6.3%, partition 0.9%) | 23.5% | met |
| flops behind clock gates | >= 90% | 99.3% of 11,771, spare flops (82) counted apart | 99.3% | met |
| scan | full scan, nine chains, clk_dsp chains within 20% | flush passes on all nine: 1,320 to 1,355 in the partitions (3,502 plain followers), 1,612 and 1,650 at the top, 427 on pclk; the shortest clk_dsp chain is 20.0% below the longest | pass | met, balance with no margin |
| throughput, start latency | 1 per port per cycle; <= 72 cycles, equal | 1.0; 60 on both ports | 1.0; 60 | met |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | coverage passes; top 30 of 30 and 19 of 20, partition 28 of 30 and 18 of 20 | pass | met |
| hand-off views | within 5 ps of flat timing | 466 of 466 port figures, largest 2.6 ps (SS) and 2.4 ps (FF) | pass | met |
| idle and partial power | <= 15% and <= 55% of full load | 34.94 mW sustained; idle 1.50 mW (4.3%), partial 16.56 mW (47.4%) | 4.5%, 47.6% | met |
| spare cells | about 1% of each level | 16 clusters (36.6 um2) per partition, 9 (20.6 um2) at the top | none | built |
| size | about 51,000 cells | rcx_port 28,586 and top 12,181 synthesized (30,469 and 12,727 before) | 73,450 | corrected planned size |

The figures of both levels come from their whole sign-off runs, the flat
figures, view check and own checks from the N07 and N09 databases
(`runs/c09_n09_balance.rst`), and the power figures from
`make power_report` on the same databases (`runs/n09_power_report.txt`).
Mutant figures are from the runs V12 and V13 of `doc/verification.rst`,
section 10. The RTL of release 2.0 is frozen at commit b66e961.

## What is closed and what is open

Closed at this commit:

- Both levels of release 2.0 give SIGNOFF PASS on N07 and N09 (27 items
  in the partition's `--release` run, 30 at the top with `--record`),
  and the own checks pass on the same databases: flat timing in both modes
  at SS and FF, the scan flush of all nine chains with their balance, the
  view check (466 port figures within 5 ps), the power report, the targets
  script, the floorplan check and the four-state run. `signoff/pending` is
  empty.
- The clk_dsp chains meet the plan's balance of 20% with no margin: 1,612
  and 1,650 flops at the top against 1,320 to 1,355 in the partitions. The
  top's reorder after the tree now takes the nearer legal cut beside the DAC
  registers' runs, where N08's took the far one (1,672 and 1,590, 21.1%),
  and the scan flush holds the rule over the chains of each clock on the
  routed netlists. Its self-test failed an unbalanced chain list.
- The locked bench and cases of release 1.1 are the project's bench, and
  the partition's sign-off adds the case r6_busy_drain, which stops
  playback or disables one port at frame 1 or 2 of a start, where only the
  partition's busy term holds the port clock open. It fails when busy is
  never set (`doc/verification.rst`, section 10).
- The area plan, its review and the measures A1, A2, A3 and A5. The area
  entering placement is 9,192 um2, 16.8% below release 1.0.
- The outline for the smaller area, with the strips at their minimum as
  before. Each partition starts at 55.0% after scan with its spares.
- Spare cells in both levels, listed in the integration notes (section
  10.3), with the flops off the chains and counted apart in the gated-flop
  figure.
- The pclk synchronizers far from their leaf buffer get a leaf buffer of
  their own in the top's tree hook, and the partition's scan outputs leave
  from buffers beside their pins.
- The routing ECO stage at both levels (`flow/common/route_eco.tcl`, lists
  in `flow/route_eco/`). On N08 and N09 it put a buffer at `scan_in[7]`,
  the one port found meeting a flop directly, and the router ended with no
  violation.
- The hold margin of 15 ps was measured again (`scripts/hold_shift.sh`):
  the worst shift from the tree stage to extraction is 9.4 ps in the
  partition and 16.2 ps at the top (N07 and N08), where the repair after
  global routing left +11.2 ps on N08. It was not measured on N09.
- Power and IR drop on N07 and N09 (`doc/power.rst`,
  `runs/n09_power_report.txt`): 34.94 mW of standard cells in the
  sustained workload, idle 4.3% and partial 47.4% of it. The
  power ratio script counts the 1,527 drivers without a load (CTS dummy
  loads and spare cell outputs) apart from missing parasitics, and its
  self-test has a run without the partitions' SPEF, which must fail.
- CI runs the partition's mutants beside the top's, each bench on two
  fifths of the threads (`nproc` by default). A clean clone of 1bdabc0
  passed 21 of 21 in 29 min 18 s with `CI_THREADS=7`, beside an 8-thread
  `make signoff` on the 15 cores. A clean clone of 06a47a1 pinned to 7
  cores with `CI_THREADS=7`, beside C09's layout on the other 8, passed 21
  of 21, with the benches and their mutants taking 51 and 55 minutes. A
  clean clone of 7282b75 pinned to 6 cores with `CI_THREADS=6`, beside the
  top's sign-off runs, passed 21 of 21, the benches taking 55 and 58
  minutes. The 20 minutes that CI aims at was not shown on an idle machine at its
  default threads.

Open:

- The partition's static VDD drop is 0.497% against its 0.5% share, 99%
  of it.
- No `make signoff` has run as one piece to its end on release 2.0. C09
  rebuilt both databases as one `make signoff` and was stopped after the
  layout, and its sign-off steps ran by hand on copies of its databases.
  The top's `--record` and `--release` runs read the partition's run from
  its `--release` folder copied to `build/signoff/rcx_port`.
- Partition mutant 23 (the load condition of busy held at 0 in the logic
  of busy alone) survives. It delays busy by one cycle, under the frame
  valid bit that holds the gate open in that cycle, so by its trace it
  changes no port of weyburn_rcx and no bench case can catch it. It is
  traced in `doc/verification.rst`, sections 7 and 10, with the other four
  survivors; signoff did not prove it equivalent.
- The top's flat setup slack is +28.9 ps at SS (N08: +36.6 ps), against
  +180 ps in release 1.x. The worst path runs from the sequencer to the
  clock gate of a band FIFO's entry register at the top; why it lost 7.7 ps
  against N08 was not examined.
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
