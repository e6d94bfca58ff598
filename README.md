# mangawhai-stap

mangawhai-stap is the space-time multipath canceller of a GNSS reference
receiver. It takes the four elements of an L1/E1 antenna array and forms sixteen
beamformed satellite channels, each a minimum-variance distortionless
beamformer over three taps per element, steered to its satellite. The weights
are solved once per 1 ms epoch from covariance matrices built from despread
snapshots. The block is implemented on IHP SG13G2 at 140 MHz as one partition,
`stap_part`, placed four times, and a top level, `stap_top`, with 18 SRAM
macros.

![routed partition](runs/stap_part_route.png)

**Status: not signed off.** The design is complete at full size. The
partition is routed with a filled GDS, and its sign-off run is OPEN: every
group passes except setup (-1.179 ns in the first stage of the updater's
multiplier) and DRC (1,378 fill width and space markers). The top is placed
and has a clock tree; its routing, GDS and sign-off run are not finished (see
Open items). RTL freeze is not declared.

## Targets and results

Bench figures are from the workload run of the top-level testbench
(`signoff run signoff/stap_top.toml --only design,bench`). Partition figures
are from sign-off run R18 (`signoff run signoff/stap_part.toml`, figures in
`runs/signoff.csv`) and the project's own scripts on its routed database, top
figures from R16 and R20. The flow and the figures are those of the commit
that adds run record R20 (the README's own later edits change no figure).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Snapshot rate (cycles x lanes) | at most 48 | 48 (48 cycles, 1 lane) | bench `workload` |
| Latency over the snapshot period | at most 14 cycles | -12 (36 cycles against 48) | bench `workload` |
| Latency spread over channels and copies | 0 | 0 | bench `workload` |
| Refresh after the epoch mark | at most 35,000 cycles | 28,927 | bench `workload` |
| MAC lanes | 1 or 2 | 1 | `stap_pkg` |
| Partition cells after synthesis | at most 54,000 (planned 18,000) | 17,621 | R18 |
| Top cells after synthesis | at most 45,000 (planned 15,000) | 29,563 | R09 |
| Placed setup WNS, slow corner, func mode | at least -0.36 ns at placement | -0.155 (part), -0.121 (top) | R05a, R09 (not measured since) |
| Partition utilization (plan's definition) | 56% | 60.0% routed | R18 |
| Partition outline | about 980 x 888 um | 983.52 x 892.08 um, fixed | R18 |
| Die | about 2,310 x 1,816 um | 2,718 x 1,822 um (placed) | R16 |
| Global-route overflow | 0 before routing | 0 (part); top 73 after placement (R16), 151 and 588 after the tree | R18, R16, R19, R20 |
| Coverage, lines and branches | at least 90% | 98.0% and 95.7% (top bench) | R06 |
| Mutants caught (top) | 26 of 30 and 14 of 20 | 26 of 30 and 14 of 20 (this draw) | CI at 19595cc and later |
| Setup and hold, every mode and corner (part) | no violation | setup -1.179 ns (func, bist), hold met | R18 |
| Slew, capacitance, fanout (part) | Liberty's limits | met | R18 |
| Static IR drop at 1x (part) | 0.8% | passes (partition's own share, ideal supplies on its TopMetal1 pins); 0.052% VDD, 0.033% VSS in R13 | R18, R13 |
| Power, workload at typical (part) | reported | 25.56 mW | R18 |
| Decap share (part) | at least 3% | 3.41% | R18 |
| Spare coverage (part) | every instance within 200 um | 174.8 um | R18 |
| Clock arrival spread at the registers (part) | reported | 0.346 ns slow, 0.177 ns fast | R18 |
| Clock insertion delay (part) | reported | 2.344 ns mean slow, 1.032 ns fast | R18 |
| Router and antenna violations (part) | 0 | 0 | R18 |
| LVS (part) | clean | clean | R18 |
| RTL against netlist, equivalence (part) | pass | rtl 8 of 8, equiv 6 of 6 | R18 |
| DRC (part) | clean | 1,378 fill width and space markers; density passes | R18 |
| Scan shift through every chain (part) | every chain as reported | 12 chains of 197 to 198 flops | R18 |
| Memory BIST on the final netlist (part) | done, pass, faults caught | 4 macros, 4 of 4 faults caught | R18 |
| Top clock: top registers against partition registers | balanced to the partition views | 3.808 / 3.743 ns slow, 1.829 / 1.680 ns fast | R20 |
| Top decap share, spare coverage | at least 3%, within 200 um | 3.50%, 167.2 um | R20 |
| Top: routing, GDS, sign-off | | not run (global routing overflows) | R19, R20 |

The scan and BIST scripts also passed on a netlist written from the top's
placed database (80 chains, 18 macros), which has no clock tree. Their runs
on the top's final netlist, flat timing and the IR split need the routed top
and have not run.

## Layout

`doc/plan.rst` is the specification, with the number formats, the schedule,
the floorplan and the clocking. `doc/interface.rst` specifies everything seen
at the ports and registers. `doc/design_review.rst` keeps the review table.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `stap_pkg.sv` holds the sizes |
| `tb/` | top-level testbench (`stap_tb.sv`, `stap_ring_master.sv`) and unit benches in `tb/unit/` |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated test cases (do not edit; `model/gen_cases.py` writes them) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the SDC by level and mode |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `runs/` | run table, run records, layout pictures |

## Tools

The project needs the installed `signoff` command (version 1.6d), which is the
project's sign-off; only SIGNOFF PASS is signed off. It also needs Yosys with
`read_slang`, OpenROAD with `sta`, KLayout, Verilator, Icarus Verilog, Python
3.11 and the IHP SG13G2 kit under `$PDK_ROOT`.

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | the CI: model self-test, `signoff run --only lock,design,bench` on both levels, the partition through global placement, `signoff run --early` on both levels and the floorplan check |
| `make part-place`, `make top-place` | the flow of one level through placement |
| `make ci-flow` | the partition through global placement with the CI failure rules |
| `make part-gds` | the partition from its sources to the filled GDS |
| `make signoff` | both levels to GDS, both sign-off runs and the project's own checks (fourstate, scan-shift, bist-gatesim, flat-timing, report-routed, ir-split); each step runs even when an earlier one fails. It fails today at the top's global routing |
| `make build/stap_top/final.gds`, `make top-congestion` | the top from its sources to the filled GDS, and the global-route estimate of the placed top |
| `make handoff` | GDS, abstract LEF, Liberty for each corner (one session a corner), netlist, SPEF and the SDC of each mode of each routed level, in `build/handoff/` |
| `scripts/scan_shift.py`, `scripts/bist_gatesim.py` | scan shift through every chain and memory BIST over every macro on gate-level netlists (Verilator) |
| `scripts/flat_timing.py`, `scripts/report_routed.py`, `scripts/ir_split.py` | flat timing of the top with the partitions' netlists and parasitics, the routed-database figures, and the IR split between the levels |
| `python3 model/gen_cases.py all` | regenerates `tests/cases/` |

`build/` holds every result and is not committed. Every result can be rebuilt
from a clean checkout by `make`.

## Open items

- The top is placed and has a clock tree, balanced to the routed partition's
  insertion delay (top registers at 3.808 ns slow and 1.829 ns fast against
  the partitions' 3.743 and 1.680 ns), with 40 spare groups (farthest cell
  167.2 um) and 3.50% decap (R20). Its global routing still overflows, so it
  has not been routed: 151 in R19, most of it in the 20 um gaps behind the
  two top macros, where the partition ports behind them are reached, and 588
  in R20 with 40 um gaps, where the gaps still overflow and the west mouth
  adds a new hot spot. Macros on the spine's centre line were worse (3,732
  at the placement estimate, R21), so the next floorplan must move the ports
  or macro pins that need the gaps, and give the west mouth rows of its own. The
  top's detailed routing, GDS (`flow/gds_top.py` was tried only on a placed
  top), sign-off runs, hand-off views, flat timing, scan and BIST runs on its
  final netlist and the IR split all wait on it. Only `signoff --early` ran on
  its clock-tree database (lock, constrained, exceptions and sdc pass).
- The die is 2,718 x 1,822 um against the planned 2,310 x 1,816 um: the weight
  solver makes the spine wide, the plan's 56% spine density did not route, and
  the strip had to be 60 um (R14, R16).
- The partition misses setup by 1.179 ns in func and bist on the first stage
  of the updater's 24 by 17 multiplier, whose cells stand on both sides of the
  inner macro pair (R15). Repair, an ECO on the routed database and a sliced
  multiplier with the same latency (R17, congestion at the wall) did not close
  it. The next change is a third pipeline stage, which moves the updater's
  schedule, or a floorplan that keeps the datapath on one side. RTL freeze is
  therefore not declared, and coverage has not joined CI.
- DRC of the partition fails on 1,378 fill width and space markers on Metal1
  to Metal5, whose cause was not found; every density rule passes (R13, R18).
- Mutants at the top: 26 of 30 are caught over all modules and 14 of 20 in the
  control logic, so the bar is met. The four survivors over all modules (a
  solver interlock, the BIST sequencer's fail output, a frame sequencer
  constant and a solver accumulator without reset) have no better test yet.
  The earlier draw's survivors are discussed in R06.
- No limit in the lock was found to misstate the requirements, and no
  sign-off item needed a `tool:` row.

`signoff/pending` lists every sign-off item that is not met, with its figure,
and `runs/runs.rst` lists the runs.
