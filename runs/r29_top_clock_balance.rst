R29: the top built again, with its clock groups balanced
========================================================

R28's sign-off left the top open on setup (-1.409 ns), hold on the steering
SRAM's inputs (-0.666 ns), port skew, clock slew, some load limits, and the
partition abstract that the top was floorplanned with. This run rebuilt the
top from synthesis with the despread port's late select (the first RTL change
after the freeze, dc208eb) and the changes below.

Clock groups
------------

R28's routed database, read with its extracted parasitics in a session of
its own, had its top registers clocked from 3.35 to 4.53 ns at the slow
corner. The registers below each clock gate lay within 0.04 ns of their own
mean, but the gates' groups and the leaves of the ungated tree stood up to
0.77 ns apart. A solver path from ``u_solver.u_mac.s_code[1]`` (clocked at
4.365 ns through the ungated tree) into ``u_solver.acc_b_i[62]`` (3.590 ns
through its gate) lost 0.775 ns to skew and failed by 0.517 ns.

The tree stage now balances the groups (``flow/clock_balance.tcl``). Each
group of registers below a clock gate, and each leaf buffer of the ungated
tree, gets a chain of ``sg13g2_buf_4`` in front of it that brings its mean
arrival up to the 98th percentile of all register arrivals. A buffer that
drives registers beside other buffers of the tree gets its chain between its
net and only its registers. Two trials in this run went without that rule,
and each put chains in front of such buffers, which delayed every group
below them a second time: a tenth of the registers ended up to 0.4 ns late.

::

  leaf balance: 314 groups, registers from 3.284 to 3.820 ns, target 3.807 ns (slow)
  leaf balance round 0: 571 stages on 299 groups, 0.140 ns a stage
  leaf balance round 1: 159 stages on 159 groups, 0.113 ns a stage
  leaf balance: registers from 3.708 to 3.937 ns, mean 3.784 ns (slow)
  after repair: setup 0.026 ns (slow), hold 0.112 ns (slow) and 0.065 ns (fast)

The same stage now also sizes up any clock buffer that drives a pin over
0.18 ns at the slow corner, for the sign-off limit of 150 ps at the typical
corner (none was over on the placement estimate).

Placement timed with the routed partition's views
-------------------------------------------------

The top was floorplanned and placed with the routed partition's hand-off
abstract, so that the top is built with the views it is signed off with.
The first placement in this run also took the routed partition's timing
views. Those carry the partition's insertion delay in every clock-to-output:
2.76 ns on average at the slow corner, against 0.57 ns in the placed
partition's views, which were written with ideal clocks. With ideal clocks
at the top every partition output then looked 2.2 ns late, timing-driven
placement pulled the spine's cells to the partitions' pins, and the
global-route estimate after placement gave 863 overflows, all in the band
where the channels cross the spine (y 600 to 1,000 um). The route stage
ended its global route with 1,740 overflows and stopped. With the placed
partition's timing views for placement and the hand-off LEF, the estimate
gave 3 overflows. A trial of routability-driven global placement on the first
placement gave 1,703 and was not kept.

Route stage
-----------

::

  [INFO GRT-0303] Global routing runtime = 00:16:17
  global-route congestion report: 60
  after global route: setup -2.798 ns (slow), hold -0.937 ns (slow) and -0.653 ns (fast)

The global route left 60 overflows, under the stage's stop at 200. Its worst
setup path again lost its margin to clock skew, now made by the routing: the
tree stage had the groups within 0.23 ns on placement wires, and at global
route ``u_solver.u_cov.read_pointer[1]`` was clocked at 4.457 ns and
``u_solver.acc_b_i[73]`` at 3.497 ns (-2.169 ns on that path).

Antenna repair stopped in its first try at this stage: two of its diodes lay
inside the output bank's fence without joining its group, and the legal
placement failed on them (DPL-0036). The stage now catches that failure,
lets every cell inside the fence join its group (78 cells), and places again.

Clock ECO before the timing ECO
-------------------------------

