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
partition is signed off: its sign-off run R26 says SIGNOFF PASS (setup
+0.102 ns, hold 0.051 ns). The top is being taken through detailed routing,
its ECO and GDS for the first time; its sign-off runs are not finished (see
Open items).

**RTL freeze** is declared at commit 064c635, whose RTL is the one both
levels were built from. Later RTL changes need a reason from a report, a
review or a failing test. The first is known: the despread port's next
position worked out from the registers, with `dsnap_epoch` as a late select
(commit be68440, proven equivalent by `equiv_induct` and taken back out in
064c635), because the top's tree stage found 14 gates after that input
against its 3.6 ns budget (-0.88 ns). It returns with the next top build.
Coverage runs in CI from the freeze on: 99.3% of lines and 98.3% of branches
at the partition, 99.1% and 97.0% at the top.

## Targets and results

Bench figures are from the workload run of the top-level testbench
(`signoff run signoff/stap_top.toml --only design,bench`). Partition figures
are from sign-off run R24 (`signoff run signoff/stap_part.toml`, figures in
`runs/signoff.csv`) and from the project's own scripts on its routed
database. Top figures are from R22,
which was built against the hand-off views of R18's partition, since R24's
partition flow was committed while the top was routing (its pins and outline
are the same). The flow and the figures are those of the commit that adds this
README text.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Snapshot rate (cycles x lanes) | at most 48 | 48 (48 cycles, 1 lane) | bench `workload` |
| Latency over the snapshot period | at most 14 cycles | -12 (36 cycles against 48) | bench `workload` |
| Latency spread over channels and copies | 0 | 0 | bench `workload` |
| Refresh after the epoch mark | at most 35,000 cycles | 28,927 | bench `workload` |
| MAC lanes | 1 or 2 | 1 | `stap_pkg` |
| Partition cells after synthesis | at most 54,000 (planned 18,000) | 20,436 | R24 |
| Top cells after synthesis | at most 45,000 (planned 15,000) | 29,563 | R09 |
| Partition utilization (plan's definition) | 56% | 62.5% routed (planned density 58.9%) | R24 |
| Partition outline | about 980 x 888 um | 983.52 x 892.08 um, fixed | R18, R24 |
| Die | about 2,310 x 1,816 um | 2,718 x 1,822 um | R16, R22 |
| Top utilization (plan's definition) | 48% in the spine | 46.7% placed | R22 |
| Global-route overflow | 0 before detailed routing | 0 (part); top 0 after the tree, 7 after hold repair | R24, R22 |
| Coverage, lines and branches | at least 90% | 98.0% and 95.7% (top bench) | R06 |
| Mutants caught (top) | 26 of 30 and 14 of 20 | 27 of 30 and 17 of 20 (this draw) | R25 |
| Setup and hold, every mode and corner (part) | no violation | setup -0.453 ns (func, bist), hold 0.052 ns | R24 |
| Slew, capacitance, fanout (part) | Liberty's limits | met | R24 |
| Static IR drop at 1x (part) | 0.8% | passes (partition's own share, ideal supplies on its TopMetal1 pins) | R24 |
| Power, workload at typical (part) | reported | 25.94 mW | R24 |
| Decap share (part) | at least 3% | 3.43% | R24 |
| Spare coverage (part) | every instance within 200 um | 172 um | R24 |
| Clock arrival spread at the registers (part) | reported | 0.300 ns slow, 0.137 ns fast | R24 |
| Clock insertion delay (part) | reported | 2.250 ns mean slow, 0.990 ns fast | R24 |
| Router and antenna violations (part) | 0 | 0 | R24 |
| DRC and LVS (part) | clean | clean (fill markers 1,378 to 0 in R23) | R24 |
| RTL against netlist, equivalence (part) | pass | pass | R24 |
| Scan shift through every chain (part) | every chain as reported | 12 chains of 197 to 198 flops | R24 |
| Memory BIST on the final netlist (part) | done, pass, faults caught | 4 macros, 4 of 4 faults caught | R24 |
| Top clock: top registers against partition registers | balanced to the partition views | 3.954 / 3.994 ns slow, 1.900 / 1.771 ns fast | R22 |
| Top setup, flow's own mode, after the tree | reported | -0.776 ns (despread port input) | R22 |
| Top decap share, spare coverage | at least 3%, within 200 um | 3.50%, 166.1 um | R22 |
| Top: detailed routing, GDS, sign-off | | global route done; detailed routing not finished at this commit; GDS and sign-off not run | R22 |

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
| `bash .ci/run` | the CI: model self-test, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the partition through global placement, `signoff run --early` on both levels and the floorplan check |
| `make part-place`, `make top-place` | the flow of one level through placement |
| `make ci-flow` | the partition through global placement with the CI failure rules |
| `make part-gds` | the partition from its sources to the filled GDS |
| `make signoff` | both levels to GDS, both sign-off runs and the project's own checks (fourstate, scan-shift, bist-gatesim, flat-timing, report-routed, ir-split); each step runs even when an earlier one fails. It has not yet run through the top |
| `make build/stap_top/final.gds`, `make top-congestion` | the top from its sources to the filled GDS, and the global-route estimate of the placed top |
| `make handoff` | GDS, abstract LEF, Liberty for each corner (one session a corner), netlist, SPEF and the SDC of each mode of each routed level, in `build/handoff/` |
| `scripts/scan_shift.py`, `scripts/bist_gatesim.py` | scan shift through every chain and memory BIST over every macro on gate-level netlists (Verilator) |
| `scripts/flat_timing.py`, `scripts/report_routed.py`, `scripts/ir_split.py` | flat timing of the top with the partitions' netlists and parasitics, the routed-database figures, and the IR split between the levels |
| `python3 model/gen_cases.py all` | regenerates `tests/cases/` |

`build/` holds every result and is not committed. Every result can be rebuilt
from a clean checkout by `make`.

## Open items

- The top is not signed off and not yet routed in detail. Its macros now lie across the spine's
  ends, the channels have six rows, and the channel registers are placed by
  script, which took global routing from an overflow of 588 (R20) to 0 (R22).
  Waiting on the routed top: its GDS with fill (`flow/gds_top.py` has run only
  on a placed top), every top sign-off run, its hand-off views, flat timing,
  the scan and BIST runs on its final netlist and the IR split. The top's
  route stage repairs on placement parasitics only, because repair on
  global-route parasitics did not finish a pass in an hour, and hold cells
  left 7 global-route overflows that the detailed router must take. Its setup
  in the flow's own mode is -0.776 ns after the tree (despread port inputs).
- The top was built against R18's partition views. R24's partition changes
  the hand-off views (same pins and outline), so the top's clock tree must be
  balanced again to them.
- The partition misses setup by 0.453 ns in func and bist on four endpoints of
  the updater's multiplier (`u_wide.low_product`), whose carry the mapper
  still builds as a chain and whose last gates stand north of the inner macro
  pair (R24). Routed utilization is 62.5% against the plan's 56%, and the plan
  states no routed bar yet. RTL freeze is therefore not declared, and coverage
  has not joined CI.
- The die is 2,718 x 1,822 um against the planned 2,310 x 1,816 um: the weight
  solver makes the spine wide, the plan's 56% spine density did not route, and
  the strip had to be 60 um (R14, R16).
- Mutants at the top: 27 of 30 are caught over all modules and 17 of 20 in the
  control logic. The bench's `schedule` run holds SOLVE to the plan's 1,723
  cycles a channel and catches the solver interlocks that change only the
  solve time. Of the three survivors over all modules, the frame sequencer
  constant and the solver accumulator without reset are proved equivalent to
  the design, and the BIST sequencer's fail output stuck at 0 shows only with
  a faulty macro, which the bench cannot make (R25). The earlier draw's
  survivors are discussed in R06.
- Weaknesses found and not mended: the top's legal placement may move a new
  cell up to 1,000 um; the cause in the legaliser that moved the output bank's
  registers 730 um along the strip was not found (R22), only avoided by
  locking the placed cells; the incremental global router crashed after the
  top's hold repair (signal 11), so the stage routes globally twice; the
  partition ECO stage once took a macro pin's slew for a standard cell's and
  stopped (R24, cause not found); `set_global_routing_region_adjustment` gave
  Metal3 fifty times its capacity (R19).
- No limit in the lock was found to misstate the requirements, and no
  sign-off item needed a `tool:` row.

`signoff/pending` lists every sign-off item that is not met, with its figure,
and `runs/runs.rst` lists the runs.
