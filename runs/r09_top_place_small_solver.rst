R09: top placement with the smaller solver
==========================================

The top was placed again with the two-multiplier solver (R07) and one spine
reset register for each partition. The first try of the replicated reset
registers showed no gain, because synthesis merged the four equal registers
back into one; they now carry a keep attribute.

::

  top outline 2611.68 x 1821.96 um, spine 605.76 um, for 509805 um2 of cells

================================== ============== ==============
Figure                             R04            R09
================================== ============== ==============
logic cells (no buffers, ties)     43,244         29,563
flops                              6,422          4,515
spine                              872.64 um      605.76 um
die                                2,900.64 x     2,611.68 x
                                   1,837.08 um    1,821.96 um
utilization (plan's definition)    52.3%          52.5%
setup WNS, flow mode               -0.255 ns      -0.720 ns
setup WNS / TNS, func mode         not measured   -0.121 / -0.174 ns
global-route overflow              31,960         30,460
================================== ============== ==============

The flow repairs in its own mode, which leaves ``scan_en`` and ``test_mode``
free and times them at the core clock, so that shift paths are repaired too.
Its worst paths are the scan enables of the partitions and of the result
registers (-0.72 ns), which only switch in shift mode at 50 ns. The sign-off
modes, reported by ``make report-modes``, give -0.121 ns in func and bist and
+27.6 ns in shift, well inside the 5% of the period.

The die is still 13% wider than the planned 2,310 um, because the spine holds
about 510,000 um2 of cells where 310 um would hold about 260,000. The
global-route estimate overflows as much as before, mostly on Metal3 (16,166),
so the spine is packed at a density its buses cannot route. That is the first
work of the next top run: read the congestion map, then give the spine a lower
placement density or more width, and give the output bank its own region.
