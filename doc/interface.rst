Interface of stap_top
=====================

This is everything that can be seen at the ports and registers of ``stap_top``.
A bench can be written from it alone. All signals are active high unless the
name ends in ``_n``. Every stream port uses valid/ready: a transfer happens on a
rising ``clk`` edge where both are high, and the sender must hold valid and data
until then. No ready output is high while the logic behind it is in reset or
while ``mbist_run`` is high.

Ports
-----

Sample input (``clk``, west edge)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

============== ===== ===== =====================================================
Port           Dir   Width Meaning
============== ===== ===== =====================================================
sample_valid   in    1     a snapshot is offered
sample_ready   out   1     the block accepts a snapshot this cycle
sample_data    in    64    element e in bits 16e+15 to 16e: I in the low byte,
                           Q in the high byte, 8-bit two's complement
============== ===== ===== =====================================================

The port accepts at most one snapshot per frame of ``FRAME_CYCLES`` cycles (24
at two MAC lanes, 48 at one). After an accepted snapshot ``sample_ready`` is low
for ``FRAME_CYCLES - 1`` cycles and then high until the next transfer, so a
source that keeps ``sample_valid`` high gets one snapshot every
``FRAME_CYCLES`` cycles. Gaps of any length are allowed.

Despread snapshots (``clk``, east edge)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

============== ===== ===== =====================================================
Port           Dir   Width Meaning
============== ===== ===== =====================================================
dsnap_valid    in    1     a beat is offered
dsnap_ready    out   1     the block accepts a beat this cycle
dsnap_data     in    32    I in bits 15:0, Q in bits 31:16, 16-bit two's complement
dsnap_epoch    in    1     this beat is the first of a burst (the 1 ms epoch mark)
dsnap_last     in    1     this beat is the last of the burst
============== ===== ===== =====================================================

A burst is 192 beats in the order channel 0 to 15, element 0 to 3, tap 0 to 2,
so beat ``12c + 3e + t`` carries z\ :sub:`c`\ [3e + t]. ``dsnap_epoch`` is set on
beat 0 and ``dsnap_last`` on beat 191. The epoch mark is the transfer of the
beat with ``dsnap_epoch`` set. The rules for bursts that break this framing are
under `Epoch sequence`_.

Beamformed outputs (``clk``, east edge)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

============== ===== ===== =====================================================
Port           Dir   Width Meaning
============== ===== ===== =====================================================
bf_valid       out   16    bit k: stream k carries a new output this cycle
bf_data        out   320   stream k in bits 20k+19 to 20k: I in the low 10 bits,
                           Q in the high 10 bits, two's complement
============== ===== ===== =====================================================

There is no ready. Every enabled stream with valid weights pulses its
``bf_valid`` bit in the same cycle, once per accepted snapshot, exactly
``LATENCY`` cycles after the edge that accepted the snapshot (28 at two lanes,
36 at one). Stream data is defined only in its valid cycle.

Register ring (``ring_clk``, south edge)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

============== ===== ===== =====================================================
Port           Dir   Width Meaning
============== ===== ===== =====================================================
ring_in_data   in    8     byte from the previous node
ring_in_frame  in    1     the byte belongs to a packet
ring_out_data  out   8     byte to the next node
ring_out_frame out   1     the byte belongs to a packet
============== ===== ===== =====================================================

Clocks, resets and test (south edge)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

============== ===== ===== =====================================================
Port           Dir   Width Meaning
============== ===== ===== =====================================================
clk            in    1     core clock, 140 MHz
rst_n          in    1     core reset, asserted low, asynchronous
ring_clk       in    1     ring clock, 25 MHz, asynchronous to ``clk``
ring_rst_n     in    1     ring reset, asserted low, asynchronous
scan_en        in    1     scan shift enable
test_mode      in    1     test mode: reset bypasses active
scan_in        in    N     scan chain inputs (``SCAN_CHAINS`` in ``stap_pkg``)
scan_out       out   N     scan chain outputs
mbist_run      in    1     memory BIST: hold high for the whole test
mbist_done     out   1     memory BIST has finished on all 18 macros
mbist_fail     out   1     some macro failed, valid while ``mbist_done`` is high
============== ===== ===== =====================================================

``scan_en``, ``test_mode`` and ``mbist_run`` are static in functional use
(all low). ``test_mode`` and ``scan_en`` are only for the tester.

Register ring protocol
----------------------

The ring is a daisy chain of nodes clocked by ``ring_clk``. Every byte, framed
or not, is forwarded from ``ring_in_*`` to ``ring_out_*`` through one register,
so the node adds one cycle of delay. A packet is nine consecutive bytes with
``ring_in_frame`` high:

