Lanes, release engine, mover and register side
----------------------------------------------

Around the lookup pipeline sit the command lane, the output queues, the
release engine with the stripe table, the hit mover and the register side.
Everything but the AHB-Lite slave and the fabric half of ``zrr_cfg_sync`` runs
on ``core_clk``. Every output port comes from a flip-flop, or from a 2:1
multiplexer of two flip-flops in a port stage, and every input port goes into
a flip-flop or a short piece of logic ahead of one, so the port budgets leave
most of a cycle for wires.

Command lanes and credits
~~~~~~~~~~~~~~~~~~~~~~~~~

``zrr_cmd_lane`` is the C0 register of the lane. It captures a command on
``cmd_valid`` and ``cmd_ready`` and, ahead of the register, computes the local
zone ``z / P`` and one ``c0_bad`` flag (wrong lane, ``cmd_op`` 3, an append of
0 blocks, a read of 0 or more than 8 blocks). With one lane the local zone is
the zone itself and no command is on the wrong lane. The 73 field bits share one
clock gate enabled by the capture. ``cmd_ready`` is the pipeline's registered
``accept``, forced low by the core reset.

Back-pressure works by credits, never by stalling an accepted command. Each
queue behind a pipeline reports its free entries from a counter register:

.. list-table::
   :header-rows: 1

   * - queue
     - entries
     - entry bits
     - filled by
   * - ``zrr_cpl_queue``, one per lane
     - 8
     - 27 (tag, status, offset)
     - appends, zone sets and other commands at C4
   * - ``zrr_miss_queue``, one per lane
     - 8
     - 17 (tag, positions, error)
     - reads at C4
   * - hit queue in ``zrr_mover``, one per lane
     - 8
     - 208 (tag, first position, block count, eight buffer addresses)
     - reads with hits at C7
   * - notice queue in ``zrr_release``, one per lane
     - 8
     - 23 (stripe, zone, blocks)
     - inserted appends at C4

The pipeline lowers ``accept`` while any of these could not take the results
of the commands already in flight. All four are instances of ``zrr_fifo``: an
output register holds the head entry and a ring of seven entries sits behind
it. A push into an empty queue whose output is free goes straight into the
output register, so a descriptor pushed at C4 is valid at C5. The hit queue
gates each ring entry and its output register (eight gates); the narrower
queues are not gated.

Port stages
~~~~~~~~~~~

The completion and descriptor queues, the hit stream and ``sb_free`` reach
their pins through ``zrr_skid``, a skid buffer without an output register.
The register of the stage before it (the queue's output register, the
mover's stream register or the release engine's free register) drives the
port directly while the skid is empty. When the port does not take a valid
transfer, the skid register keeps it and its held flag rises, and the stage
before it loads its next entry in the same cycle. The port then shows the
skid register until the transfer is taken.

- Each output bit is a 2:1 multiplexer of the two registers, selected by a
  held flag. The stage keeps one copy of the flag for every 32 bits, and
  each copy selects only its own 32 multiplexers.
- The ready input goes only into the copies of the held flag. Each copy's
  next value is ``(held or in_valid) and not ready``.
- The skid register loads whenever it is empty and the stage before it is
  valid, so its enable never waits for the ready input. Slices of 32 bits
  load through a clock gate.
- The stage before it advances only while the skid is empty, which is a
  flip-flop, not the ready input.
- A transfer in cycle ``t`` shows in cycle ``t + 1`` as a valid output in
  ``t`` whose held flag stayed low. Counters and flags behind the port use
  this late view, so they too see no ready input.

With the ready input high the skid never fills and the stage adds no cycle,
so a descriptor pushed at C4 is still valid at C5. ``valid`` stays high until
the transfer and the fields stay stable meanwhile, because the skid register
does not load while it holds a transfer.

The queues and their skids share the eight entries. The free count that the
pipeline sees is the queue's own count less one while the skid holds an
entry, which is exactly when the skid refuses the queue's output. The credit
at the ports is therefore the same as for the queue alone.

.. list-table::
   :header-rows: 1

   * - port stage
     - bits
     - held flags
   * - hit stream in ``zrr_mover``
     - 271 (``hit_tdata``, ``hit_tuser``, ``hit_tlast``, two error flags)
     - 9
   * - completions in ``zrr_cpl_queue``
     - 27
     - 1
   * - descriptors in ``zrr_miss_queue``
     - 17
     - 1
   * - ``sb_free`` in ``zrr_release``
     - 8
     - 1

``sb_arready`` has no port stage. It goes only into ``sb_arvalid``, because
the mover loads the address register only while ``sb_arvalid`` is low.

