Siaya-ZRR interface
===================

Siaya-ZRR keeps, for 128 open zones, the ranges of appended blocks that are
still in the write buffer. It answers each read with the blocks that are in
the buffer (hits) and those that must come from NAND (misses), and moves the
hit blocks out of the buffer itself. This note gives what is seen at the ports
and registers, fully enough to verify the block from. ``P`` is the parameter
``LOOKUP_PIPES``, 1 in the delivered block, so there is one lane and every
zone belongs to it. The rules below are written for any ``P`` from 1 to 4,
with zone ``z`` on lane and pipeline ``z mod P``.

Zones and ranges
----------------

Every zone has a write pointer and a release pointer, both 17-bit block
offsets with ``release <= write <= 65536``. The blocks of a zone fall into
three windows:

- below the release pointer: in NAND (miss)
- from the release pointer up to the write pointer: in the write buffer (hit)
- at or above the write pointer: unwritten

Each append of ``n`` blocks inserts one range: the blocks from the write
pointer to ``write + n - 1``, with the buffer address of its first block and
its stripe tag. Block ``k`` of a range lives at buffer address
``(buffer + k) mod 2^24`` in 4 KiB units. A zone holds at most 64 ranges that
have not been released. Ranges are released in pointer order when their
parity stripes are programmed, which moves the release pointer over them.

Ports
-----

Per-lane fields are packed vectors, with lane ``i`` in bits
``[i*W +: W]`` of a field of width ``W``. With one lane each is a plain field
of width ``W``. Every port is timed on ``core_clk`` except ``ahb_*``, which
are on ``fabric_clk``. Handshakes follow the valid/ready rules of AXI: a
transfer happens on a rising edge with both high, and a source never waits
for ready before asserting valid and never drops valid or changes its fields
before the transfer.

A ready input (``hit_tready``, ``cpl_ready``, ``miss_ready``, ``sb_arready``,
``sb_free_ready``) acts on the transfer of its own cycle only. On ``hit_``,
``cpl_``, ``miss_`` and ``sb_free`` the next waiting transfer is presented in
the cycle after a transfer, so a port whose ready stays high takes one
transfer a cycle. ``sb_ar`` presents at most one address every two cycles,
one for each 4 KiB block. The port
stages behind ``hit_``, ``cpl_``, ``miss_`` and ``sb_free`` change nothing at
these ports or at ``cmd_ready``. Only ``sb_rready`` can stay high for one more
beat while ``hit_tready`` is low, because the hit port stage holds one beat
of its own.

.. list-table:: Clocks, reset and scan
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``core_clk``
     - in
     - 1
     - core clock, 850 MHz
   * - ``core_rst_n``
     - in
     - 1
     - core reset, active low, asynchronous to ``core_clk``
   * - ``fabric_clk``
     - in
     - 1
     - AHB-Lite clock, 400 MHz, asynchronous to ``core_clk``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional use
   * - ``scan_mode``
     - in
     - 1
     - scan test mode, 0 in functional use
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs

.. list-table:: Command lanes (``cmd_``), one per pipeline
   :header-rows: 1

   * - port
     - dir
     - width per lane
     - description
   * - ``cmd_valid``
     - in
     - 1
     - command valid
   * - ``cmd_ready``
     - out
     - 1
     - command accepted
   * - ``cmd_op``
     - in
     - 2
     - 0 read, 1 append, 2 zone set, 3 not defined
   * - ``cmd_zone``
     - in
     - 7
     - zone
   * - ``cmd_offset``
     - in
     - 16
     - read: first block; zone set: the new pointer value
   * - ``cmd_count``
     - in
     - 8
     - blocks: append 1 to 255, read 1 to 8
   * - ``cmd_buffer``
     - in
     - 24
     - append: buffer address of the first block, 4 KiB units
   * - ``cmd_stripe``
     - in
     - 8
     - append: stripe tag
   * - ``cmd_tag``
     - in
     - 8
     - returned with the command's completion, descriptor or hit blocks

.. list-table:: Completions (``cpl_``), one lane per pipeline, for appends and zone sets
   :header-rows: 1

   * - port
     - dir
     - width per lane
     - description
   * - ``cpl_valid``
     - out
     - 1
     - completion valid
   * - ``cpl_ready``
     - in
     - 1
     - completion taken
   * - ``cpl_tag``
     - out
     - 8
     - the command's tag
   * - ``cpl_status``
     - out
     - 3
     - 0 OK, 1 FULL, 2 END, 3 BUSY, 4 BAD
   * - ``cpl_offset``
     - out
     - 16
     - append: the first offset assigned; zone set: the new pointer; 0 when not OK

