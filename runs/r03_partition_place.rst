R03: partition placement and the multiplier map
===============================================

The partition was taken through floorplan, power grid, global placement (with
scan chains stitched by location) and placement with repair, at 140 MHz and
the slow corner with 5% derates and 0.2 ns of setup uncertainty. The first
placement of the shared-datapath updater missed by 0.63 ns, on a path inside
the updater's 24x17 multiplier:

::

  Startpoint: u_cov_updater.u_wide.b[4]_reg
  Endpoint: u_cov_updater.u_wide.low_product[30]_reg
     7.207   data arrival time
    -0.627   slack (VIOLATED)

The path ran through about 45 cells, because ``synth`` mapped the multiplier as
an array with a ripple final adder. Synthesis now runs with ``-booth``, which
builds a Booth-encoded compressor tree, and keeps the Kogge-Stone adders.

=============================== ============== ==============
Figure                          Array map      Booth map
=============================== ============== ==============
logic cells (no buffers, ties)  18,751         17,751
setup WNS, slow corner          -0.627 ns      -0.098 ns
setup TNS                       -8.11 ns       -0.995 ns
utilization (plan's definition) 53.7%          54.0%
global-route overflow           not recorded   1,093
=============================== ============== ==============

The WNS is now well inside the 5% of the period (0.36 ns) that placement must
reach. The remaining paths are the lane accumulators and the updater's high
product, all within 0.1 ns.

The global-route estimate still overflows, by 786 on Metal4 and 305 on Metal2,
in routing cells along the macros' pin edges, where the macros leave no
vertical capacity. This must be cleared before detailed routing, by a keep-out
along the pin edges or a wider band, and it has not been worked on yet.
