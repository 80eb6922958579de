# Weyburn-RCX

Weyburn-RCX is the replay crossbar and channelizer of a GNSS record-and-playback
generator. It takes eight recorded GNSS bands from the replay DMA on one
AXI4-Stream, buffers each band in its own SRAM FIFO, routes any band to any of
eight slots, shifts each slot in frequency with its own NCO, and synthesizes two
complex 14-bit outputs at 1.0625 GS/s through a 16-channel inverse FFT and
polyphase filter bank per port. It is a hard macro in ASAP7 at 1.0625 GHz, with
the port datapath hardened once as the partition `rcx_port` and placed twice.

![Top level of release 1.1 after routing (run E08), with the ECO 1 cells in red](runs/eco1_routed.png)

The routed top of release 1.0 is in `runs/weyburn_rcx_routed.png` and the
routed partition in `runs/rcx_port_routed.png`.

## Status

Release 1.1 is release 1.0 with ECO 1, which makes the sequencer's frame
index readable over APB in the register FRAME at 0x010 and raises the
revision in ID to 0x02, so that software can time a commit to a known
frame. It changes the top level only, as a patch on a copy of the frozen
sources (`eco/eco1.patch`) and a scripted ECO on the routed top of release
1.0 (`flow/eco1`, `make eco`), with its own sign-off configuration
(`signoff/weyburn_rcx_eco1.toml`). Release 1.0 stays buildable and signed off
from the same checkout. Release 1.1 is run E08, the ECO of commit 621ce9e
with the views of bfdab10, and is signed off: its sign-off run with
`RECORD=1` passed every check and every goal of the ECO
(`runs/e08_signoff_weyburn_rcx_eco1.txt`), and `signoff run --release`
gave SIGNOFF PASS with nothing open (`runs/release_1_1.txt`). Every own
check passed on E08's database: flat timing of both levels in both modes
and corners, the scan flush of all nine chains, the four-state run, the
targets, the floorplan check, the views against flat timing and the power
ratios (`runs/e08_own_checks.txt`). In the clone of run C05, `make eco` on
its own release 1.0 databases gave E08's database byte for byte, and
`scripts/signoff_eco1.sh` there gave SIGNOFF PASS and passed every own
check with E08's figures (run C06, `runs/c06_eco_signoff.txt`).
`make signoff` as one piece in a clean clone of 8f62b44 (run C07, 3 h 23 min
on 8 threads, `runs/c07_make_signoff.txt`) rebuilt P07, T14 and E08 byte for
byte, gave SIGNOFF PASS at `rcx_port`, `weyburn_rcx` and the ECO
configuration, and passed every own check on both top databases with the
figures of the table below.
The runs that led to it, E01 to E07, are recorded beside it
(`runs/e01_e07_eco1.rst`, `runs/e08_eco1.rst`).

Release 1.0 is commit dfcc7da, with its layout flow of cceb662. A clean
clone of 874f600, whose release 1.0 build is that of dfcc7da, ran
`make signoff` (run C05, 143 minutes on 8 threads to the end of the
release 1.0 part): it rebuilt P07 and T14 byte for byte, gave SIGNOFF PASS at
`rcx_port` and `weyburn_rcx`, and every own check on the layout passed with
the figures of C03 (`runs/c05_make_signoff.txt`). `signoff run --release`
gave SIGNOFF PASS at both levels with nothing open (`runs/release_1_0.txt`).
Both levels are built on the specification's outline: a 252.18 x 126.09 um
die, 2:1, at 53.8% starting utilization. The RTL is frozen at commit
be51189. Figures through an SRAM rest on its typical-only Liberty and are
estimates.

The targets and the measured results of both releases are listed below.

