Runs
====

Each row is one flow run that decided something; the record named in the last
column gives the tool's lines, the diagnosis and the fix. Timing is at the slow
corner (1.08 V, 125 C) with 5% derates and 0.2 ns of setup uncertainty, on
placement parasitics with ideal clocks, in the func mode from R09 on and in the
flow's own mode before. A routed run gives sign-off's timing instead, on
extracted parasitics with the built tree, and its hold column is the worst of
all corners. Overflow is the total of the global-route estimate after
placement, and DRC is the router's count of violations.

===== ========= ================ ========= ========= ====== ========= ===== ============= ============================
Run   Level     Stage reached    WNS (ns)  TNS (ns)  Hold   Overflow  DRC   Cell area     Record
===== ========= ================ ========= ========= ====== ========= ===== ============= ============================
R01   both      synthesis        n/a       n/a       n/a    n/a       n/a   430,340 um2   r01_first_synthesis
R02   stap_part synthesis        n/a       n/a       n/a    n/a       n/a   256,907 um2   r02_updater_shared
R03a  stap_part placement        -0.627    -8.11     n/a    n/a       n/a   345,057 um2   r03_partition_place
R03b  stap_part placement        -0.098    -0.995    n/a    1,093     n/a   337,584 um2   r03_partition_place
R04   stap_top  placement        -0.255    -0.677    n/a    31,960    n/a   832,634 um2   r04_top_place
R05a  stap_part placement        -0.155    -1.42     n/a    0         n/a   334,759 um2   r05_partition_back_end
R05b  stap_part filled GDS       -1.621    -22.9     -0.096 0         0     367,403 um2   r05_partition_back_end
R09   stap_top  placement        -0.121    -0.174    n/a    30,460    n/a   574,383 um2   r09_top_place_small_solver
R10   stap_part global route     -1.42     -97.5     n/a    0         n/a   n/a           r10_partition_closure
R11   stap_top  placement        -2.089    -60.3     n/a    35,374    n/a   582,934 um2   r11_top_back_end
R12   stap_part filled GDS       -1.621    -22.9     -0.096 0         0     367,403 um2   r12_partition_signoff_checks
R13   stap_part filled GDS       -1.007    -10.13    met    0         0     376,258 um2   r13_partition_route_repair
R14   stap_top  placement        -0.507    -3.03     n/a    11,880    n/a   597,460 um2   r14_top_strip_and_fence
R15   stap_part filled GDS       -1.179    -11.58    met    0         0     375,058 um2   r15_partition_eco
R16   stap_top  placement        -0.739    -3.53     n/a    73        n/a   n/a           r16_top_wider_spine
R17   stap_part clock tree       -0.301    n/a       n/a    454       n/a   n/a           r17_partition_sliced_multiplier
R18   stap_part filled GDS       -1.179    -11.58    met    0         0     375,058 um2   r18_partition_signoff
R19   stap_top  clock tree       -2.003    -542      met    151       n/a   683,924 um2   r19_top_clock_tree
R20   stap_top  clock tree       -2.912    -678      met    588       n/a   682,060 um2   r20_top_wider_gaps
R21   stap_top  placement        -0.757    -2.85     n/a    3,732     n/a   n/a           r21_top_centred_macros
R22   stap_top  global route     -0.776    -1.57     met    0         n/a   601,524 um2   r22_top_spine_ends
R23   stap_part filled GDS       -1.179    -11.58    met    0         0     375,058 um2   r23_partition_fill
R24   stap_part filled GDS       -0.453    -1.34     met    0         0     391,283 um2   r24_partition_setup
R25   stap_top  mutants          n/a       n/a       n/a    n/a       n/a   n/a           r25_mutant_survivors
R26   stap_part filled GDS       +0.102    0         met    0         0     391,613 um2   r26_partition_long_wires
R27   stap_top  filled GDS       -1.409    -31.97    met    0         0     714,770 um2   r27_top_first_route
R28   stap_top  filled GDS       -1.409    -31.97    -0.666 0         0     714,770 um2   r28_top_clock_eco
R29   stap_top  filled GDS       -2.670    -694.6    -0.575 64        0     699,085 um2   r29_top_clock_balance
R30   stap_top  global route     -3.610    -453.20   0.011  64        n/a   n/a           r30_top_eco_at_global_route
R31   stap_top  tree             -0.148    n/a       met    849       n/a   n/a           r31_top_wire_trials
R32   stap_top  global route     -3.610    -453.20   0.011  64        n/a   n/a           r32_top_eco_rounds
R33   stap_top  filled GDS       -1.513    -208.7    -0.187 0         0     698,905 um2   r33_top_routing_resources
R34   stap_top  filled GDS       -1.691    -545.6    -0.502 60        0     699,074 um2   r34_make_signoff
R35   stap_top  detailed route   -0.605    -30.86    met    0         0     n/a           r35_top_eco_on_clean_route
R36   stap_top  antenna repair   n/a       n/a       n/a    n/a       0     n/a           r36_r39_top_eco_extraction
R37   stap_top  filled GDS       -0.533    -31.47    met    0         0     n/a           r36_r39_top_eco_extraction
R38   stap_top  filled GDS       -0.460    -29.06    met    0         0     n/a           r36_r39_top_eco_extraction
R39   stap_top  filled GDS       -0.450    -23.31    met    0         0     712,604 um2   r36_r39_top_eco_extraction
R40   stap_top  global route     -5.623    -557.63   met    n/a       n/a   n/a           r40_r43_useful_skew
R41   stap_top  filled GDS       -0.318    -2.13     met    0         0     713,852 um2   r40_r43_useful_skew
R42   stap_top  global route     -3.013    -78.69    met    n/a       n/a   n/a           r40_r43_useful_skew
R43   stap_top  filled GDS       -0.318    -2.13     met    0         0     713,852 um2   r40_r43_useful_skew
R44   stap_top  filled GDS       -0.046    -0.11     -0.020 0         0     714,161 um2   r40_r43_useful_skew
R45   stap_top  filled GDS       -0.013    -0.01     met    0         0     715,618 um2   r45_r46_top_closure
R46   stap_top  filled GDS       +0.058    0         met    0         0     716,360 um2   r45_r46_top_closure
R47   stap_top  filled GDS       met       0         met    0         0     n/a           r45_r46_top_closure
R49   stap_top  routed ECO       +0.060    0         0.050  n/a       0     n/a           r48_r52_repeatable_top
R50   stap_top  tree             n/a       n/a       n/a    n/a       n/a   n/a           r48_r52_repeatable_top
R51   stap_top  antenna repair   -0.057    -0.06     0.100  0         2     n/a           r48_r52_repeatable_top
R51b  stap_top  filled GDS       +0.058    0         met    0         0     717,546 um2   r48_r52_repeatable_top
R52   both      filled GDS       n/a       n/a       n/a    0         0     717,546 um2   r48_r52_repeatable_top
R53   both      sign-off         +0.058    0         0.043  0         0     717,546 um2   r53_clean_make_signoff
R54   stap_top  sign-off         +0.058    0         0.043  0         0     717,546 um2   r53_clean_make_signoff
R55   stap_top  proof            n/a       n/a       n/a    n/a       n/a   n/a           r55_solver_interlock
R56a  stap_part sign-off         +0.177    0         0.043  0         0     388,190 um2   r56_square_outline
R56b  stap_part sign-off         +0.177    0         0.041  0         0     388,332 um2   r56_square_outline
R56c  stap_top  global route     -1.614    -430.48   -0.646 0         n/a   n/a           r56_square_outline
R56d  stap_top  filled GDS       +0.012    0         0.051  0         0     n/a           r56_square_outline
R57   stap_top  unit bench       n/a       n/a       n/a    n/a       n/a   n/a           r57_solver_stalls
R58   stap_top  tree analysis    n/a       n/a       n/a    n/a       n/a   n/a           r58_top_clock_groups
R59   both      sign-off         +0.031    0         0.053  0         0     675,282 um2   r59_release
R60   stap_top  sign-off         +0.071    0         0.051  0         0     677,245 um2   r60_liberty_views
R61   both      sign-off         +0.081    0         0.043  0         0     689,897 um2   r61_reset_mend
R62   both      sign-off         +0.047    0         0.051  113       0     694,592 um2   r62_antenna_fill
R62c  stap_top  sign-off         -0.054    -0.05     0.051  113       0     694,897 um2   r62_antenna_fill
R63   both      sign-off         +0.055    0         0.046  0         0     696,534 um2   r63_hier_antenna
===== ========= ================ ========= ========= ====== ========= ===== ============= ============================

