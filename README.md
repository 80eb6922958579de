# Weyburn-RCX

Weyburn-RCX is the replay crossbar and channelizer of a GNSS record-and-playback
generator. It takes eight recorded GNSS bands from the replay DMA on one
AXI4-Stream, buffers each band in its own SRAM FIFO, routes any band to any of
eight slots, shifts each slot in frequency with its own NCO, and synthesizes two
complex 14-bit outputs at 1.0625 GS/s through a 16-channel inverse FFT and
polyphase filter bank per port. It is a hard macro in ASAP7 at 1.0625 GHz, with
the port datapath hardened once as the partition `rcx_port` and placed twice.

![Top level after routing (run T12)](runs/weyburn_rcx_routed.png)

The routed partition is in `runs/rcx_port_routed.png`.

## Status

A clean clone of commit 46ea5cf ran `make signoff` as one piece (run C02,
1 hour 43 minutes on 8 threads): SIGNOFF PASS at `rcx_port` (26 checks) and
at `weyburn_rcx` (30 checks, with the die area goal and the rebuilt hand-off
views), and every own check on the layout passes but one, the check of the
Liberty hand-off views against flat timing, so `make signoff` ends with that
step failed (`runs/c02_make_signoff.txt`). Its figures equal those of runs
P07 and T12, and `runs/signoff.csv` is its record. With that one own check
failing, the design is not yet signed off; the row `handoff_views` in
`signoff/pending` gives the cause.

Both levels are built on the specification's outline: a 252.18 x 126.09 um
die, 2:1, at 53.8% starting utilization. A whole `signoff` run gives SIGNOFF
PASS at each level, `rcx_port` (run P07) and `weyburn_rcx` (run T12, whose
levels check reads P07), and every own check on those databases passes
except the check of the Liberty hand-off views against flat timing. The RTL
is frozen at commit be51189.

Layout figures come from runs P07 and T12, built from the flow of commit
46ea5cf, and the clean build C02 of that commit gave byte-identical
netlists, DEFs and Liberty views of both levels; `runs/runs.rst` holds every
run. Figures through an SRAM rest on its typical-only Liberty and are
estimates.

| target | limit | measured | run | state |
|---|---|---|---|---|
| clk_dsp setup at SS, 5% OCV, 28 ps uncertainty | 941 ps, slack >= 0 | rcx_port +58.3 ps; top +209.8 ps; flat, both levels +173.8 ps | P07, T12 | met |
| hold at SS and FF, 8 ps uncertainty, both modes | slack >= 0 | rcx_port +10.4 ps; top +9.0 ps; flat +32.6 ps (SS), +7.0 ps (FF) | P07, T12 | met |
| clock insertion | <= 350 ps, every corner, registers of both levels | flat: 262.5 ps at SS, 191.2 ps at FF (latest register) | T12, `scripts/flat_timing.sh` | met |
| clock skew | <= 80 ps | flat: 59.9 ps at SS, 56.2 ps at FF | T12, `scripts/flat_timing.sh` | met |
| port budgets (AXI 420 ps, play_start 510 ps, APB 4.0 ns, DAC 470 ps, flags 380 ps) | as written | signoff sdc, slack and clocks (port skew) pass at both levels | P07, T12 | met |
| clock slew | <= 60 ps at the clock pins | signoff clocks passes at both levels | P07, T12 | met |
| routing | signals M1 to M7, M8 and M9 power only; no open, short or DRC | top M2 to M7, partition M2 to M6; routing, drc and lvs pass at both levels | P07, T12 | met |
| static IR drop | <= 2.5% per rail (2.0% top, 0.5% partition) | partition 0.46% VDD, 0.41% VSS; top 0.54% VDD, 0.86% VSS with the bumps | P07, T12 | met |
| outline | 2:1 at 54% starting utilization; die at most 31,800 um2 | 252.18 x 126.09 um (31,797 um2), 53.8% on the cells entering placement | T12, `scripts/check_floorplan.tcl`, signoff goals | met |
| SLVT share | <= 35% of cells | top 22.8%, partition 24.0%, all 23.8% | T12, `scripts/check_targets.tcl` | met |
| flops behind clock gates | >= 90% | 99.3% of 12,116 flops | T12, `scripts/check_targets.tcl` | met |
| idle and partial power | <= 15% and <= 55% of full load | standard cells at TT from the routed netlists and SPEFs: idle 1.81 mW (4.4%), partial 19.43 mW (47.5%) of the sustained 40.88 mW | T12, `scripts/power_report.sh` | met |
| scan | full scan, nine chains, clk_dsp chains within 20% | flush passes on all nine chains of the routed netlists: 1,401 to 1,402 in the partitions, 1,622 and 1,623 at the top, 409 on pclk | T12, `scripts/scan_flush.sh` | met |
| throughput, start latency | 1 sample per port per cycle; <= 72 cycles, equal | 1.0; 60 on both ports, also from random starts at gate level | bench `workload`, T12 | met |
| coverage, mutants | 90% of lines and branches; 26 of 30 and 14 of 20 | 100% and 100% at both levels; 29 of 30 and 19 of 20 (top), 28 of 30 and 18 of 20 (partition) | P07, T12 | met |
| hand-off views | Liberty views agree with flat timing at the ports | 129 of 466 port figures differ by more than 5 ps at SS, 127 at FF: each output arc holds only its late delay | T12, C02, `scripts/check_views.sh` | missed, in `signoff/pending` |
| size | about 51,000 cells | 73,450 after synthesis (rcx_port 30,469 twice, top 12,512) with TAPS = 3 | P02, T01 | corrected planned size |