| target | limit | release 1.1 (E08) | release 1.0 | run of release 1.0 | state |
|---|---|---|---|---|---|
| clk_dsp setup at SS, 5% OCV, 28 ps uncertainty | 941 ps, slack >= 0 | top +191.5 ps; flat +180.1 ps | rcx_port +58.3 ps; top +192.1 ps; flat +180.1 ps | P07, T14 (C03, C05) | met |
| hold at SS and FF, 8 ps uncertainty, both modes | slack >= 0 | top +6.5 ps (FF); flat +32.2 ps (SS), +6.5 ps (FF) | rcx_port +10.4 ps; top +5.2 ps; flat +32.3 ps (SS), +6.9 ps (FF) | P07, T14 (C03, C05) | met |
| clock insertion | <= 350 ps, every corner, registers of both levels | 259.1 ps at SS, 181.0 ps at FF | 259.1 ps at SS, 181.0 ps at FF | T14 (C03, C05) | met |
| clock skew | <= 80 ps | 59.0 ps at SS, 48.1 ps at FF | 60.3 ps at SS, 48.8 ps at FF | T14 (C03, C05) | met |
| port budgets (AXI 420 ps, play_start 510 ps, APB 4.0 ns, DAC 470 ps, flags 380 ps) | as written | signoff sdc, slack and clocks (port skew) pass | signoff sdc, slack and clocks (port skew) pass at both levels | P07, T14 (C03, C05) | met |
| clock slew | <= 60 ps at the clock pins | signoff clocks passes | signoff clocks passes at both levels | P07, T14 (C03, C05) | met |
| routing | signals M1 to M7, M8 and M9 power only; no open, short or DRC | routing, drc and lvs pass; no router or DRC violation | top M2 to M7, partition M2 to M6; routing, drc and lvs pass | P07, T14 (C03, C05) | met |
| static IR drop | <= 2.5% per rail (2.0% top, 0.5% partition) | top 0.86% worst rail (6.02 mV), partition unchanged | partition 0.46% VDD, 0.41% VSS; top 0.54% VDD, 0.86% VSS | P07, T14 (C03) | met |
| outline | 2:1 at 54% starting utilization; die at most 31,800 um2 | same die and pins; the LEF view equals release 1.0's | 252.18 x 126.09 um (31,797 um2), 53.8% | C03, C05 | met |
| SLVT share | <= 35% of cells | top 21.7%, partition 24.0%, all 23.5% | top 22.4%, partition 24.0%, all 23.7% | C03, C05 | met |
| flops behind clock gates | >= 90% | 99.3% of 12,155 flops | 99.3% of 12,116 flops | C03, C05 | met |
| idle and partial power | <= 15% and <= 55% of full load | idle 1.84 mW (4.5%), partial 19.46 mW (47.6%) of 40.91 mW (`scripts/power_ratio.sh` on E08) | idle 1.81 mW (4.4%), partial 19.43 mW (47.5%) of 40.88 mW | C03, C05 | met |
| scan | full scan, nine chains, clk_dsp chains within 20% | flush passes on all nine chains: 1,401 to 1,402 in the partitions, 1,639 and 1,623 at the top, 427 on pclk (E08) | 1,401 to 1,402 in the partitions, 1,622 and 1,623 at the top, 409 on pclk | C03, C05 | met |
| throughput, start latency | 1 sample per port per cycle; <= 72 cycles, equal | 1.0; 60 on both ports | 1.0; 60 on both ports | bench `workload` | met |
| coverage, mutants | 90% of lines and branches; 26 of 30 and 14 of 20 | 100% and 100%; 30 of 30 and 19 of 20 (V10; signoff on E08: 100% and 95%) | 100% and 100%; 29 of 30 and 19 of 20 (top), 28 of 30 and 18 of 20 (partition) | C03 | met |
| hand-off views | Liberty views agree with flat timing at the ports | all 466 port figures within 5 ps (largest 4.2 and 4.9 ps, E08) | all 466 port figures within 5 ps (largest 4.2 and 5.0 ps) | T14 (C03) | met |
| size | about 51,000 cells | top 12,512 + 41 registers and gates of the patch | 73,450 after synthesis (rcx_port 30,469 twice, top 12,512) with TAPS = 3 | P02, T01 | corrected planned size |

The ECO's own targets, from the frozen table and the goals of its
configuration against the released database, are listed below.

