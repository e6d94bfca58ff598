R19: top clock tree, and global routing short of the partition pins
===================================================================

The top went from R16's floorplan through its clock tree and into the route
stage (``make build/stap_top/final.gds``). The partitions were timed by the
hand-off views of the routed partition (R18), written with its own clock tree
propagated, so every arc carries its insertion delay of about 2 ns at the slow
corner. Written with ideal clocks, as before, the views gave clock to
``res_data[16]`` as 0.47 ns where the routed partition has 2.58 ns.

The clock tree
--------------

Each partition clock pin has its own buffer line up the spine, trimmed so the
four copies arrive alike, and the top's registers are delayed until they are
clocked with the partitions' registers. The channels, the west mouth and the
strip get a tap buffer each. The output bank's fence took in 134 clock and
repair buffers that the tree and repair left in the strip, and every legal
placement may move a cell up to 1,000 um, since the hold and port buffers at
the west mouth found no site within the default reach.

::

  clock after repair, slow: top registers 3.720 ns, partition registers 3.732 ns
  clock after repair, fast: top registers 1.786 ns, partition registers 1.673 ns
  clock slow: 4367 top registers from 3.423 to 3.991 ns
  spare groups 40, farthest cell 167.5 um (input17785)
  decap 23937 um2, 3.50% of cell area

In the flow's own mode, which times ``scan_en`` and ``test_mode`` at the core
clock, setup after repair is -2.003 ns (reset recovery of the command FIFO's
registers and the sample port's scan enables), and hold is met at both
corners. The sign-off modes were not reported at this stage.

Global routing
--------------

The route stage put 1,788 antenna diodes beside the partition pins and the
gates they drive, and stopped at global routing with an overflow of 151
(Metal4 38, Metal5 94). A first attempt gave Metal3 a smaller derate in 20 um
bands beside the partitions' spine edges with
``set_global_routing_region_adjustment``; the router then reported Metal3 with
fifty times its real capacity (-5003% in GRT-0053), so the stage takes a
Metal3 derate of 0.35 over the whole top instead.

::

  Metal4          234135        151860           64.86%             0 /  1 / 38
  Metal5          358945        145589           40.56%             2 /  1 / 94
  Total           998379        562056           56.30%             3 /  4 / 151
  [ERROR GRT-0116] Global routing finished with congestion.

  Horizontal 9 10 1072.8000 1440.0000 net:part_res_data\[31\] net:part_res_data\[59\] ... net:snap_data\[18\] ...
  Horizontal 8 9 1627.2000 489.6000 net:part_mbist_fail\[3\] net:part_res_data\[252\] ...

Two thirds of the overflow lies in the 20 um gap between ``u_part0`` and the
workspace macro (x = 1,000 to 1,100 um, y = 1,300 to 1,550 um), and most of
the rest in the gap between ``u_part3`` and the steering macro. The partition
ports behind each macro (result, despread and weight buses) can only be
reached through that gap. The next run widens both gaps to 40 um (R20).

====================================== =============== ===============
Figure                                 R16 (placed)    R19 (tree)
====================================== =============== ===============
utilization (plan's definition)        46.8%           53.2%
cell area, decap excluded              n/a             683,924 um2
setup WNS / TNS, flow mode             -0.739 /        -2.003 /
                                       -3.53 ns        -542 ns
hold WNS, slow / fast                  n/a             0.108 /
                                                       0.056 ns
global-route overflow                  73 (estimate)   151
====================================== =============== ===============

Not done: detailed routing, the final stage, the GDS and the sign-off run of
the top.
