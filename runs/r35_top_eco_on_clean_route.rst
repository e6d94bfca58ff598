R35: the timing ECO on R33's global route
==========================================

With R33's global route (no overflow, setup -0.776 ns and hold -0.147 ns
slow, -0.061 ns fast on the estimate), the timing ECO (``TOP_ECO=1``,
``flow/eco_top.tcl`` of commit 0077605: partition clock feeds, clock pin
slew, then two rounds of sizing, long-wire buffers, limit buffers, hold
repair, legal placement and incremental route) was tried again.

How it was run
--------------

The global route stage ran twice from R33's tree stage database, with four
threads each on four cores, outside ``make`` (copies of the stage scripts in
``/tmp``): once with the committed ECO and once without its own limit
buffers. The committed ECO's database was then put into a clone of commit
0077605 with a copy of R33's build folder up to the tree stage, its stamp
written by ``make`` with ``TOP_ECO=1``, and ``make top-gds TOP_ECO=1`` went on
from there with eight threads. So this build's global route stage ran with a
thread count other than the Makefile's; a build by ``make`` alone may differ.

The ECO's own estimates on the global route
-------------------------------------------

================================================ ========== ======== ==============
Step                                             setup slow TNS slow hold slow/fast
================================================ ========== ======== ==============
global route                                     -0.776     -172.52  -0.147 / -0.061
round 1: sizing (1,025 cells)                    -0.122     -0.79
round 1: 18 long-wire buffers, 1 limit buffer    -0.122     -0.70
round 1: hold repair (5 buffers)                 -0.122     -0.70    +0.036 / +0.019
round 1: legal placement and route               -0.260     -3.31
round 2: 164 cells sized, 6 + 1 buffers, hold    -0.192     -0.39    +0.158 / +0.100
================================================ ========== ======== ==============

Round 2 also repaired hold with 6 buffers and ended with its legal placement
and route.

Without its own limit buffers the ECO ended at -0.084 ns (TNS -0.28 ns) with
the same hold. On this route the limit script found one net to buffer in
each round, not the 74 of R29's congested route (R32).

Detailed route and after
------------------------

The route stage ended with 0 router violations, but 58 nets still broke the
antenna rule after its three rounds of antenna repair. The clock ECO stage
checks for that and stopped the build:

::

  clock ECO routing left 0 router and 58 antenna violations

The clock ECO itself had moved nothing (no SRAM clock moved, rebalance off,
0 nets rerouted). To see the timing, the routed database was copied as the
clock stage's and the final stage was run on it by hand (``final_top.tcl``,
outside ``make``). Its report, on extracted parasitics:

================================= ============ ============
Figure (final stage's own report) R33          R35
================================= ============ ============
setup, slow                       -1.024 ns    -0.144 ns
TNS, slow                         -77.7 ns     -5.5 ns
hold, slow / fast                 -0.161 /     +0.058 /
                                  -0.083 ns    +0.047 ns
================================= ============ ============

R35 has no GDS and no full sign-off run, since its antenna violations are
not repaired. ``signoff run signoff/stap_top.toml --only
slack,electrical,clocks`` ran on its final database, netlist and parasitics
(its own output folder in that clone):

- slack: setup -0.605 ns in func and bist (111 of 10,330 endpoints, TNS
  -30.86 ns; worst from ``scan_in[49]`` to ``ring_out_data[4]_reg/SCD``, a
  ring-domain scan input timed in func mode); hold met in every mode and
  corner.
- electrical: 43 pins over the slew limit (``_33698_/A1`` 3.64 ns) and 92
  over the capacitance limit (``u_spine.u_weight_word.q[81]_reg/Q``
  793.6 fF) at the slow corner.
- clocks: port skew within its limit; clock slew 206.65 ps against 150 ps
  on 6 of 4,623 pins (``u_spine.u_weight_word.q[133]_reg/CLK``) at the
  typical corner.

R33's sign-off, without the ECO, read setup -1.513 ns on 559 endpoints and
hold -0.187 ns.

Open
----

The route stage must repair the last antenna violations (a fourth round, or
diodes placed by script), and the build must then run through ``make``
alone, so that its figures repeat, before ``TOP_ECO=1`` can become the
default.
