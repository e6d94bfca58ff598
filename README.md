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
figures from R16 and R19. The partition's flow and figures are those of the
commit that adds run record R18; the top's flow changed after R19 (see Open
items).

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
| Global-route overflow | 0 before routing | 0 (part); top 73 after placement, 151 after the tree | R18, R16, R19 |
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
| Top: clock tree, routing, GDS, sign-off | | not run | |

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
| `make signoff` | both levels to GDS, both sign-off runs and the project's own checks (fourstate, scan-shift, bist-gatesim, flat-timing, report-routed, ir-split); each step runs even when an earlier one fails. The top's back-end stages do not exist yet, so it fails there |
| `make handoff` | GDS, abstract LEF, Liberty for each corner (one session a corner), netlist, SPEF and the SDC of each mode of each routed level, in `build/handoff/` |
| `scripts/scan_shift.py`, `scripts/bist_gatesim.py` | scan shift through every chain and memory BIST over every macro on gate-level netlists (Verilator) |
| `scripts/flat_timing.py`, `scripts/report_routed.py`, `scripts/ir_split.py` | flat timing of the top with the partitions' netlists and parasitics, the routed-database figures, and the IR split between the levels |
| `python3 model/gen_cases.py all` | regenerates `tests/cases/` |

`build/` holds every result and is not committed. Every result can be rebuilt
from a clean checkout by `make`.

## Open items

- The top has not gone past placement. Its global-route estimate overflows by
  30,460, spilling over the east partitions, whose abstract leaves no track
  below TopMetal2. R11 traced the cause to the output bank laid out at random
  along the east strip, stream pins in no order and scan links from the spine
  into the strip. Its fences made things worse and were not kept, and R11
  names the next run. The top's clock tree, decap, spares, routing, GDS and
  sign-off runs, its hand-off views, flat timing and the IR split all wait on
  it.
- The weight solver (about 19,700 cells, 1,723 cycles a channel) makes the
  spine 606 um wide instead of 310 um, so the die is 13% wider than planned
  (R07, R09).
- The routed partition misses setup by 1.007 ns in func and bist on the
  updater's multiplier, which stays split around the inner weight bank (R10,
  R13). Repair cannot close it. The next change is a third pipeline stage in
  the updater's multiply, or a floorplan that keeps its datapath on one side,
  so RTL freeze is not declared yet and coverage has not joined CI.
- Two weight-bank outputs carry 72.3 and 70.1 fF against 64 fF (R13).
- The rtl check finds the BIST engines' registers and the SRAM BIST inputs
  different from the RTL in its random runs, while equiv proves the final
  netlist equal to the synthesized one and the BIST passes on both netlists.
  Not diagnosed (R12).
- DRC of the partition fails on 1,340 fill width and space markers on Metal1
  to Metal5, whose cause was not found; every density rule passes (R13).
- Mutants at the top: the scan entry added to the configuration gave a new
  draw, in which 26 of 30 are caught over all modules and 14 of 20 in the
  control logic, so the bar is met. Its four survivors over all modules (a
  solver interlock, the BIST sequencer's fail output, a frame sequencer
  constant and a solver accumulator without reset) have no better test yet.
  The earlier draw's survivors are discussed in R06.
- Sign-off's record check needs `runs/signoff.csv`, which only a run with
  `--record` writes. None has been made while the partition is open.

`signoff/pending` lists every sign-off item that is not met, with its figure,
and `runs/runs.rst` lists the runs.
