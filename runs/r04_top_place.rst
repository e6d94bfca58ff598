R04: first top placement
========================

The top was placed with the four partitions as hard blocks, using the
abstract and slow-corner timing view of the placed partition (R03, array
multiplier map). The outline is sized from the top's own cell area, and the
spine came out at 872.64 um instead of the planned 310 um:

::

  top outline 2900.64 x 1837.08 um, spine 872.64 um, for 742413 um2 of cells

The cause is the four-multiplier solver (R01): 43,244 logic cells at the top,
of which the solver is about 31,000. The top is planned at 15,000 cells.

================================== =====================
Figure                             Value
================================== =====================
logic cells (no buffers, ties)     43,244
flops                              6,422, in chains of at most 206
die                                2,900.64 x 1,837.08 um
utilization (plan's definition)    52.3%
setup WNS / TNS, slow corner       -0.255 / -0.677 ns
global-route overflow              31,960
================================== =====================

The WNS is inside the 5% of the period. The worst paths are the test and reset
inputs that fan out from the south end of the spine to the partitions
(``u_part2/test_mode`` -0.26 ns, ``u_part2/rst_n`` -0.18 ns), which need a
buffered distribution like the clock trunk, and one result register's scan
enable.

The global-route estimate overflows heavily, mostly on Metal3 (17,571) and
Metal2 (7,238). The estimate ran 50 extra iterations (16 minutes) without
clearing it. Two causes are known: the spine is packed at the same density as
the partitions although it carries the four partitions' buses, and the 30 um
east strip cannot hold the output bank, whose cells spill over the partitions'
edge. Neither has been worked on. The solver's reduction to two multipliers
should narrow the spine first, and the next top placement will be judged on
the congestion map before any routing.
