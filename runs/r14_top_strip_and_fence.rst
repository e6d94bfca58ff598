R14: top with a wider strip, the output bank fenced and streams in order
=========================================================================

R11 traced the top's global-route overflow to the east strip. This run
widened the strip from 30 to 60 um, placed the stream pins in stream order
(stream 0 at the north end, its valid bit first), fenced the output bank into
the strip as an exclusive region, and stitched the top's scan chains by region
(strip and east channel, west channel, spine), so that only the strip's and
the west mouth's chains pass through the channels. The netlist is the one with
kept twin registers (R15).

Fence membership
----------------

The fence first took every cell whose loads all lay in the bank. That rule
followed the bank's input register, the east channel's pipeline stage, into
the serializer's 320-to-40 multiplexer, which it pulled into the strip with
the result registers behind it (2,152 cells). The result registers then sat on
the strip's west edge, 344 nets joined the spine to the strip, and legal
placement could not place 131 repair buffers left in the fence:

::

  [INFO DPL-0034] Detailed placement failed on the following 131 instances:
  [ERROR DPL-0036] Detailed placement failed.

The fence now takes only logic cells, never a register, and leaves the bank's
input register out. Repair buffers that the placer leaves in the strip join
the fence when they are wired to the bank, and legal placement may move the
rest up to 1,000 um, since cells pushed west of the strip lie over a
partition. The fence holds 751 cells and took in 104 buffers, and 53 nets now
join the spine to the strip (344 before).

Congestion
----------

The overflow fell from 30,460 to 11,880, and none of it now lies in the
strip. Most entries still lie over the east partitions (9,522 of 11,705),
in two horizontal bands at y = 0 to 400 um and 1,400 to 1,800 um that cross
the whole partition. The nets behind them have no pin east of the spine:

::

  net14813: u_part3/wgt_wr_data[13]@1568,322 u_part2/wgt_wr_data[13]@1568,1498
            u_part1/wgt_wr_data[13]@987,322 u_part0/wgt_wr_data[13]@987,1498
            place14813/X@1529,1491
  scan_in[77]: u_spine.u_weight_word.q[121]_reg/SCD@1513,1529 PORT scan_in[77]@1063,0

The spine's vertical overflow (1,280) lies between y = 700 and 1,300 um, at
the die centre. Every partition port is 240 to 680 um from its channel edge,
so the result, despread and weight buses and the broadcast settings all run
through the centre, where the result and broadcast registers and the
serializer also stand. With the centre full, the router took the wires between
the spine's north and south halves east across the partition, up the strip
and back. The next run lowers the spine's density from the plan's 56% to 48%,
which widens it by about 100 um.

================================ ============== ==============
Figure                           R09            R14
================================ ============== ==============
die                              2,611.68 x     2,616.00 x
                                 1,821.96 um    1,821.96 um
spine / strip                    605.76 /       579.84 /
                                 30.24 um       60.48 um
utilization (plan's definition)  52.5%          54.3%
setup WNS / TNS, flow mode       -0.720 /       -0.507 /
                                 -45.5 ns       -3.03 ns
global-route overflow            30,460         11,880
Metal2 / Metal3 / Metal4 /       6,703 /        790 / 5,247 /
Metal5 overflow                  16,166 / ...   1,110 / 4,468
top scan chains (clk)            30 by band     26 spine, 3 east,
                                                1 west
================================ ============== ==============

R14 ran the placement stages by hand on the new floorplan to judge it at
global route, outside the Makefile's stamps; its databases were replaced by
the next run. Not done in this run: the clock tree and everything after it.