| ECO target | bound | E08 |
|---|---|---|
| released cells moved | 0 | 0 |
| cells added | <= 570 | 507 |
| released cells removed (named in the frozen table) | <= 340 | 304 |
| nets rerouted | <= 1,750 | 1,605 |
| top setup slack, released paths kept | >= +191 ps (T14 +192.1 ps, less the 0.6 ps shift of the mean register arrival) | +191.5 ps |
| top hold slack, released paths kept | >= +5.0 ps (T14 +5.2 ps) | +6.5 ps (FF) |
| ports, pins, pin order, outline, placement | as release 1.0 | signoff frozen passes (6 of 6 items), the LEF view equals release 1.0's |

## What is closed and what is open

Closed at this commit:

- Release 1.1, signed off: SIGNOFF PASS of the ECO configuration with `--release` and nothing open, and every own check passing on its database (E08). The register FRAME and the ID revision are specified in the interface and the datasheet with what release 1.0 lacks, reviewed before the RTL patch (E1 to E10 in `doc/design_review.rst`), tested from the specification in the patched bench (every FRAME case of `doc/verification.rst`, section 9), and built as a scripted ECO on the routed release 1.0 with nothing released moved or resized, the LEF view unchanged and the partition untouched. The new clock leaves hang on a branch whose released registers have slack to spare, chosen from the released database's own timing, so the released paths keep the ECO's goals.
- The specification, interface description, integration notes, design review (R1 to R20) and verification table, the bit-exact reference model and its twelve bench cases, the RTL of both levels (frozen at be51189) and the testbench, whose reset sweep now hits every cycle of the commit handshake.
- The floorplan at the 54% outline. The partitions take what the strips leave at their minimum, and the crossbar strip's global-route usage fell from 57.0% to 54.5% on the smaller die (T08 to T10).
- Hold repair at its cause. The scan chains are reordered by clock leaf after the tree and the margin comes from the measured difference between the tree stage and extraction, so the partition carries 642 hold buffers instead of 3,608 and the top 1,460 instead of 5,370 (P06, T14).
- The clock trees. Both are SLVT, the DAC registers have their own branch and leaf buffers, the last port branch buffer sits at the partition's clock pin, and the balance never lengthens the port branches, so the latest register lands at 259.1 ps at SS against 338.7 ps in T08.
- The hand-off views. Both levels' Liberty views carry an early and a late arc for each output, the partition's views limit the slew and load at its pins, and the top repairs to those limits, so all 466 port figures of both views agree with flat timing within 5 ps (T14, C03).
- `make signoff` as one piece from a clean clone of 8f62b44, which builds release 1.0 and the ECO and signs off all three configurations (C07). Builds are reproducible at a pinned thread count (8): clean clones rebuilt both levels byte for byte (C01 of 5ddae39 and C02 of 46ea5cf against P07 with T11 and T12, C03 of cceb662, C05 of 874f600 and C07 against P07 and T14), and the ECO databases of C06 and C07 equal E08's.
- The power and IR report (`doc/power.rst`, `runs/c03_power_report.txt`) and the hand-off views in `views/`, which the whole sign-off run compares with the views it rebuilds.

Open:

