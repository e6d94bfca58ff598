R53: make signoff from a clean checkout
=======================================

R53 is ``make signoff`` in a fresh clone at 83bef70 with an empty build
folder, run once from start to end without a stop. It ran on nine pinned
cores (``BACK_END_CPUS=9-14 TOP_BACK_END_CPUS=7-14 CHECK_CORES=6-14
CHECK_JOBS=8``); the thread counts are the Makefile's own. R54, beside it,
was a second sign-off run of the top in the main build folder on R51b's
databases.

Result
------

Every step passed, from 04:19 to 08:39 (4 h 20 min)::

  SIGNOFF PASS stap_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
  SIGNOFF PASS stap_top: 31 passed; not applicable: frozen, rebuilt, faults
  FOURSTATE PASS: 400 cycles, no unknown control output
  SCAN PASS: 12 chains of 197 to 198 flops, as reported
  SCAN PASS: 80 chains of 125 to 198 flops, as reported
  BIST PASS: 18 macros, done and pass without a fault, every macro's fault caught
  flat timing: PASS, 0 failures in 305 s
  report routed: PASS        (both levels)
  ir split: PASS
  all steps passed

The top's sign-off run compared the record of R51b in ``runs/signoff.csv``
and passed all 23 figures. R54 did the same on the main build folder
(SIGNOFF PASS, 31 passed).

Repeatability
-------------

============================== ============ ========================
File                           R53          main build folder (R51b)
============================== ============ ========================
``stap_part/final.odb``        84a07e356a04 84a07e356a04
``stap_part/final.v``          51236a387940 51236a387940
``stap_top/3_place.odb``       b7e45a4c270a b7e45a4c270a
``stap_top/4_cts.odb``         7ab6cdbde526 7ab6cdbde526
``stap_top/5_0_global_route``  668359bbc485 668359bbc485
``stap_top/5_route.odb``       53d4ab09dd3a 53d4ab09dd3a
``stap_top/5_1_clock.odb``     7725bedf8a0f 7725bedf8a0f
``stap_top/5_2_eco.odb``       33188f766e2e 33188f766e2e
``stap_top/final.odb``         9db0c9ec28ec 9db0c9ec28ec
``stap_top/final.v``           4e398fb13b43 4e398fb13b43
============================== ============ ========================

The first twelve hex digits of each SHA-256 are shown. The two final GDS
files differ only in their write dates; KLayout's ``strmcmp`` finds both
levels equal to the main folder's, and it returns 1 on two different
layouts. The top's ``synth.v`` differs in its alias lines, as before, and
its placed database does not.

Figures
-------

The figures are R51b's, database for database.

================================ ====================== ======================
Figure                           R53 (clean checkout)   R51b (recorded)
================================ ====================== ======================
top setup, every mode and corner +0.058 ns              +0.058 ns
top hold                         +0.043 ns              +0.043 ns
clock slew                       114.51 ps              114.51 ps
port skew                        0.351 ns               0.351 ns
power, workload at typical       148.19 mW              148.19 mW
IR split, VDD and VSS            0.596% and 0.570%      0.596% and 0.570%
top utilization, decap, spare    55.4%, 3.35%, 169.0 um 55.4%, 3.35%, 169.0 um
partition setup and hold         +0.102 ns, 0.051 ns    +0.102 ns, 0.051 ns
================================ ====================== ======================

Not run
-------

The hand-off views were written and not compared with the main folder's.
The clone's GDS files were compared with ``strmcmp`` only.
