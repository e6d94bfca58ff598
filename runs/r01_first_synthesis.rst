R01: first synthesis and the lane count
=======================================

Both levels were synthesized at full size as soon as the RTL was complete,
with Yosys (``read_slang``, ``synth -flatten``, ``abc`` on the slow Liberty) and
the SRAMs and partitions as black boxes. Cells are counted without buffers and
ties.

================================ =========== =========== ==================
Level                            2 lanes     1 lane      Cell area (1 lane)
================================ =========== =========== ==================
stap_part                        32,226      26,893      430,340 um2
stap_top, solver aside           4,775                   136,542 um2
stap_top solver                  31,488                  497,522 um2
================================ =========== =========== ==================

The partition is planned at 18,000 cells with ``MAC_LANES`` between 1 and 2.
One lane is nearer, so ``MAC_LANES`` is 1: a snapshot every 48 cycles
(2.92 MS/s), latency 36 cycles against 62. Two lanes would add about 5,300 cells
to each partition.

The count also showed where the area goes. The covariance updater was more
than half of the partition, because it ran both covariance macros at once with
six multipliers each to finish UPDATE in 388 cycles, although the refresh
budget leaves room for about 1,500. It was rebuilt as one shared datapath (R02).
The solver is four times its planned share of the top. It is being reduced to
two multipliers, which the refresh budget allows.

Not checked here: timing, which only the flow's own synthesis and placement
judge (R03 and R04).
