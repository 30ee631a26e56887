Siaya-ZRR specification
=======================

Siaya-ZRR is the zone append read resolver of the zoned-namespace SSD
controller. Zone append returns an LBA before the data reaches NAND, so a
read below a zone's write pointer can find its data still in the write
buffer. The resolver keeps, for 128 open zones with up to 64 ranges in flight
each, where every buffered block lives. It splits each read into hit and miss
positions within a fixed bound of 10 core cycles, fetches the hit blocks from
the write buffer over AXI4, checks their CRC-32C and streams them out. It is
one block on ASAP7, closed at 850 MHz at SS (0.63 V, 100 C).

What is seen at the ports and registers is given in the interface
specification (Siaya-ZRR interface). This document gives the structure
behind it: units, pipelines, memories, clocks and resets, scan, floorplan,
and the sizes and margins that follow from them.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ``zrr``
     - top: command lane, lookup pipeline, mover, release engine, registers
   * - ``zrr_cmd_lane``
     - input register of the lane, lane and count checks
   * - ``zrr_pipe``
     - the lookup pipeline: slot arbiter, credits, memories of both zone
       halves, half select, forwarding
   * - ``zrr_allocator``
     - inside ``zrr_pipe``: append, zone set and commit; read-modify-write
       of pointer, root, leaf and payload words
   * - ``zrr_lookup``
     - inside ``zrr_pipe``: separator search, range search, hit window and
       buffer addresses
   * - ``zrr_release``
     - stripe table, insert notices and done events, probe and commit
       scheduling, fence, ``sb_free``
   * - ``zrr_mover``
     - hit queue, AXI4 read issue, CRC-32C check, AXI4-Stream out through
       the hit output stage
   * - ``zrr_crc32c``
     - CRC-32C of 256 bits a cycle in two stages
   * - ``zrr_cpl_queue``, ``zrr_miss_queue``
     - output queues of eight entries with a port stage, one each per lane
   * - ``zrr_skid``
     - port stage of a valid/ready output: skid buffer without an output
       register, one held flag for every 32 outputs
   * - ``zrr_ahb_regs``, ``zrr_cfg_sync``
     - AHB-Lite slave on ``fabric_clk``, handshake crossings of configuration
       and status
   * - wrappers
     - ``zrr_sram_64x256``, ``zrr_sram_256x64``, ``zrr_sram_256x128``,
       ``zrr_rf_64x64``, ``zrr_clock_gate``, ``zrr_sync``, ``zrr_reset_sync``

Operations
----------

We keep the plan's operations with three changes, each made after the review
of the plan (see the design review record):

- Zone reset becomes zone set. It sets both pointers of an empty zone to a
  given offset, so that the FTL can restore a partly written zone after a
  core reset. A zone reset is a zone set to 0.
- The lookup masks every leaf and range outside the zone's live ring (from
  the head range index for the number of ranges in flight). Separators and
  range ends left by released ranges, or by the zone's life before a zone
  set, can then never match, and no memory has to be cleared.
- Insert notices and done events reach the stripe table through ordered
  queues with credits, and the write-buffer controller sends a stripe's
  ``sb_done`` only after taking the completions of its appends.

The ordering rules, which the Murphi models check:

- Every command sees the effect of every command and commit accepted before
  it in its pipeline, with no stall for a same-zone hazard.
- A hit never reads a buffer block whose stripe has been returned with
  ``sb_free``.
- Releases within a zone are in pointer order, and a read that enters the
  pipeline after a commit finds the released blocks as misses.
- Appends to one zone return strictly increasing, contiguous offsets, and no
  stripe is returned before all its inserted blocks are released.

The models, their sizes and what they found are in the model checking notes
(Siaya-ZRR model checking).

.. include:: plan/pipeline.rst

.. include:: plan/periphery.rst

Memories
--------

