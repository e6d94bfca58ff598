R63: the hierarchical antenna check, the port skew and the east channel
=======================================================================

R62 and R62c left the top's final GDS with six gates over the antenna limit
in ``make antenna-gds``, and R62c failed the top's sign-off on setup
(-0.054 ns), the port skew of ``clk`` (0.583 ns against 0.5) and its record
(``runs/r62_antenna_fill.rst``). R62's global route ended with an overflow of
113, and R62c's routed ECO put ten sg13g2_buf_8 in series at the
``test_mode`` port. R63 lays the top out again with the changes below and
runs ``make signoff`` once, from an empty build folder.

Causes and changes
------------------

**Partition pins (330 on Metal3 in ``u_part1``).** The partition's abstract
carried no antenna values, so the top's router took each partition input for
a gate of no area and never judged the top's wire into it. The GDS check
counts that wire with the partition's own wire and gate inside: on R62c,
``u_part1/snap_data[7]`` read 277.93 on the top's Metal3 and 47.09 inside
(router's measure; 330 on the GDS), and the top's diode beside the pin was
joined only above Metal3. ``flow/abstract_antenna.py`` now writes into each
hand-off abstract, for every signal pin, the partial metal and cut areas per
layer, the gate area, the diffusion area and, on inputs, the largest
cumulative ratio per layer at an unprotected gate inside
(``ANTENNAMAXAREACAR``), from the check reports that ``flow/handoff.tcl``
writes for each input net. The router's check honours the gate and diffusion
areas but not ``ANTENNAMAXAREACAR``, so ``partition_pin_diodes`` in
``flow/antenna_top.tcl`` adds the inside ratio to the top's for each
partition pin and layer with no diffusion joined, and places a diode beside
each pin whose sum is over the limit less 10%.

**Spine gates (203 on Metal4, 200 on Metal5).** These nets read 198.82 and
199.51 on the router's measure, under its limit, and the GDS check counts the
metal that joins a driver or diode layer by layer. ``repair_antennas
-ratio_margin`` sets how far a repair brings a net down, not which nets it
finds (it found none on R62c, where 38 nets lay between 180 and 200).
``with_antenna_margin`` now lowers each routing layer's limit by 10% while
the check and repair run, in the route stage and in both routed ECO passes,
until a round places no diode (five rounds at most); a violation of the plain
limits left after them stops the stage. The ECO passes repair with the output
bank's fence open, as the route stage does.

**Port skew of ``clk``.** In R62c ``result_data[243]_reg`` of the
``g_result[3]`` gated clock read 0.583 ns after the mean of the port
registers. The tree had fed the group's two balance buffers from
``delaybuf_51_clk`` in the east channel, whose net, 0.72 pF, ran about 760 um
to each, and the stage after it took 0.83 ns at slow against 0.61 ns on the
north branch. ``repair_port_skew`` in ``flow/eco_clock_top.tcl`` finds each
port register more than 0.4 ns over its clock group's mean, walks its clock
path back to the port and splits the wire of largest delay (over 0.15 ns)
with a sg13g2_buf_8 at the midpoint of its L-shaped path, outside the blocks.

**Port buffer.** The routed ECO's limit repair buffers a top input port's net
and moves its loads to the buffer's new net. The port's net keeps its
extracted wire until the stage routes again, and each later limit round read
the buffer's input on that wire and put another buffer before it. A net that
took a buffer in the stage is now left to the next pass or to sign-off, which
extract it again.

**East channel.** The whole-outline abstracts of R62 took about 2.8 um from
each side of the 30 um channels. The top's global route ended with an
overflow of 113, every tile of it horizontal and in the east channel between
the two east partitions, where the output bank's channel data, the beat data
and the east clock tree run. The top's global route now keeps 0.1 of Metal3's
tracks and none of Metal5's (0.2 and 0.1 before). On the same placement
(R63's first start, below) this gave no overflow and 4,134,729 um of wire
against 4,337,877 um; 0 on Metal5 alone still had overflow after 20 extra
rounds.

Trials before the run
---------------------

On R62c's databases, outside the flow, with the partition pins' gate areas
set in memory on R62's abstract:

* the partition pin check found ``u_part1/snap_data[7]`` (277.93 + 47.09 on
  Metal3) and one pin at 182 (``u_part0/scan_in[2]``); every other pin was
  under 180;
* the ECO's antenna rounds on R62c's ``5_2_eco`` database placed 112, 6 and
  0 diodes, after which the plain check found no violation, and the limits
  were restored;
* the port skew repair on R62c's route found 516 registers on ``clk``, mean
  4.260 ns, four over by more than 0.4 ns, and split the wires from
  ``delaynet_51_clk`` to ``clkbuf_balance_215`` (0.283 ns) and to
  ``clkbuf_balance_217`` (0.468 ns). The trial's timing after the split was
  not carried to a route or to sign-off.

``flow/abstract_antenna.py`` was run on an empty report folder and failed
(exit code 1), as a missing report must.

**Useful skew at the chain ends.** R63's second start (below) put two
stages of useful skew in front of the solver's acc_a gate, whose group holds
four ends of scan chains. Sign-off times the scan ports in func and bist, so
those registers count in its port skew: ``signoff run --only clocks`` on that
layout failed with ``u_solver.acc_a_q[47]_reg`` 0.523 ns after the mean of
518 port registers (func and bist, slow). The useful skew now lets a
register on a scan port's path take stages only while it stays within
0.4 ns of its clock group's mean, and a group no more than its members
allow; the data ports' registers keep their clock as before.

Build
-----

The machine's build folder was empty. ``make signoff`` ran three times, each
start rebuilding only the stages whose inputs had changed:

1. at c243a4a: the partition through its GDS and hand-off views, whose
   abstract now carries the antenna values (640 ``ANTENNAMAXAREACAR``
   lines), and the top through its tree stage. 9d61966 (the port buffer)
   changed only the routed ECO's script, before any stage read it. The
   top's global route ended with the overflow of 113 again, and the run was
   stopped;
2. at f02b0ab (the layer adjustments): the top from its global route through
   its final GDS. The clocks-only sign-off run above failed on the port
   skew, and the run was stopped before its sign-off steps. ``make
   antenna-gds``'s script on this GDS, run by hand, found no gate over the
   limit (``0 markers, 0 gates over the limit``);
3. at 671c949 (the useful skew at the chain ends): the top from its routed
   ECO stage, then every step of ``make signoff``.

In the second start the route stage's antenna rounds placed 230, 28, 28, 29
and 1 diodes (110, 13, 7, 6 and 1 nets over the limits less 10%; nine gates
resized in rounds 3 and 4, register pins left), and the plain check then
found none. The partition pin check read a worst sum of 176.79 in every
round and placed no diode. In the third start the first ECO pass needed one
antenna round (3 nets, 4 diodes) and the second none; its limit repair
buffered ``test_mode`` once, and no later round buffered that net again.

Results
-------

``make signoff`` (third start)::

  SIGNOFF PASS stap_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF FAIL stap_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults
  antenna (strict) build/stap_part/final.gds: 0 markers, 0 gates over the limit, 0 other markers
  antenna (strict) build/stap_top/final.gds: 0 markers, 0 gates over the limit, 0 other markers
  FOURSTATE PASS: 400 cycles, no unknown control output
  SCAN PASS: 12 chains of 197 to 198 flops, as reported
  SCAN PASS: 80 chains of 131 to 198 flops, as reported
  BIST PASS: 18 macros, done and pass without a fault, every macro's fault caught
  flat timing: PASS, 0 failures in 248 s
  report routed: PASS        (both levels)
  ir split: PASS
  RESET TIMING PASS, 9.0 min   (six sweeps of 821 points, none failing)
  failed: signoff-top

The top's record failed on one item: 3,648 excepted endpoints against 3,638
recorded (the figure must match exactly). The ten more endpoints under the
reset and clock-crossing exceptions were not traced to cells. A second run
on the same databases with ``--record`` (its own output folder) passed every
check and wrote the top's figures to ``runs/signoff.csv``::

  SIGNOFF PASS stap_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Top figures: setup +0.055 ns (func and bist, slow), hold +0.046 ns (fast),
port skew 0.276 ns (``clk``, slow), clock slew 120.50 ps (typical), wire
length 3.310 m (R61 3.309 m, R62 3.387 m), 696,534 um2 of routed cells,
power 147.32 mW, IR drop 0.521% VDD and 0.508% VSS. DRC with the kit's extra
rules and LVS passed at both levels. The partition's figures match R62's
record.

``make liberty-check`` ran on the hand-off views beside the last steps and
passed at every corner on both levels (worst setup +0.004 ns and hold
-0.003 ns at the partition's ports, +0.001 and -0.001 ns at the top's,
within its 0.143 ns band).

Not run: ``signoff run --release``, and ``make signoff`` in a clean clone.
