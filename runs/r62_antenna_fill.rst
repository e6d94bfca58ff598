R62: antenna diodes at the hardened blocks, fill at the partition edges
=========================================================================

R61's final GDS of the top broke kit rules that its sign-off run did not
check:

* metal fill spacing (rules M1Fil.c, M2Fil.c and M4Fil.c, 0.42 um) at the
  channel corners of the two south partitions, 0.97 to 1.68 um inside the
  channel edge, where the partition's own fill begins 1 um in;
* TopMetal2 fill spacing (TM2Fil.c, 3.0 um) at y 70.635 um in the south
  copies, and at every strap pair in every copy;
* one antenna ratio counted on the GDS with the metal and gates inside the
  SRAM: ``u_work.u_macro/A_BIST_ADDR[6]`` at 241 on Metal3 against the
  technology LEF's 200.

Sign-off leaves the kit's extra rules, the fill rules among them, out of a
block of over 10,000 cells unless ``[decks] extra_rules`` is set, and the
flow's ``check_antennas`` reads the database, where an SRAM or a partition
is an abstract.

Causes and changes
------------------

**TopMetal2 fill.** The partition's fill keeps bands clear for the top's
TopMetal2 strap pairs. Its band centre stood 15.12 um below the channel edge,
the middle of a 30.24 um channel, while the top's pairs are centred in the
29.82 um channel. Each band's far side stood 0.21 um short, and the fill came
2.79 um from every pair's far edge: the reported marker lies halfway between
the two edges (partition frame y 889.485 um). The band centre is now half the
channel's height (``flow/gds.py``).

**Metal fill at the partition edges.** ``write_abstract_lef
-bloat_occupied_layers`` blocks only the box of each layer's shapes in the
database. The partition's box stopped 2.795 um short of its channel edge and
0.815 um short of its die edge, a band with no shapes in the database but
with the partition's fill in its GDS, open to the top's router on every layer.
Each reported marker maps into that band of a south copy. ``flow/abstract_obs.tcl``
now widens the obstruction of every blocked layer to the whole outline, in
the placed partition's abstract and in both levels' hand-off abstracts. Every
signal pin of the partition lies on its spine edge, inside the old box.

**Antennas at hardened blocks.** ``flow/diodes.tcl`` places a diode beside
every input pin of an SRAM or partition and beside every gate that such a
block's output drives, before the global route: in the partition's route
stage at its four SRAMs (1,216 diodes) and in the top's global route stage at
its two SRAMs and four partitions (2,240, where R61 had diodes at the
partitions only).

**Checks.** Both sign-off configurations set ``extra_rules``.
``scripts/antenna_gds.py`` (``make antenna-gds``, a step of ``make
signoff``) runs the kit's antenna deck on each level's final GDS, rewritten at
run time so that a driver or diode counts on a layer only when the metal up to
that layer joins it, and fails on every marker. Its bad input,
``tests/cases/antenna_plate.py``, fails it (18,935 on Metal1), and the same
plate with a diode passes (``make antenna-gds-case``, a CI step).

Build
-----

The machine's build folder was empty, so R62 built both levels through
``make`` from the sources: the partition at d30db1e and 2b90281 (the route
stage's first start stopped on a Tcl error in ``diodes.tcl``), the top from
its floorplan at fe625c4 with the partition's hand-off abstract widened. The
partition's global route found 95 antenna violations and its route stage
needed one round (4 nets) and its ECO one (3 nets); the top's route stage
needed two rounds and its clock ECO none. The top's legal placements moved a
cell at most 906.9 um at placement, 930.7 um in the global-route ECO, and
102.5 um and 20.8 um in the two routed ECO stages.

Results
-------

::

  SIGNOFF PASS stap_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF FAIL stap_top (not signed off): 28 passed; failed: clocks, electrical, record; not applicable: frozen, rebuilt, faults

The partition's first run failed only its record (setup +0.031 ns against the
recorded +0.177 ns, wire length 1.359 m against 1.331 m), since the diodes
moved both; it was run again with ``--record``. Both runs include the kit's
extra rules, and DRC passed at both levels: the top's run found no fill
marker.

The top's run failed three checks:

* ``electrical``: four pins over the slow slew limit on ``test_mode``'s net,
  which the top's input port drives with no buffer to gates in all four
  corners of the die and to the partitions' pin diodes (``_32756_/A1`` 2.63 ns
  and ``block_diode_1160/A`` 2.626 ns against 2.507). The routed ECO's limit
  repair skipped nets driven by a port.
* ``clocks``: port skew of ``clk`` at slow 0.577 ns against 0.5
  (``result_data[243]_reg`` at 4.697 ns against a mean of 4.12 ns; 2 of 518
  port registers over); the cause was not found.
