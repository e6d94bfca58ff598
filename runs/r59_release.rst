R59: make signoff from a clean checkout, and release 1.0
========================================================

R59 is ``make signoff`` in a fresh clone of b15b687 with an empty build
folder, run once from start to end, at the outline near 1.3:1 and with the
tree stage's spare groups in the south corners of the spine. It ran on nine
pinned cores (``BACK_END_CPUS=9-14 TOP_BACK_END_CPUS=7-14 CHECK_CORES=6-14
CHECK_JOBS=8``) with the Makefile's own thread counts. Beside it, the same
top was built from its tree stage in the main build folder (R59m below),
about 50 minutes ahead, so its results were known before R59 reached them.

Result
------

Every step passed, from 15:21 to 18:14 (2 h 53 min)::

  SIGNOFF PASS stap_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS stap_top: 31 passed; not applicable: frozen, rebuilt, faults
  FOURSTATE PASS: 400 cycles, no unknown control output
  SCAN PASS: 12 chains of 197 to 198 flops, as reported
  SCAN PASS: 80 chains of 128 to 198 flops, as reported
  BIST PASS: 18 macros, done and pass without a fault, every macro's fault caught
  flat timing: PASS, 0 failures in 199 s
  report routed: PASS        (both levels)
  ir split: PASS
  all steps passed

The record
----------

The top's first sign-off run on R59m's databases failed only its record
check, against R56d's figures::

  FAIL  record       23 of 24 items passed, 0 s
          fail excepted_endpoints: 3322, recorded as 3352 (within 0.02)
  SIGNOFF FAIL stap_top (not signed off): 30 passed; failed: record; ...

The spare groups added in the spine's corners change the netlist, and 30 fewer
endpoints fall under the exceptions. A second run with ``--record`` on the same
databases said SIGNOFF PASS and wrote the new figures, committed as b36f4e0
with the empty pending list (the spare-coverage row had nothing left to
hold). R59's clone was moved from b15b687 to b36f4e0 by a fast-forward pull
while its top sign-off run was under way, and that run compared the new
record (24 of 24). b36f4e0 differs from b15b687 in these files only, none of
which a build stage reads::

  flow/signoff.mk           |  12 ++   (the liberty-check target, not a step of signoff)
  runs/signoff.csv          |  14 +-
  scripts/liberty_check.py  | 338 ++++
  scripts/liberty_check.tcl | 128 ++++
  signoff/pending           |   1 -

The partition's sign-off run had ended before the pull. No stage was rebuilt
after it.

Release runs
------------

``signoff run --release`` ran on both levels of R59's build at b36f4e0, each
with its own ``--out`` folder (``build/signoff_release/LEVEL``)::

  SIGNOFF PASS stap_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS stap_top: 31 passed; not applicable: frozen, rebuilt, faults

Both ``report.json`` files say ``"release": true`` with nothing left out.
A release of over 10,000 cells runs the kit's main DRC rules only (590
rules). R59's own sign-off runs ran the main and the extra rules (862) on
the same GDS, and found nothing.

Repeatability
-------------

R59 and R59m built the same databases, byte for byte:

============================== ============ ============
File                           R59          R59m
============================== ============ ============
``stap_part/final.odb``        703d1e19205d 703d1e19205d
``stap_top/3_place.odb``       1e715e634032 1e715e634032
``stap_top/4_cts.odb``         dc39d35f8c29 dc39d35f8c29
``stap_top/final.odb``         d28bfe0374f9 d28bfe0374f9
``stap_top/final.v``           6f84d65719b3 6f84d65719b3
============================== ============ ============

The partition's database is R56b's, and the top's placement R56d's. The top
differs from R56d from its tree stage on, where the spare corners come in.

Against the README
------------------

The README before R59 gave R56b's and R56d's figures. R59 against them:

