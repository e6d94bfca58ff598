R18: partition rebuilt with kept registers and a fixed outline, sign-off
========================================================================

The partition was built again from R15's RTL after R17's multiplier was
reverted. Synthesis keeps registers that always hold the same value, and the
outline is fixed at 983.52 by 892.08 um. That outline is the one R15's netlist
gave by the old sizing rule, so every stage produced the same database as R15
(setup -1.179 ns after the ECO stage, the same figures in the stage reports)
and the GDS was not rewritten. The hand-off views were written again from it,
now with the partition's own clock tree in every arc.

The rtl check's failure in R12 came from synthesis, not from the BIST engines.
Yosys merged registers that always hold the same value, such as the four
engines' ``bist_en``, ``check_valid[0]`` with ``bist_ren`` in each engine and
the weight banks' ``active`` with ``bank_ren[1]``. A register whose partner was
merged away has nothing to be matched with in the netlist, so its next state
is free, and everything that reads it was reported as different in the
check's next-state comparison. A ``keep`` attribute on every flop after the
coarse synthesis steps stops the merging and adds 12 flops. With it, the rtl
check passes, and so do equiv and gatesim.

::

  PASS  rtl          8 of 8 items passed
  PASS  electrical   29 of 29 items passed
  OPEN  slack        61 of 63 items passed
          fail setup/func/slow_1p08V_125C: -1.1792 ns (at least 0), u_cov_updater.u_wide.b[9]_reg/Q
            to u_cov_updater.u_wide.high_product[32]_reg/D; 32 of 5394 endpoints miss, by 11.58 ns in all
  OPEN  drc          3 of 12 items passed
          fail rule/M2Fil.a1: 503 of 'Min. Metal2:filler width = 1.00' ...

The first run wrote the record file (``--record``), and the second, with the
pending rows for electrical and rtl removed, compared against it.

================================== ================== ==================
Group                              R13                R18
================================== ================== ==================
rtl                                4 of 6             8 of 8
electrical                         two SRAM loads     pass
setup WNS, slow, func and bist     -1.007 ns          -1.179 ns
hold                               met                met (0.051 ns)
power, workload at typical         25.34 mW           25.56 mW
fill width and space markers       1,340              1,378
================================== ================== ==================

Setup and the fill markers stay open, as R15 and R13 describe. Every other
group passes.
