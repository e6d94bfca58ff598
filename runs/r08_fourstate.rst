R08: four-state reset check
===========================

``scripts/fourstate.sh`` (``make fourstate``) simulates the synthesized
netlists of both levels in Icarus, with the kit's cell models and the SRAMs'
functional models, from an all-unknown start. Both resets are held low for
200 ns with the clocks running and every input at zero, then released, and
from the tenth core cycle on the control outputs (``sample_ready``,
``dsnap_ready``, ``bf_valid``, ``ring_out_frame``, ``ring_out_data``,
``mbist_done``, ``mbist_fail``) must never be unknown for 400 cycles.

On the netlists of this commit it prints:

::

  FOURSTATE PASS: 400 cycles, no unknown control output

It was seen to fail on a bad input: a copy of the top netlist in which
``sample_ready_reg`` has its reset tied off and holds its own value.

::

  cycle 9: unknown control output: sample_ready x dsnap_ready 1 bf_valid 0000 ...
  FOURSTATE FAIL: 400 cycles with an unknown control output

The check runs on the synthesized netlists only so far. The final netlists do
not exist yet, and the kit's models lose bits behind a clock tree in Icarus
unless Q has a delay, which will have to be handled when it runs on them. It
takes about 40 s.