.. list-table:: Miss descriptors (``miss_``), one lane per pipeline, one per read
   :header-rows: 1

   * - port
     - dir
     - width per lane
     - description
   * - ``miss_valid``
     - out
     - 1
     - descriptor valid
   * - ``miss_ready``
     - in
     - 1
     - descriptor taken
   * - ``miss_tag``
     - out
     - 8
     - the read's tag
   * - ``miss_hit_first``
     - out
     - 4
     - position of the first hit block in the read (0 to 8)
   * - ``miss_hit_end``
     - out
     - 4
     - position of the first unwritten block (0 to 8)
   * - ``miss_error``
     - out
     - 1
     - the read was refused; both positions are then 0

.. list-table:: Hit stream (``hit_``), AXI4-Stream, shared by the lanes
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``hit_tvalid``
     - out
     - 1
     - beat valid
   * - ``hit_tready``
     - in
     - 1
     - beat taken
   * - ``hit_tdata``
     - out
     - 256
     - block data, byte ``k`` of the beat in bits ``[8k+7:8k]``
   * - ``hit_tlast``
     - out
     - 1
     - last (128th) beat of a 4 KiB block
   * - ``hit_tuser``
     - out
     - 12
     - the block's read and check result, fields below

.. list-table:: Fields of ``hit_tuser``
   :header-rows: 1

   * - bits
     - field
   * - ``[7:0]``
     - the read's tag
   * - ``[10:8]``
     - position of the block in the read (0 to 7)
   * - ``[11]``
     - error: set on the block's last beat when the block failed its check,
       else 0

With ``P`` of 2 to 4, ``hit_tuser`` is 14 bits: the lane in ``[12:11]`` and
the error bit in ``[13]``.

.. list-table:: Stripe-buffer port (``sb_``): AXI4 read master, stripe done and free
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``sb_arvalid``, ``sb_arready``
     - out, in
     - 1, 1
     - read address handshake
   * - ``sb_araddr``
     - out
     - 36
     - byte address, buffer address times 4096
   * - ``sb_arlen``
     - out
     - 8
     - always 127 (128 beats)
   * - ``sb_arsize``
     - out
     - 3
     - always 5 (32 bytes)
   * - ``sb_arburst``
     - out
     - 2
     - always 1 (INCR)
   * - ``sb_arcache``
     - out
     - 4
     - from ``CONTROL.arcache``
   * - ``sb_arprot``
     - out
     - 3
     - from ``CONTROL.arprot``
   * - ``sb_rvalid``, ``sb_rready``
     - in, out
     - 1, 1
     - read data handshake
   * - ``sb_rdata``
     - in
     - 256
     - read data
   * - ``sb_rresp``
     - in
     - 2
     - response; SLVERR and DECERR mark the block as failed
   * - ``sb_rlast``
     - in
     - 1
     - last beat of the burst
   * - ``sb_ruser``
     - in
     - 32
     - the expected CRC-32C of the block, on its last beat
   * - ``sb_done_valid``, ``sb_done_ready``
     - in, out
     - 1, 1
     - a parity stripe has been programmed
   * - ``sb_done_stripe``
     - in
     - 8
     - its stripe tag
   * - ``sb_free_valid``, ``sb_free_ready``
     - out, in
     - 1, 1
     - a stripe is returned to the write-buffer controller
   * - ``sb_free_stripe``
     - out
     - 8
     - its stripe tag

.. list-table:: AHB-Lite slave (``ahb_``) on ``fabric_clk``
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``ahb_hresetn``
     - in
     - 1
     - HRESETn, active low, synchronous to ``fabric_clk``
   * - ``ahb_hsel``, ``ahb_hready``
     - in
     - 1, 1
     - select and the bus's HREADY
   * - ``ahb_haddr``
     - in
     - 12
     - byte address within the block; bits ``[1:0]`` are ignored
   * - ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``
     - in
     - 2, 1, 3
     - transfer type, direction and size
   * - ``ahb_hwdata``
     - in
     - 32
     - write data
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 1, 1
     - slave ready and response (1 is ERROR)
   * - ``ahb_hrdata``
     - out
     - 32
     - read data
   * - ``ahb_irq``
     - out
     - 1
     - interrupt, level, high while an enabled ``IRQ_STATUS`` bit is set

