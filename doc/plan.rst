mangawhai-stap design plan
==========================

mangawhai-stap cancels multipath for sixteen satellite channels of a
four-element L1/E1 antenna array. Each channel is a space-time beamformer with
twelve complex weights (four elements by three taps), steered to its satellite.
The weights are the minimum-variance distortionless solution computed once per
1 ms epoch from a covariance matrix built from despread snapshots, in which the
reflections stand above the noise. The block runs at 140 MHz. It is built with one MAC lane in
each partition (``MAC_LANES = 1``), so it takes one array snapshot every 48
cycles (2.92 MS/s) with a latency of 36 cycles. Two lanes would take one every
24 cycles (5.83 MS/s) for about 5,000 more cells in each partition. The choice
is recorded in the runs.

The block is hardened as one partition, ``stap_part``, placed four times
(``u_part0`` to ``u_part3``), and a top level, ``stap_top``. What is seen at the
ports and registers is specified in the interface specification, and this plan
covers how the block does it.

Partitioning
------------

============ ===================== ================================================
Level        Instances             Contents
============ ===================== ================================================
stap_part    u_part0 to u_part3    tap delay line, MAC lanes, weight banks, covariance
                                   updater, covariance read port, memory BIST of its
                                   four macros
stap_top     top                   sample port, spine, output bank, despread port,
                                   epoch sequencer, weight solver, register block,
                                   ring node, memory BIST sequencer
============ ===================== ================================================

Partition ``p`` serves global channels ``p``, ``p+4``, ``p+8`` and ``p+12`` as
its local channels 0 to 3, so the four covariance updaters share one burst
evenly. The sizing parameter ``MAC_LANES`` (1 or 2) lives in ``stap_pkg``, and
the top instantiates ``stap_part`` without a parameter override.

Number formats and arithmetic
-----------------------------

All arithmetic is on two's complement integers. ``shr(a, n)`` stands for
floor(a / 2^n), which is an arithmetic right shift for n >= 0 and an exact left
shift for n < 0. ``sat_b(a)`` clamps a to the b-bit signed range. ``bitlen(a)``
of a non-negative a is the position of its highest one plus one (0 for 0). A
complex value has an I (real) and a Q (imaginary) part of the same format, and
every operation below acts on both exactly unless it says otherwise. The
reference model (``model/stap_model.py``) implements these rules bit for bit,
and the bench compares the RTL with it.

Samples and taps
^^^^^^^^^^^^^^^^

Sample x\ :sub:`e`\ [n] of element e is 8-bit I and Q. The tap line holds
x[n], x[n-1] and x[n-2] for all four elements and is cleared to zero by a core
reset. The covariance index of element e and tap t is i = 3e + t.

Weights and outputs
^^^^^^^^^^^^^^^^^^^

A weight set of channel k holds twelve 16-bit complex weights w\ :sub:`i` and one
shared exponent G\ :sub:`k` (0 to 15). The real weight is w\ :sub:`i` *
2^(G-14). The beamformer forms, at full precision (30 bits),

  acc = sum over e, t of conj(w\ :sub:`3e+t`) * x\ :sub:`e`\ [n-t]

that is, acc.I = sum(w.I x.I + w.Q x.Q) and acc.Q = sum(w.I x.Q - w.Q x.I).
With the output shift S (OUT_SHIFT) and eff = S - G, each part of the output is

  y = sat_10(shr(acc + 2^(eff-1), eff)) for eff > 0, and sat_10(shr(acc, eff)) for eff <= 0.

So the output is rounded half up, then saturated to 10 bits. For example, with
S = 14 and G = 0 an output of 1.0 times the sample is produced by a weight of
2^14 = 16384 and equals the sample.

Covariance and block exponent
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The despread vector z of a channel holds twelve 16-bit complex values. The
stored covariance R of a channel holds the 78 entries R[i][j], i <= j, as 24-bit
complex values, with a block exponent E (0 to 31), so the true matrix is R *
2^E. Each stored entry occupies one 48-bit word, I in bits 23:0 and Q in bits
47:24. Diagonal entries have Q = 0.

An update with forgetting factor lambda = F / 65536 (F is FORGET), least
exponent C (COV_SHIFT) and old exponent E works as follows.

1. For each diagonal entry form the exact value
   V\ :sub:`i` = F * R[i][i] * 2^E + 2^16 * (z\ :sub:`i`.I\ :sup:`2` + z\ :sub:`i`.Q\ :sup:`2`)
   (at most 71 bits). On a first update R is taken as zero.
2. The new exponent is E' = min(31, max(C, bitlen(max V\ :sub:`i`) - 38)). This
   is the least exponent at which every new diagonal entry is below 2^22, so
   every entry keeps a bit of headroom and no entry saturates on its own. It
   can rise or fall by any amount in one update.
