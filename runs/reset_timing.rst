Reset timing on the top netlist
===============================

A zero-delay simulation cannot show what a reset edge does when it arrives a
few hundred picoseconds before a clock edge, because every register then sees
either the old or the new reset state. With cell delays the reset reaches the
registers of one state machine at different times, and logic that is fed from
them can be caught half way. We built a timing simulation of ``stap_top`` that
sweeps ``rst_n`` or ``ring_rst_n`` across one chosen clock edge in picosecond
steps and checks the outcome against the interface specification. It was run
on the design before the reset fixes (952f117) and on the mended RTL
(``make reset-timing``, script ``scripts/reset_timing.py``, bench
``tb/timing/stap_reset_timing_tb.sv``).

The simulation
--------------

The top level is synthesized with the flow's own ``flow/synth.tcl``. The
synthesized netlist has no buffering (``func_rst_n`` drives 1,051 pins from
one cell), so its Liberty delays would be meaningless. OpenROAD's
``repair_design -pre_placement`` buffers it to a fanout of 16 without wires
(2,508 buffers on the mended netlist, 2,484 on the old one). Clock nets are
left alone. OpenSTA writes the SDF at the typical corner (1.20 V, 25 C) with
the register clear arcs enabled, and Icarus simulates the netlist with the
kit's cell and SRAM models. The cell models are read through a filter that
sets their time precision to 1 ps, since at the kit's 10 ps every annotated
delay would be rounded.

What the delays include and leave out:

- Cell delays only. There are no wire parasitics, since the netlist is not
  placed.
- Clocks are ideal, as before a clock tree. The clock gates get a zero
  delay, because a gate driving fifty unbuffered registers gave them their
  clock 0.5 ns late and they took the next cycle's data (found on the first
  run as an unknown read value).
- No timing checks and no metastability. A register takes the value present
  at its clock edge, and the macro model does the same with its address and
  enables.
- Conditional arcs fall back to the unconditional arc, because the
  simulator's SDF reader takes no ``COND``. The macros keep their model's
  1.0 ns clock-to-output, because the vector path cannot be annotated.
- The partitions are stubs with their outputs held at zero. The solver and
  the epoch sequencer stay idle.

The annotation is checked in every run. The script takes the path from
``rst_n`` to one register's reset pin from OpenSTA, sums the same path from
the SDF, and the bench measures it:

.. code-block:: text

   rst_n to bf_valid__12___reg/RESET_B 0.808 ns in the timing tool, 0.803 ns in the SDF
   DELAY rst_n to bf_valid__12___reg/RESET_B 0.803 ns

The 5 ps difference to the timing tool comes from the conditional arcs.

Sweeps
------

Every point starts from both resets held for 64 ``clk`` cycles with the ring
clock stopped. The ring clock then restarts 10 ns after a ``clk`` edge, so all
points run the same timeline up to their reset edge. A first point without a
reset edge gives the time of the reference edge. The reset edge is then
placed from 3.5 ns before that edge to 0.6 ns after it in 5 ps steps, with
1 ps steps between two neighbours whose outcomes differ. The longest path from
a reset pin to any register or macro input is 3.21 ns in the timing tool
(3.32 ns on the old netlist), and the script fails if the sweep starts later
than that. A reset is held for 320 ns.

The steering memory is preloaded through the macro model's array, and copies
and commits are checked in that array. Reading twelve words back over the ring
would take 24 packets at every point. The setting and the status bytes are
observed at the ring ports.

.. list-table::
   :header-rows: 1

   * - Sweep
     - Reset
     - Reference edge
     - Allowed outcome
   * - ``copy_first_word``, ``copy_last_word``
     - ``rst_n``
     - ``clk`` edge of the copy write of word 0 or 11, after STEER_COMMIT = 11
     - vector of channel 11 whole old or whole new, every other word unchanged
   * - ``commit``
     - ``ring_rst_n``
     - ``clk`` edge ending EXECUTE of STEER_COMMIT = 12, after a finished commit of 3 and a new staging slot
     - no commit, or channel 12 whole, every other word unchanged
   * - ``setting``
     - ``ring_rst_n``
     - ``clk`` edge ending EXECUTE of FORGET = 0x0A3C
     - FORGET reads back 0xF5C3 or 0x0A3C
   * - ``status_write``, ``status_read``
     - ``rst_n``
     - ``ring_clk`` edge that takes byte 8 of a write, or of a read that hits ID
     - status 0x01 (with the ID value for the read) or 0x02