Since the routed wires move the clock arrivals this much, the clock ECO now
runs first on the routed database (stage ``5_1_clock``): it extracts the
database in a session of its own, balances the groups again on those
parasitics with the same procedure, places only the new buffers, and routes
the nets it touched. The timing ECO (``5_2_eco``) then repairs setup, the
load limits and hold on the balanced tree. It also sizes up clock buffers
that drive a pin over 0.18 ns on the extracted wires. (The balance of this
stage was later switched off; see below.)

Clean rebuild
-------------

The build folder was lost with its machine after the route stage's first
detailed route had started, so the whole of R29 was built again from a clean
build folder (``make build/handoff/stap_part/stap_part.gds``, then
``make top-gds``): through the detailed route with the flow of 00a2461, and
the clock and timing ECO stages with the changes of a647795 and f018d36
described below. The partition came out the same as R26: its sign-off
run says SIGNOFF PASS with the same figures (setup +0.102 ns, hold
0.051 ns), and its scan shift (12 chains of 197 to 198 flops), memory BIST
(4 of 4 faults caught) and routed figures (farthest cell 172.1 um from a
spare, clock spread 0.286 ns slow and 0.136 ns fast) repeat R26's. The
four-state check on both synthesized netlists passed (400 cycles, no unknown
control output).
The top's tree stage repeated the figures above to the last digit. Its global
route differed a little from the first attempt's:

::

  [INFO GRT-0303] Global routing runtime = 00:18:14
  global-route congestion report: 64
  after global route: setup -2.400 ns (slow), hold -0.635 ns (slow) and -0.457 ns (fast)

The detailed route ended with 0 violations after two antenna rounds (1 net,
2 pins, then 0).

Partition clocks after the clock ECO
------------------------------------

On the extracted routed wires the top registers were clocked from 3.799 to
5.007 ns (mean 4.138 ns), and the partition registers (clk pin plus the
view's insertion delay) at 3.649 to 3.859 ns. The clock ECO balanced the top
groups up to the 98th percentile:

::

  leaf balance: 314 groups, registers from 3.799 to 5.007 ns, target 4.984 ns (slow)
  leaf balance round 0: 1349 stages on 281 groups, 0.140 ns a stage
  leaf balance round 1: 175 stages on 172 groups, 0.123 ns a stage
  leaf balance round 2: 3 stages on 3 groups, 0.121 ns a stage
  leaf balance: registers from 4.721 to 5.360 ns, mean 4.962 ns (slow)

That leaves the partitions about 1.2 ns earlier than the top registers, so
every path between the levels would see that skew. The timing ECO therefore
starts by giving each partition's clk pin a chain of ``sg13g2_buf_8`` beside
the last buffer of its feed, which brings the partition registers to the top
registers' mean at the slow corner (two rounds, the second with the stage
delay that the first measured). On the database before the clock ECO the
procedure gave:

::

  partition clocks before, slow: top registers 4.138 ns, partition registers u_part0 3.803, u_part1 3.649, u_part2 3.859, u_part3 3.767 ns
  partition feed round 0: 12 stages, 0.120 ns a stage, top registers 4.138 ns
  partition feed round 1: 1 stages, 0.111 ns a stage, top registers 4.138 ns
  partition clocks after, slow: top registers 4.138 ns, partition registers u_part0 4.134, u_part1 4.169, u_part2 4.100, u_part3 4.101 ns
  partition clocks after, fast: top registers 1.767 ns, partition registers u_part0 1.765, u_part1 1.801, u_part2 1.737, u_part3 1.754 ns

The clock ECO's first run stopped: its detailed route ended its 64 passes
with 4 Metal1 shorts of one net against u_part3's obstruction,
``clk_balance_316`` in the east channel, whose new load, the first buffer of
a chain, the legal placement had put 178 um away. Of the 1,527 new buffers,
98 lay more than 60 um from their driver (up to 411 um), since the channels
are full. The stage was given a second step for such nets (new guides from an
incremental global route, then the detailed router again) and run again. Its
detailed route again ended its 64 passes with the same shorts, and its second
antenna round was still at 8 to 22 markers after another 20 passes, an hour
into the stage, when it was stopped.

