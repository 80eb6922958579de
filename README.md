# Weyburn-RCX

Weyburn-RCX is the replay crossbar and channelizer of a GNSS record-and-playback
generator. It takes eight recorded GNSS bands from the replay DMA on one
AXI4-Stream, buffers each band in its own SRAM FIFO, routes any band to any of
eight slots, shifts each slot in frequency with its own NCO, and synthesizes two
complex 14-bit outputs at 1.0625 GS/s through a 16-channel inverse FFT and
polyphase filter bank per port. It is a hard macro in ASAP7 at 1.0625 GHz, with
the port datapath hardened once as the partition `rcx_port` and placed twice.

![Top level after routing (run T14)](runs/weyburn_rcx_routed.png)

The routed partition is in `runs/rcx_port_routed.png`.

## Status

Release 1.0 is commit dfcc7da. Its layout flow is that of cceb662, from
which a clean clone ran `RECORD=1 make signoff` as one piece (run C03,
about 2 hours on 8 threads): SIGNOFF PASS at `rcx_port` and at
`weyburn_rcx`, with the die area goal and the rebuilt hand-off views, and
every own check on the layout passed, the check of the Liberty hand-off
views against flat timing included, except the floorplan step. That step
failed on its own chain search, which stopped at a repair buffer on a flop
output that feeds logic; dfcc7da searches every branch, and the step then
passed on C03's databases with all nine chains complete
(`runs/c03_make_signoff.txt`). dfcc7da changes nothing that the layout
reads. `signoff run --release` on the same databases gave SIGNOFF PASS at
both levels with nothing open (`runs/release_1_0.txt`), `signoff/pending`
is empty, and `runs/signoff.csv` is C03's record. A clean `make signoff` of
dfcc7da itself as one piece (C04) was started and has no result in this
commit.

Both levels are built on the specification's outline: a 252.18 x 126.09 um
die, 2:1, at 53.8% starting utilization. C03 rebuilt the partition byte for
byte as run P07 and the top as run T14, which the figures below name. The
RTL is frozen at commit be51189. Figures through an SRAM rest on its
typical-only Liberty and are estimates.

The targets and the measured results are listed below.

| target | limit | measured | run | state |
|---|---|---|---|---|
| clk_dsp setup at SS, 5% OCV, 28 ps uncertainty | 941 ps, slack >= 0 | rcx_port +58.3 ps; top +192.1 ps; flat, both levels +180.1 ps | P07, T14 (C03) | met |
| hold at SS and FF, 8 ps uncertainty, both modes | slack >= 0 | rcx_port +10.4 ps; top +5.2 ps; flat +32.3 ps (SS), +6.9 ps (FF) | P07, T14 (C03) | met |
| clock insertion | <= 350 ps, every corner, registers of both levels | flat: 259.1 ps at SS, 181.0 ps at FF (latest register) | T14 (C03), `scripts/flat_timing.sh` | met |
| clock skew | <= 80 ps | flat: 60.3 ps at SS, 48.8 ps at FF | T14 (C03), `scripts/flat_timing.sh` | met |
| port budgets (AXI 420 ps, play_start 510 ps, APB 4.0 ns, DAC 470 ps, flags 380 ps) | as written | signoff sdc, slack and clocks (port skew) pass at both levels | P07, T14 (C03) | met |
| clock slew | <= 60 ps at the clock pins | signoff clocks passes at both levels | P07, T14 (C03) | met |
| routing | signals M1 to M7, M8 and M9 power only; no open, short or DRC | top M2 to M7, partition M2 to M6; routing, drc and lvs pass at both levels | P07, T14 (C03) | met |
| static IR drop | <= 2.5% per rail (2.0% top, 0.5% partition) | partition 0.46% VDD, 0.41% VSS; top 0.54% VDD, 0.86% VSS with the bumps | P07, T14 (C03) | met |
| outline | 2:1 at 54% starting utilization; die at most 31,800 um2 | 252.18 x 126.09 um (31,797 um2), 53.8% on the cells entering placement | C03, `scripts/check_floorplan.tcl`, signoff goals | met |
| SLVT share | <= 35% of cells | top 22.4%, partition 24.0%, all 23.7% | C03, `scripts/check_targets.tcl` | met |
| flops behind clock gates | >= 90% | 99.3% of 12,116 flops | C03, `scripts/check_targets.tcl` | met |
| idle and partial power | <= 15% and <= 55% of full load | standard cells at TT from the routed netlists and SPEFs: idle 1.81 mW (4.4%), partial 19.43 mW (47.5%) of the sustained 40.88 mW | C03, `scripts/power_report.sh` | met |
| scan | full scan, nine chains, clk_dsp chains within 20% | flush passes on all nine chains of the routed netlists: 1,401 to 1,402 in the partitions, 1,622 and 1,623 at the top, 409 on pclk | C03, `scripts/scan_flush.sh` | met |
| throughput, start latency | 1 sample per port per cycle; <= 72 cycles, equal | 1.0; 60 on both ports, also from random starts at gate level | bench `workload`, C03 | met |
| coverage, mutants | 90% of lines and branches; 26 of 30 and 14 of 20 | 100% and 100% at both levels; 29 of 30 and 19 of 20 (top), 28 of 30 and 18 of 20 (partition); the six survivors are listed with their reasons in `doc/verification.rst` | C03 | met |
| hand-off views | Liberty views agree with flat timing at the ports | all 466 port figures within 5 ps at SS and FF (largest 4.2 ps and 5.0 ps) | T14 (C03), `scripts/check_views.sh` | met |
| size | about 51,000 cells | 73,450 after synthesis (rcx_port 30,469 twice, top 12,512) with TAPS = 3 | P02, T01 | corrected planned size |