- In E08 the flat worst hold at FF, +6.5 ps, is a released path (`u_band_fifo_5/band_sample[13]` to `u_xbar/band_held[93]`) that lost 0.5 ps against T14, because the incremental detailed route lengthened some released clock wires near the patch. It is within the ECO's goal, and hold is met at every corner.
- ECO 1 replaces the whole read decode of `apb_prdata[16:0]` and `apb_pslverr` (304 released gates out, 433 new cells in), because synthesis restructures the decode of u_regs after the patch, and the detailed router reroutes about 1,500 nets around the change.
- Each partition starts at 56.9% after scan, above the plan's 55%, because the 54% outline leaves no more room once every top strip is at its minimum.
- The block is about 73,500 cells after synthesis against the planned 51,000, even at TAPS = 3, because the inverse FFT and the polyphase filter are wider than planned. No function was cut.
- Six mutants survive within the bars. Each was traced through the RTL and changes no port, or stays within a bound that the specification sets, so none has a test (`doc/verification.rst`, section 7): at the top 16 and 108, in the partition 14, 22, 104 and 105.
- The 15 ps hold margin rests on measured shifts of up to 15.4 ps between the tree stage and extraction. Flat hold at FF is +6.9 ps and the top's own hold +5.2 ps in release 1.0, +6.5 ps and +6.5 ps in release 1.1 (R18).
- The largest view difference at FF is 5.0 ps, at the tolerance, on a partition scan output whose net inside the partition still runs from its last flop to the pin.
- The four-state reset check runs in Icarus on Yosys's elaborated Verilog, because Icarus 13 cannot parse the RTL's unpacked array parameters. That copy turns each `if` into a multiplexer, so it is stricter about unknown conditions than the RTL text.
- The SRAM has a typical-only Liberty, so every timing figure through it is an estimate, and its power does not follow its chip enable.
- The kit has no antenna rules and no LVS deck; signoff reports antenna as not applicable and traces metal and vias to the cells' pins in lvs.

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
| `make layout` | both levels to GDS, the partition first, since the top reads its views |
| `make signoff` | `make layout` (53 minutes on 8 threads from a clean clone in C07), then the whole `signoff` run of each level, the hand-off views and the project's own checks on the layout (`scripts/signoff_all.sh`, 65 minutes), then `make eco` (27 minutes) and the same checks for release 1.1 (`scripts/signoff_eco1.sh`, 58 minutes); `RECORD=1 make signoff` writes the runs' figures into `runs/signoff.csv` instead of comparing them |
| `make handoff` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC of the block in `build/handoff/`; `make views` copies the text views into `views/` |
| `make power_report TOP_RUN=.. PORT_RUN=..` | standard-cell power by level and workload, the SRAM estimate, and signoff's IR drop by rail and level |
| `make eco` | release 1.1: applies `eco/eco1.patch` to a copy of the sources (`make eco_src`), resynthesizes it and runs the ECO on the routed top of `make layout` (about 35 minutes on 8 threads); `make eco_slack` times the released database for the choice of clock branch, `make eco_grt` stops at the incremental global route and `make eco_plan` only lists what the patch changes |
| `make eco_handoff` | the hand-off views of release 1.1 in `build/handoff_eco1/`; `make eco_views` copies the text views into `views/eco1/`, `make eco_check_views` compares its LEF with release 1.0's, `make eco_frozen` writes the frozen table's list of removed cells, `make eco_image` the picture with the ECO cells marked |

Build results go to `build/`, which is never committed. The own checks on
the layout are `scripts/flat_timing.sh`, `scripts/power_ratio.sh` (inside
`scripts/power_report.sh`), `scripts/scan_flush.sh`,
`scripts/check_targets.tcl`, `scripts/check_floorplan.tcl`,
`scripts/check_views.sh` and `scripts/fourstate.sh`; each has been seen to
fail on a bad input (`--selftest` or the cases in `tests/cases/`).
A clean clone of commit f559a1a passed `make ci` (`.ci/run`, empty HOME
and environment) with 21 passed, 0 failed, in 54 minutes at the default 8
threads on an otherwise idle machine. The bench of release 1.1 with its
coverage and mutants is the longest step (22 minutes). The own checks also run on the ECO
database with the overrides that `scripts/signoff_eco1.sh` sets, and
`scripts/power_ratio.sh` takes the patched bench from `DESIGN_JSON`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench, the SRAM and kit-cell simulation models, the four-state reset bench |
| `model/` | bit-exact Python reference model, table and case generators |
| `tests/` | bench cases written by the model (`cases/`), unit benches (`unit/`) |
| `constraints/` | SDC of both levels, modes func and shift |
| `flow/` | ORFS configurations and Tcl hooks of both levels, and the ECO 1 stage (`flow/eco1`) |
| `eco/` | the patch of release 1.1 to the frozen RTL, constraints and testbench |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, integration notes, design review, verification table, power and IR report, ECO 1 notes |
| `views/` | the hand-off text views (LEF, Liberty at SS and FF, SDC by mode) of release 1.0, written by `make handoff` and `make views`, and of release 1.1 in `views/eco1/` |
| `runs/` | run table, run records, layout pictures and report excerpts |