So the balance of the clock ECO is now off unless ``CLOCK_REBALANCE=1``, and
the stage only checks the SRAM clocks and reports the arrivals; where no net
changes, it does not route. The timing ECO then works on the routed tree as
it is, with the partition feeds matched to the top registers' mean. A trial
of that ECO on the routed database, outside the Makefile with six threads
(``build/exp29/F``), gave:

::

  routed: setup -2.670 ns (slow), 1.786 ns (fast), TNS -693.00 ns (slow), hold -0.693 ns (slow), -0.576 ns (fast)
  setup repaired: setup -1.032 ns (slow), 2.022 ns (fast), TNS -76.07 ns (slow), hold -0.693 ns (slow), -0.576 ns (fast)
  long-wire buffers: 29
  long wires buffered: setup -0.618 ns (slow), 2.022 ns (fast), TNS -37.10 ns (slow), hold -0.693 ns (slow), -0.576 ns (fast)
  limit buffers: 272 on 173 nets, clock nets over a limit 0
  repaired: setup -0.618 ns (slow), 2.022 ns (fast), TNS -35.30 ns (slow), hold 0.123 ns (slow), 0.050 ns (fast)

The two pins that the stage then lists over the fanout limit of 8
(``scan_en`` with 9 loads and ``place15763/X`` with 15) count antenna diodes
among their loads.

Timing ECO in the build
-----------------------

In the build the clock ECO moved no SRAM clock and changed no net:

::

  SRAM clock buffers moved: 0
  leaf balance: off (CLOCK_REBALANCE is not 1)
  clock ECO: top registers from 3.799 to 5.007 ns before, 3.799 to 5.007 ns after (slow)
  router violations 0, antenna violations 0

The timing ECO's first try in the build stopped where the trial had: the
legal placement's check found a fixed (FIRM) inverter, ``_25601_``, sized up
in place over its neighbour (DPL-0033), since the legaliser leaves fixed
cells alone. Resized cells that were fixed are now freed for the legal
placement (1 cell), and the check passes. The ECO's figures repeat the
trial's (estimates on extracted wires for unchanged nets and placement wires
for changed ones):

::

  routed: setup -2.670 ns (slow), 1.786 ns (fast), TNS -693.00 ns (slow), hold -0.693 ns (slow), -0.576 ns (fast)
  partition feed round 0: 12 stages, 0.120 ns a stage, top registers 4.138 ns
  partition feed round 1: 1 stages, 0.111 ns a stage, top registers 4.138 ns
  partition clocks after, slow: top registers 4.138 ns, partition registers u_part0 4.134, u_part1 4.169, u_part2 4.100, u_part3 4.101 ns
  long wires buffered: setup -0.618 ns (slow), 2.022 ns (fast), TNS -37.10 ns (slow), hold -0.693 ns (slow), -0.576 ns (fast)
  repaired: setup -0.618 ns (slow), 2.022 ns (fast), TNS -35.30 ns (slow), hold 0.123 ns (slow), 0.050 ns (fast)
  rerouting 4038 nets

The incremental global route of those 4,038 nets took about ten minutes, and
the detailed router's first pass over them left far more markers than the
top's whole first route had (26,574):

::

  [INFO DRT-0199]   Number of violations = 66742.
  [INFO DRT-0195] Start 1st optimization iteration.
  [INFO DRT-0199]   Number of violations = 19149.
  [INFO DRT-0199]   Number of violations = 15638.

When this record was written the ECO's detailed route was in its third pass,
so R29 has no final database, GDS or sign-off run, and the figures above are
the stage's own estimates. What comes next:

- Finish the ECO's route, then ``make top-gds``, the top's sign-off run and
  the project's own checks on the final netlist.
- Find why the ECO's reroute is so disruptive: the 4,038 nets (502 hold
  buffers, 272 limit buffers, 29 long-wire buffers, the partition feed
  chains and resized cells) get guides from an incremental global route that
  allows congestion, so their guides may crowd the channels.
- Find why the tree stage's clock wires read so much faster than the
  routed ones (top registers 3.71 to 3.94 ns at the tree stage, 3.80 to
  5.01 ns extracted), so that the balance can be done before routing.