Release engine
~~~~~~~~~~~~~~

``zrr_release`` keeps one record per stripe tag in the stripe table (one
``zrr_sram_256x64``): zone in bits 6:0, blocks inserted in 30:7 and blocks
released in 54:31. Two flags per tag in flip-flops, valid and done, are
cleared by the core reset. A record whose valid flag is clear reads as empty,
whatever the macro holds.

Table port
  The macro has one port, and its read data is registered before any logic
  uses it. An operation reads in an even cycle, its record is registered in
  the next cycle, merged in the third and written in the fourth, which is
  odd. Reads and writes therefore never collide, and one operation enters
  every second cycle. The operation issued two cycles later reads the word
  before the earlier write lands, so the merge takes the record from the
  write register when the tags match.

.. list-table:: Stripe table operations
   :header-rows: 1

   * - operation
     - source
     - port cycles
     - merge
   * - notice
     - notice queue of the lane
     - read and write
     - valid record: inserted += blocks; else a new record (zone, blocks, 0)
       and the valid flag set
   * - done
     - done queue
     - read
     - done flag already set: no effect; valid flag clear: returned at once;
       else the done flag is set and the zone is marked for the release loop
   * - release
     - release loop, one per released range
     - read and write
     - released += blocks; a stripe whose released count reaches its
       inserted count enters the fence

Port budget
  The issue slot, one in two cycles, goes round-robin to the notice queue of
  each lane, the release loop and the done queue. Alone, the notice queue drains one
  notice every two cycles. With the other two busy it still drains one in
  six, and its credits stop acceptance instead of letting it overflow. The
  lane issues at most one append in two cycles, so only appends at full rate
  together with done events and release work make the notice credits bind.
  Each done event takes one slot and each released range one more.

  With P lanes a turn takes P + 2 slots. A done event waits for at most the
  eight notices queued ahead of it in each lane and the three done events
  ahead of it, each a turn, so it is issued within 24 (P + 2) + 1 cycles of
  its transfer (73 with one lane). An empty stripe's ``sb_free`` is valid
  four cycles after the issue, or up to two cycles later behind the free
  register and the queue of immediate returns. The specification's bound of
  24 (P + 3) cycles leaves at least 17 cycles. A full fence holds only the
  release loop.

Ordering of done events
  ``sb_done`` enters a done queue of four entries (``sb_done_ready`` is
  registered and low while the queue is full or the core is in reset). Each
  entry records, for every notice queue, how many notices it held when the
  event arrived, a notice pushed in the same cycle included, and counts that
  number down as notices are issued. The event
  is issued only when every count is 0, so it never overtakes a notice queued
  before it, and its table read sees those notices through the port or the
  forwarding path. An entry also becomes stale when its stripe is returned
  while it waits, so a repeated ``sb_done`` that was taken before the return
  has no effect.

Release loop
  A done event whose stripe holds inserted blocks marks its zone in a
  register of 128 bits. The loop serves one zone at a time and, when idle,
  takes the next marked zone round-robin from a registered pick, which it
  clears as it takes it. A done event that lands during the zone's pass marks
  it again and brings another pass, so no done flag is missed. A pass lasts
  at least four cycles, longer than the pick's one cycle of delay.

  1. A probe goes to the zone's pipeline (``rel_valid``, ``rel_op`` 0), which
     returns the release pointer, the range count and the first four ranges
     (ends and stripe tags) in ring order.
  2. The probe result is registered. In the next cycle the engine looks up
     the four done flags (four 256-to-1 multiplexers on registered tags) and
     finds the longest run of valid head ranges whose stripes are done, with
     each range's block count from consecutive ends.
  3. If the run is not empty, a commit carries the new release pointer (last
     end + 1) and the run length (1 to 4).
  4. When the commit passes C7 (``commit_done``), the engine records the
     lane's count of pushed hit blocks and issues one release operation per
     range.
  5. If all four probed ranges were released and the zone held more, it
     probes again; otherwise the loop ends.

  Appends change only the tail of a zone and only the loop commits, so the
  head ranges seen by the probe are still there at the commit. A zone set
  needs an empty zone, so it cannot fall between probe and commit either.