3. Each entry of both parts becomes
   R'[i][j] = sat_24(shr(F * R[i][j], 16 + E' - E) + shr(p\ :sub:`ij`, E'))
   with p\ :sub:`ij` = z\ :sub:`i` conj(z\ :sub:`j`) exactly (p.I = z_i.I z_j.I
   + z_i.Q z_j.Q, p.Q = z_i.Q z_j.I - z_i.I z_j.Q). On a first update the first
   term is zero.

A first update is the first one after a core reset, after memory BIST, or after
the channel's enable was off in an epoch's working set. A disabled channel is
not updated.

For example, with C = 0, E = 0, an empty matrix and I = Q = 16000 on every
element, V = 5.12e8 * 2^16, so bitlen is 45, E' = 7 and the diagonal becomes
4,000,000. If the same channel later falls to I = Q = 40 with lambda = 0.99, R
decays, and E falls one step each time R halves (about every 69 epochs at
lambda = 0.99), so the small term regains a bit of resolution at each step.

Solver
^^^^^^

The solver works on one channel at a time with these values, all complex
except where noted.

========== ============ ==========================================================
Quantity   Bits, frac   Notes
========== ============ ==========================================================
A          26, 22       normalized and loaded covariance, real diagonal
L          24, 22       Cholesky factor below the diagonal
d          26, 22       pivot (real)
r          32, 22       reciprocal square root of the pivot (unsigned)
s          16, 14       steering vector (STEER_VEC)
y          34, 22       forward solution
x          40, 22       back solution
alpha      48, 22       real part of s^H x
w          16, 14-G     weights, with exponent G
========== ============ ==========================================================

Every inner product below is summed exactly over full-precision products and
shifted once. Results that name a width are saturated to it.

1. Scale. dmax is the largest R[i][i]. If dmax <= 0 the solve fails.
   Otherwise n = 23 - bitlen(dmax), so that dmax * 2^n lies in [2^22, 2^23),
   and A[i][j] = sat_24(shr(R[i][j], -n)) for the upper entries. n lies
   between 0 and 22.
2. Load. A[i][i] += 64 * max(LOADING, 16). This adds LOADING / 65536 of
   full scale, and never less than 2^-12, which bounds the growth of y and x
   (below 2^10 and 2^16). The loaded diagonal needs 26 bits.
3. Factor. For column j = 0 to 11:
   d = shr(2^22 A[j][j] - sum over k < j of \|L[j][k]\|^2, 22) on the I part.
   If d <= 0 the solve fails. r = min(rsqrt(d), 2^32 - 1) as below. For each i > j,
   L[i][j] = sat_24(shr(shr(2^22 conj(A[j][i]) - sum over k < j of
   L[i][k] conj(L[j][k]), 22) * r, 22)). Only r, not L[j][j], is kept.
4. Forward solve. For j = 0 to 11,
   y[j] = sat_34(shr(shr(2^30 s[j] - sum over k < j of L[j][k] y[k], 22) * r[j], 22)).
   (2^30 s puts s, which has 14 fraction bits, at 44.)
5. Back solve. For j = 11 down to 0,
   x[j] = sat_40(shr(shr(2^22 y[j] - sum over i > j of conj(L[i][j]) x[i], 22) * r[j], 22)).
6. Alpha. alpha = shr(sum over i of (s[i].I x[i].I + s[i].Q x[i].Q), 14). The
   solve fails if alpha <= 256 * ALPHA_FLOOR (ALPHA_FLOOR has 14 fraction bits).
7. Normalize. Write alpha = m * 4^q with m in [2^22, 2^24) and an integer q
   (negative for alpha below 2^22), taking m = shr(alpha, 2q), so the low bits
   are dropped when alpha is above 2^24. Let u = rsqrt_m(m), the mantissa of the
   reciprocal square root below, and u2 = shr(u * u, 23), which is about
   2^45 / m. Each part of P = x * u2 is then the weight with 45 + 2q fraction
   bits. Let B be the largest bitlen, over all 24 parts, of P where P >= 0 and
   of -P-1 where P < 0, and G = max(0, B - 46 - 2q). If G > 15 the solve fails.
   Otherwise each part of the weight is w = shr(P, 31 + 2q + G), which always
   fits 16 bits, and G is the set's exponent. For example, the quiescent
   weights of s = 0.5 on eight entries are 1/4, so w = 4096 with G = 0.

A failed solve writes the quiescent weights s / (s^H s) instead, through steps
6 and 7 with x = 2^8 s (s at 22 fraction bits) and alpha = shr(s^H s, 6),
skipping the alpha floor. If that alpha is zero, or G > 15 there, the weights
and G are zero. The channel's bit in FAILED_CHANNELS is set and SOLVE_FAILS counts it;
a channel that solves without failure clears its bit.

Reciprocal square root
^^^^^^^^^^^^^^^^^^^^^^

rsqrt(v) of a positive integer v at 22 fraction bits returns 1/sqrt(v / 2^22)
at 22 fraction bits. Write v = m * 4^q with m in [2^22, 2^24) and an integer q,
with m = shr(v, 2q) as above.
The seed is read from a table by the four bits m[23:20] (values 4 to 15):

  seed(k) = floor(2^23 / sqrt((k + 0.5) / 4)), clamped to 2^23 - 1

and three Newton steps follow, each with

  t1 = shr(u * u, 23); t2 = shr(m * t1, 22); t3 = 3 * 2^23 - t2; u = shr(u * t3, 24).

u (24 bits, 23 fraction bits) is rsqrt_m(m), about 2^23 / sqrt(m / 2^22). The
result is rsqrt(v) = shr(u, q + 1). The twelve seeds are:

==== ======== ==== ======== ==== ======== ==== ========
k    seed     k    seed     k    seed     k    seed
==== ======== ==== ======== ==== ======== ==== ========
4    7908855  7    6126173  10   5177561  13   4566179
5    7153828  8    5754537  11   4947331  14   4405912
6    6580565  9    5443247  12   4745313  15   4261417
==== ======== ==== ======== ==== ======== ==== ========

Data path and frame schedule
----------------------------

A frame is ``FRAME_CYCLES = 48 / MAC_LANES`` cycles and starts when a partition
registers a broadcast snapshot. Every partition is driven by the snapshot and
never free-runs, so the four copies stay in lockstep. Each lane owns
``4 / MAC_LANES`` local channels and does one complex 8x16 multiply-accumulate
per cycle. The older taps are scheduled first so that latency is short. When
snapshot n arrives, the NEW phase (``NEW_CYCLES = 16 / MAC_LANES`` cycles) adds
the tap-0 terms of x[n] to the partial sum that the previous OLD phase formed
from x[n-1] and x[n-2], and the four outputs for n are complete. The OLD phase
then forms the partial sums for n+1 from x[n] (tap 1) and x[n-1] (tap 2).

Weight words
^^^^^^^^^^^^

The active weight bank is read at frame cycle a from address a, so a set fills
``FRAME_CYCLES`` words. A 64-bit word holds lane 0's weight in bits 31:0 and
lane 1's in bits 63:32 (at one lane the upper half is unused). A weight is
16-bit I in its low half and 16-bit Q in its high half. Local channel c runs on
lane l = c / (4 / MAC_LANES) as the lane's channel h = c mod (4 / MAC_LANES),
and its weight for element e and tap t sits at

============ =====================================================
Tap          Word address
============ =====================================================
t = 0        4h + e                       (NEW phase)
t = 1, 2     NEW_CYCLES + (t - 1) * NEW_CYCLES + 4h + e   (OLD phase)
============ =====================================================

At two lanes, for example, local channel 3 is lane 1, h = 1, and its weight for
element 2, tap 2 is in bits 63:32 of word 8 + 8 + 4 + 2 = 22.

Swap
^^^^

``wgt_swap`` marks the shadow bank, with the exponents and output shift that
were written with it, as the next active set. The partition makes it active at
the start of its next OLD phase. The output of snapshot n is therefore computed
from one set entirely: the NEW phase of n uses the set that was active for the
OLD phase after n-1. Each result carries ``res_set``, the bank that computed it.

Latency
^^^^^^^

Counted from the clock edge that accepts the snapshot at ``sample_*``, at two
lanes:

============================================= ===========
Stage                                         Cycle
============================================= ===========
west input register (accept)                  0
west channel pipeline register                1
spine broadcast register                      2
partition snapshot register                   3
tap line and operand register                 4
NEW phase products                            5 to 12
multiplier (2), accumulate, round, saturate   13 to 16
partition result register                     17
spine result register                         18
serializer beats 0 to 7                       19 to 26
east channel pipeline register                27
output bank, ``bf_valid``                     28
============================================= ===========

The requirement allows 24 + 14 = 38 cycles, so 10 cycles are left for stages
that timing closure may add. At one lane NEW takes 16 cycles and the total is
36 against 62. The figure is the same for all 16 channels and all four copies,
because each result leaves its partition in the same cycle and the serializer
holds every stream until the output bank loads the last beat.

Partition ports
---------------

Every partition input and output is registered inside the partition, and the
top registers them again on its side. All pins, scan ports included, sit on the
spine edge. Cycle counts below are at the partition's pins.

================== ===== ===== ================================================
Port               Dir   Width Meaning
================== ===== ===== ================================================
clk                in    1     core clock
rst_n              in    1     synchronized core reset from the spine register
scan_en            in    1     scan shift enable
test_mode          in    1     selects ``rst_n`` directly, past the port register
scan_in, scan_out  both  N     ``PART_SCAN_CHAINS`` chains, stitched in layout
snap_valid         in    1     a broadcast snapshot; starts a frame
snap_data          in    64    the snapshot, as ``sample_data``
res_valid          out   1     the four local results of one snapshot
res_data           out   80    local channel c in bits 20c+19 to 20c, as ``bf_data``
res_set            out   1     weight bank that computed these results
wgt_wr_en          in    1     write the shadow weight bank
wgt_wr_addr        in    6     word address
wgt_wr_data        in    64    data
wgt_wr_mask        in    64    bit mask (1 writes the bit)
wgt_exp_wr_en      in    1     write a shadow exponent
wgt_exp_chan       in    2     local channel
wgt_exp_data       in    4     exponent G
wgt_swap           in    1     one-cycle request to swap at the next OLD phase
cov_rd_en          in    1     read one covariance word
cov_rd_addr        in    9     bit 8 selects the macro, bits 7:0 the word
cov_rd_data        out   48    the word, four cycles after ``cov_rd_en``
upd_valid          in    1     a despread beat for this partition
upd_ready          out   1     the staging store accepts beats
upd_data           in    32    the beat, as ``dsnap_data``
upd_epoch          in    1     with ``upd_valid``: first beat of this partition's
                               share of a burst
upd_last           in    1     one-cycle strobe, not a beat: the burst was well
                               framed, apply it
upd_done           out   1     one-cycle pulse: the update has finished
cfg_chan_en        in    4     local channel enables of the epoch's working set
cfg_forget         in    16    FORGET of the working set
cfg_cov_shift      in    5     COV_SHIFT of the working set
cfg_out_shift      in    5     OUT_SHIFT, taken into the shadow set by ``wgt_swap``
mbist_run          in    1     run memory BIST on the four macros
mbist_done         out   1     BIST finished
mbist_fail         out   1     a macro failed, valid with ``mbist_done``
================== ===== ===== ================================================

Despread share. The top sends partition p the beats of its four channels in
burst order, local channel 0 first, so 48 beats, the first with ``upd_epoch``.
``upd_epoch`` restarts the staging counter and any earlier unfinished share is
dropped. A share whose ``upd_last`` never comes is simply overwritten by the
next. After ``upd_last`` the partition drops ``upd_ready`` within two cycles and
updates its enabled channels, then pulses ``upd_done``, also when no channel
is enabled. ``cfg_`` inputs are stable from the epoch mark until ``upd_done``.

Covariance read. A read issued while the updater is idle is answered on
``cov_rd_data`` from the third rising edge after the one at which the port
register sampled ``cov_rd_en``: macro, capture register, output register.
Reads may issue every cycle. Seen from the solver, with one spine register
each way, a read issued in cycle c returns in cycle c + 6.

Weight write. Writes go to the shadow bank, and exponent writes to the shadow
exponents. The solver never writes while a swap is pending.

Memories
--------

============== ================================== ======== =========================
Instance       Macro                              Level    Contents
============== ================================== ======== =========================
u_wbank0, 1    RM_IHPSG13_1P_64x64_c2_bm_bist     part     weight sets, ping-pong
u_cov0, 1      RM_IHPSG13_1P_256x48_c2_bm_bist    part     covariance, 24-bit I and Q
u_steer        RM_IHPSG13_1P_256x32_c2_bm_bist    top      steering vectors
u_work         RM_IHPSG13_1P_256x48_c2_bm_bist    top      solver workspace
============== ================================== ======== =========================

Covariance macro ``u_cov`` m holds local channels 2m (slot 0) and 2m+1 (slot 1).
Entry R[i][j], i <= j, of slot s is at word 78s + k with k = 12i - i(i-1)/2 +
(j - i), so words 0 to 155 hold covariance. Words 156 + 12s + i stage element i
of the slot's despread vector (I in bits 15:0, Q in bits 31:16, the upper bits
zero). The block exponent and first-update flag of each local channel are
registers.

