R17: partition with a sliced updater multiplier (not kept)
==========================================================

After the ECO of R15 the partition's worst path was the first stage of the
updater's 24 by 17 multiplier, ``u_wide.b[9]_reg`` to
``u_wide.high_product[32]_reg``: a 24 by 9 Booth product with its compressor
tree and carry chain, about 7 ns of cells and wire at the slow corner, with
0.27 ns of clock skew against it. This run tried the multiplier with b cut into
four slices (4, 4, 4 and 5 bits) in the first stage and the four shifted slice
products added in the second, which keeps the latency of two stages, so
neither the updater's schedule nor the model changes. A random comparison of
the new and old module against a * b (200,000 vectors, both instances) and the
partition's unit bench passed.

The partition outline is now fixed at 983.52 by 892.08 um, since the top is
built around it (R16), and the floorplan stops when the cells would need more
than 60% of the free core at the planned growth.

::

  planned density 58.1%
  partition outline 983.52 x 892.08 um for 303028 um2 of cells
  after repair: setup -0.301 ns (slow), hold 0.145 ns (slow) and 0.064 ns (fast)

  Metal2           49862         31061           62.29%             0 /  1 / 104
  Metal4          121874         35886           29.45%             0 /  1 / 349
  [ERROR GRT-0116] Global routing finished with congestion.

The slices cost 11,500 um2 of cells (4%), and the tree stage's estimate gained
only 16 ps on R15 (-0.317 ns). Global routing overflowed by 454, all of it
vertical in the band of the inner macro pair (y = 300 to 500 um), on the
nets of the multiplier's operand ``u_wide.a``, which now reaches four slice
multipliers, and of its gated clock. The updater's cells stand on both sides
of the pair, as in R10, so every extra operand wire crosses the wall.

=================================== ============== ==============
Figure                              R15            R17
=================================== ============== ==============
partition cells after synthesis     291,518 um2    303,028 um2
setup after the tree, estimate      -0.317 ns      -0.301 ns
global-route overflow               0              454
=================================== ============== ==============

The change was reverted, and the partition was built again from R15's RTL
with the fixed outline (R18). Setup stays open: the multiplier's first stage
needs either a datapath that stays on one side of the inner macro pair or a
third pipeline stage, which moves the updater's schedule.
