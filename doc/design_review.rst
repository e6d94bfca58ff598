Design review
=============

The plan was reviewed before the RTL by reviewers who had no part in it and
were given only the requirements and the plan. They worked concrete cases
through it and reported only faults they could show. A second reading of the
plan against the requirements added three more cases (rows 13 to 15). Every fix
below is in the plan and the interface specification. The last column names the
bench run (``+test=NAME`` of the top-level testbench), flow run or script that
covers the row. A row whose cover has not run yet says so.

==== ============================================================= ======== ================================================================= ===========================================================
Row  Failing case                                                  Severity Fix                                                               Covered by
==== ============================================================= ======== ================================================================= ===========================================================
1    A lost despread beat shifts the z vectors of channels 4 to 15  serious  Bursts are staged in spare covariance words and applied only      bench ``errors`` (DROP, EXTRA and RESET epochs): the next
     and is seen only at ``dsnap_last``, after twelve matrices hold          after ``dsnap_last`` on beat 191. After a core reset the port     epoch's weights must equal the model's with the bad epoch
     a wrong term. A core reset in mid-burst does the same.                  discards beats until the next ``dsnap_epoch``.                    skipped
2    The solver has no result for a zero or indefinite covariance  serious  A block exponent per channel keeps the stored matrix from         bench ``errors`` (zero steering vector, full-scale input,
     or a zero steering vector, and after memory BIST every                  saturating entry by entry. A zero diagonal, a pivot that is not  zero matrix) and ``mbist`` (a solve straight after BIST)
     covariance word is zero, so scaling divides by zero.                    positive or a small alpha is a failed solve that writes
                                                                             s / (s^H s), or zeros, and is counted.
3    Outputs are marked valid before their weights exist, and the  serious  The first update after a reset, BIST or an enable writes          bench ``reset_core`` and ``mbist`` (no ``bf_valid`` before
     covariance is never initialized.                                        R = z z^H. ``bf_valid[k]`` rises only from a SWAP that installs  the first swap); gate simulation from random and all-ones
                                                                             weights solved after channel k was enabled.                      starts; four-state simulation (not run yet)
4    Scan shift resets the chains through the scanned reset        serious  A test-mode bypass after the synchronizer, the spine register     scan shift simulation through every chain (not run yet:
     synchronizer and reset port registers.                                  and the partition's port register selects the reset pin.         needs the stitched netlist)
5    A ring read after a write returns the old value from the      serious  The read-return register is cleared on collection and by an     bench ``ring`` (read, write and read of one address,
     read-return register, and a polled status keeps its first               accepted write to its address. One fetch at a time, and a fetch  repeated status polls)
     value.                                                                  overtaken by a write is discarded.
6    A steering vector is half written when it is solved.          minor    Steering words go to a staging slot, and a commit copies the     bench ``steer`` (commit across ``dsnap_last``)
                                                                             slot only while the solver is idle.
7    A ring read of the steering memory collides with a solver     minor    Every ring access to the steering memory waits at the head of    bench ``steer`` (steering read during SOLVE)
     read on the single port.                                                the command FIFO while UPDATE or SOLVE runs.
8    A 130 um lane band cannot hold two MAC lanes with their       serious  The band is about 250 um, with room for the hold delay cells at  first partition placement (runs/, density and hold repair)
     capture registers and hold delay cells.                                 every macro input.
9    Partition scan ports off the spine edge cross the channels    serious  Every partition pin is on the spine edge, and the channel wire    CI floorplan check of pin sides; global-route congestion of
     and fill them to 83% and 93%.                                           counts include clock, reset, test and chains.                    both channels (not run yet)
10   A regular 280 um spare grid leaves top cells 232 um from a    serious  Spares are placed by region: two columns in the spine, a line    own spare-coverage script (not written yet)
     spare, because the top owns only the spine and channels.                in each channel and in the strip.
11   The plan's utilization is not sign-off's utilisation_pct,     minor    The project's script measures the plan's definition.             CI floorplan check (utilization)
     which counts macros.
12   Upright top macros cannot face a solver to their south.       minor    Both top macros stand against a side of the spine with their     first top placement
                                                                             pins facing its interior and one register stage to the solver.
13   The block exponent rises one step per update and never        serious  The exponent is derived from the largest new diagonal each        model self-test (plan's example, E' = 7); bench ``errors``
     falls: I = Q = 16,000 on a quiet channel overflows the                  update, by as many places as needed in either direction, first   (full-scale input)
     24-bit entries 30 times over, and after a strong signal a               updates included, with COV_SHIFT as its floor.
     weak one truncates to zero and every solve fails.
14   Weights that do not fit 16 bits have no rule, and clipping    serious  Each channel's set has a shared exponent G, swapped with the      solver unit vectors (strong interferer); bench ``workload``
     them one by one breaks s^H w = 1 without a status.                      bank and undone in the output shift. A set that needs G > 15 is
                                                                             a failed solve.
15   A core reset during a ring read leaves a fetch outstanding    serious  A core reset also clears the ring node's fetch state and         bench ``reset_core`` (read in flight across a core reset)
     for ever, or returns data from before the reset.                        read-return register before it stops answering BUSY.
==== ============================================================= ======== ================================================================= ===========================================================
