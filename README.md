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
![routed top](runs/stap_top_route.png)

**Status: not signed off.** The design is complete at full size. The
partition is signed off: its sign-off run R26 says SIGNOFF PASS (setup
+0.102 ns, hold 0.051 ns), and R29 and R34 built it again from clean build
folders with the same sign-off figures. The top is routed to a filled GDS
with no router or antenna violation and clean DRC and LVS, and its sign-off
says SIGNOFF OPEN: every failing item is listed in `signoff/pending`.
`make signoff` ran end to end from a clean checkout for the first time in
R34 (3 h 24 min on eight cores): the partition passed, the top's sign-off
said SIGNOFF OPEN, and of the project's own checks only flat timing failed.
R33 then found why the top's timing, clock skew and slew were far off: the
top's global route used the partition's layer adjustments, which left the
spine's centre too little room, so the router detoured nets several times
their length. With the top's own adjustments the global route has no
overflow, and R33's sign-off run (TOP_ECO=0, the default build) reads setup
-1.513 ns (was -2.670 ns in R29 and -1.691 ns in R34), hold -0.187 ns (was
-0.575 and -0.502 ns), 39 slew and 84 capacitance misses (was 372 and 159),
port skew within its limit, and clock slew 158 ps against 150 ps on two
spare flops. The timing ECO on the global route (`TOP_ECO=1`, off by
default) estimated setup -0.192 ns and hold met on R33's global route, and
sign-off's slack group read setup -0.605 ns and hold met on its routed
database, which still has 58 antenna violations (R35, see Open items).

**RTL freeze** is declared at commit 064c635. Later RTL changes need a
reason from a report, a review or a failing test. One has been made since:
the despread port's next position worked out from the registers, with
`dsnap_epoch` as a late select (dc208eb; the module of be68440, proven
equivalent there by `equiv_induct`), because R28's sign-off setup report
found 14 gates after that input against its 3.6 ns budget (-1.409 ns). The
top of R29 and every later top build is made with it. Coverage runs in CI from the freeze on: 99.3% of
lines and 98.3% of branches at the partition, 99.1% and 96.9% at the top
(RTL of 064c635).

## Targets and results