``u_steer`` holds channel c's vector at words 12c to 12c + 11 and the staging
slot at words 192 to 203. A commit copies the slot into place while the solver
is idle. ``u_work`` is the solver's own.

The macros register their read data inside and give it 5.2 to 5.4 ns after the
clock at the slow corner, so each wrapper captures the output in a register
beside the pins with no logic in between. A read therefore takes two cycles to
reach logic. ``A_DLY`` is tied to 1 and ``A_BIST_CLK`` to ``clk``.

Epoch schedule and refresh budget
---------------------------------

The burst is staged while it arrives, so UPDATE starts right after beat 191.
One datapath in each partition updates its enabled channels one after the
other, each in 90 items of three macro cycles. Twelve diagonal items read z and
the diagonal entry to choose the new exponent, and 78 entry items read z and
the old entry and write the new one. A channel therefore takes 270 cycles and
four channels about 1,100. The four partitions work in parallel.

The solver then treats the enabled channels in turn. Its two multipliers take
two cycles for each pass, and a channel takes 1,723 cycles when all sixteen are
enabled. The steps below are per channel from that run.

============================= ============ ========================================
Step                          Cycles       Notes
============================= ============ ========================================
copy and find dmax            3            12 diagonal reads during the channel
                                           before (25 cycles for the first), then
                                           the 78 entries stream in with the factor