Commands
--------

A command must arrive on the lane of its zone (``zone mod P``), which with
one lane is always the case. Every command
completes exactly once: appends and zone sets with a completion on their
lane's ``cpl_`` port, reads with a descriptor on their lane's ``miss_`` port
and, for each hit block, one block on ``hit_``. Completions and descriptors of
a lane leave in the order in which their commands were accepted.

Append
  The range gets the zone's write pointer as its first offset, the write
  pointer advances by ``cmd_count``, and the range is inserted with
  ``cmd_buffer`` and ``cmd_stripe``. The completion returns status OK and the
  first offset. An append changes nothing and returns the first status that
  applies: BAD (wrong lane, ``cmd_count`` 0), FULL (the zone already holds 64
  ranges), END (``write + cmd_count > 65536``).

Read
  The descriptor gives ``hit_first = clamp(release - offset, 0, count)`` and
  ``hit_end = clamp(write - offset, 0, count)``, with the pointers as this read
  sees them. Positions below ``hit_first`` are misses, positions from
  ``hit_first`` to ``hit_end - 1`` are hits, and the rest are unwritten. A read
  on the wrong lane or with a count of 0 or over 8 gets a descriptor with
  ``miss_error`` set and both positions 0, and moves no block.

Zone set
  Sets both pointers of a zone that holds no range to ``cmd_offset`` and
  empties its tree, so that nothing of the zone's earlier contents can match a
  later read. A zone reset is a zone set to 0. The completion returns OK and
  the new pointer. It returns BAD on the wrong lane, else BUSY and changes
  nothing while the zone holds a range.

Other commands
  A command with ``cmd_op`` 3 completes with BAD on ``cpl_`` and changes
  nothing.

The pointers after a core reset are 0 for every zone. A zone that was partly
written before the reset must be restored with a zone set to its write
pointer before any other command uses it, because the resolver keeps no state
across a core reset. Its data must be in NAND by then. A full zone cannot
be restored and needs no restore, because its data is in NAND. Until a zone
set, its reads report every position as unwritten. The write pointer to
restore is the one that the FTL's last taken completion of the zone implies
(an append's first offset plus its count, or a zone set's pointer). A command
whose completion was not taken before the reset is lost and must be sent
again.

Hit blocks
----------

Every hit position of a read becomes one 4 KiB block on ``hit_``: one AXI
read burst of 128 beats of 32 bytes at the block's buffer address, then 128
beats on the stream with ``hit_tlast`` on the 128th. The blocks of a read
leave in position order, with the read's tag and position (and the lane,
when ``P`` is more than 1) in ``hit_tuser``. The blocks of one lane leave in
the order of their reads. With more than one lane, blocks of different lanes
interleave whole, and their order is free.

The stream carries ``sb_rdata`` unchanged. The mover checks the CRC-32C
(Castagnoli: reflected polynomial 0x82F63B78, initial value 0xFFFFFFFF,
final XOR 0xFFFFFFFF; the check value of the ASCII string ``123456789`` is
0xE3069283) over the 4096 bytes in address order against ``sb_ruser`` on the
block's 128th beat. The error bit of ``hit_tuser`` is set on the block's last
beat, and the block counts in ``AXI_ERRORS`` or ``CRC_ERRORS``, when:

- any beat of the burst has ``sb_rresp`` of SLVERR or DECERR, or
  ``sb_rlast`` is not high on exactly the 128th beat (counted in
  ``AXI_ERRORS``)
- otherwise, the CRC differs (counted in ``CRC_ERRORS``)

The mover reads at most eight blocks ahead of the stream, and keeps
``sb_rready`` high while it has room, so that a block takes 128 cycles on
``hit_`` when both ``hit_tready`` and the buffer run at full rate.

Release and stripes
-------------------