* ``record``: wire length 3.387 m against 3.309 m and 3,640 excepted
  endpoints against 3,638.

Setup +0.047 ns (func, slow), hold +0.051 ns (fast), power 147.52 mW, IR drop
0.521% VDD, clock slew 128.6 ps (typical).

``make antenna-gds``: the partition passed (no marker). The top failed with
six gates, none at an SRAM::

  gate (900.69,510.89;900.69,511.31;900.82,511.31;900.82,510.89): 330 on Metal3
  gate (900.69,512.855;900.69,513.275;900.82,513.275;900.82,512.855): 330 on Metal3
  gate (1534.22,767.93;1534.22,768.35;1534.35,768.35;1534.35,767.93): 203 on Metal4
  gate (1534.22,769.895;1534.22,770.315;1534.35,770.315;1534.35,769.895): 203 on Metal4
  gate (969.76,595.52;969.76,596.64;969.89,596.64;969.89,595.52): 200 on Metal5
  gate (969.76,594.05;969.76,594.79;969.89,594.79;969.89,594.05): 200 on Metal5

The first two lie inside ``u_part1``, 21 um from its spine edge, beside its
``snap_data`` and ``test_mode`` pins: the top's Metal3 wire into the pin counts
towards the partition's own gate, and the top's diode beside the pin is joined
above Metal3. The other four are top gates in the spine, whose driver and
diode are joined above the layer given. Scan shift (80 chains) and memory
BIST (18 of 18 faults caught, 2,572 cycles) passed on the final netlists,
and the four-state check passed.

After R62
---------

3980def placed a diode beside each of the 300 gates that the partition's
input ports drive, in its route stage, for the two gates inside ``u_part1``.
The partition's global route then ended with an overflow of 98 (Metal2 16,
Metal3 4, Metal4 40, Metal5 38), after a legal placement that moved a cell
179.9 um, and the stage stopped (GRT-0116). The change was withdrawn
(b1966bc), and the partition's build folder kept R62's databases.

The same commit makes the routed ECO's limit repair put a sg13g2_buf_8 at a
top input port whose net is over a slew or load limit. R62b ran the top again
from its routed ECO stage with it, on R62's route. The buffer met the slew
limit (``electrical`` passed), but it took the port onto its input net and
left the loads on the port's old net, so the final netlist had the buffer
driving ``test_mode``: sign-off's ``structure`` check failed (drivers that
fight on ``test_mode``, the buffer's input undriven), and Verilator refused the
scan and BIST netlists. The port's clock skew read 0.581 ns. The run was
stopped after its LVS, and the buffer now moves the loads to a new net and
leaves the port on its own (R62c).

R62c
----

R62c ran the top again from its routed ECO stage at 4edf157, on R62's route,
with the port buffer that moves the loads to a new net. Its limit repair
buffered ``test_mode``'s net, and the final netlist drives the net's 21 loads
from the buffer. Each later limit round read the port's net on its old
extracted wire, which stays until the reroute, and put another buffer before
the last: ``test_mode`` passes through ten sg13g2_buf_8 at the port. ::

  SIGNOFF FAIL stap_top (not signed off): 28 passed; failed: slack, clocks, record; not applicable: frozen, rebuilt, faults

* ``electrical`` and ``structure`` passed: no pin is over a slew, load or
  fanout limit.
* ``slack``: setup -0.054 ns at slow in func and bist, one endpoint:
  ``dsnap_valid`` through ``_47979_`` and ``place12779`` to
  ``u_despread_port.channel[3]_reg/D``. R62 met every setup path
  (+0.047 ns); the ECO's reroute moved this one.
* ``clocks``: port skew of ``clk`` at slow 0.583 ns (``result_data[243]_reg``
  at 4.702 ns against a mean of 4.119 ns). The register is on the
  ``g_result[3]`` gated clock, whose gate is fed through two balance buffers
  from ``delaybuf_51_clk``. That buffer's net, 0.647 pF, runs from the channel
  about 764 um to the spine's south half and 771 um to its north half, and the
  balance buffer after it takes 0.80 ns at slow (read without derates on R62's
  database). Nothing was changed for it.
* ``record``: wire length 3.387 m against 3.309 m, and 3,640 excepted
  endpoints against 3,638.

DRC with the extra rules and LVS passed. Hold +0.051 ns (fast), power
147.52 mW, IR drop 0.521% VDD and 0.508% VSS, clock slew 128.01 ps (typical),
694,897 um2 of routed cells. ``make antenna-gds`` found the same six gates as on
R62. Scan shift (80 chains) and memory BIST (18 of 18 faults caught, 2,572
cycles) passed on R62c's netlist; flat timing and four-state were not run on
it.