All memories are the kit's fakeram macros, with a typical view only. The one
pipeline holds all 128 zones. Zone ``z`` has half ``h = z[6]`` and index
``q = z[5:0]`` within its half, and every pipeline memory is split by the
half, so that the pipeline owns exactly the 21 macros of the plan.

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - word
     - address
   * - pointer file
     - ``fakeregfile_64x64``
     - 2, one per half
     - write pointer ``[16:0]``, release pointer ``[33:17]``, head range
       index ``[39:34]``, ranges in flight ``[46:40]``
     - ``q`` in file ``h``
   * - root
     - ``fakeram7_64x256``
     - 2, one per half
     - 16 separators, separator ``j`` in ``[16j+15:16j]``: inclusive end of
       the newest range of leaf ``j``
     - ``q`` in root ``h``
   * - leaf banks
     - ``fakeram_256x64``
     - 4 banks of 2
     - four inclusive range ends of 16 bits, slot ``s`` in ``[16s+15:16s]``
     - leaf ``j`` in bank ``j mod 4``, macro ``h`` of the bank, word
       ``4q + j/4``
   * - payload banks
     - ``fakeram_256x128``
     - 4 banks of 2
     - per range slot ``s``: buffer address ``[32s+23:32s]``, stripe tag
       ``[32s+31:32s+24]``
     - as the leaf banks
   * - stripe table
     - ``fakeram_256x64``
     - 1
     - zone ``[6:0]``, blocks inserted ``[30:7]``, blocks released ``[54:31]``
     - stripe tag

That is 21 macros of 21,136 um2. Range ``r`` (0 to 63) of a zone lies in
leaf ``r / 4``, slot ``r mod 4``. The fakerams have no write mask, so every
write of a leaf, payload or root word is a read-modify-write of the whole
word.

Only the macros of the operation's half are enabled in a cycle, for reads
and writes alike. The two halves' read data meet in a 2:1 multiplexer at the
macro outputs, whose select is the half bit of the stage register loaded
with the read (``c1_zone`` for the pointer files and roots, ``c4_zone`` for
the banks). The select is therefore a flip-flop that settles long before the
macro data (218 ps from the clock for the root), and everything behind the
multiplexer is the same as for one macro.

Macro contents are not reset. A valid flag in flip-flops for each zone (128)
and for each stripe tag (256), cleared by the core reset, makes an unwritten
pointer word or stripe record read as empty, so a command in the first cycle
after reset works from any power-up contents. Roots, leaves and payloads
need no flag, because the lookup reads only the live ring.

The RTL keeps ``LOOKUP_PIPES`` as a parameter of 1 to 4, and the delivered
block is built, verified and laid out with 1. Builds of 2, 3 and 4 are
simulated with the bench's lanes case (``make bench_lanes``, in CI), and
the flow builds only 1. With 2 or more, each pipeline
has its own pointer file, root and four single-macro banks, with
``q = z / P``. Two pipelines therefore also come to 21 macros, while 3 and 4
add ten macros for each further pipeline.

The planned size is the synthesized count of run synth-3: 56,527 cells, of
which 9,210 are flip-flops. One lookup pipeline is the setting nearest the
requirements' estimate of about 50,000 placed instances (two gave 86,504 in
run synth-2). The flow adds the clock tree's gate clones and buffers, hold
and repair buffers and the ECO's buffers on top, so route-4 had 64,997 cells
after its ECO.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``core_clk``
     - 1.176 ns (850 MHz)
     - everything but the AHB-Lite slave
   * - ``fabric_clk``
     - 2.5 ns (400 MHz), asynchronous
     - ``zrr_ahb_regs`` and the fabric half of ``zrr_cfg_sync``

``core_rst_n`` is asserted and released through ``zrr_reset_sync``, two
flip-flops without reset on ``core_clk``. The core's registers use its output
synchronously, since ASAP7's scan flip-flops have no reset pin. Passing the
assertion through the synchronizer too keeps a metastable value of a port
register out of a neighbour that is still running. It costs two cycles at the
start of each reset, which the minimum reset length of 16 cycles covers.

``ahb_hresetn`` is the bus's HRESETn, already synchronous to ``fabric_clk``,
and is used directly with the AHB input budget, so that the slave takes the
first address phase after the reset. The reset state of each domain reaches
the other through a two-stage synchronizer, and each handshake crossing
returns to idle on either side's reset. The minimum lengths are derived in
the periphery section, and the interface specification states what a reset
of one domain alone does.

Scan and clock gating
---------------------

- Modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and
  ``scan_mode`` are 1 and both clocks run at 10 ns.
- Every flip-flop becomes a scan flip-flop (``SDFHx*``) before placement.
  The flow stitches 16 chains by placement, balanced in length. A chain
  changes clock domain only through a lockup latch, and no chain ends on a
  synchronizer's first stage.
- Registers sit behind ``zrr_clock_gate`` (one size of the kit's
  integrated clock gate, test enable from ``scan_en``) where a group of 32 or
  more bits shares an enable, so that gated branches stay few enough to be
  balanced against free ones within the 80 ps skew target.