## What is closed and what is open

Closed at this commit:

- The specification, interface description, integration notes, design review (R1 to R20) and verification table, the bit-exact reference model and its twelve bench cases, the RTL of both levels (frozen at be51189) and the testbench.
- The floorplan at the 54% outline. The partitions take what the strips leave at their minimum, and the crossbar strip's global-route usage fell from 57.0% to 54.5% on the smaller die (T08 to T10).
- Hold repair at its cause. The scan chains are reordered by clock leaf after the tree and the margin comes from the measured difference between the tree stage and extraction, so the partition carries 642 hold buffers instead of 3,608 and the top 1,551 instead of 5,370 (P06, T12).
- The clock trees. Both are SLVT, the DAC registers have their own branch and leaf buffers, and the balance never lengthens the port branches, so the latest register lands at 262.5 ps at SS against 338.7 ps in T08.
- `make signoff` from a clean clone as one piece (C02), with SIGNOFF PASS at both levels, and reproducible builds at a pinned thread count (8): two clean clones rebuilt both levels byte for byte (C01 of 5ddae39 against P07 and T11, C02 of 46ea5cf against P07 and T12).
- The power and IR report (`doc/power.rst`, `runs/t12_power_report.txt`) and the hand-off views in `views/`, which the whole sign-off run compares with the views it rebuilds.

Open:

- The Liberty hand-off views give each output one arc delay, the late one, which `scripts/check_views.sh` shows against flat timing (row `handoff_views`). The integration notes give the difference.
- Each partition starts at 56.9% after scan, above the plan's 55%, because the 54% outline leaves no more room once every top strip is at its minimum.
- The block is about 73,500 cells after synthesis against the planned 51,000, even at TAPS = 3, because the inverse FFT and the polyphase filter are wider than planned. No function was cut.
- Six mutants survive within the bars and have no better test yet: at the top, 16 (a synchronizer clock inverted at a clock gate pin) and 108 (the reset term of the flag gate enable); in the partition, 14, 22, 104 and 105 (`signoff run` mutants, T12 and P07).
- The 15 ps hold margin rests on measured shifts of up to 15.4 ps between the tree stage and extraction. Flat hold at FF is +7.0 ps (R18).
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
A clean clone of commit 3324bb5 passed `make ci` (`.ci/run`, empty HOME)
with 19 passed, 0 failed, in about 21 minutes on the default 8 threads on a
loaded machine. The commits after it change only documents and records.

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