Fence
  The mover keeps, per lane, an 8-bit count of hit blocks pushed into its hit
  queue and of blocks whose last R beat has arrived. Within a lane the blocks
  arrive in push order, so a stripe may be returned once its lane's arrived
  count has reached the pushed count recorded at its last commit. Every read
  accepted before that commit pushed its hit entry before the commit passed
  C7. At most 64 blocks wait in a hit queue and 8 more in the mover, so the
  two counts are never more than 72 apart and the sign of their 8-bit
  difference decides. A fence entry keeps its result once passed, so a
  stalled ``sb_free`` cannot make the difference wrap. The fence holds four
  entries, and a release operation is issued only while two are free (one
  operation can still be in the table pipeline).

Return
  The free register is loaded from a queue of two immediate returns (done
  events of empty stripes), which goes first, or from the head of the fence
  once it has passed, and reaches ``sb_free`` through a port stage. Both
  flags of the tag clear one cycle after the return is taken, when the port
  stage shows the transfer. The done flag is also set for an empty stripe,
  so a repeat before its return has no effect. A done event is issued only
  while the queue of immediate returns has room for it and for a done event
  still in the merge stage, so the queue never overflows while
  ``sb_free_ready`` is low.

  A done event taken up to the cycle of its stripe's return is a repeat and
  has no effect. Because the return shows one cycle late, an event taken in
  the cycle of the return starts unmarked and is marked stale in the next
  cycle. The issue and merge stages compare the late return as well, so an
  event on its way to the table takes the mark along, and until the flags
  clear a repeat finds the done flag set anyway. A done event taken after
  the return is a new one for a reused tag and counts.

Hit mover
~~~~~~~~~

``zrr_mover`` turns hit entries into AXI4 bursts and the returned beats into
the hit stream.

Issue
  One burst per block, in hit queue order (round-robin between lanes by
  block when ``P`` is more than 1). The address register (``sb_araddr``,
  ``sb_arcache``, ``sb_arprot``, 43 bits behind one gate) is loaded when
  ``sb_arvalid`` is low, so cache and protection hold through the handshake.
  Issue stops while eight blocks are issued and not yet sent on ``hit_``,
  where a block counts as sent one cycle after its last beat is taken. An
  information ring of eight entries (position and tag, with the lane when
  ``P`` is more than 1, as in ``hit_tuser``) is written at issue, read at the
  last R beat of each burst for the fence and read again when the block's
  last beat enters the stream register.

Beat path
  A beat is taken into R0 (291 bits behind one gate) and counted, so a
  block is always 128 beats and a misplaced ``sb_rlast`` only marks it. From
  R0 the beat goes into the CRC and, at the same time, into the data ring or,
  when the ring is empty, straight into the stream register (data, last,
  user and the error kind, 271 bits). A last beat waits until its block's
  check result is registered. The stream register feeds the hit output stage
  beside the ``hit_`` pins (see Port stages), and it advances while that
  stage's skid is empty.

Check result
  The block is marked when a beat had SLVERR or DECERR or ``sb_rlast`` was
  not high on exactly the 128th beat (AXI error), and otherwise when the CRC
  differs from ``sb_ruser`` of the 128th beat (CRC error). The last beat is
  in R0 in cycle ``t``, the CRC register holds the block's CRC in ``t + 2``
  and the result is registered for ``t + 3``. The error kind rides in the
  stream register and the output stage, and the register side counts the
  block one cycle after its last beat is taken.

Data ring size
  ``sb_rready`` comes from a flop. It is high for the next cycle when
  ``held + rready + 1 <= ring + 1``, where ``held`` counts every beat from
  acceptance until it leaves the stream register. The skid of the output
  stage is outside that count, because it takes a beat only while it is
  empty. At full rate R0 and the
  stream register each hold a beat, and the three cycles that a last beat
  waits leave three beats behind it. That gives ``5 + 1 + 1 <= ring + 1``, so
  six entries. The unit testbench measured the rate for smaller rings:

  .. list-table::
     :header-rows: 1

     * - data ring entries
       - cycles per block, full rate
     * - 4
       - 130
     * - 5
       - 129
     * - 6
       - 128

  The same count bounds a waiting last beat: it has at most three beats
  behind it, so R0 always finds a free ring entry.

The mover's largest registers are the hit queue (8 x 208 bits), the data
ring (6 x 257), R0, the stream register (271) and the output stage
(271 bits and nine held flags). They sit behind 28 clock gates: eight in the
hit queue, six in the data ring, eight in the output stage, two in the CRC,
and R0, the stream register, the address and the expected CRC.

CRC-32C
~~~~~~~

The CRC is linear, so the register after a beat of 256 bits is
``M (d xor s)``, where ``s`` is the register placed on message bits 0 to 31
and column ``i`` of ``M`` is the register after one 1 bit in position ``i``
and zeros after it. A constant function builds ``M`` from the reflected
polynomial 0x82F63B78 in 256 single-bit steps.

