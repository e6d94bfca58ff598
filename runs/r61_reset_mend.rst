R61: reset hazards of the ring link and the steering store
============================================================

Three RTL faults broke rules of the interface specification after release
1.0, and all three sit in the top's ring interface. The RTL was mended
(9844d1b), tests that fail on the old design were added, and both levels were
laid out again from an empty build folder and signed off (R61).

Faults and fixes
----------------

A core reset during a steering commit left the vector partly copied. The copy
engine of ``stap_steer_store`` was cleared by ``func_rst_n``, so the 36-cycle
copy stopped after the word in progress. Its asynchronous clear also drove the
steering macro's address and enables through logic, so a reset edge inside the
macro's setup window could write a word at an address made of some target bits
and some zeros. The engine now has no asynchronous reset. It sees the core
reset through a two-stage synchronizer, drops a commit that has not started,
lets a running copy finish and clears itself after 40 cycles of reset, which
also sets it at power-up. Its ``allow`` input is registered, because the
sequencer and the solver clear at any moment.

A reset of one domain was asserted asynchronously into logic that the other,
running domain sampled. ``ring_rst_n`` cleared the register block's command
state mid-cycle while ``commit_write`` and the setting loads were sampled, and
the core reset reached the ring node's status byte combinationally. Now the
ring node, both FIFO sides and the register block's command sequence see each
reset only through two-stage synchronizers in their own clock. Each side stops
its handshake when it sees a reset and clears its FIFO pointers only after it
has seen the far side stop, so no running side samples a pointer that jumps.
The ring output register alone is still cleared at once. Both resets now need
320 ns (the worst case of the sequence is about 190 ns, and the steering store
needs 43 cycles).

A status poll collected only every third read, because the ring node held an
arriving answer from byte 1 of every packet for it. It now holds it from byte 4
to byte 8.

Tests
-----

Each test was run on the design before the fixes (952f117) and on the mended
RTL.

================================ ========================================= ===========================
Test                             952f117                                   mended RTL
================================ ========================================= ===========================
bench ``commit_reset``           1 to 11 words new for resets 8 to 40      pass (lost at 0 to 2 cycles,
                                 cycles after byte 8                       new from 3)
bench ``poll``                   second read BUSY at gaps of 0 and 1 byte  pass at 0, 1 and 2 bytes
``make reset-timing``            5 of 6 sweeps fail (copy word at 0x80,    4,926 points pass
                                 commit on channel 0, status 0x00)
================================ ========================================= ===========================

The timing simulation and its limits are in ``runs/reset_timing.rst``. Its
FORGET sweep passes on the old design too, because the netlist has no clock
tree and the clock gate model no latch delay, so the runt gated clock of a
setting register is not shown. The BIST half of ``commit_reset`` passes on
the old design as well, since BIST zeroes the macro either way.

Every bench run keeps its reset at the new 320 ns minimum, and the four-state
run and the BIST gate simulation hold their resets for 330 ns.

Layout
------

The machine's build folder was empty, so R61 built both levels through
``make`` from the sources. The partition's files did not change, and its
sign-off run repeats R59's figures (SIGNOFF PASS, 30 passed, record compared).

The top has 53 more registers after synthesis (4,638 against 4,585: 12 in
the reset control, 40 for the steering store's settling count and one for its
registered ``allow``) and 80 fewer logic cells (29,992 against 30,072). The
floorplan rule widened the spine by 3.36 um::

  top outline 2545.92 x 1950.48 um, spine 641.28 um, for 518913 um2 of cells

The supply taps moved with the grid, and ``signoff/stap_top.toml`` took the
new list from ``build/stap_top/power_sources.toml`` when the grid stage
stopped on the old one.

The route stage needed four antenna rounds (56, 7, 1 and 1 nets). The clock
ECO stage stopped with two nets over the Metal4 cumulative ratio (236 and 241
against 200) after its three rounds, so the stage now allows five, as the
route stage does (9064380).

In the flow's own mode ``mbist_run`` is live, and its path into the ring
link's synchronizer is timed as a ``clk`` to ``ring_clk`` crossing against one
core period after its 2.857 ns input budget, which it cannot meet (-0.768 ns
at the clock ECO). The sign-off modes hold ``mbist_run`` constant, so no
sign-off path exists there. The clock ECO's useful skew still gave that
synchronizer's first stage seven clock buffers, and its hold repair then
mended the scan input behind it (-0.366 ns to met). This is listed as a flow
weakness: the flow's mode should not time a static test pin into the ring
domain.

Sign-off and checks
-------------------

::

  SIGNOFF PASS stap_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS stap_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The top's run was made with ``--record``, so it wrote its 22 figures to
``runs/signoff.csv`` and compared none. The partition's run compared its
record (20 of 20).

======================== ================== ==================
Figure (top)             R59 (release 1.0)  R61
======================== ================== ==================
Die width                2,542.56 um        2,545.92 um
Setup (func, slow)       +0.031 ns          +0.081 ns
Hold                     +0.053 ns          +0.043 ns (shift, slow)
Port skew, ``clk`` slow  0.259 ns           0.384 ns
Clock slew (typical)     n/a                114.71 ps
IR drop, VDD / VSS       0.506% / 0.503%    0.520% / 0.507%
Power                    146.25 mW          147.09 mW
Cells, routed            675,282 um2        689,897 um2
Decap, spare coverage    3.38%, 190.3 um    3.35%, 168.5 um
Mutants (all, control)   27/30, 17/20       27/30, 17/20
======================== ================== ==================

The project's checks on R61's build all passed: four-state (400 cycles, no
unknown control output), scan shift (12 and 80 chains), BIST (18 of 18
faults caught, 2,572 cycles), flat timing (setup +0.081 ns, hold +0.041 ns
fast), routed figures, IR split (0.556% and 0.552% against 1.6%),
``make reset-timing`` (4,926 points), ``make liberty-check`` (every corner
within 0.003 ns) and the floorplan check of the placed top (45.0%), which
first had to be mended (3c3f5c0). The steps ran one by one in the main
build folder, not as one ``make signoff`` from a clean clone.

The control survivor 104 holds the ring node's own reset synchronizer
released. The node's parser state is set again by a low ``ring_in_frame``,
which a master gives before its first packet after a reset, so no test within
the protocol can tell it apart. No proof of that was run.
