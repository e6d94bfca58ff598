R33: the top's own routing resources
=====================================

R29 to R32 traced the top's timing, clock skew and slew misses to nets that
the global router detours round the spine's centre: a clock feed routed
4,017 um against about 1,000 um of Steiner tree (R29), a placement buffer's
net of eight loads with 8,479 um of guides across a span of 510 x 688 um, and
the ECO's new nets of 1 pF where the pins lie 1,000 um apart (R32). The
global route after the tree took all 50 of the router's extra rounds
(18 minutes) and ended with 60 to 64 overflows.

Cause
-----

The top's global route used the partition's layer adjustments
(``set_routing_resources``: Metal2 0.65, Metal3 0.5, Metal4 and above 0.15),
with Metal3 raised to 0.35. They were set for the partition, where Metal1 to
Metal5 carry dense logic and pin access. At the top they told the router
that the spine had too little room, so it detoured. The detailed router had
room to spare: R29's route of a global route with 64 overflows ended with no
violation.

Trial
-----

From R29's tree stage database (``4_cts.odb``), the global route stage ran
with the adjustments at 0.5 on Metal2, 0.2 on Metal3 and 0.1 from Metal4 to
TopMetal1 (a copy of the stage script in ``/tmp``, a build folder of its
own):

================================== ================ ================
Figure                             R29 adjustments  top adjustments
================================== ================ ================
router runtime                     18 min 25 s      55 s
overflow                           64               0
wirelength                         4,779,964 um     4,205,217 um
Metal5 usage                       37.70%           21.85%
================================== ================ ================

The stage then stopped, since it opened a congestion report that a route
without congestion does not write. The stage now routes first without
allowing congestion, which stops with an error on any overflow, so a clean
route is confirmed by the router itself; only if that stops is the route
made again with congestion allowed and its report read (more than 200
overflows stop the stage, as before).

Build (make, TOP_ECO=0)
-----------------------

``make top-gds`` then built the top in the main build folder from commit
0077605. The tree stage ran again (``flow/fence_top.tcl`` had changed), with
the same figures as R29's (after repair: setup +0.026 ns, hold +0.112 ns
slow and +0.065 ns fast).

========================================== ============ ============
Figure                                     R34          R33
========================================== ============ ============
global route overflow                      60           0
global route runtime                       about 18 min 25 s
setup at global route (estimate)           -2.798 ns    -0.776 ns
hold at global route, slow / fast          -0.937 /     -0.147 /
                                           -0.653 ns    -0.061 ns
detailed route passes (with antenna        26           17
repair's reroutes)
routed wirelength                          3,742,971 um 3,468,813 um
final stage setup, extracted               -1.211 ns    -1.024 ns
final stage TNS                            -293.3 ns    -77.7 ns
final stage hold, slow / fast              -0.454 /     -0.161 /
                                           -0.555 ns    -0.083 ns
top registers' clock arrival, slow         3.701 to     3.650 to
                                           4.905 ns     4.153 ns
========================================== ============ ============

R34's figures are from its own build of the same design with the earlier
adjustments (``make signoff`` from a clean checkout). The clock arrivals are
the clock ECO stage's report of the top registers for R33, and the routed
figures script's, which counts the partition clk pins too, for R34; the same
script gives R33 3.516 to 4.775 ns (latest ``u_part0/clk``).

Sign-off and the project's own checks
-------------------------------------

``make signoff-top`` on R33's GDS (with the pending list of commit 0077605)
said SIGNOFF OPEN, 27 groups passed:

- slack: setup -1.513 ns in func and bist (559 of 10,331 endpoints, TNS
  -208.7 ns, from ``u_solver.u_mac.lane[0].u_lane.row[1].two_reg`` to
  ``u_solver.u_mac.l_sum[78]_reg``); output setup met; hold -0.187 ns slow,
  -0.094 ns typical and fast (37 to 60 endpoints).
- electrical: 39 pins over the slew limit at the slow corner
  (``_33698_/A1`` 3.903 ns against 2.507) and 84 over the capacitance limit
  (``u_spine.u_weight_word.q[90]_reg/Q`` 818.5 fF against 600).
- clocks: port skew within its limit in every mode and corner; clock slew
  158 ps against 150 ps on 2 of 4,623 pins (``spare4_flop/CLK``) at the
  typical corner.
- record: no top rows.
- passed, among others: DRC, LVS, gatesim, power (147.6 mW), IR (0.559%),
  equivalence, rtl, mutants, crossings, routing.

Against R34 this is 0.18 ns of setup and 0.3 ns of hold better, 348 fewer
slew misses and 78 fewer capacitance misses, and port skew passes (R34:
0.897 ns against 0.5).

Through ``make``: report-routed PASS (utilization 54.2%, decap 3.44%,
farthest spare 168.6 um, clk spread 1.259 ns slow and 0.777 ns fast); flat
timing FAIL (setup -1.024 ns, hold -0.161 ns slow and -0.083 ns fast, every
mode); scan shift PASS (80 chains of 128 to 198 flops); memory BIST PASS
(18 of 18 faults caught); IR split PASS (0.613% VDD, 0.572% VSS against
1.6%).