## What is closed and what is open

Closed at this commit:

- The specification, interface description, integration notes, design review (R1 to R20) and verification table, the bit-exact reference model and its twelve bench cases, the RTL of both levels (frozen at be51189) and the testbench, whose reset sweep now hits every cycle of the commit handshake.
- The floorplan at the 54% outline. The partitions take what the strips leave at their minimum, and the crossbar strip's global-route usage fell from 57.0% to 54.5% on the smaller die (T08 to T10).
- Hold repair at its cause. The scan chains are reordered by clock leaf after the tree and the margin comes from the measured difference between the tree stage and extraction, so the partition carries 642 hold buffers instead of 3,608 and the top 1,460 instead of 5,370 (P06, T14).
- The clock trees. Both are SLVT, the DAC registers have their own branch and leaf buffers, the last port branch buffer sits at the partition's clock pin, and the balance never lengthens the port branches, so the latest register lands at 259.1 ps at SS against 338.7 ps in T08.
- The hand-off views. Both levels' Liberty views carry an early and a late arc for each output, the partition's views limit the slew and load at its pins, and the top repairs to those limits, so all 466 port figures of both views agree with flat timing within 5 ps (T14, C03).
- `make signoff` from a clean clone, with SIGNOFF PASS at both levels, and reproducible builds at a pinned thread count (8): clean clones rebuilt both levels byte for byte (C01 of 5ddae39, C02 of 46ea5cf, C03 of cceb662 against P07 and T14).
- The power and IR report (`doc/power.rst`, `runs/c03_power_report.txt`) and the hand-off views in `views/`, which the whole sign-off run compares with the views it rebuilds.

Open:

- Each partition starts at 56.9% after scan, above the plan's 55%, because the 54% outline leaves no more room once every top strip is at its minimum.
- The block is about 73,500 cells after synthesis against the planned 51,000, even at TAPS = 3, because the inverse FFT and the polyphase filter are wider than planned. No function was cut.
- Six mutants survive within the bars. Each was traced through the RTL and changes no port, or stays within a bound that the specification sets, so none has a test (`doc/verification.rst`, section 7): at the top 16 and 108, in the partition 14, 22, 104 and 105.
- The 15 ps hold margin rests on measured shifts of up to 15.4 ps between the tree stage and extraction. Flat hold at FF is +6.9 ps and the top's own hold +5.2 ps (R18).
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
| `make signoff` | `make layout` (about 75 minutes on 8 threads from a clean clone), then the whole `signoff` run of each level, the hand-off views and the project's own checks on the layout (`scripts/signoff_all.sh`, about an hour more); `RECORD=1 make signoff` writes the runs' figures into `runs/signoff.csv` instead of comparing them |
| `make handoff` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC of the block in `build/handoff/`; `make views` copies the text views into `views/` |
| `make power_report TOP_RUN=.. PORT_RUN=..` | standard-cell power by level and workload, the SRAM estimate, and signoff's IR drop by rail and level |

Build results go to `build/`, which is never committed. The own checks on
the layout are `scripts/flat_timing.sh`, `scripts/power_ratio.sh` (inside
`scripts/power_report.sh`), `scripts/scan_flush.sh`,
`scripts/check_targets.tcl`, `scripts/check_floorplan.tcl`,
`scripts/check_views.sh` and `scripts/fourstate.sh`; each has been seen to
fail on a bad input (`--selftest` or the cases in `tests/cases/`).
Clean clones of commits cceb662 and 859ec2d passed `make ci` (`.ci/run`,
empty HOME) with 19 passed, 0 failed, in about 30 minutes each on the
default 8 threads on a loaded machine.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench, the SRAM and kit-cell simulation models, the four-state reset bench |
| `model/` | bit-exact Python reference model, table and case generators |
| `tests/` | bench cases written by the model (`cases/`), unit benches (`unit/`) |
| `constraints/` | SDC of both levels, modes func and shift |
| `flow/` | ORFS configurations and Tcl hooks of both levels |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, integration notes, design review, verification table, power and IR report |
| `views/` | the hand-off text views (LEF, Liberty at SS and FF, SDC by mode), written by `make handoff` and `make views` |
| `runs/` | run table, run records, layout pictures and report excerpts |