Each inserted append adds its blocks to its stripe's count. The write-buffer
controller reports a programmed parity stripe with ``sb_done``. The resolver
then releases, in pointer order, the ranges at the head of the stripe's zone
whose stripes are done, which moves the zone's release pointer, and adds
their blocks to each stripe's released count. A done stripe is returned with
``sb_free`` once its released blocks equal its inserted blocks and every
block read from the buffer for a read of its lane accepted before its last
release has received its last beat on ``sb_r``. A done stripe with no
inserted blocks is returned at once, whatever other stripes wait for. Its
``sb_free`` is valid within 24 (P + 3) ``core_clk`` cycles of the ``sb_done``
transfer, where P is ``LOOKUP_PIPES`` (96 cycles for the block as built),
not counting cycles in which ``sb_free_valid`` is high and ``sb_free_ready``
low. The order of ``sb_free`` between stripes is free.

The controller must follow these rules:

- It sends ``sb_done`` for a stripe only after it has taken the completions of
  all appends that carry the stripe's tag. The resolver records every
  inserted append's blocks before it presents the append's completion, so a
  done event is never applied ahead of an insert of its stripe.
- A stripe tag serves one zone, from the first append that carries it until
  its ``sb_free``, and is reused only after its ``sb_free``. The resolver does
  not check this. An append whose tag belongs to another zone is counted in
  that stripe, whose ``sb_free`` can then come before the append's range is
  released.
- A second ``sb_done`` of a stripe that is done and not yet returned has no
  effect, also when it is still queued as the stripe is returned: it is then
  dropped, so one use of a tag gets exactly one ``sb_free``. The controller
  sends ``sb_done`` once for each use of a tag and repeats it only after a
  core reset.

Seen from outside, a read accepted before the ``sb_done`` of a stripe was
accepted finds that stripe's unreleased blocks as hits, and a read accepted
after its ``sb_free`` was taken finds them as misses. Between the two, either
is possible, but the release pointer that the reads of one zone see never
moves back, except at a zone set.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - append, read, zone set of one zone back to back on one lane
     - each command sees every command accepted before it on the lane, with
       no stall for the hazard
   * - a release of a zone between two reads of it
     - each read sees the release pointer as its slot in the pipeline finds
       it, and the pointer never moves back
   * - zone set while a release of the zone is pending
     - BUSY while a range is held; a zone set is OK only when every range is
       released
   * - one stripe tag reused
     - only after its ``sb_free``; a tag used earlier is counted as above
   * - hit blocks of several lanes into the one mover (``P`` of 2 or more)
     - whole blocks interleave, order between lanes free, order within a lane
       kept
   * - ``sb_done`` of a stripe taken in the same cycle as the stripe's
       ``sb_free``
     - a repeat: no effect, and no second ``sb_free``
   * - ``sb_done`` of a stripe taken in any cycle after its ``sb_free``
     - a new use of the tag: processed as any other done event
   * - ``sb_done`` and an append of the same tag
     - the controller's rule above orders them
   * - AHB write of ``CONTROL`` while bursts are issued
     - the new ``arcache`` and ``arprot`` apply to bursts issued after
       ``STATUS.config_pending`` reads 0; which earlier burst first carries
       them is free
   * - AHB access during a core reset
     - completes at once with OKAY; ``CONTROL`` and ``IRQ_STATUS`` work, the
       counters read 0, ``STATUS.core_in_reset`` reads 1
   * - AHB access during ``ahb_hresetn`` low
     - none is taken; ``ahb_hreadyout`` is high and ``ahb_hresp`` OKAY

Registers
---------

Only word accesses (``ahb_hsize`` 2) are defined. Others get a two-cycle
ERROR response and change nothing. Addresses without a register read 0 and
ignore writes, with OKAY. Counters are 32 bits, wrap, are cleared by the core
reset, and reach the register side within 32 ``fabric_clk`` cycles.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x5A52_0101
     - ``[31:16]`` 0x5A52, ``[15:8]`` version 1, ``[7:0]`` ``LOOKUP_PIPES``
   * - 0x04
     - ``CONTROL``
     - RW
     - 0x0000_0020
     - ``[0]`` crc_irq_enable, ``[1]`` axi_irq_enable, ``[2]`` command_irq_enable,
       ``[7:4]`` arcache, ``[10:8]`` arprot; other bits read 0
   * - 0x08
     - ``STATUS``
     - RO
     - 0x0000_0003
     - ``[0]`` core_in_reset, ``[1]`` config_pending (a ``CONTROL`` value has
       not reached the core yet; clears within 16 ``fabric_clk`` cycles of
       the last ``CONTROL`` write or the end of a fabric reset while the core
       is out of reset)
   * - 0x0C
     - ``IRQ_STATUS``
     - W1C
     - 0
     - ``[0]`` crc_error, ``[1]`` axi_error, ``[2]`` command_error: set when a
       block or command of that kind is counted
   * - 0x10
     - ``CRC_ERRORS``
     - RO
     - 0
     - blocks sent with a CRC mismatch
   * - 0x14
     - ``AXI_ERRORS``
     - RO
     - 0
     - blocks sent with an AXI error
   * - 0x18
     - ``COMMAND_ERRORS``
     - RO
     - 0
     - commands that completed with BAD, and reads with ``miss_error``
   * - 0x1C
     - ``HIT_BLOCKS``
     - RO
     - 0
     - blocks whose last beat left on ``hit_``