factor                        858          286 complex MACs, 66 scalings of L and
                                           12 of y, rsqrt overlapped
forward and back solve        688          132 complex MACs by two chunks and 12
                                           scalings of x
alpha, normalize, write       174          12 MACs by two chunks, one rsqrt, 12
                                           masked writes
============================= ============ ========================================

A solve that fails at the alpha floor and writes the quiescent set takes 1,754
cycles. For a burst offered without gaps the refresh takes 192 + 1,100 +
16 x 1,723 + the swap (at most one frame) = about 28,900 cycles, against the
limit of 35,000 (250 us). The bench measures it in the workload run
(``refresh_cycles``).

The bench's schedule run holds the solver to the figure of 1,723 cycles a
channel. It sends one burst of sixteen enabled channels with the solver off and
the same burst again with it on. The second keeps ``dsnap_ready`` low for
longer by the solve of sixteen channels, which must come to 16 x 1,723 cycles
plus fewer than 16 for the start and the finish of SOLVE (5 at present).

Clocks, resets and modes
------------------------

========== ========== ======================== ===========
Clock      Port       func and bist            shift
========== ========== ======================== ===========
clk        clk        7.142 ns (140 MHz)       50 ns
ring_clk   ring_clk   40 ns, asynchronous      50 ns
========== ========== ======================== ===========