===================================== ====================== ======================
Figure                                README (R56b, R56d)    R59
===================================== ====================== ======================
Partition setup / hold                +0.177 / +0.041 ns     +0.177 / +0.041 ns
Partition utilization, decap, spare   62.1%, 3.44%, 169.2 um 62.1%, 3.44%, 169.2 um
Partition IR, VDD / VSS               0.035% / 0.045%        0.035% / 0.045%
Partition power                       26.17 mW               26.17 mW
Top die, aspect                       2,542.56 x 1,950.48,   the same
                                      1.304
Top cells, routed                     678,734 um2            675,282 um2
Top setup / hold                      +0.012 / +0.051 ns     +0.031 / +0.053 ns
Top port skew, clock slew             0.479 ns, 122.34 ps    0.259 ns, 134.27 ps
Top IR, VDD / VSS                     0.504% / 0.502%        0.506% / 0.503%
Top power                             146.25 mW              146.25 mW
Top decap, spare coverage             3.36%, 211.4 um (miss) 3.38%, 190.3 um
Top clock arrival, slow registers     3.584 to 4.359 ns      3.599 to 4.110 ns
Flat timing setup / hold              +0.012 / +0.041 ns     +0.031 / +0.041 ns
Scan shift, BIST                      80 chains, 18 of 18    80 chains, 18 of 18
===================================== ====================== ======================

The partition repeats R56b in every figure. The top's figures moved with
the spare corners, and its tree stage now read R56b's partition views where
R56d's had read R56a's. The spare miss is closed. The clock slew rose to 134.27 ps at
``spare8_flop/CLK``, one of the new spare registers.

Liberty views
-------------

``make liberty-check`` at b36f4e0 on R59's build::

  liberty check stap_part slow: FAIL, worst setup +0.153 ns at scan_out[0], hold -0.137 ns ..., 1 failures
  liberty check stap_part typ: PASS, worst setup +0.003 ns at cov_rd_data[45], ...
  liberty check stap_part fast: PASS, worst setup -0.062 ns at scan_out[0], hold +0.057 ns ...
  liberty check stap_top slow: FAIL, worst setup +0.308 ns at scan_out[53], hold -0.294 ns ..., 802 failures
  liberty check stap_top typ: PASS, worst setup +0.001 ns at scan_out[50], ...
  liberty check stap_top fast: FAIL, worst setup -0.168 ns at scan_out[53], hold +0.162 ns ..., 2 failures

The views are written from the flow's nominal extraction, which equals
sign-off's at typical and not at slow (capacitance 1.12 times) or fast (0.88
times). On the first outline's build the check also failed on R51b's top
views by up to 1.84 ns, because they were written with the placed partition's
views, and matched within 1 ps once the flat side read those views too, so
the check was seen to fail on a known bad input. The check is not a step of
``make signoff``, and its misses are open items of release 1.0.

A trial outside the flow wrote each corner's view from that corner's sign-off
SPEF, the partition's first and the top's with the new partition views, on
R59's databases in a scratch folder. The check then passed at every corner
on both levels, every port within 0.004 ns::

  stap_part slow: PASS, setup +0.004 / hold -0.004 ns at res_data[44]
  stap_part fast: PASS, setup +0.003 / hold -0.003 ns at res_data[63]
  stap_top slow:  PASS, setup +0.001 ns at scan_out[76], hold -0.001 ns at scan_out[62]
  stap_top fast:  PASS, +/-0.001 ns at scan_out[73]

The sign-off SPEFs differ from the flow's nominal extraction only in their
``*C_UNIT`` header (1.12 and 0.88 PF), and the typical views came out equal
to the release's. The top's check reads the same partition views on both of
its sides, so it tests the top's own abstraction only. The partition's views
are tested by the partition's check and by flat timing. Writing the
partition's views this way changes what the top's tree stage reads, so it
rebuilds the top, and it is not in release 1.0.

Not run
-------

Scan capture, BIST power and the drop during BIST were not analysed.
``make signoff`` was not run again from a clean checkout of b36f4e0 itself.
R59's build stands for it, since b36f4e0 changes no input of any stage.