Floorplan
---------

The outline is an L: a bounding box 1.2 wide to 1 tall, less a notch of 40%
of each at the northeast corner, which the write-buffer controller fills.

Size of the L
  The 21 macros cover 21,136 um2 (two of 1,556, nine of 702, eight of 1,404
  and two of 234 um2). After the scan swap the cells cover 7,907 um2 (run
  synth-3 and the scan stage), so cells and macros cover 29,043 um2. The
  floorplan script sizes the L for the starting utilization of 52% with the
  taps included, and rounds the height to a multiple of 2.16 um, so that
  rows and M4 tracks meet the north edge. The box is 285.12 x 237.60 um
  (67,745 um2), the notch 114.05 x 95.04 um, and the L 56,906 um2
  (runs/place-4.rst).

Regions
  - Half 0's leaf and payload banks (zones 0 to 63) form a wall along the
    north edge, west of the notch, in three back-to-back pairs of columns
    whose pins face 12 um channels.
  - Half 1's banks (zones 64 to 127) form a wall of four columns, leaf under
    payload, along the south edge east of the hub, in two back-to-back
    pairs.
  - The hub holds the one pipeline. Its front end reads both roots and both
    pointer files, so root 0 and root 1 face each other across one channel
    in the middle of the hub, over the two pointer files. The command lane
    lies between them and the ``cmd_`` pins, the queues between them and
    the south pins, and the range search between them and the two walls.
  - The stripe table sits under the notch's south edge, where ``sb_done``
    and ``sb_free`` arrive, two channels west of half 1's wall.
  - The 256-bit R channel enters on the notch's west edge and runs west over
    half 0's wall on M6 to the ``hit_`` pins on the west edge, with the
    mover's stages in the channels and south of the wall. It never bends
    around the notch.
  - Placement spreads the logic to a target density of the cells' share of
    the rows (padding included) plus 0.10, so that the hub fills evenly. A
    fixed target of 0.62 against a share of 0.32 packed the two-pipeline
    block into half of the hub and its channels.