- Stage 1 registers ``M d``: each of the 32 bits is the XOR of about 128
  beat bits, eight levels of two-input XOR.
- Stage 2 registers ``M d xor M s`` for the running register ``s``, or
  ``M d xor M 1`` (a constant) on the first beat of a block. That is a 32 by
  32 XOR matrix and a multiplexer in the loop.

The output is the register inverted. The unit testbench checks the check
value 0xE3069283 of ``123456789`` (carried in one beat behind a 23-byte
prefix that returns the register to its initial value) and 4 KiB blocks
against a Python reference, with and without gaps between beats.

Register side and crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``zrr_ahb_regs`` is a zero-wait AHB-Lite slave. It samples an address phase
when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high. A word access
completes in its data phase, a write taking ``ahb_hwdata`` at the end of it.
Read data is multiplexed from registers by the registered address, so a read
right after a write sees the new value. Any other size starts the two-cycle
ERROR response (``ahb_hreadyout`` low with ``ahb_hresp`` high, then both
high). ``ahb_hreadyout`` and ``ahb_hresp`` come from flip-flops.

``CONTROL`` and ``IRQ_STATUS`` live on the fabric side, and ``ahb_irq`` is
formed there. The counters live in the core half of ``zrr_cfg_sync``, which
also takes the event pulses (CRC error, AXI error and hit block from the
mover, and one pulse per lane for a BAD completion or an erroneous descriptor
taken at the port). Every pulse comes one cycle after its transfer, from the
late view of the port stage.

Both crossings are four-phase handshakes through ``zrr_sync``. Request and
acknowledge are levels, and the held word under a request changes only while
both are low. A side starts a transfer only when it sees the other side's
acknowledge low, so a transfer that a reset cuts short is repeated, never
captured half changed. The fabric side starts no configuration transfer
while ``ahb_hresetn`` is low, because the core can still sample a request
that the reset cut short. The minimum fabric reset of 10 ns outlasts that
sample (at most 2.5 ns of path and three core cycles), so the held word is
stable under every request that the core can take.

.. list-table::
   :header-rows: 1

   * - crossing
     - direction
     - held word
     - started by
   * - configuration
     - fabric to core
     - ``arcache``, ``arprot`` (7 bits)
     - a ``CONTROL`` write, a fabric reset, the end of a core reset
   * - status
     - core to fabric
     - four counters and three event bits (131 bits, one gate)
     - any counted event, a fabric reset

``STATUS.config_pending`` reads 1 from a ``CONTROL`` write until the core has
taken the value. A status transfer takes at most about 16 ``fabric_clk``
cycles from an event (a transfer in progress, then a full one), inside the
specification's 32. The fabric copies of the counters sit behind one gate.

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - reset
     - core side
     - fabric side
   * - ``core_rst_n`` alone
     - every queue, flag, counter and handshake clears; the shadow takes the
       reset value of ``CONTROL``
     - sees ``core_in_reset`` through ``zrr_sync``; counters read 0; no status
       capture; the configuration is marked pending and sent again when the
       reset ends
   * - ``ahb_hresetn`` alone
     - sees the fabric reset through ``zrr_sync``; drops pending event bits
       and sends one empty status transfer
     - ``CONTROL`` and ``IRQ_STATUS`` reset; the first status capture after
       the reset sets no ``IRQ_STATUS`` bit; the reset value of ``CONTROL``
       is sent
   * - both, overlapping
     - as ``core_rst_n`` alone; an empty status transfer is sent only if the
       core leaves reset while it still sees the fabric reset
     - as each reset alone; in addition, ``core_in_reset`` seen after its own
       reset ends clears the skip of the first capture, because the core
       reset has cleared every status transfer

The empty status transfer ends up under the request while the fabric side is
still in reset, so the capture whose event bits the fabric skips holds only
events counted before or during its reset. The core drops event bits in
every cycle in which it sees the fabric reset, up to 2.5 ns of path and two
core cycles after ``ahb_hresetn`` rises. Events counted after the core has
seen the reset end go into the next transfer. ``core_in_reset`` on the
fabric side is the synchronizer's output, which has no reset, so a fabric
reset alone never sees it high and keeps its skip. The held configuration
word has no reset either, so a fabric reset cannot change it under a request
that the core can still take.

