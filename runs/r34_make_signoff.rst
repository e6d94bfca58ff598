R34: ``make signoff`` from a clean checkout
============================================

``make signoff`` had never run end to end; its steps had been run one at a
time. R34 ran it once in a fresh clone of commit 192fd7b, with a build folder
of its own that started empty, pinned to eight cores:

::

  taskset -c 0-7 make signoff BACK_END_CPUS=0-7 TOP_BACK_END_CPUS=0-7 \
    CHECK_CORES=0-7 CHECK_JOBS=8

Two changes came first. The target now starts with a step ``levels``, which
builds both levels to GDS with two jobs, so that the top's synthesis runs
beside the partition's back end, and the hand-off views follow the sign-off
runs (``handoff``). The top's hand-off now has a Liberty view for each
corner as well. The first start stopped at once: with two jobs, make found
no rule for the partition's hand-off Liberty files, which the top's tree
stage names. They are now made by the hand-off rule (192fd7b).

Steps and times
---------------

======================== ========== ==========================================
Step                     ended      result
======================== ========== ==========================================
levels (both to GDS)     03:02      partition GDS at 01:21, top GDS at 03:02
signoff-part             03:14      SIGNOFF PASS, 29 passed
signoff-top              03:43      SIGNOFF OPEN, 27 passed; open slack,
                                    clocks, electrical, record (all in
                                    ``signoff/pending``)
handoff                  03:44      both levels: GDS, LEF, Liberty (slow,
                                    typical, fast), netlist, SPEF, SDC of
                                    func, shift and bist
fourstate                           FOURSTATE PASS, 400 cycles
scan-shift                          SCAN PASS: 12 chains of 197 to 198 flops
                                    (partition), 80 chains of 128 to 198
                                    flops (top)
bist-gatesim             03:57      BIST PASS: 18 macros, 18 of 18 faults
                                    caught
flat-timing                         FAIL: setup -1.264 ns, hold -0.454 ns
                                    slow and -0.547 ns fast
report-routed                       PASS (figures below)
ir-split                 04:04      PASS: 0.616% VDD, 0.576% VSS against 1.6%
======================== ========== ==========================================

The target started at 00:40:53 and ended at 04:04:31 (3 h 24 min) with
``failed: flat-timing`` and exit status 2, as it should while the top's
timing is open.

The partition repeats R26 and R29 exactly: the same sign-off verdict and
figures, and the same routed figures (utilization 62.6%, decap 3.43%,
farthest spare 172.1 um, clock spread 0.286 ns slow and 0.136 ns fast).

The top does not repeat R29
---------------------------

The top's synthesis netlist differs from R29's only in the order of its
lines (the same lines when sorted), and its placement database is byte for
byte R29's. Its tree stage log and report are also R29's, line for line,
but the database is not. Written to DEF and compared, both hold the same
2,062 decap cells on the same sites, but from ``DECAP_1273`` on the names
are given in another order, so the database lists its instances in another
order. The decap insertion follows a power-grid analysis
(``analyze_power_grid``), which is the likely source of the order, but that
was not proven, nor was the step at which the order changes the result.
The global route then differs:

================================== ============ ============
Figure                             R29          R34
================================== ============ ============
global route overflow              64           60
setup at global route (estimate)   -2.400 ns    -2.798 ns
final stage setup, extracted       -1.971 ns    -1.211 ns
sign-off setup (func, slow)        -2.670 ns    -1.691 ns
sign-off output setup              -1.420 ns    -1.381 ns
sign-off hold, slow / fast         -0.575 /     -0.502 /
                                   -0.451 ns    -0.436 ns
slew misses, slow                  372          387
capacitance misses, slow           159          162
port skew, slow                    0.862 ns     0.897 ns
clock slew, typical                285 ps       299 ps
power                              148.5 mW     148.5 mW
================================== ============ ============

So a build of the top from the same files is not repeated exactly, and the
top's results move by up to 1 ns of setup with the order of the decap cells'
names. This is listed as a weakness.

Top routed figures (``scripts/report_routed.py``): cell area 699,074 um2
without decap and fill, utilization 54.2%, decap 3.44%, 40 spare groups
with the farthest cell 168.6 um away, clk spread 1.204 ns slow and 0.865 ns
fast over the registers and partition clk pins (latest ``u_part0/clk`` at
the slow corner).