Wall buses
  The range search is one copy in the hub, fed at the macro outputs with
  the read data of the zone's half, because its first step, the C4 range
  differences, works on the macro outputs directly. Moving the search into
  the walls or splitting the buses as the plan proposed would add a stage
  between wall and hub and lengthen the window in which leaf and payload
  writes must be forwarded. Each bank therefore exchanges with the hub its
  read data (64 leaf and 128 payload bits), its write data (192 bits, one
  net to both halves' macros), the 8-bit address and four enables, about
  400 nets. The nets of half 1's banks 1 to 3 cross the inner pair of
  columns over the macros, where M6 is the only horizontal layer: about
  1,190 nets. The wall is 126.96 um tall, which gives 1,983 M6 tracks at
  the 64 nm pitch; the VDD and VSS straps, 0.288 um wide every 5.4 um, take
  about 14%, leaving about 1,700, so the wall buses take about 70% of them.
  No other net crosses that column: the ``sb_`` nets enter the arm from the
  notch's south edge above the wall, and the trunk reaches the arm from the
  hub. Half 0's banks open their channels to the hub directly, so their
  nets cross no column. On the global routes of run cts-3 the inner pair
  carries 1,514 of its 1,986 M6 tracks, straps included, without overflow.

Pins
  ``cmd_`` on the west edge (south part) and ``hit_`` on the west edge (north
  part). The stripe-buffer R channel on the notch's west edge, and the rest
  of ``sb_`` on its south edge. ``cpl_``, ``miss_``, ``ahb_``, scan, clocks and
  reset on the south edge.

Macros
  R0 or MY, flush with the core edge or at least 14 um from it, with a 2 um
  halo, channels of 12 um (14 um where a channel faces a core edge or the
  notch), origins placed so that their M4 pins lie on M4 tracks. A macro
  stacked on another sits 0.96 um above it, inside both halos: abutted, the
  upper macro's lowest read data pin lay 0.048 um above the lower macro's
  M4 obstruction, and the router left a spacing marker at each such pin
  (run route-1).

Power
  M1 and M2 rails, M5 and M6 straps, M8 and M9 as the block's mesh with pins
  on M9. M8 straps lie over M6 straps at a common pitch, joined by
  single-track V6 and V7 stacks on free M7 tracks only. Nothing of the grid
  lies in the notch. Signals route on M1 to M7.

DFM rules
  A build-time script derives from the installed kit the cells with five or
  more signal pins, which get one site of placement padding on each side at
  every legalization, and the reserved M7 tracks (index 3 mod 4 from the
  track origin), which carry no signal, pin or power shape. Clock trunks, from
  the root to the last clock gates, route on M6 and M7 apart from pin access.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - interface
     - budget (in and out)
     - left in the block at 1.176 ns
   * - ``cmd_``
     - 530 ps
     - 611 ps, less 35 ps uncertainty and setup, to the lane register
   * - ``hit_``
     - 470 ps
     - 671 ps from the port stage's flip-flops through its multiplexer
   * - ``sb_``
     - 420 ps
     - 721 ps
   * - ``cpl_``
     - 640 ps
     - 501 ps
   * - ``miss_``
     - 590 ps
     - 551 ps
   * - ``ahb_`` (2.5 ns)
     - 1.25 ns
     - 1.175 ns, less 75 ps uncertainty

Data, valid and command fields are registered at the block's edge, so each
budget leaves at least half the period for the wire from the pin to the
register. The valid/ready outputs ``hit_``, ``cpl_``, ``miss_`` and
``sb_free`` leave through a port stage (``zrr_skid``), a skid buffer without
an output register beside the pins. Each output is a 2:1 multiplexer between
the skid register and the register of the stage before it, selected by a
held flag. The stage keeps one copy of that flag for every 32 outputs, and
the ready input goes only into those copies: nine flip-flops for
``hit_tready`` (269 output bits and two internal error flags), and one for
each of ``cpl_ready``, ``miss_ready`` and ``sb_free_ready``. The skid register loads whenever it is empty, so its
enable never waits for the ready input, and the logic behind the stage sees
a transfer one cycle late from flip-flops. The stage adds no cycle while the
ready input is high. A skid alone would not have removed the placed worst
path of run place-3, which started at ``hit_tready``: AXI4-Stream needs the
next beat in the cycle after a handshake, so the ready input steers every
output bit in that cycle either way, and only the copies of the held flag
keep its fanout small.

``sb_arready`` has no port stage. It already goes into one flip-flop only
(``sb_arvalid``), because the mover issues an address only while
``sb_arvalid`` is low, and a skid would add 44 flip-flops that change
nothing at the port.

Crossings between ``core_clk`` and ``fabric_clk`` are bounded by
``set_max_delay`` with the clock latency ignored, and their hold checks are
removed, because each one ends on a synchronizer's first stage or on data
that a synchronized request qualifies:

- synchronizer inputs launched by ``core_clk``: 1176 ps
- synchronizer inputs launched by ``fabric_clk``: 2500 ps, one period of the
  launching clock
- the held configuration word into the core shadow: 1176 ps. The shadow
  loads on the second core edge after the request's first stage takes the
  request, so a fabric period would pass a word that arrives after that
  load, and one core period leaves a period for skew, latency and setup.
- the held status word into the fabric copies: 1176 ps

The fakerams have only a typical view, so their delays get a derate of 10%,
against 5% for cells and nets. The root's 218 ps clock-to-output (240 ps
derated) and the half select behind it are registered before the separator
search, which keeps them out of the C2 to C3 path.

RTL freeze
----------

The RTL freeze at commit ``970ba21`` was lifted for two changes, each with a
reason from a report. The block went to one lookup pipeline because runs
synth-1 and synth-2 counted 82,888 and 86,504 cells against the estimate of
about 50,000. The valid/ready outputs got port stages because the placed
worst path of run place-3 started at ``hit_tready`` (design review, round 3,
finding 14). The RTL was frozen again at commit ``3bc8ae3``, whose RTL every run from
synth-3 to release 1.4 was built from. From then on, a change of ``rtl/``
needs a reason from a report, a review finding or a failing test, and the
commit that makes it names that reason. Release 1.5 made two such changes,
each with its failing test: ``2049cf8`` (``zrr_cfg_sync``, bench run
``reset_min`` and the unit bench ``zrr_cfg_sync_tb``) and ``e635c41``
(``zrr_release``, bench run ``release``). The RTL is frozen at ``e635c41``,
and runs synth-4 on are built from it. The landing checks run coverage
(at least 90% of lines and branches) from the freeze on.

The weaknesses that are known and left in the frozen RTL are listed in the
README.