Results
-------

.. list-table::
   :header-rows: 1

   * - Sweep
     - 952f117: points, failing
     - 952f117: failing offsets and outcome
     - Mended: points, failing
   * - ``copy_first_word``
     - 829, 392
     - -1331 to -1074 ps: staging word 0 written at 0x80 (channel 10); -1073 ps on: 1 of 12 words new
     - 821, 0
   * - ``copy_last_word``
     - 841, 503
     - up to -1332 ps: 11 of 12 new; -1331 to -1150 ps: word 11 written at 0x80, 0x82 or 0x83; -1149 to -1074 ps: written over another word of channel 11
     - 821, 0
   * - ``commit``
     - 829, 15
     - -1358 to -1304 ps: channel 0 takes the staging slot
     - 821, 0
   * - ``setting``
     - 825, 0
     - none (0xF5C3 up to -1259 ps, 0x0A3C from -1258 ps)
     - 821, 0
   * - ``status_write``
     - 829, 11
     - -1177 to -1135 ps: status 0x00
     - 821, 0
   * - ``status_read``
     - 829, 11
     - -1177 to -1135 ps: status 0x00
     - 821, 0

On the old design the copy engine's target, phase and ``copy_active`` are
cleared by ``rst_n`` at slightly different times and drive the macro's
address and enables through logic, so for about 250 ps the macro is still
enabled for a write while some target bits are already zero:

.. code-block:: text

   POINT copy_first_word -1331 FAIL foreign_1_words_first_0x00000080=c0de0000
   POINT copy_last_word -1200 FAIL foreign_1_words_first_0x00000082=c0de000b
   POINT commit -1358 FAIL commit_channel0
   POINT status_write -1177 FAIL status_00
   POINT status_read -1160 FAIL status_00_data_53544150

In the commit case the pending channel's inputs fall back bit by bit from 12
(1100) to the previous 3 (0011) when the commit strobe drops. Bits 2 and 3
have already returned to 0 while bits 0 and 1 are still 0, and the pending
flag is still set, so channel 0 gets the staging slot. The status byte mixes
ACK (0x01) and BUSY (0x02) in the same way.

The mended design gives one outcome at every offset of every sweep (whole new
vector, commit of channel 12, FORGET new, status 0x01), because the copy
engine, the register block's command sequence and the ring node now see the
resets only on their own clock edges.

Note that a core reset up to 3.5 ns before the edge that takes byte 8 of a
read that hits still gives ACK with the data, since the ring domain sees the
reset only on the third or fourth ``ring_clk`` edge after it. The interface
specification gives BUSY only for a reset that the ring domain sees between
byte 4 and byte 8, and the bench accepts both answers.

``make reset-timing`` took 8.8 min on the mended tree (cores 4 to 8, four
cases in parallel, 1.3 min of it synthesis), and the run on 952f117 took
7.5 min. Most of each case's first two minutes is the SDF annotation. The run
on 952f117 with ``--expect-failure`` ends in ``RESET TIMING FAIL: no failing
point in setting``, for the reason below.

What this does not show
-----------------------

The FORGET sweep cannot fail here. The setting register's partly loaded bits
come from a runt pulse of its gated clock, which needs a clock tree to spread
the pulse and a clock gate whose latch has a delay of its own. The netlist has
no clock tree and the kit's clock gate model has no latch delay, so the sweep
passes on 952f117 too. We keep it as a check of the register block's command
sequence, but it is not evidence for the runt-clock hazard.

Not run or not covered:

- ``mbist_run`` rising in place of ``rst_n``. The steering store sees it as
  it sees ``rst_n``, and BIST then overwrites the whole macro, so a stray word
  cannot be seen at the ports as long as ``mbist_run`` is held high as the
  specification requires.
- A staging write met by ``ring_rst_n``, and the other settings (CHAN_EN,
  LOADING, ALPHA_FLOOR).
- The slow and fast corners, wire delays and clock skew. Every window above
  moves with them, and a real clock tree adds skew that these sweeps do not
  have.
- Metastability of the synchronizer stages that now take the resets. A
  register here never goes metastable.
- One reset edge per sweep. A second edge or a reset during BIST is not
  swept.
