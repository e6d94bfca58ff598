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

**Status: both levels pass sign-off on the head's flow.** The partition's
sign-off run R26 says SIGNOFF PASS (setup +0.102 ns, hold 0.051 ns), and
R29, R34, R47, R52 and R53 built it again from clean build folders, byte for
byte the same database since R47. The top R51b, built by the head's flow
through `make` from its tree stage on, has a recorded sign-off run that
says SIGNOFF PASS, 30 passed: setup +0.058 ns and hold +0.043 ns in every
mode and corner, no slew, load or fanout miss, clock slew 114.51 ps against
150, port skew 0.351 ns against 0.5, DRC (862 rules and density) and LVS
clean, power 148.19 mW, IR drop 0.542%; its figures are in
`runs/signoff.csv`. Three changes came after R46 (the top that passed
first, on the flow of ffc0b88; record `runs/r48_r52_repeatable_top.rst`):
the routed ECO's clock-slew repair gives each group of slow pins its own
buffer (R47 had missed clock slew, 254.36 ps, with one buffer for a net's
pins 1,150 um apart); the top no longer mirrors cells after placement,
whose result depended on what the tool's session had done before it and
made two builds of the top from one netlist differ (R46 against R47); and
the route stage gives a gate that its antenna repair cannot mend a larger
cell. `make signoff` from a clean checkout at 83bef70 (R53) ran end to end
in 4 h 20 min on nine cores and every step passed: both sign-off runs
(SIGNOFF PASS, the top's comparing R51b's record), the hand-off views and
all of the project's own checks. Its partition and every top database from
placement to `final.odb` are byte for byte R51b's, and its GDS files equal
R51b's by `strmcmp`. A second top sign-off run on R51b's databases (R54)
also compared the record and passed. Later commits add the solver
interlock proof to CI and change no flow stage. The
project's flat timing of the top with the partitions' netlists now counts
the port budgets from the reference pins of the top's sign-off run and
agrees with it (see the results).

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
them. Top figures are from R51b: the top from its tree stage through `make
build/stap_top/final.gds` at 71274d9 in the main build folder (the
synthesis and placement of R46, which a clean clone, R52, repeated byte
for byte), then `signoff run signoff/stap_top.toml --record` and the
project's own checks through `make` (flat-timing, ir-split, report-routed,
scan-shift, bist-gatesim, handoff), eight threads on cores 0 to 7. R53,
`make signoff` from a clean checkout at 83bef70, built the same databases
and repeated every one of these figures (`runs/r53_clean_make_signoff.rst`). R46 is
the first top that passed sign-off, on the flow of ffc0b88; its figures
are in its record. R33 (TOP_ECO=0) and R34 (`make signoff` from a clean
checkout at 192fd7b) are in their records.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Snapshot rate (cycles x lanes) | at most 48 | 48 (48 cycles, 1 lane) | bench `workload` |
| Latency over the snapshot period | at most 14 cycles | -12 (36 cycles against 48) | bench `workload` |
| Latency spread over channels and copies | 0 | 0 | bench `workload` |
| Refresh after the epoch mark | at most 35,000 cycles | 28,927 | bench `workload` |
| MAC lanes | 1 or 2 | 1 | `stap_pkg` |
| Partition cells after synthesis | at most 54,000 (planned 18,000) | 20,436 | R24 |
| Top cells after synthesis | at most 45,000 (planned 15,000) | 30,302 in the synthesis statistics (the balancing script; 29,741 without it in R29) | R46 |
| Partition utilization (plan's definition) | 56% | 62.6% routed (planned density 58.9%) | R26 |
| Partition outline | about 980 x 888 um | 983.52 x 892.08 um, fixed | R18, R24 |
| Die, routed | about 2,310 x 1,816 um | 2,724.48 x 1,821.96 um | R46, R51b |
| Top utilization (plan's definition) | 48% in the spine | 46.7% placed (R22); 55.4% of the free core routed, decap and fill excluded | R22, R51b |
| Global-route overflow | 0 before detailed routing | 0 (part), 0 (top, with the top's own layer adjustments, before the timing ECO) | R26, R51b |
| Coverage, lines and branches | at least 90% | 99.3% and 98.3% (part), 99.1% and 96.9% (top) | sign-off coverage runs, RTL of 064c635 |
| Mutants caught (top) | 26 of 30 and 14 of 20 | 27 of 30 and 17 of 20 (this draw); the control survivor in the solver's `l_busy` is proved equivalent by `make solver-l-busy` | R25, R54, R55 |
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
| Top clock: top registers against partition registers | balanced to the partition views | global route stage: top registers 3.744 ns mean against partition registers 3.640 to 3.796 ns slow (R38); routed and extracted: top registers and partition clk pins 3.550 to 5.073 ns slow, mean 3.943 ns, the latest a partition clk pin, with the gated groups that useful skew made later on purpose | R38, R51b |
| Top global route and detailed route | 0 overflow before detailed routing | 0 overflow before the timing ECO (not checked after its incremental routes); detailed route 0 violations; antenna 50 nets after the detailed route, 0 after four repair rounds, the third of which gave one buffer a larger cell; routed ECO: 889 and then 12 nets routed again, 0 violations, antenna 0 | R51b |
| Top clock: routed arrival spread | reported | 1.522 ns slow, 0.907 ns fast (registers and partition clk pins, latest `u_part0/clk`); sign-off clock skew 0.996 ns, port skew 0.351 ns, clock slew 114.51 ps against 150 | R51b |
| Top setup and hold, every mode and corner | no violation | setup +0.058 ns (func, bist; `dsnap_valid` to `u_despread_port.index[3]_reg`), hold +0.043 ns (fast, output `bf_data[287]`), registers +0.051 ns (fast) | R51b |
| Top flat timing with the partitions' netlists and parasitics | no violation | PASS in every mode: setup +0.058 ns, hold +0.043 ns fast, with the port budgets counted from the sign-off run's reference pins (R46's, at 165ee84: +0.058 and +0.034 ns, as its sign-off) | R51b, R46 |
| Slew, capacitance, fanout (top) | Liberty's limits | met | R51b |
| Top decap share, spare coverage | at least 3%, within 200 um | 3.35%, 169.0 um (40 groups) | R51b |
| Top router and antenna violations | 0 | 0 and 0 | R51b |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS (30 passed), recorded in `runs/signoff.csv`; a second run on the same databases compared the record and passed (31 passed, all 23 recorded figures within their bands) | R51b, R54 |
| Top DRC and LVS | clean | clean | R51b |
| Top power, workload at typical | reported | 148.19 mW | R51b |
| Static IR drop at 1x, split | 0.8% + 0.8% | partition 0.054% VDD and 0.034% VSS, top 0.542% VDD and 0.536% VSS; sum 0.596% and 0.570% | R26, R51b |
| Scan shift through every chain (top final netlist) | every chain as reported | 80 chains of 125 to 198 flops | R51b |
| Memory BIST on the top's final netlist | done, pass, faults caught | 18 macros, 18 of 18 faults caught | R51b |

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
| `bash .ci/run` | the CI: model self-test, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the solver interlock proof, the partition through global placement, `signoff run --early` on both levels and the floorplan check |
| `make part-place`, `make top-place` | the flow of one level through placement |
| `make ci-flow` | the partition through global placement with the CI failure rules |
| `make part-gds` | the partition from its sources to the filled GDS |
| `make signoff` | both levels to GDS (two jobs), both sign-off runs, the hand-off views and the project's own checks (fourstate, scan-shift, bist-gatesim, flat-timing, report-routed, ir-split); each step runs even when an earlier one fails, and the target fails if any did. R53 ran it from a clean checkout at 83bef70 without a stop, 4 h 20 min on nine cores, and every step passed |
| `make top-gds`, `make top-congestion` | the top from its sources to the filled GDS, and the global-route estimate of the placed top |
| `make top-cts`, `top-groute`, `top-route`, `top-clock`, `top-eco2`, `top-final` | the top's stages after placement, one database each: clock tree; global route with antenna repair and the timing ECO on its parasitics (partition clock feeds, sizing, long wires, `repair_design` with 30% margins, load limits, hold; `TOP_ECO=0` leaves it out); detailed route with antenna repair (up to five rounds, from the third with larger cells for the gates still over their ratio); the ECO on the routed database with extracted wires (SRAM clock check, load and slew limits read 10% heavier, clock-pin slew at the typical corner with one buffer for each group of slow pins, useful skew on groups without port registers, hold repair, setup sizing held on the extraction, register skew, the SDC read again on the extraction) and its incremental route; the same ECO again on its own routed database without group skew; final views |
| `make handoff` | GDS, abstract LEF, Liberty for each corner (one session a corner), netlist, SPEF and the SDC of each mode of both routed levels, in `build/handoff/`; written for both levels in R34, and the top's again for R39, R46 and R51b |
| `scripts/scan_shift.py`, `scripts/bist_gatesim.py` | scan shift through every chain and memory BIST over every macro on gate-level netlists (Verilator) |
| `scripts/flat_timing.py`, `scripts/report_routed.py`, `scripts/ir_split.py` | flat timing of the top with the partitions' netlists and parasitics (through `make`, those of the sign-off runs, with the port budgets counted from the reference pins that the top's sign-off run took), the routed-database figures, and the IR split between the levels |
| `make solver-l-busy` | proof on the solver alone (sby, abc pdr) that its `l_busy` interlock needs no `K_L24` term at result pipe stage 4, with three controls that must fail |
| `python3 model/gen_cases.py all` | regenerates `tests/cases/` |

`build/` holds every result and is not committed. Every result can be rebuilt
from a clean checkout by `make`.

## Open items

- `signoff/pending` is empty. The partition passes sign-off (R26); the top
  passed in R46, on the flow before the three changes of
  `runs/r48_r52_repeatable_top.rst`, and the head's top is R51b, which
  R53 rebuilt from a clean checkout (see the status above).
- The placement stage still runs `optimize_mirroring`, whose result can
  depend on what the session did before it (R50: two results from one
  tree database). Its `3_place.odb` has been byte for byte the same in
  R45/R46, R47, R52 and R53, built in four folders, but nothing guarantees it.
- The route stage's antenna repair adds diodes that did not lower two
  nets' ratios in R51 (`place15802/A` at 282.43 and four output bank
  registers at 223.37, against 200). From its third round it now gives a
  gate still over its ratio a larger cell; registers keep theirs, and R51b
  needed a fourth round for them, in which the repair's diodes sufficed.
  A register whose net the diodes cannot mend would still stop the stage
  after five rounds.
- The routed ECO's clock-slew repair groups a net's listed pins by place
  (chains of pins within 300 um) and gives each group a buffer. The 300 um
  comes from the groups that it had to fix (R46's widest spans 248 um)
  and from R47's far pin (1,150 um from the others); a group wider than a
  buffer can drive within the limit is not split further.
- Useful skew (`flow/useful_skew.tcl`) counts 0.14 ns a stage, the tree
  stage's first figure, and takes whole stages; its hold repair puts delay
  cells where the routed database has room, and the legaliser moved one
  cell 229.1 um in R46's first routed ECO pass and 234.7 um in R51b's. Register skew (R46: one
  stage on `u_solver.u_rsqrt.a_ext[21]_reg`; none in R51b) delays a single register's
  clock on purpose. In the global route stage's ECO the same skew,
  with that round's hold repair and incremental route, ended in congestion
  and -5.623 ns (R40), so it runs on the routed database only.
- The global route stage's estimate keeps the platform's via resistance (a
  tenth of the tech LEF's): with the LEF's figures it read -3.013 ns after
  the ECO's first round where the platform's read -0.233 ns (R42). The
  routed stages extract with the LEF's figures, as sign-off does. The
  final stage's own report reads its nominal extraction at both corners
  (+0.212 ns on R45, where sign-off reads -0.0125 ns); flat timing through
  `make` reads the sign-off runs' parasitics instead.
- The timing ECO's own limit parser is mended at the top (it let the
  dashed line under each report table swallow the first violator); in R43
  it found no violator either, and the global route repeated R38's. The
  partition's ECO (`flow/eco_part.tcl`) has the same pattern and is not
  mended, since the change would rebuild the signed-off partition.
- The route stage's antenna repair with the output bank's fence taken down
  (R36) has run on R35's routed database and in R51, R51b and R52, where
  its fence handling worked (cells inside the fence joined the bank).
- A build of the top from the same files did not repeat exactly (R29
  against R34, R46 against R47). The cause found is the cell mirroring
  after the tree (R50); the tree stage and the global route stage now
  repeat byte for byte across build folders (R51, R52). Two syntheses of
  the top with the same script give netlists whose alias assignments name
  different nets (R46 against R47 and R52); their placed databases were
  the same.
- Top ECO weaknesses: `repair_design` stops on RSZ-0074 on a route read
  back from the database, so the routed ECO sizes drivers and places its
  own buffers beside them; `repair_timing -sequence sizeup,buffer` on the
  routed database stopped the tool (signal 11 in
  `GlobalRouter::getPinGridPositions`, R45), so the routed ECO only sizes;
  and the timing ECO's own limit buffers follow
  `repair_design` on the global route; on R29's congested route those
  buffers made timing worse (R32).
- The die is 2,724.48 x 1,821.96 um against the planned 2,310 x 1,816 um: the weight
  solver makes the spine wide, the plan's 56% spine density did not route, and
  the strip had to be 60 um (R14, R16).
- Mutants at the top: 27 of 30 are caught over all modules and 17 of 20 in the
  control logic. The bench's `schedule` run holds SOLVE to the plan's 1,723
  cycles a channel and catches the solver interlocks that change only the
  solve time. Of the three survivors over all modules, the frame sequencer
  constant and the solver accumulator without reset are proved equivalent to
  the design, and the BIST sequencer's fail output stuck at 0 shows only with
  a faulty macro, which the bench cannot make (R25). The earlier draw's
  survivors are discussed in R06. Of the three control survivors, two
  change one partition BIST engine that `mbist_done` does not wait on
  (R25), and the third drops the `K_L24` compare at result pipe stage 4 of
  the solver's `l_busy`. `make solver-l-busy` proves that this one never
  changes `issue`, because `mac_recent` holds the only pass that could see
  the difference (R55); the mutant check's own proof on the flat top does
  not decide it, so the check still lists it. In a probe with random stalls
  forced into the solver's `issue` (a scratch copy, not a state that the
  ports can cause), 28 of 40 runs at 50% failed, some with weights that
  match no expected set; that was not looked into (R55).
- Weaknesses found and not mended: the top's legal placement may move a new
  cell far (1,016.4 um in R44's and R46's global route ECO and 855.5 um in
  R51b's, 229.1 um and 234.7 um in R46's and R51b's routed ECO); the cause in the legaliser that moved the output bank's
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
