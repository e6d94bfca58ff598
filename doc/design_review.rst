Design review
=============

The plan was reviewed before the RTL by reviewers who had no part in it and
were given only the requirements and the plan. They worked concrete cases
through it and reported only faults they could show. A second reading of the
plan against the requirements found five cases: rows 13 to 15, and rows 19
and 22, which were entered later with the findings of the next review. A
review of the changed plan (one MAC lane, the shared updater, the new
exponent rules) by a reviewer who had no part in it added rows 16 to 24, and
a review of the changed top floorplan (top macros across the spine ends,
sample mouth registers along the west channel), again by a reviewer with no
part in it, added rows 25 to 28. The outline near 1.3:1 (a nearly square
partition and a 640 um spine) was reviewed in the same way and added rows 29
to 36. Every fix below is in the plan and the interface specification, except
row 37, which a reading of the integration notes by a reader with no part in
them found at release 1.0 and which is open. Rows 38 to 40 are faults of the
RTL against the interface specification found after release 1.0. Their fixes
changed the reset plan (row 19 too), and the changed plan has had no review of
its own.

The last column names the run that covers each row. A bench run is a
``+test=NAME`` run of the top-level testbench, and sign-off's bench group runs
all of them in CI on every landing. R-numbers are the flow runs in the run
table. A row without a cover says so.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A lost despread beat shifts the z vectors of channels 4 to 15 and is seen only at ``dsnap_last``, after twelve matrices hold a wrong term. A core reset in mid-burst does the same.
     - serious
     - Bursts are staged in spare covariance words and applied only after ``dsnap_last`` on beat 191. After a core reset the port discards beats until the next ``dsnap_epoch``.
     - bench ``errors`` (DROP, EXTRA and RESET epochs): the next epoch's weights must equal the model's with the bad epoch skipped
   * - 2
     - The solver has no result for a zero or indefinite covariance or a zero steering vector, and after memory BIST every covariance word is zero, so scaling divides by zero.
     - serious
     - A block exponent per channel keeps the stored matrix from saturating entry by entry. A zero diagonal, a pivot that is not positive or a small alpha is a failed solve that writes s / (s^H s), or zeros, and is counted.
     - bench ``errors`` (zero steering vector, full-scale input, zero matrix) and ``mbist`` (a solve straight after BIST)
   * - 3
     - Outputs are marked valid before their weights exist, and the covariance is never initialized.
     - serious
     - The first update after a reset, BIST or an enable writes R = z z^H. ``bf_valid[k]`` rises only from a SWAP that installs weights solved after channel k was enabled.
     - bench ``reset_core`` and ``mbist`` (no ``bf_valid`` before the first swap); sign-off's gate simulation of every bench run from three random starts and all ones, on the synthesized and final netlists (R53, SIGNOFF PASS at both levels); four-state simulation, ``make fourstate`` (R08, R53: 400 cycles, no unknown control output)
   * - 4
     - Scan shift resets the chains through the scanned reset synchronizer and reset port registers.
     - serious
     - A test-mode bypass after the synchronizer, the spine register and the partition's port register selects the reset pin.
     - R53, ``make signoff``: scan shift through every chain of both final netlists (12 chains in the partition, 80 at the top)
   * - 5
     - A ring read after a write returns the old value from the read-return register, and a polled status keeps its first value.
     - serious
     - The read-return register is cleared on collection and by an accepted write to its address. One fetch at a time, and a fetch overtaken by a write is discarded.
     - bench ``ring`` (read, write and read of one address, repeated status polls)
   * - 6
     - A steering vector is half written when it is solved.
     - minor
     - Steering words go to a staging slot, and a commit copies the slot only while the solver is idle.
     - bench ``steer`` (commit across ``dsnap_last``)
   * - 7
     - A ring read of the steering memory collides with a solver read on the single port.
     - minor
     - Every ring access to the steering memory waits at the head of the command FIFO while UPDATE or SOLVE runs.
     - bench ``steer`` (steering read during SOLVE)
   * - 8
     - A 130 um lane band cannot hold two MAC lanes with their capture registers and hold delay cells.
     - serious
     - The band is about 250 um, with room for the hold delay cells at every macro input.
     - R03, first partition placement (54.0%); R26, partition sign-off (62.6% routed, hold met)
   * - 9
     - Partition scan ports off the spine edge cross the channels and fill them to 83% and 93%.
     - serious
     - Every partition pin is on the spine edge, and the channel wire counts include clock, reset, test and chains.
     - CI floorplan check of pin sides (``make check-floorplan``); the top's global route without overflow (R22, R51b, R53), though the track use of each channel is not reported
   * - 10
     - A regular 280 um spare grid leaves top cells 232 um from a spare, because the top owns only the spine and channels.
     - serious
     - Spares are placed by region: two columns in the spine, a line in each channel and in the strip.
     - own spare-coverage measure, ``scripts/report_routed.py`` on both routed levels (R26: 172 um; R51b and R53 at the top: 169.0 um, 40 groups)
   * - 11
     - The plan's utilization is not sign-off's utilisation_pct, which counts macros.
     - minor
     - The project's script measures the plan's definition.
     - CI floorplan check (utilization)
   * - 12
     - Upright top macros cannot face a solver to their south.
     - minor
     - Both top macros stand against a side of the spine with their pins facing its interior and one register stage to the solver.
     - R04, first top placement (the macros moved to the spine ends in R22, row 25)
   * - 13
     - The block exponent rises one step per update and never falls: I = Q = 16,000 on a quiet channel overflows the 24-bit entries 30 times over, and after a strong signal a weak one truncates to zero and every solve fails.
     - serious
     - The exponent is derived from the largest new diagonal each update, by as many places as needed in either direction, first updates included, with COV_SHIFT as its floor.
     - model self-test (plan's example, E' = 7); bench ``errors`` (full-scale input)
   * - 14
     - Weights that do not fit 16 bits have no rule, and clipping them one by one breaks s^H w = 1 without a status.
     - serious
     - Each channel's set has a shared exponent G, swapped with the bank and undone in the output shift. A set that needs G > 15 is a failed solve.
     - solver unit vectors (strong interferer); bench ``workload``
   * - 15
     - A core reset during a ring read leaves a fetch outstanding for ever, or returns data from before the reset.
     - serious
     - A core reset also clears the ring node's fetch state and read-return register before it stops answering BUSY.
     - bench ``reset_core`` (read in flight across a core reset)
   * - 16
     - The despread port takes the next burst as soon as SOLVE ends, so after a long pause in the samples the next burst is refused and the refresh passes 250 us.
     - serious
     - The next burst is accepted once SOLVE ends, and only the next SOLVE waits for the swap. An output after a pause may still use the old set once; no output exists without samples, so the swap itself is left waiting.
     - bench ``stalls`` (samples paused across SOLVE and the next burst)
   * - 17
     - Two ring reads of different addresses evict each other's answer for ever, and an answer arriving in mid-packet can mix data bytes.
     - serious
     - The master must repeat a BUSY read before reading another address. The node decides at byte 4 and holds arriving answers until byte 8 of a packet for it has passed.
     - bench ``ring`` (answers arriving in each byte of a read)
   * - 18
     - Memory BIST holds the core in reset, but the ring would not see it and could execute stale FIFO entries afterwards.
     - serious
     - BIST enters the core reset ahead of its synchronizer, which also holds both FIFO sides and clears the node's fetch state.
     - bench ``mbist``
   * - 19
     - A reset reaches the far FIFO side one synchronizer later than a pointer jump, so an old command can run again.
     - serious
     - Each FIFO side stops when its own domain sees a reset of either domain through a two-stage synchronizer, and clears its pointers only after it has seen the far side stop (``stap_reset_control``), so no running side samples a pointer that jumps.
     - bench ``reset_min`` (ring reset alone with an access at the fourth edge, reset edges swept over a ring write's crossing); ``make reset-timing`` (reset edges swept across clock edges in a timing simulation of the netlist)

   * - 20
     - The output exponent and shift switch at the OLD phase, before snapshot n is rounded.
     - minor
     - The partition takes the exponents and shift of the set that a frame starts with and keeps them to its rounding.
     - partition unit bench (swap on the edge); bench ``workload``
   * - 21
     - The ring's reset windows are stated too early (an ACK just after ``rst_n`` falls, a packet on the third edge).
     - minor
     - The specification states both windows, and the master starts no packet before the fourth edge.
     - bench ``reset_ring``
   * - 22
     - A staging write that overtakes a pending commit is copied into the committed channel, which is then steered wrongly with no error.
     - serious
     - Steering accesses wait behind a pending or running commit (``reg_free`` of ``stap_steer_store`` is low while ``pending`` or ``copy_active``).
     - bench ``steer``: in the late-steering epoch a commit of the channel that the slot holds is held pending by SOLVE, a staging word is written over and back behind it, and the channel's vector is read back. With ``pending`` left out of ``reg_free`` the run fails on seeds 1 to 4, where the ten earlier runs all passed
   * - 23
     - A counter increment that meets a clearing write has no rule.
     - minor
     - The increment is kept; the register reads 1.
     - not testable from the ports (the core's cycle of the write is not visible)
   * - 24
     - The plan's rate and latency figures were those of two lanes.
     - minor
     - The plan states one lane with its 48-cycle, 2.92 MS/s and 36-cycle figures.
     - bench ``workload`` figures
   * - 25
     - With the top macros in R0 and MX their Metal4 supply pins run north to south, parallel to the top's TopMetal1 straps, so no grid layer crosses them and ``VDDARRAY!`` and the ``VDD!`` stubs would float.
     - serious
     - A macro grid of horizontal Metal5 straps every 10.08 um over both top macros, joined to their Metal4 pins and to the TopMetal1 straps above, as in the partition.
     - floorplan check and power grid stage (every supply pin connected); sign-off grid and ir (R51b, R53)
   * - 26
     - The plan still gave the partition outline of its first synthesis (994.08 x 899.64 um), which does not fit the stated die.
     - minor
     - The plan states the fixed outline of 983.52 x 892.08 um that the top is built around.
     - floorplan check (partition placement and die size)
   * - 27
     - Two spare columns cannot keep every cell of a 681 um spine within 200 um of a group.
     - minor
     - The spine gets one column for every 320 um of its width (three for the 687 um spine, two for the 640 um one, which leaves no point more than 180 um from a group), and groups that fall on a macro move to the nearest row.
     - routed-database figures, farthest cell from a spare group (R51b and R53: 169.0 um)
   * - 28
     - The spacing of the sample mouth registers could be read as 25 um between consecutive bits, which overruns the channel.
     - minor
     - The plan gives each bit's row and distance from the channel's west end (the last 20 um short of the spine, at 897 um in the 917 um channel).
     - global placement stage (stops unless all 65 registers are placed)
   * - 29
     - The east outputs leave 3.04 ns for clock insertion, clock to output and the pin drive, and the strip's clock comes about 3.2 mm from the clock pin, so the 3.9 ns budget is missed.
     - minor
     - No change. The port budgets count from the mean clock arrival of the port registers (sign-off's reference pin), so the insertion to the strip is not part of the budget, and the 3.9 ns was met so (R51b).
     - sign-off's port budgets and skew at the port registers (R51b: port skew 0.351 ns; R56d: 0.479 ns, budgets met)
   * - 30
     - The square partition's core gives 57.6% by the plan's own sizing rule, not the 56% that the requirements state.
     - minor
     - The partition is kept at 56% or denser, since die cost drives the floorplan, and the plan says so. Its area is the first outline's.
     - own utilization measure (R26: 62.6% routed at the first outline; R56b: 62.1%)
   * - 31
     - The spine narrows from 687 to 640 um for the same wires across its centre, between the 580 um that ran out of vertical tracks (R14) and the last width that routed.
     - serious
     - The outline was judged at global route before it was adopted. The plan's old width (681 um) and its "56%" for the spine are corrected to 687 um and 48%.
     - the top's global route at the new outline without overflow (R56)
   * - 32
     - The 0.7 ns wire budget assumes about 1 mm, but the farthest partition pin is 1.08 mm from the spine registers (about 0.75 ns).
     - minor
     - The plan gives the distance, which the port registers' margin of more than 2 ns covers.
     - the partition's and the top's sign-off timing at the new outline (R59: +0.177 ns and +0.031 ns)
   * - 33
     - A 30.24 um channel with six rows and a row height clear of each partition exceeds the specification's 30 um.
     - minor
     - Channels are 29.82 um (71 tracks of 0.42 um, so both partitions of a column stay on the track grid), with six rows kept 3.78 um from the south partition and 3.36 um from the north one.
     - floorplan stage and CI floorplan check (R56)
   * - 34
     - A spare group that falls on the workspace macro moves below it and leaves the north end of the 22 um gaps beside the macro up to 203 um from a group.
     - minor
     - No change. The gaps hold no rows (rows under 40 um wide are removed), so no instance stands there.
     - own spare-coverage measure on the routed top: no cell in the gaps (R56d). The corners beside the steering macro at the south end were 211.4 um from a group in R56d, since both spine columns fell on that macro; with a group in each south corner the farthest instance is 190.3 um from one (R59)
   * - 35
     - The plan gives 132 um beside the steering memory, left over from the 687 um spine.
     - minor
     - Corrected to 112 um on either side of the 417 um macro, which the ring, clock and test pins share.
     - floorplan stage (pins placed, R56)
   * - 36
     - The port column west of the weight banks is 105 um of rows, not 112.
     - minor
     - Corrected in the plan.
     - partition floorplan (R56)
   * - 37
     - On each edge the inner rail's TopMetal2 strap (``VSS`` on the south, ``VDD`` on the north) lies behind the other rail's outer strap, so the chip cannot reach its five taps from that edge on TopMetal2.
     - serious
     - Not fixed. The inner strap can be fed at its west or east end, and the drop from there to the taps was not analysed. The grid should give each inner-rail tap a gap in the outer strap and a stub to the edge.
     - not covered: sign-off's IR analysis feeds the taps ideally
   * - 38
     - A core reset 8 to 40 cycles after the ring edge that took a STEER_COMMIT write stops the steering copy after the word in progress, so the channel's vector is partly new. An ``rst_n`` fall or ``mbist_run`` rise inside the macro's setup window before a copy write can also write at an address made of some target bits and some zeros (channel 11's 0x8F becomes 0x0F).
     - serious
     - The copy engine of ``stap_steer_store`` has no asynchronous reset. It sees the reset through a synchronizer, drops a commit that has not started, lets a running copy finish and clears itself after 40 cycles of reset. Both resets must be held for 320 ns.
     - bench ``commit_reset`` (a core reset in each of 61 cycles after byte 8, memory BIST in every fourth); ``make reset-timing``
   * - 39
     - ``ring_rst_n`` cleared the register block's command state asynchronously while ``commit_write`` and the setting loads were being sampled, so a commit could land on any channel. The core reset reached the ring node's status byte combinationally, so a packet could leave with status 0x00 or 0x03.
     - serious
     - The ring node, both FIFO sides and the register block's command sequence see each reset only through two-stage synchronizers in their own clock (row 19). The ring node's output register alone is still cleared at once, and nothing samples it.
     - ``make reset-timing``; bench ``reset_min`` and ``reset_ring``
   * - 40
     - A status register polled with 0 or 1 idle byte between packets is collected only on every third read, because an arriving answer is held from byte 1 of every packet for the node.
     - minor
     - The answer is held only from byte 4, where the hit is decided, to byte 8.
     - bench ``poll`` (0, 1 and 2 idle bytes)