Setup uncertainty is 0.2 ns and hold uncertainty 50 ps in every mode, with 5%
derates early and late. Mode ``shift`` holds ``scan_en`` and ``test_mode`` at 1
and the tester drives both clock pins. Mode ``bist`` holds ``mbist_run`` at 1
and runs the BIST engines at speed on ``clk``.

``rst_n`` clears the core logic at once and is released through a two-stage
synchronizer in ``clk``. The partitions get the synchronized core reset from a
spine register, and register it again at their port. In test mode a bypass
after the synchronizer, after the spine register and after the partition's port
register selects the reset pin, so a scan load cannot reset the chains.

The steering store is the one core unit that a core reset must not cut short,
because the steering memory keeps its contents through the reset. Its copy
engine has no asynchronous reset. It sees the reset two or three cycles late
through a synchronizer, drops a commit that has not started, lets a running
copy (36 cycles) finish, and clears itself once the reset has lasted 40 cycles,
which also sets it at power-up. So no reset edge moves the steering macro's
address or enables inside a copy write.

The ring and the core exchange commands and answers through two Gray-pointer
FIFOs. Everything on the link (the ring node, both FIFOs and the register
block's command sequence) sees a reset of either domain only through
two-stage synchronizers in its own clock, so no reset edge lands inside a cycle
that the other domain samples. When its domain sees a reset, each side stops at
once (no push, no pop, the node answers BUSY). It clears its FIFO pointers only
after it has seen, through one more synchronizer, that the far side has stopped
as well, so a running side never samples a pointer that jumps and no pointer
can run ahead of the far side's reset. On release each side leaves its clear,
then runs from the next edge. The worst case of this sequence is about 190 ns
from the fall of a reset (four ``ring_clk`` edges to stop the ring side, three
``clk`` edges to see it in the core, and one more edge to clear), and the
steering store needs 43 ``clk`` cycles (307 ns) to settle, so both resets must
stay low for at least 320 ns (eight ``ring_clk`` periods).
Memory BIST holds the core in reset through the same path, so the ring sees it
as a core reset.

Scan, BIST and clock gating
---------------------------

Full scan uses chains of at most 250 flops, planned at 225, stitched by
location after global placement. The partition's chains use its own scan ports
on the spine edge, and the top brings them out on top-level ports beside its
own chains. The ring domain has chains of its own. No chain ends on a
synchronizer's first stage.

Clock gates (``sg13g2_slgcp_1`` behind ``stap_clock_gate``, test enable on
``scan_en``) cut the clock of the tap line, the updater, the solver and the
register block while they are idle.

Memory BIST runs March C- through the macros' BIST ports at speed. Each macro
has its own engine, so all 18 finish together in about 10 x 256 cycles. The top
sequencer starts the four partitions and its own two engines and combines done
and fail.

Floorplan
---------

Partition
^^^^^^^^^

The partition's outline was first sized from its synthesized cell area so
that the standard cells fill 56% of the core less the macros once scan, the
clock tree, repair and hold cells have added about 20%, in the proportions of
the planned 980 by 888 um (994.08 by 899.64 um in run R03, then fixed at
983.52 by 892.08 um). The die built round that outline was 1.50:1 (run R16),
because the spine had to grow, so the partition is now nearly square at the
same area: 917.28 by 956.34 um (877,229 um2 against 877,379). A partition
66 um narrower and 64 um taller makes the two columns shorter across and
taller, and puts the die near 1.3:1 without changing its area. A netlist that
would need more than 60% by the same rule stops the floorplan. Utilization
here means standard-cell area (decap and fill excluded) over the core area
less the macros, measured on the placed database by
``scripts/check_floorplan.tcl``. Sign-off's ``utilisation_pct`` counts the
macros too and is a different figure.

=================================== ============================================
Quantity                            Value
=================================== ============================================
cells after synthesis               18,751 logic cells, 300,356 um2 with scan
                                    flops (run R03)
macros                              242,678 um2 (two 64x64, two 256x48)
core                                (300,356 x 1.2 / 0.56) + 242,678 = 886,000 um2
outline                             917.28 x 956.34 um, core 915.36 x 948.78 um
                                    (868,474 um2)
planned density                     58.9% of the core less the macros, with the
                                    20% allowance (run R56)
weight banks                        784 um long, so the port column west of them
                                    is 111 um of core, 105 um of rows beside
                                    the keep-out
lane band                           317 um (250 / 450 of the height between
                                    the macros)
updater band                        254 um (200 / 450)
=================================== ============================================

In R0 the spine edge is west, the channel edge south and the outer edge north.
Weight bank 0 (784 by 64 um, R0) stands along the north edge and covariance
macro 1 (596 by 119 um, MX) along the south edge. Weight bank 1 (MX) and
covariance macro 0 (R0) stand back to back in the middle, two keep-outs apart
with no rows between them. The lane band lies between the two weight banks and
the updater band between the two covariance macros, so each lane reads its
weight word across a short distance and every pin edge faces the logic of its
band. The lane band keeps the 317 um that it had in the first outline, where
the lanes filled its fence to 71% with their padding, and the updater band
takes the 64 um that the square outline adds. At the planned ratio of 250 to
150 the lane band would have grown to 357 um, and the second global placement
found the cells outside its fence at 103% of their area (run R56). A macro leaves
the global router no track over it, so cells between the inner pair could
reach neither band. The port registers, tap line, result register, covariance
read port and BIST engines fill the west side next to the pins.

All four macros stand 20 um back from the east edge. That column holds no rows
and carries the few nets and clock branches that join the two bands, which
would otherwise have to go round the west end of the inner pair (run R05).
Every partition pin, scan ports included, is on the spine edge.

Global placement runs twice. The placer sees only the distance across the
inner macro pair, not the routing round its west end, and put updater cells
into the lane band. After the first pass every other cell that it placed in
the lane band, east of the passage beside weight bank 1, is fenced there, so
the second pass keeps the updater south of the pair or in the passage (run
R24). The lanes' own cells join the fence wherever the first pass put them.
In the square outline the passage is 105 um wide, and lane cells left south
of weight bank 1 sent their nets across the bank: the first route of the
square partition overflowed by 475 over the inner pair, and with the lanes
fenced it had none (run R56). The fence is removed before the design is
saved.

The partition routes signals on Metal1 to Metal5. Its grid is the Metal1 rails
joined straight to TopMetal1 straps, which carry its supply pins. Metal5 runs
horizontally like Metal1, so its straps are placed only over the SRAMs, where
they cross the macros' vertical Metal4 supply pins (``VDD!``, ``VDDARRAY!``,
``VSS!``).

