# mangawhai-stap

mangawhai-stap is the space-time multipath canceller of a GNSS reference
receiver. It takes the four elements of an L1/E1 antenna array and forms sixteen
beamformed satellite channels, each a minimum-variance distortionless
beamformer over three taps per element, steered to its satellite. The weights
are solved once per 1 ms epoch from covariance matrices built from despread
snapshots. The block is implemented on IHP SG13G2 at 140 MHz as one partition,
`stap_part`, placed four times, and a top level, `stap_top`, with 18 SRAM
macros.

![placed partition](runs/stap_part_place.png)

**Status: not signed off.** The design is complete at full size and placed at
both levels (the trial netlist). The partition has a first routed database and
filled GDS, whose sign-off fails on timing and two SRAM loads. The top has not
gone past placement, and it is larger than planned because of the weight
solver (see Open items).

## Targets and results

Bench figures are from the workload run of the top-level testbench
(`signoff run signoff/stap_top.toml --only design,bench`), flow figures from
the runs in `runs/runs.rst`, all at commit `dc45f6b` (the README's own later edits change no figure).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Snapshot rate (cycles x lanes) | at most 48 | 48 (48 cycles, 1 lane) | bench `workload` |
| Latency over the snapshot period | at most 14 cycles | -12 (36 cycles against 48) | bench `workload` |
| Latency spread over channels and copies | 0 | 0 | bench `workload` |
| Refresh after the epoch mark | at most 35,000 cycles | 28,927 | bench `workload` |
| MAC lanes | 1 or 2 | 1 | `stap_pkg` |
| Partition cells after synthesis | at most 54,000 (planned 18,000) | 17,751 | R03b |
| Top cells after synthesis | at most 45,000 (planned 15,000) | 29,563 | R09 |
| Placed setup WNS, slow corner, func mode | at least -0.36 ns at placement | -0.155 (part), -0.121 (top) | R03b, R09 |
| Partition utilization (plan's definition) | 56% | 54.0% | R03b |
| Partition outline | about 980 x 888 um | 994 x 900 um | R03b |
| Die | about 2,310 x 1,816 um | 2,612 x 1,822 um | R09 |
| Global-route overflow at placement | 0 before routing | 0 (part), 30,460 (top) | R05, R09 |
| Mutants caught (top) | 26 of 30 and 14 of 20 | 25 of 30 (pending) and 14 of 20 | R06 |
| Static IR drop at 1x | 0.8% at each level | not run | |
| Decap share | at least 3% at each level | 3.5% (part), top not run | R05 |
| Spare coverage | every instance within 200 um | 176 um (part), top not run | R05 |
| Setup and hold, every mode and corner | no violation | part: setup -1.621, hold -0.096 ns; top not run | R05 |
| Router and antenna violations (part) | 0 | 0 | R05 |
| DRC, LVS on the filled GDS | clean | not run | |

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
| `python3 model/gen_cases.py all` | regenerates `tests/cases/` |

`build/` holds every result and is not committed. Every result can be rebuilt
from a clean checkout by `make`.

## Open items

- The weight solver, now on two multipliers (about 19,700 cells, 1,723 cycles
  a channel), still makes the spine 606 um wide instead of 310 um, so the die
  is 13% wider than planned (R07, R09).
- The top's global-route estimate overflows (30,460, mostly Metal3 in the
  spine), so the top may not go to detailed routing yet.
- The routed partition misses setup by 1.621 ns (the updater's multiplier is
  split around a weight bank), hold by 0.096 ns at a weight-bank input, and two
  SRAM output loads; its density fill leaves Metal1 to Metal5 under 35%, and
  DRC, LVS, IR and power have not been run on it (R05). The plan's floorplan
  text still describes facing macro pairs, while the flow now stands the inner
  pair back to back.
- Mutants at the top: 25 of 30 over all modules, one short of the bar, after
  the smaller solver; the survivors and their reasons are in
  `runs/r06_bench_and_mutants.rst`, and the item stands in `signoff/pending`.
- Not started: clock trees, decap and spares, routing, GDS, the hand-off views,
  the sign-off runs of the layout, gate simulation, coverage, the scan shift
  simulation, the four-state simulation, flat timing and the IR, decap, spare
  and clock scripts.

`signoff/pending` lists every sign-off item that is not met, with its figure,
and `runs/runs.rst` lists the runs.