===== ==================================================================
Byte  Content
===== ==================================================================
0     node address (this node: ``0x2A``)
1     command: ``0x01`` write, ``0x02`` read; any other value is an error
2     register address, bits 15:8
3     register address, bits 7:0
4-7   data, most significant byte first
8     status: the master sends ``0x00``
===== ==================================================================

The node counts bytes while ``ring_in_frame`` is high and starts a new packet
after byte 8, so packets may follow each other without a gap. It decides at
byte 4 whether a read returns data, and at byte 8 whether it queues a fetch
(rules 2 and 3 below apply to byte 8). An answer arriving from the core is held
from byte 4 to byte 8 of a packet addressed to the node, so the data and status
bytes of one packet always agree. A low ``ring_in_frame`` in the middle of a
packet abandons it: the node forwards the rest unchanged and acts on nothing. A
read that hit has then already sent the data bytes that passed, and the
read-return register keeps its answer. Packets for other addresses pass
unchanged. For a packet addressed to this node the node replaces the status
byte, and for a read that returns data also bytes 4 to 7:

====== =====================================================================
Status Meaning
====== =====================================================================
0x01   ACK: a write was accepted, or a read returns its data in bytes 4 to 7
0x02   BUSY: nothing was done for this packet (write) or data is not ready
       yet (read); the master repeats the packet
0x03   ERROR: unknown command; nothing was done
====== =====================================================================

Writes. A write is acknowledged when the command FIFO to the core has room and
the core is out of reset. It is then queued and takes effect in the core in
order. A write answered BUSY has no effect.

Reads. The node keeps one read-return register (address and data) and allows at
most one fetch in flight. A read of address A is answered:

1. ACK with the data, if the read-return register holds A. The register is
   emptied, so the next read of A launches a new fetch.
2. BUSY, and a fetch of A is queued, if the register does not hold A, no fetch
   is in flight, the command FIFO has room and the core is out of reset. When
   the core's answer arrives it fills the read-return register, replacing
   whatever it held.
3. BUSY with nothing queued, otherwise.

An accepted write to address A empties the read-return register if it holds A,
and marks a fetch of A that is in flight as stale. A stale fetch's answer is
discarded, so a later read of A fetches again and sees the write. Because reads
and writes share one FIFO, a fetch returns a value that includes every write
accepted before it. A ring master that polls a status register gets a fresh
value on every second read at the least (fetch, then collect). Because one
register serves every address, a master must repeat a read answered BUSY until
it is acknowledged before it reads another address of this node. Two reads of
different addresses that alternate would otherwise evict each other's answer
for ever.

Resets and the ring. While ``ring_rst_n`` is low the node drives
``ring_out_frame`` low and ``ring_out_data`` to zero. It takes part from the
third or fourth rising ``ring_clk`` edge after ``ring_rst_n`` rises (two
synchronizer stages), so a master must not start a packet before the fourth
edge. The ring domain sees a reset of either domain, or the start of memory
BIST, from the third or fourth ``ring_clk`` edge after it, and the release from
the fifth or sixth edge after it. In between the node answers every packet
addressed to it with BUSY, and it empties its read-return register and forgets
any fetch in flight, so a read after a core reset always fetches again. A write
acknowledged before the ring domain has seen a core reset may be lost with the
FIFO. A write whose byte 8 arrives within three ``ring_clk`` edges after
``ring_rst_n`` falls may still be queued and applied whole, although its status
byte is not sent. A core reset or BIST start that the ring domain sees between
byte 4 and byte 8 of a read gives BUSY, and bytes 4 to 7 are then undefined.

Register map
------------

Registers are 32 bits wide and addressed by word. Settings take effect at the
next epoch mark (see `Epoch sequence`_). They keep only their defined fields,
so they read back the value written in those fields and zero elsewhere.
Unlisted addresses read as zero and ignore writes. Reset values apply after a
core reset.