Top
^^^

The die holds two columns of partitions either side of a vertical spine, a
29.82 um channel between the two partitions of each column, and a 60 um strip
along the east edge for the output bank. The channels and the strip hold only
the top's pipeline registers, repeaters and port registers.

The strip was planned at 30 um, but its vertical tracks must carry the beat
bus, whose 40 bits each reach registers along the whole die height, besides
the bank's clock gates and load decode. At 30 um the router spilled onto the
east partitions (run R11), so the strip is twice as wide. The output bank is
fenced into it, and no other logic may enter. The streams leave in order, 0 to
7 north of the east channel and 8 to 15 south of it, so that each register
stands beside its pin.

========== ============ ============
Instance   Place        Orientation
========== ============ ============
u_part0    north-west   MY
u_part1    south-west   R180
u_part2    north-east   R0
u_part3    south-east   MX
========== ============ ============

Each copy turns its spine edge to the spine and its channel edge to the channel
of its column. The spine is as wide as the top's cells need at 48% (see
below), and never narrower than the planned 310 um. From north to south it holds the workspace
macro and the solver, the broadcast and result registers and the serializer at
the die centre between the two channel mouths, the despread demultiplexer and
epoch sequencer, the register block, the ring node and the reset
synchronizers, and the steering macro at the south end with the ring, clock
and test pins on either side of it.

The two top macros lie across the ends of the spine, centred, with their pins
facing its interior: ``u_work`` in R0 along the north edge and ``u_steer`` in
MX along the south edge. Every partition pin lies between 218 and 660 um from
the die's north or south edge, so no partition port stands behind a top macro.
The workspace is 596 um long, which leaves 21 um to each partition in the
638 um spine, and the steering memory 417 um long, which leaves 111 um on
either side for the ring, clock and test pins. Their capture registers sit
along the pin edge, and one register stage carries the read data on to the
solver.

