R60: hand-off Liberty views at each corner's capacitance
========================================================

Release 1.0's Liberty views were written from the flow's nominal extraction at
every corner, and ``make liberty-check`` found them optimistic at slow by up to
0.153 ns (partition) and 0.308 ns (top), and at fast by 0.162 ns of hold at one
top port (R59). Sign-off's slow and fast SPEFs are the nominal extraction with
the capacitance unit set to 1.12 and 0.88 pF, so ``flow/handoff.tcl`` now
writes a copy of ``final.spef`` with that unit for the slow and fast views and
times each view on it.

The partition's views feed the top's tree stage, so the top was built again
from its tree stage. R60 did this in a copy of R59's build folder at the head,
with R59's partition and placement, and then ran the top's sign-off run with
``--record``, the hand-off views and the project's checks there. R60 is not a
clean checkout and not a release.

Liberty check
-------------

=========== ========= ========================== ==========================
Level       Corner    R59 (release 1.0)          R60
=========== ========= ========================== ==========================
stap_part   slow      +0.153 / -0.137 ns, fail   +0.004 / -0.004 ns, pass
stap_part   typical   +0.003 / -0.003 ns, pass   +0.003 / -0.003 ns, pass
stap_part   fast      -0.062 / +0.057 ns, pass   +0.003 / -0.003 ns, pass
stap_top    slow      +0.308 / -0.294 ns, fail   +0.001 / -0.001 ns, pass
stap_top    typical   +0.001 / -0.001 ns, pass   +0.001 / -0.001 ns, pass
stap_top    fast      -0.168 / +0.162 ns, fail   +0.001 / -0.001 ns, pass
=========== ========= ========================== ==========================

The figures are the worst setup and hold differences, view minus flat.

The top
-------

The partition's slow view now carries the 12% more wire capacitance of its
own tree, so its clock pins arrive later inside it, and the top's tree
balances to that. The top's registers sit about 0.3 ns later at slow::

  R59  clk  slow  4373 registers  mean 3.821 ns, 3.599 to 4.110 ns, partition clock pins 1.748 to 1.882 ns
  R60  clk  slow  4373 registers  mean 4.139 ns, 3.918 to 4.616 ns, partition clock pins 1.952 to 2.089 ns

The top's sign-off run::

  SIGNOFF PASS stap_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

======================= =============== ===============
Figure                  R59             R60
======================= =============== ===============
Setup (func, slow)      +0.031 ns       +0.071 ns
Hold (fast)             +0.053 ns       +0.051 ns
Port skew, ``clk`` slow 0.259 ns        0.206 ns
Clock slew              134.27 ps       133.64 ps
IR drop, VDD / VSS      0.506% / 0.503% 0.505% / 0.503%
Power                   146.25 mW       146.24 mW
Cells, routed           675,282 um2     677,245 um2
Spare coverage          190.3 um        189.9 um
======================= =============== ===============

The lock check had nothing to compare in R60's folder, which held no copy of
the locked files beside it. A run of the lock check alone there, with the copy
added, passed (2 of 2). The record check wrote R60's figures to
``runs/signoff.csv``, so no run has compared them yet.

The project's checks on R60's databases::

  flat timing: PASS, 0 failures   (setup +0.071 ns, hold +0.041 ns fast)
  SCAN PASS: 12 chains of 197 to 198 flops, as reported
  SCAN PASS: 80 chains of 128 to 198 flops, as reported
  BIST PASS: 18 macros, done and pass without a fault, every macro's fault caught
  report routed: PASS   (top: utilization 52.4%, decap 3.38%, farthest spare 189.9 um)
  ir split: PASS        (0.540% and 0.548%)

Not run
-------

``make signoff`` from a clean checkout with this change, and the partition's
sign-off run, which this change does not touch (R59's stands, on the same
database).