``ahb_irq`` is ``|(IRQ_STATUS[2:0] & CONTROL[2:0])``. A write of 1 to an
``IRQ_STATUS`` bit clears it, and an event in the same cycle wins.

Resets
------

``core_rst_n`` is asserted and released asynchronously, and passes through a
synchronizer of two stages in both directions. It must stay low for at least
16 ``core_clk`` cycles, with both clocks running, which covers the
synchronizer, the clearing of every valid flag and queue, and the crossing of
the reset state to the register side. ``ahb_hresetn`` is synchronous to
``fabric_clk`` and must stay low for at least 4 ``fabric_clk`` cycles, which
covers the crossing of the fabric reset state into the core.

From the third rising edge of ``core_clk`` after ``core_rst_n`` falls until
``cmd_ready`` first rises after the release, the core takes and presents no
transfer: ``cmd_ready``, ``cpl_valid``, ``miss_valid``, ``hit_tvalid``,
``sb_arvalid``, ``sb_rready``, ``sb_done_ready`` and ``sb_free_valid`` are
low. ``cmd_ready`` rises within 4 ``core_clk`` cycles after ``core_rst_n``
rises, and a command accepted in that first cycle completes correctly
whatever the memories held.

A core reset alone loses every zone pointer, range, stripe record, queued
result and block in flight. ``core_rst_n`` is also the reset of the far end
of the stripe-buffer port, so the write-buffer controller drops the bursts
that it has not finished. After the reset the controller repeats ``sb_done``
for every stripe that it has not got back, and the resolver returns each at
once. The register side keeps ``CONTROL`` and ``IRQ_STATUS``, and the core
takes ``CONTROL`` again when it leaves reset (``STATUS.config_pending`` reads
1 until then).

A fabric reset alone returns ``CONTROL`` and ``IRQ_STATUS`` to their reset
values and does not disturb traffic. The core then takes the reset value of
``CONTROL``. Events counted during the fabric reset set no ``IRQ_STATUS``
bit, and neither may an event counted within 6 ``core_clk`` cycles after
``ahb_hresetn`` rises. Every later event sets its bit, also when the two
resets overlap. ``ahb_hreadyout`` is high from the first ``fabric_clk`` edge that
samples ``ahb_hresetn`` low until the reset ends, and the first address
phase after ``ahb_hresetn`` rises is taken. Because the reset is synchronous,
a cycle that is already in the first cycle of an ERROR response when the
reset falls keeps ``ahb_hreadyout`` low until that edge.

Rates and latency
-----------------

With ``miss_ready`` high, a read's descriptor is valid 4 ``core_clk`` cycles
after the read is accepted, and never more than 10. A lane takes one read or
zone set a cycle. An append that passes the lane checks takes a second slot
three cycles after its own, so ``cmd_ready`` is low in that cycle, even when
the append then completes with FULL or END. An append refused as BAD takes
one slot, and so does a command with ``cmd_op`` 3.

Each lane's completion and descriptor queues hold eight entries. While six
or fewer completions of a lane wait untaken, the lane takes reads at one a
cycle. With seven waiting it takes a read every other cycle, and with eight
it takes no command until one is taken. Each release takes slots of its zone's
pipeline. ``cmd_ready`` also falls while an output queue or the hit queue of
the lane could not take the results of the commands in flight, and while the
stripe table's notice queue is short of room for the appends in flight. With
every output ready and the buffer at full rate, the mover sends a 4 KiB block
every 128 cycles.