Both macros first stood upright against a side of the spine (``u_work`` in
R90, ``u_steer`` in R270). Each then hid about 600 um of a partition's spine
edge, and the result, despread and weight buses of that partition had to reach
their pins through the gap between macro and partition, which overflowed at 20
um and at 40 um (runs R19 and R20). Upright on the spine's centre line instead,
they took the spine's vertical tracks (run R21).

The top's size follows the solver. With the four-multiplier solver the spine
grew to 873 um (run R04). With the two-multiplier solver the top holds about
514,000 um2 of cells. At the planned 56% the spine would be 580 um, but its
centre, where every partition's ports meet the result, broadcast and despread
registers, then ran out of vertical tracks (run R14). The spine is therefore
sized for 48% of the synthesized cells with the 20% allowance. Beside the
first partition outline it was 687 um wide and the die 2,724.48 by 1,821.96 um,
1.50:1 (runs R16 and R51b). Beside the square partition the spine's height
grows to 1,942.5 um, so the same area needs only 637.92 um of width, and the
die is 2,542.56 by 1,950.06 um, 1.304:1, with 4,958,145 um2 against R51b's
4,963,890 um2 (run R56). The planned outline was 2,310 by 1,816 um.

Area of the top
^^^^^^^^^^^^^^^

The routed top of run R51b holds 717,546 um2 of standard cells (decap and
fill excluded). Each cell below is counted once, under the top instance that
holds it. A register named after a top wire goes with the instance that
drives the wire, a clock buffer with its sinks, and any other cell that the
flow added with the function of its loads or drivers. The placed column is
R51b's placement (600,608 um2). The 514,000 um2 quoted earlier for the placed
top was the synthesized netlist with its scan flops, 518,182 um2.

====================================== ======= =========== =========== ======
Function                                 Cells  Placed um2  Routed um2      %
====================================== ======= =========== =========== ======
solver                                  33,296     408,458     448,855   62.6
spine                                    2,596      45,663      58,696    8.2
output bank and serializer               2,700      40,624      54,766    7.6
ring node and FIFOs                      1,625      31,219      33,341    4.6
register block                           1,552      27,958      32,149    4.5
despread port and epoch sequencer          929      20,359      24,297    3.4
clock trunk and partition feeds            806           0      16,916    2.4
sample port                                505      10,046      12,652    1.8
antenna diodes                           1,948           0      10,603    1.5
memory BIST                                506       8,139       8,412    1.2
steering store                             544       6,124       8,181    1.1
spare groups                               389           0       5,559    0.8
test control                               144         867       1,851    0.3
reset control                               51       1,150       1,268    0.2
-------------------------------------- ------- ----------- ----------- ------
total                                   47,591     600,608     717,546  100.0
====================================== ======= =========== =========== ======

By stage, counting each cell at its area in the first database that holds it
and a later change of master as resizing:

============================== ======= ========= ======= ====== ======= ======== =========
Stage                            Added       um2 Removed    um2 Resized      um2 Total um2
============================== ======= ========= ======= ====== ======= ======== =========
synthesis (synth.v)             30,296   451,659       0      0       0       +0   451,659
floorplan (scan_replace, ties)   3,706    26,897       2     15   4,583  +66,523   545,064
power grid                           0         0       0      0       0       +0   545,064
global placement                 6,279    54,535      32    232     184     +396   599,763
placement repair                    67       809       0      0       8      +36   600,608
tree stage                       4,460    86,999       0      0      29     +132   687,739
global route and ECO             2,334    18,652       0      0     776   +3,877   710,269
detailed route                      94       512       0      0       1       +5   710,786
routed ECO, first pass             385     6,447       0      0      53     +218   717,450
routed ECO, second pass              4        87       0      0       2       +9   717,546
final (fill)                         0         0       0      0       0       +0   717,546
============================== ======= ========= ======= ====== ======= ======== =========

The scan flops (66,523 um2 of conversion), the timing-driven buffering of
global placement (54,535 um2, without which placement setup falls from
+0.074 to -0.578 ns) and the clock tree (46,452 um2 from the builder and
11,119 um2 of leaf balance) are needed. Three items were not:

* Tie cells. The floorplan gives every constant pin a tie cell of its own,
  3,674 cells and 26,664 um2, 3,246 of them on the reset pins of scan flops
  without a reset. Placement now lets the ties of one 20 um square share one
  cell for up to eight pins. On R56's placement this removed 2,214 ties,
  16,045 um2.
* The tree builder's root buffer. With ``sg13g2_buf_8`` in place of
  ``sg13g2_buf_16`` the builder made the same 1,564 cells on R51b's
  placement with 10,776 um2 less, at the same insertion delay, skew and
  clock-pin slew.
* The 30% margins of ``repair_design`` in the global-route ECO cost only
  72 buffers and 1,633 um2 (10% would take 171 um2 and leave no limit miss on
  that view). They stay, because the extracted route read up to a third more
  load than the global-route estimate (run R35).