Cell area is standard cells after placement without decap and fill, except in
R01 and R02, where it is the synthesized area of the partition at one lane.
R10 gives the best of its placement trials at global route with ideal clocks.
R11's WNS is in the flow's own mode, and its changes were not kept. R12 is
R05's database taken through the remaining sign-off groups. R14 and R16 give
the flow's own mode, and R16's overflow is the estimate after placement. R17's
WNS is the tree stage's estimate after repair and its overflow that of the
route stage, which stopped there; its change was not kept. R18 rebuilt R15's
partition with the fixed outline and gave the same database. R19 and R20
give the tree stage's figures in the flow's own mode and the route stage's
overflow. R21 was a placement trial outside the Makefile and was not kept. R22
gives the tree stage's setup in the flow's own mode and the route stage's
overflow, and was built against R18's partition views. R23 is R18's database
with the new fill. R24 is the built run of its record, whose trials are listed
there. R25 is a sign-off mutant run, not a flow run. R24's and R26's cell area is
sign-off's, which counts decap. R27's cell area is the routed top's without
decap and fill (scripts/report_routed.py), and R28 is R27's database after
the clock ECO stage. R29's figures are sign-off's on the routed top without
the timing ECO, whose reroute did not converge (the ECO's own estimate had
been -0.618 ns, TNS -35.30 ns, hold 0.050 ns); its overflow is that of the
global route after the tree (the estimate after placement was 3). R30
gives its timing ECO's own estimate on the global route after the ECO's
legal placement and incremental route (0d00180), and the overflow of that
global route before the ECO. R31 gives the tree stage's estimate after
repair and the overflow of the global route that stopped the stage; its
change was not kept. R32 gives the ECO's estimate after its first round,
which repeats R30; its second round read -10.060 ns after its limit buffers
and was stopped. R33 and R34 give sign-off's figures and the overflow of
the global route after the tree; R33 is the first build with the top's own
global-route adjustments. R34 is the top of ``make signoff`` from a clean
checkout; its partition repeated R26 (SIGNOFF PASS). R35 gives sign-off's
slack group on the routed database of the timing ECO on R33's global route,
which has 58 antenna violations and no GDS. R36 is the route stage's antenna repair
tried again on R35's routed database, which ended with no violation. R37 to
R39 give sign-off's figures: R37 is the top rebuilt with the timing ECO by
default, R38 adds the ECO's load and slew margins on R37's tree stage, and
R39 is R38's route after the routed ECO on extracted wires, the first top
build whose flow reads the kit's via resistance in its extraction. R40 and R42 were
trials in the global route stage, stopped in its ECO's second round; they
give its estimate after the first round's legal placement and incremental
route, and their changes were not kept. R41 is R39's route after the routed
ECO with useful skew and hold repair, with sign-off's figures; R43 is the
same flow through ``make`` from R37's tree stage, whose route and final
database are byte for byte R39's and R41's. R44 is the
top built from a synthesis with the balancing script, by the Makefile's
commands outside ``make``, with sign-off's figures; its hold column is the
output hold at the fast corner. R45 is R44's route after the mended routed
ECO in two passes, by the Makefile's commands outside ``make``, with
sign-off's figures; R46 is the head's flow through ``make`` from the top's
synthesis (with R44's script, now the flow's), whose global route and
detailed route are byte for byte R44's, with the recorded sign-off run's
figures. R47 is ``make signoff`` from a clean checkout on the head's flow,
stopped during its top sign-off run's DRC; its setup and hold columns say
that every item of that run's slack group was met (the run ended before
its report).
R48 was ``make signoff`` from a clean checkout, stopped after 27 minutes
in the partition's route; it has no row. R49 is R47's route through the
routed ECO's first pass with the grouped clock-slew repair, stopped in the
second pass; its figures are the stage's own view of the first pass
(hold at the fast corner). R50 is two runs of the tree stage and of the
global route stage's opening in sessions outside the flow, whose databases were
compared. R51 is the head's top from the tree stage in the main build
folder, stopped by its route stage; its WNS, TNS and hold are the global
route stage's estimate after its ECO, and its DRC column counts the nets
with antenna violations left. R51b is R51 again from the route stage, with
the recorded sign-off run's figures. R52 is ``make signoff`` in a fresh
clone, continued after the route stage's fix; its databases are byte for
byte R51b's; its partition sign-off run passed, and its top sign-off run was
stopped at its start.
R53 is ``make signoff`` from a clean checkout at 83bef70, run without a
stop; every step passed, and its databases are byte for byte R51b's; its
figures are the top's. R54 is a second sign-off run of the top on R51b's
databases in the main build folder (``make signoff-top`` at 83bef70), which
compared R51b's record: SIGNOFF PASS, 31 passed, with the record check's 23
figures within their bands.
R55 is the project's proof on the solver alone that the top's control
survivor in ``l_busy`` is equivalent, with its three controls.
R56 is the outline near 1.3:1. R56a is the square partition through
``make`` with its first sign-off run (timing met, electrical missed on seven
SRAM pins), R56b the same partition after the limit stage (SIGNOFF PASS,
recorded). R56c is the first top at the new outline, stopped in the
global-route ECO by a port buffer that the legaliser had moved 1,114 um, and
R56d the top with the core rounded to whole rows; its WNS and hold columns
are the routed ECO's extracted view until its sign-off run. R57 is the
solver's unit bench with forced stalls, before and after the interlock fix,
and R58 the reading of R51b's clock tree by group. R59 is ``make signoff``
from a clean checkout at the new outline with the spare corners, and release
1.0's ``--release`` runs on its build; its figures are the top's, and its
cell area is the routed top's, decap and fill excluded. R60 is the top
rebuilt from its tree stage with the partition's views at each corner's
capacitance, in a copy of R59's build folder, with its sign-off run.
R61 is both levels built through ``make`` from an empty build folder after
the reset fixes, with both sign-off runs and the project's checks; its
figures are the top's, and its cell area is the routed top's, decap and fill
excluded. R62 is both levels built through ``make`` from an empty build folder with
the antenna diodes at the hardened blocks, the mended partition fill and the
whole-outline abstracts; its figures are the top's, whose sign-off run failed
(slew, port skew and record), and its overflow is the top's global route
before the timing ECO. R62c is R62's top from its routed ECO stage with the
ECO's port buffer; its sign-off run failed (setup, port skew and record).
R63 is ``make signoff`` from an empty build folder with the hierarchical
antenna check, started three times (the top again from its global route, then
from its routed ECO stage); its figures are the top's, its overflow the top's
global route before the timing ECO, and its cell area the routed top's,
decap and fill excluded.

