R26: partition setup closed by buffering long wires in the ECO
===============================================================

R24 left the partition open on setup at -0.453 ns, four endpoints of the
updater's low product. The path report showed that the multiplier's gates were
not the problem. The last stage of each failing bit was a single gate with no
larger size in the library, driving a long route to its flop:

::

  Fanout   Cap      Slew    Delay     Time
     1   121.5722  1.5676  1.2437   9.0178 ^ _23256_/Y (sg13g2_xnor2_1)
                   1.5684  0.0320   9.0498 ^ u_cov_updater.u_wide.low_product[27]_reg/D
                                     -0.4527   slack (VIOLATED)

The ECO stage repairs setup by sizing only, because buffering by
``repair_timing`` strung rebuffer chains along the detours round the inner
macro pair that the placement estimate rated far too well (R15). Sizing cannot
help an xnor2 into 121 fF, so these stages stayed.

Fix
---

After sizing, the ECO now walks every path within 0.3 ns of failing and picks
each stage of 0.6 ns or more whose driver is a standard gate (flop outputs and
macro pins are left alone). Each such driver gets one ``sg13g2_buf_8`` beside
it that takes over every load. The margin of 0.3 ns is there because the ECO's
own view read -0.292 ns where sign-off read -0.453 ns. The first run named the
new buffers and their nets alike, which gave an instance and a net both called
``long_wire18680`` and stopped sign-off's gate-level simulation; the names now
differ.

::

  setup repaired: setup -0.292 ns (slow), TNS -0.52 ns (slow)
  buffering _23256_/Y (1.239 ns) for 1 loads
  ...
  long-wire buffers: 14
  long wires buffered: setup 0.113 ns (slow), TNS 0.00 ns (slow)
  patched: setup 0.060 ns (slow), 1.822 ns (fast), TNS 0.00 ns (slow), hold 0.176 ns (slow), 0.051 ns (fast)

Sign-off then read +0.102 ns (u_wide.b[5] to low_product[22]) in func and bist
at the slow corner.

======================================== ============ ============
Figure                                   R24          R26
======================================== ============ ============
Setup, slow corner (ns)                  -0.453       +0.102
Failing endpoints                        4            0
Hold, worst corner (ns)                  0.052        0.051
Long-wire buffers                        0            14
======================================== ============ ============

Nothing else in the partition changed. The main build folder took R24's
databases up to the ECO from the build that made R24, whose flow files differ
from this commit's only in comments, and the stamps were rewritten for those
comment changes. The first sign-off run after the fix failed only on the
pending row, which no longer had a failure under it, and on the record; the
row was removed and the run repeated with ``--record``.