Hold delay cells take 28,414 um2 (1,740 cells): 164 at SRAM inputs, 652 at
register data pins, 472 at scan inputs and 300 at the ``bf_data`` port
registers, which the routed ECO added after its useful skew had moved the
port registers' mean clock arrival. The tree stage repairs hold to a margin of
0.08 ns, where 0.03 ns would save about 2,500 um2 on placement wires. The
margin stays, since the global-route and routed ECOs take hold back to
+0.043 ns. These figures are from scratch OpenROAD runs on R51b's databases, each
at one stage, and are estimates for the rest of the flow.

Channels
^^^^^^^^

Metal3 and Metal5 give 142 horizontal tracks across a 29.82 um channel, which
is 71 tracks of 0.42 um, so that the specification's 30 um is kept and both
partitions of a column stay on the track grid. The
west channel carries the 66 sample wires and, for the mouth registers, clock,
reset, ``scan_en``, ``test_mode`` and one scan chain, about 72 wires (51%). The
east channel carries the 43-wire result bus (40 data, two stream valids and the
first beat), the 36 despread wires, and clock, reset, test and the chains of
the strip and the east channel, about 89 wires (64%). Scan chains are
stitched by region (strip and east channel, west channel, spine), and with
the flops shared out by count the east region gets three chains of 155 to 156
flops (run R16).

The channels get six rows each. Their partitions have no pins on the channel
edges, so the rows keep one row height (3.78 um) clear of the south partition
and 3.36 um clear of the north one instead of the 4 um macro keep-out, which
left four rows.

The 65 sample mouth registers stand in bit order along the west channel, in
its two outer rows. Bit k (the valid bit is bit 64) goes in the southern row if
k is even and the northern one if it is odd, from 120 um to 20 um short of
the spine at an even pitch (24.3 um along the 917 um channel), so the last
stands 897 um from the channel's west end. The first 120 um are left to the
port buffers and hold cells. The output bank's input register (43
bits) stands the same way in the east channel, 20 um apart, from 300 um short
of the strip westward, and the despread port's mouth keeps the channel's east
end. Left to the placer, the mouth registers crowded the west channel's first
300 um (run R20), and the bank's input register went to the spine's south-east
corner, from where its beat bus had to cross a partition to reach the strip
(run R22).

Partition port budget
^^^^^^^^^^^^^^^^^^^^^

Every partition port is registered inside the partition and again on the top's
side, so a boundary path runs from a register through the partition's own
buffering, the channel wire and the top's buffering into a register. The wire
is allowed 0.7 ns, about 1 mm of buffered Metal4 and Metal5 at the slow
corner. The farthest pin is 1.08 mm from the spine registers at the die
centre (757 um along the spine edge and 320 um across), which needs about
0.75 ns and is covered by the margin below. Each side then gets half
of what is left, (7.142 - 0.7) / 2 = 3.22 ns, with the setup uncertainty
counted in each side's own check. The partition's SDC therefore sets input and
output delays of 7.142 - 3.22 = 3.92 ns against the mean clock arrival, and
0 ns for hold. In shift mode the same rule gives 25.35 ns. A port register needs
about 0.8 ns (clock to output and a pin buffer, or pin to register setup), so
each side keeps more than 2 ns of margin.

Power
-----

Power enters on TopMetal2 at five taps per rail on the north edge and five on
the south edge, on the outermost TopMetal2 pair of each edge, at a tenth,
three tenths and so on of the die's width (254.3, 762.8, 1,271.3, 1,779.8 and
2,288.3 um on the 2,543 um die). The top's TopMetal2 straps run across the whole die and
join every partition's TopMetal1 straps. The requirement is 2% of static drop at
1.25 times the sustained workload's power. Sign-off measures at 1.0 times, so
the allowance is 1.6%, shared as 0.8% in the partition and 0.8% at the top,
because the two levels' drops add.

Clock tree
----------

``clk`` enters at the south end of the spine. A trunk runs up the spine with
branches to the four partition clock pins, the two channels, the west mouth
and the strip. Each partition builds its own tree, and the top balances to the
insertion delay in the partition's timing views. Liberty's fanout limit of 8
binds the tree on this kit.

Decap and spares
----------------

Decap of at least 3% of each level's standard-cell area is placed before
detailed routing. Spare groups (NAND2, NOR2, two inverters, MUX2 and a scan
flop, inputs tied) are placed by region so that every instance lies within
200 um of one: in the partition on a grid of about 250 um moved off the
macros, at the top in columns in the spine (one for every 320 um of its width,
two for the 638 um spine, so that no point lies more than 160 um across from a
column, and 165 um apart along it, and none in the 21 um gaps beside the
workspace, which hold no rows), a line in each channel and one in the
strip, at most 250 um apart along each. A group that falls on a macro or its keep-out moves to the
nearest row.
