R16: top with a wider spine
===========================

R14 left 11,880 of global-route overflow, caused by a full spine centre (R14).
This run keeps R14's strip, fence, pin order and scan regions and only lowers
the spine's planned density from 56% to 48% of its free area. The spine grows
from 579.84 to 681.12 um and the die from 2,616.00 to 2,718.24 um.

::

  top outline 2718.24 x 1821.96 um, spine 681.12 um, for 513678 um2 of cells

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2           94741         64790           68.39%             0 /  1 / 12
  Metal3          206278        135490           65.68%             1 /  0 / 10
  Metal4          234135        141621           60.49%             0 /  1 / 15
  Metal5          358945        149664           41.70%             1 /  1 / 31
  TopMetal1        38045         16399           43.10%             0 /  1 /  5
  Total           932144        507964           54.49%             2 /  4 / 73

The overflow fell to 73, and no band across a partition is left. What remains
lies at the partitions' spine edges, where the partition pins stand on Metal3
every 0.84 um, which is every second track. The estimate derates Metal3 by
half, so a tile beside a run of pins offers exactly as many tracks as it has
pins, and one more wire overflows it:

::

  Horizontal 8 9 1 1065.6000 1382.4000 - net:part_res_data\[0\] net:part_res_data\[14\] ...
  Horizontal 8 9 1 1548.0000 388.8000 - net:part_res_data\[243\] net:part_res_data\[247\] ...

================================ ============== ==============
Figure                           R14            R16
================================ ============== ==============
die                              2,616.00 x     2,718.24 x
                                 1,821.96 um    1,821.96 um
spine                            579.84 um      681.12 um
utilization (plan's definition)  54.3%          46.8%
setup WNS / TNS, flow mode       -0.507 /       -0.739 /
                                 -3.03 ns       -3.53 ns
global-route overflow            11,880         73
================================ ============== ==============

The die is now 18% wider than the planned 2,310 um. Since the plan's spine
density could not be routed, the outline that joins the limits at RTL freeze
is this one, or whatever the routed top needs.