Bench figures are from the workload run of the top-level testbench
(`signoff run signoff/stap_top.toml --only design,bench`). Partition figures
are from sign-off run R26 (`signoff run signoff/stap_part.toml --record`,
figures in `runs/signoff.csv`) and from the project's own scripts on its
routed database; R29 and R34 rebuilt the partition from clean build folders,
and their sign-off runs, scan shift, memory BIST and routed figures repeated
them. Top figures are from R33: `make top-gds` with `TOP_ECO=0` (the default)
in the main build folder at commit 0077605, against R26's partition views,
then `make signoff-top` and the project's own checks through `make`
(report-routed, flat-timing, scan-shift, bist-gatesim, ir-split) on its final
netlist. R34 is the same design built by `make signoff` from a clean checkout
at 192fd7b, with the earlier global-route adjustments; its figures are in its
record.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Snapshot rate (cycles x lanes) | at most 48 | 48 (48 cycles, 1 lane) | bench `workload` |
| Latency over the snapshot period | at most 14 cycles | -12 (36 cycles against 48) | bench `workload` |
| Latency spread over channels and copies | 0 | 0 | bench `workload` |
| Refresh after the epoch mark | at most 35,000 cycles | 28,927 | bench `workload` |
| MAC lanes | 1 or 2 | 1 | `stap_pkg` |
| Partition cells after synthesis | at most 54,000 (planned 18,000) | 20,436 | R24 |
| Top cells after synthesis | at most 45,000 (planned 15,000) | 29,563 (R09); 29,741 in the synthesis statistics of R29 | R09, R29 |
| Partition utilization (plan's definition) | 56% | 62.6% routed (planned density 58.9%) | R26 |
| Partition outline | about 980 x 888 um | 983.52 x 892.08 um, fixed | R18, R24 |
| Die, routed | about 2,310 x 1,816 um | 2,720.64 x 1,821.96 um | R29, R33 |
| Top utilization (plan's definition) | 48% in the spine | 46.7% placed (R22); 54.2% of the free core routed, decap and fill excluded | R22, R33 |
| Global-route overflow | 0 before detailed routing | 0 (part), 0 (top, with the top's own layer adjustments) | R26, R33 |
| Coverage, lines and branches | at least 90% | 99.3% and 98.3% (part), 99.1% and 96.9% (top) | sign-off coverage runs, RTL of 064c635 |
| Mutants caught (top) | 26 of 30 and 14 of 20 | 27 of 30 and 17 of 20 (this draw) | R25 |
| Setup and hold, every mode and corner (part) | no violation | setup +0.102 ns (func, bist), hold 0.051 ns | R26 |
| Slew, capacitance, fanout (part) | Liberty's limits | met | R26 |
| Static IR drop at 1x (part) | 0.8% | 0.054% (partition's own share, ideal supplies on its TopMetal1 pins) | R26 |
| Power, workload at typical (part) | reported | 25.94 mW | R26 |
| Decap share (part) | at least 3% | 3.43% | R26 |
| Spare coverage (part) | every instance within 200 um | 172 um | R26 |
| Clock arrival spread at the registers (part) | reported | 0.286 ns slow, 0.136 ns fast | R26 |
| Clock insertion delay (part) | reported | 2.249 ns mean slow, 0.989 ns fast | R26 |
| Router and antenna violations (part) | 0 | 0 | R26 |
| DRC and LVS (part) | clean | clean (fill markers 1,378 to 0 in R23) | R26 |
| RTL against netlist, equivalence (part) | pass | pass | R26 |
| Scan shift through every chain (part) | every chain as reported | 12 chains of 197 to 198 flops | R26 |
| Memory BIST on the final netlist (part) | done, pass, faults caught | 4 macros, 4 of 4 faults caught | R26 |
| Top clock: top registers against partition registers | balanced to the partition views | tree stage: top registers 3.708 to 3.937 ns (mean 3.792) against partition registers 3.662 ns slow (R29, the same tree stage figures in R33); routed and extracted: top registers 3.650 to 4.153 ns slow | R29, R33 |
| Top global route and detailed route | 0 overflow before detailed routing | 0 overflow, 25 s; detailed route 0 violations, antenna 0 | R33 |
| Top clock: routed arrival spread | reported | 1.259 ns slow, 0.777 ns fast (registers and partition clk pins, latest `u_part0/clk`) | R33 |
| Top setup and hold, every mode and corner | no violation | setup -1.513 ns (func, bist, 559 endpoints, TNS -208.7 ns; solver MAC paths), output setup met, hold -0.187 ns slow and -0.094 ns fast (37 to 60 endpoints); flat: setup -1.024 ns, hold -0.161 ns slow and -0.083 ns fast; all without the timing ECO | R33 |
| Top decap share, spare coverage | at least 3%, within 200 um | 3.44%, 168.6 um (40 groups) | R33 |
| Top router and antenna violations | 0 | 0 and 0 | R33 |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 27 passed; open slack, electrical, clocks and record, each listed in `signoff/pending` (see Open items) | R33 |
| Top DRC and LVS | clean | clean | R33 |
| Top power, workload at typical | reported | 147.6 mW | R33 |
| Static IR drop at 1x, split | 0.8% + 0.8% | partition 0.054% VDD and 0.034% VSS, top 0.559% VDD and 0.539% VSS; sum 0.613% and 0.572% | R26, R33 |
| Scan shift through every chain (top final netlist) | every chain as reported | 80 chains of 128 to 198 flops | R33, R34 |
| Memory BIST on the top's final netlist | done, pass, faults caught | 18 macros, 18 of 18 faults caught | R33, R34 |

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
| `make signoff` | both levels to GDS (two jobs), both sign-off runs, the hand-off views and the project's own checks (fourstate, scan-shift, bist-gatesim, flat-timing, report-routed, ir-split); each step runs even when an earlier one fails, and the target fails if any did. It ran end to end from a clean checkout in R34 (3 h 24 min on eight cores; failed: flat-timing) |
| `make top-gds`, `make top-congestion` | the top from its sources to the filled GDS, and the global-route estimate of the placed top |
| `make top-cts`, `top-groute`, `top-route`, `top-clock`, `top-final` | the top's stages after placement, one database each: clock tree; global route with antenna repair, and with `TOP_ECO=1` the timing ECO on its parasitics (partition clock feeds, sizing, long wires, load limits, hold); detailed route with antenna repair; clock ECO on extracted wires; final views |
| `make handoff` | GDS, abstract LEF, Liberty for each corner (one session a corner), netlist, SPEF and the SDC of each mode of both routed levels, in `build/handoff/`; written for both levels in R34 |
| `scripts/scan_shift.py`, `scripts/bist_gatesim.py` | scan shift through every chain and memory BIST over every macro on gate-level netlists (Verilator) |
| `scripts/flat_timing.py`, `scripts/report_routed.py`, `scripts/ir_split.py` | flat timing of the top with the partitions' netlists and parasitics, the routed-database figures, and the IR split between the levels |
| `python3 model/gen_cases.py all` | regenerates `tests/cases/` |

`build/` holds every result and is not committed. Every result can be rebuilt
from a clean checkout by `make`.

## Open items

- Top sign-off of R33 says SIGNOFF OPEN; every failing item is listed in
  `signoff/pending` with its figure:
  - setup -1.513 ns on 559 endpoints (solver MAC paths inside the top) and
    hold -0.187 ns slow, -0.094 ns fast (37 to 60 endpoints, among them the
    steering SRAM's data inputs);
  - 39 slew and 84 capacitance misses at the slow corner (`_33698_/A1`
    3.903 ns against 2.507; the weight word registers' outputs, 818.5 fF
    against 600);
  - clock slew 158 ps against 150 ps on two spare flops at the typical
    corner (port skew is within its limit since R33);
  - the top has no rows in `runs/signoff.csv` yet.
- Timing ECO on the global route (`TOP_ECO=1`, off by default). On R33's
  global route it estimated setup -0.192 ns (TNS -0.39 ns) and hold met
  (+0.158 ns slow, +0.100 ns fast) after two rounds, with one limit buffer
  a round; without the limit buffers, -0.084 ns. That build (R35) was taken on
  through the detailed route in a build folder of its own; its global route
  stage ran with four threads outside `make`. Its route stage left 58
  antenna violations, so the clock stage stopped it and it has no GDS. Its
  final stage, run by hand, read setup -0.144 ns and hold met on extracted
  parasitics, and `signoff run --only slack,electrical,clocks` on it read
  setup -0.605 ns (111 endpoints, `scan_in[49]` to a ring register's scan
  input in func mode), hold met in every mode and corner, and 43 slew and
  92 capacitance misses, port skew within its limit and clock slew
  206.65 ps on 6 pins. Before `TOP_ECO=1` becomes the default, the route
  stage must repair the last antenna violations and the build must run
  through `make` alone. On the congested global route of R29 the ECO's own
  limit buffers made timing worse (R32): a buffer beside the driver does
  not shorten a wire, and the incremental router detoured the new nets
  further. That script must not run on a congested route in this form.
- A build of the top from the same files does not repeat exactly (R34):
  the tree stage names its decap cells in another order from one run to the
  next, and the global route and everything after it then differ (sign-off
  setup -2.670 ns in R29 against -1.691 ns in R34, from the same netlist and
  placement). The likely source is the power-grid analysis before decap
  insertion; this was not proven.
- Top ECO weaknesses: `repair_design` stops on RSZ-0074 at the top on a
  route read back from the database, so nets over a limit get buffers by
  our own script; the route stage's antenna diodes landed inside the output
  bank's fence without joining its group.
- The die is 2,720.64 x 1,821.96 um against the planned 2,310 x 1,816 um: the weight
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
  top's hold repair (signal 11), so the route stage now routes globally
  once and leaves repair to the ECO stage; the
  partition ECO stage once took a macro pin's slew for a standard cell's and
  stopped (R24, cause not found); `set_global_routing_region_adjustment` gave
  Metal3 fifty times its capacity (R19); `global_route
  -critical_nets_percentage 10` changed nothing at the top (R31, not looked
  into).
- No limit in the lock was found to misstate the requirements, and no
  sign-off item needed a `tool:` row.

`signoff/pending` lists every sign-off item that is not met, with its figure,
and `runs/runs.rst` lists the runs.