====== ================ ==== ========== ==========================================
Addr   Name             Acc  Reset      Contents
====== ================ ==== ========== ==========================================
0x0000 ID               RO   0x53544150 block identifier
0x0001 CTRL             RW   0x00000000 bit 0 solver enable
0x0002 CHAN_EN          RW   0x00000000 bits 15:0 channel enables
0x0003 FORGET           RW   0x0000F5C3 bits 15:0 forgetting factor, lambda = value / 65536
0x0004 LOADING          RW   0x00000100 bits 15:0 diagonal loading (see plan, Solver)
0x0005 COV_SHIFT        RW   0x00000000 bits 4:0 least block exponent of the covariance
0x0006 OUT_SHIFT        RW   0x0000000E bits 4:0 output shift
0x0007 ALPHA_FLOOR      RW   0x00000010 bits 15:0 least accepted alpha, in units of 2^-14
0x0008 STEER_COMMIT     RW   0x00000000 write: bits 3:0 channel whose vector is replaced by
                                        the staging slot; read: bit 31 a commit is pending
                                        or being copied, bits 3:0 its channel, or with none
                                        pending the channel of the last commit
0x0009 STATUS           RO   0x00000000 bit 0 UPDATE or SOLVE in progress, bit 1 a burst
                                        is being received, bit 2 weights were swapped at
                                        least once since reset
0x000A SOLVE_FAILS      RC   0x00000000 bits 15:0 failed solves, saturating
0x000B OVERRUNS         RC   0x00000000 bits 15:0 epoch marks offered during UPDATE or
                                        SOLVE, saturating
0x000C FRAMING_ERRORS   RC   0x00000000 bits 15:0 discarded bursts, saturating
0x000D EPOCHS           RO   0x00000000 bits 15:0 swaps since reset, each counted when the
                                        first result computed with the new set is formed,
                                        before its ``bf_valid``; wrapping
0x000E FAILED_CHANNELS  RO   0x00000000 bit k: the last solve of channel k failed
0x000F WEIGHT_EXP       RO   0x00000000 bits 4k+3 to 4k: the shared weight exponent last
                                        solved for channel k, k = 0 to 7, set when the
                                        solver writes it (0x0010 holds 8 to 15)
0x0010 WEIGHT_EXP_HI    RO   0x00000000 channels 8 to 15, as above
0x0100 STEER_STAGE0-11  RW   undefined  0x0100 + i: staging word i, I in bits 15:0,
 -010B                                  Q in bits 31:16
0x0200 STEER_VEC        RO   undefined  0x0200 + 12c + i: word i of channel c's vector
 -02BF
====== ================ ==== ========== ==========================================

RC registers are cleared by any write (the data is ignored) and read back their
count otherwise. An event in the same cycle as the clearing write is kept, so
the register then reads 1. Steering words are 16-bit two's complement with 14 fraction
bits. The steering memory keeps its contents through a core reset. It is
undefined after power-up and all zero after memory BIST.