Minimum lengths
  The core needs two cycles for the reset synchronizer and one to clear, and
  the fabric side then needs up to 1176 ps of path and three ``fabric_clk``
  cycles (8.7 ns, 7.4 core cycles) to see the reset and act on it, so the
  core must stay in reset for at least 11 cycles. The specification's 16
  cycles leave about 6 ns of margin. A fabric reset of 4 ``fabric_clk``
  cycles (10 ns) covers the core's synchronizer with its 2.5 ns path (up to
  6.0 ns to the last sample of a request that the reset cut short) and the
  empty status transfer being loaded.

During a core reset ``cmd_ready`` is low from the second edge (it is forced by
``core_reset``), and ``sb_arvalid``, ``sb_rready`` and ``sb_done_ready`` are
registers cleared at the third edge. ``cpl_valid``, ``miss_valid``,
``hit_tvalid`` and ``sb_free_valid`` are each the OR of a port stage's held
flag and the valid register before it, both cleared at the third edge. ``ahb_hreadyout`` is a register reset to
1, so it is high from the first ``fabric_clk`` edge with ``ahb_hresetn`` low.
Only a reset that falls into the first cycle of an ERROR response sees it low
for that one cycle.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

Every gate is ``zrr_clock_gate`` with ``test_enable`` from ``scan_en``, so all
gated flip-flops shift in ``shift`` mode. No gated register needs a reset
except the stream register's last and user bits, whose gate enable includes
the core reset. The skid registers need none, because the reset clears their
held flags and the ports then show the registers before them. ``scan_in`` and ``scan_mode`` are not used by the RTL and
``scan_out`` is tied to 0 until the flow stitches the chains. Synchronizer
flip-flops are plain flip-flops without reset.

.. list-table:: Clock gates and flip-flops (P = 1, netlist of ``make synth``, recorded as run synth-3)
   :header-rows: 1

   * - unit
     - gates
     - flip-flops
     - gated groups
   * - ``zrr_cmd_lane``
     - 1
     - 75
     - command fields (73 bits)
   * - ``zrr_mover``
     - 28
     - 4,353
     - hit queue entries and output register (208 bits), data ring entries
       (257), R0, stream register (271), output stage slices (32), address
       (43), expected CRC (32), CRC stages (33 and 32)
   * - ``zrr_release``
     - 5
     - 1,307
     - table pipeline stages (35 to 90 bits), probe result (124), evaluation
       (52)
   * - ``zrr_cfg_sync``
     - 2
     - 426
     - held status word (131), fabric copies of the counters (128)
   * - ``zrr_cpl_queue``, ``zrr_miss_queue``
     - 0
     - 263, 171
     -
   * - ``zrr_ahb_regs``
     - 0
     - 20
     -

Unit tests
~~~~~~~~~~

``tb/unit/run.sh`` runs each unit testbench in Icarus and in Verilator
(``--timing``). Inputs change on the falling clock edge, and the testbenches
compare outputs as they were before the rising edge.

.. list-table::
   :header-rows: 1

   * - testbench
     - covers
   * - ``zrr_crc32c_tb``
     - check value, 4 KiB blocks with and without gaps, back-to-back blocks
   * - ``zrr_mover_tb``
     - two lanes (``LOOKUP_PIPES`` of 2, which keeps the lane field of
       ``hit_tuser`` and the lane arbitration covered) with random
       back-pressure on every channel, injected CRC,
       SLVERR and misplaced ``sb_rlast`` errors, per-lane order, data, tags,
       ``hit_tlast``, error bit, event counts, fence counts, at most eight
       blocks ahead; then 96 blocks at full rate, 128 cycles a block
   * - ``zrr_release_tb``
     - a model of two pipelines (``LOOKUP_PIPES`` of 2) and the write-buffer
       controller: random
       appends, refused appends, empty stripes, repeated done events, random
       ``sb_free_ready``, fence counts; every commit checked against the done
       stripes and the release pointer; every return checked against the
       record and the fence; four core resets in mid-traffic followed by
       repeated done events
   * - ``zrr_ahb_regs_tb``
     - register map, ERROR response, write in the first cycle after
       ``ahb_hresetn`` rises, counters within 32 ``fabric_clk`` cycles,
       interrupts and W1C, reads during a core reset, each reset alone in
       mid-traffic, and 40 rounds of either or both resets at random points
       of a ``CONTROL`` transfer
   * - ``zrr_cfg_sync_tb``
     - a fabric reset of 4 ``fabric_clk`` cycles starting in each of 16
       cycles of a ``CONTROL`` transfer, at 24 phases of ``core_clk`` over one
       fabric period: the held word changes only while request and
       acknowledge are low and stays as captured until the shadow loads, and
       the shadow holds only written values; the first counted event after
       both resets, released in either order, sets its ``irq_events`` bit
