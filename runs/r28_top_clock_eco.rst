R28: the steering SRAM back on the clk tree
===========================================

R27's sign-off failed every gate-level test, power, IR, equivalence and the
random RTL comparison, and listed 437 crossings into the steering SRAM. The
tree stage's log gave the cause:

::

  u_steer.u_macro clocked by clkbuf_sram_u_steer beside clkbuf_leaf_23_ring_clk (39 um away)
  u_work.u_macro clocked by clkbuf_sram_u_work beside clkbuf_leaf_82_clk_regs (49 um away)

The stage hangs each top SRAM's clock buffer on the nearest leaf buffer with a
free load, and it took any leaf whose chain of buffers reached a port. The
nearest one to u_steer was on ring_clk. The RTL clocks both top SRAMs from clk.

Fix
---

The tree stage now takes only leaves whose chain reaches the clk port. Since
a new tree means a new route and ECO (about two hours), the routed database
got a scripted ECO stage instead (``flow/eco_clock_top.tcl``, stage
``5_2_clock``). It moves any SRAM clock buffer whose chain does not reach clk
to the input net of the nearest clk leaf with a free load and routes the two
nets it touches again. On a database from the corrected tree stage it
changes nothing.

::

  clkbuf_sram_u_steer moved from clknet_3_7_0_ring_clk to clknet_5_8_0_clk_regs, beside clkbuf_leaf_158_clk_regs (69 um away)
  SRAM clock buffers moved: 1
  router violations 0, antenna violations 0

The final views and the GDS were then written again from this database, and
the top's sign-off ran again with the supply taps and the clock domain
crossings now in its configuration. Its first run failed only on pending rows
that no longer had a failure under them; with those rows removed the second
run says SIGNOFF OPEN (26 passed; open: macros, slack, clocks, electrical,
record), and DRC and LVS stay clean.

================================ ===================== =====================
Group                            R27                   R28
================================ ===================== =====================
gatesim                          every test fails      pass (20 items)
power, ir                        not run (workload)    pass
equiv, rtl                       u_steer clock pins    pass
crossings                        437 unlisted          pass
grid                             no supply taps        pass
memory BIST script, top netlist  fault-free runs fail  18 macros, every
                                                       fault caught
setup, slow corner               -1.409 ns             -1.409 ns
hold                             met                   -0.666 ns slow,
                                                       -0.248 ns fast
================================ ===================== =====================

The new hold misses are all on the steering SRAM's data inputs
(``steer_wdata`` to ``u_steer.u_macro/A_DIN``, 49 to 55 endpoints). Those
paths were timed against the ring_clk leaf before, and the ECO moved the
SRAM's clock without a hold repair after it. They are listed in
``signoff/pending``. The next top build takes the SRAM clock from the
corrected tree stage, whose own hold repair should cover them (not yet confirmed by a run), and the clock ECO
stage will have nothing to do there.

Flat timing on this database: setup -1.389 ns, hold -0.686 ns slow and -0.233
ns fast. Not run on it: the routed-database figures and the
scan shift, which ran on R27's final netlist, whose cells and placement are
the same apart from one clock connection.