Every access to ``0x0100`` to ``0x02BF`` waits at the head of the command FIFO
while UPDATE or SOLVE runs (the solver owns the steering memory's single port),
and the ring is answered BUSY once the FIFO fills.

Epoch sequence
--------------

One epoch runs through four states, shown in STATUS:

1. RECEIVE. The despread port accepts a burst, one beat per cycle at most,
   with ``dsnap_ready`` high. Each beat is staged in its partition.
2. UPDATE. After a well framed burst (``dsnap_last`` on beat 191) each partition
   updates the covariance of its enabled channels. ``dsnap_ready`` is low.
3. SOLVE. If the solver is enabled, the solver computes new weights for every
   enabled channel in turn, 0 to 15. ``dsnap_ready`` is low. SOLVE waits in
   UPDATE, which STATUS and OVERRUNS count, until the previous swap has taken
   effect and a running steering copy has ended.
4. SWAP. All weight banks swap at the start of the next OLD phase, which is
   the same frame in every partition. Channel enables and the output shift
   take effect here. The output of snapshot n uses the new set if snapshot n-1
   was accepted no earlier than ``NEW_CYCLES - 2`` cycles (14 at one lane, 6 at
   two) before the ``clk`` edge after which ``dsnap_ready`` is high again at the
   end of SOLVE, and the old set otherwise, because the banks turn at the OLD
   phase that follows snapshot n-1.
   The first snapshot after a reset therefore never uses a set swapped in after
   the reset, and the second can.
   With no snapshots arriving the swap waits. The despread port accepts the
   next burst as soon as SOLVE has ended, and the next SOLVE waits until the
   swap has taken effect. Note that after a pause in the samples the first
   output (snapshot n) still uses the old set, because its partial sum was
   formed before the pause.

With the solver disabled the epoch ends after UPDATE: no weights are written and
no swap happens, so enables and output shift keep their old values.

At the epoch mark the settings (CTRL, CHAN_EN, FORGET, LOADING, COV_SHIFT,
OUT_SHIFT, ALPHA_FLOOR) are copied into the working set used for this epoch. A
write that the core applies before the cycle of the epoch mark is in this
epoch; a later one is in the next.

``bf_valid[k]`` rises only from a SWAP whose weights were solved for channel k
in an epoch whose working set had channel k enabled. A SWAP whose working set
has channel k disabled stops ``bf_valid[k]``. A core reset clears this state for
every channel, as does memory BIST.

Collisions
^^^^^^^^^^

======================================= ===========================================
Case                                    Outcome
======================================= ===========================================
Epoch beat offered in UPDATE or SOLVE   OVERRUNS counts it once (per burst waiting).
                                        ``dsnap_ready`` stays low; the burst is
                                        accepted from its first beat once SOLVE
                                        has ended.
``dsnap_last`` before beat 191          Framing error: counted, the staged beats are
                                        dropped, the covariance is untouched and the
                                        epoch is not solved. The port waits for the
                                        next beat with ``dsnap_epoch``.
Beat 191 without ``dsnap_last``         Framing error as above. Later beats are
                                        discarded until one with ``dsnap_epoch``.
Beat with ``dsnap_epoch`` in mid-burst  Framing error for the burst in progress; the
                                        new beat starts a new burst.
Beats before the first ``dsnap_epoch``  Discarded (accepted with ready high), also
after a core reset and after a well     after a framing error. They are not counted.
framed burst
Steering commit during UPDATE or SOLVE  Pending (STEER_COMMIT bit 31) until the end
                                        of SOLVE, or of UPDATE with the solver off;
                                        the solve uses the old vector whole. Other
                                        steering accesses wait behind a pending or
                                        running commit.
Commit while another commit is pending  The later write replaces the pending
                                        channel; one commit is done.
Core reset or BIST start during a       A copy that has started runs to its end
steering commit                         (36 ``clk`` cycles). A commit still pending
                                        when the reset reaches the steering store
                                        (two or three ``clk`` edges after ``rst_n``
                                        falls) is lost. The vector is old or new
                                        as a whole.
Ring access to steering memory while    Waits in the FIFO; the ring sees BUSY when
UPDATE or SOLVE runs                    the FIFO is full.
Settings write during an epoch          Applies at the next epoch mark.
Sample offered while SWAP happens       No effect on acceptance. The output of one
                                        snapshot never mixes two weight sets.
======================================= ===========================================

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous. ``rst_n`` clears the core logic at
once and is released through a two-stage synchronizer in ``clk``. The ring node,
both FIFOs and the register block's command sequence see a reset of either
domain only through two-stage synchronizers in their own clock. When its domain
sees a reset, each side of the ring link stops taking and giving FIFO entries,
and it clears its FIFO pointers once it has also seen the other side stop. Each
reset must be held low for at least 320 ns (eight ``ring_clk`` periods), so that
both sides have stopped and cleared before either runs again, and a steering
copy in progress ends inside the reset.

============== ===============================================================
Reset          What it does
============== ===============================================================
``rst_n``      Clears every core register: settings to their reset values,
               counters, the epoch state, the sample and despread ports, the
               output bank and every ``bf_valid`` state. The despread port then
               discards beats until one with ``dsnap_epoch``. The first covariance
               update of each channel afterwards starts from z z\ :sup:`H`. A
               steering copy that has started runs to its end, and a commit
               still pending is lost. Both FIFOs between the ring and the core
               are emptied. The ring node
               answers BUSY until the release has reached the ring domain, and
               forgets its fetch and read-return register. Memory contents are
               kept, but the covariance is ignored as above and no output is
               marked valid until new weights are swapped in.
``ring_rst_n`` Clears the ring node and both FIFOs, and stops the register
               block's command sequence. A command in a FIFO is lost; a write
               that was acknowledged but not yet applied may be lost. The core
               domain is otherwise not affected.
============== ===============================================================

After ``rst_n`` rises, or ``mbist_run`` falls, ``sample_ready`` and
``dsnap_ready`` stay low for at least two and at most eight ``clk`` cycles. A transfer in the first cycle that
ready is high is handled like any other.

Memory BIST
-----------

Raising ``mbist_run`` and holding it high starts a March C- test of all 18
macros through their BIST ports. ``mbist_done`` rises when all have finished,
and ``mbist_fail`` is valid with it. While ``mbist_run`` is high the core is
held in its reset state (ports not ready). BIST leaves every macro all zero.
Once raised, ``mbist_run`` must stay high for at least 320 ns, as a reset must
be held low, since it holds the core in reset through the same path as
``rst_n``. When ``mbist_run`` falls, ``mbist_done`` and ``mbist_fail`` clear and
the core runs as after a core reset.
