Siaya-ZRR design review record
==============================

The architecture plan was reviewed before design work by working concrete
cases through it, and a second review of the plan added six more cases. Each
row gives the failing case, its severity, the fix or the reason for none, and
the test or run that covers it. Bench runs are named by their ``+test``
value. Rows 1 to 12 are the first review, rows 13 to 18 the second,
rows 19 to 22 the third, which reviewed the change to one lookup pipeline
on the same 21 macros, the port stages and the designed clock tree, and
rows 23 to 30 the fourth, which reviewed release 1.5: done events that no
longer wait for the release loop, the status and configuration crossings
under overlapping resets, and the crossing bounds.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Head at slot 2 with 62 ranges, then two appends wrap into leaf 0,
       whose separator becomes the newest end. A read stopping at leaf 0 and
       reading leaves 0 to 3 misses the address of an old block. Any zone
       with more than ``64 - (head mod 4)`` ranges fails.
     - serious
     - The search starts at the leaf after the head leaf and tests the head
       leaf last. Leaves ``j-1`` to ``j+2`` are read, and ranges are compared
       in ring order from the head.
     - bench ``ring`` (64 one-block ranges, head at each slot, reads at every
       offset); Murphi pipeline model
   * - 2
     - A release step learned the head range's end only at C5. A read one
       cycle later used the old release pointer, escaped the fence and could
       read a returned stripe, and the late pointer write lost an append's
       count update.
     - serious
     - Release is a probe that changes nothing and a commit that updates the
       pointer word at C4 with forwarding, relative to the forwarded word.
       The fence counts hit blocks of reads accepted before the commit.
     - bench ``release`` (reads in each of the 8 cycles after a release,
       stream stalled); Murphi message model
   * - 3
     - A range ending at offset 65535 has end 65536 in 16 bits, which wraps
       to 0, and a 16-bit write pointer wraps.
     - serious
     - Inclusive 16-bit range ends compared with ``>=``, 17-bit pointers.
     - bench ``limits`` (fill to 65535, read the last blocks, one append past
       the end)
   * - 4
     - A synchronizer on the fabric reset lost the first address phase;
       HREADYOUT low in reset; a status read during a core reset waited for a
       handshake that never answered.
     - serious
     - ``ahb_hresetn`` used directly, HREADYOUT high in reset, core reset
       state synchronized to the fabric side, status reads during a core
       reset complete at once, configuration reloaded after a core reset.
     - bench ``reset_core``, ``reset_fabric``
   * - 5
     - Random or all-ones power-up contents made pointer words read as full
       and stripe records as done.
     - serious
     - Valid flags in flip-flops for each zone and stripe tag, cleared by
       reset.
     - bench ``reset_min`` and ``reset_ones`` from random and all-ones
       memories; gate simulation of the sign-off
   * - 6
     - A refused append's blocks were counted in the done event but never
       inserted, so its stripe was never returned.
     - serious
     - Blocks are counted as appends insert them; ``sb_done`` carries only the
       tag; a done stripe with nothing inserted is returned at once.
     - bench ``release``; Murphi message model
   * - 7
     - Gating every group of eight bits gave some 200 gated subtrees, whose
       branches differed by 32 to 118 ps against 80 ps of skew.
     - serious
     - Gates only on groups of 32 bits or more, one gate size, free branches
       balanced with buffers.
     - own skew and insertion script after clock tree synthesis (not
       written yet); the flow's first tree reports 250 ps of skew at SS
       (run cts-1), so the finding is still open
   * - 8
     - About 1,200 nets of pipeline 1's outer bank columns crossed the inner
       pair on M6, against about 1,190 usable tracks.
     - serious
     - Bank-side logic in the channels beside the banks, narrow operands out
       and one address bus of about 200 bits a wall back.
     - placement congestion map of the first placed run
   * - 9
     - The cell estimate was low, so the first outline sat at 54%.
     - minor
     - Estimates raised; the floorplan computes the outline from the
       synthesized area.
     - cell counts at synthesis and after placement in the runs table
   * - 10
     - Two channels facing a core edge or the notch were 12 um against the
       plan's own 14 um rule.
     - minor
     - Those channels are 14 um.
     - CI floorplan check
   * - 11
     - The root's data pins sit at the M4 pitch, so an origin off the M4 track
       grid leaves no pin on a track.
     - minor
     - Macro origins placed so that M4 pins lie on M4 tracks.
     - CI floorplan check
   * - 12
     - M8 straps reach M6 only through M7, and default via arrays would put
       power on reserved M7 tracks.
     - minor
     - M8 over M6 at a common pitch, single-track V6 and V7 stacks on free M7
       tracks only.
     - DFM rule report on the routed block (not run yet)
   * - 13
     - After 64 appends of 25 blocks, full release and a zone reset, one
       append of 255 blocks writes separator 254 in leaf 0. A read of offset
       210 stops at leaf 2 on a stale separator and matches a stale end, so
       it returns another block's data with a valid CRC.
     - serious
     - The lookup masks every leaf and range outside the live ring, so stale
       separators and ends never match.
     - bench ``release`` (this exact case)
   * - 14
     - The single-port stripe table needs two port cycles per update, but
       two lanes can send one notice a cycle, and the notice queue had no
       back-pressure. A lost notice frees a stripe that holds live ranges.
     - serious
     - Notices are read-modify-writes of two port cycles, from queues of
       eight per pipeline, and ``cmd_ready`` requires room in the queue for
       every append in flight.
     - bench ``release`` (``done_behind_notice``: 26 appends of other
       stripes on both lanes around a done event); Murphi message model
   * - 15
     - After a core reset a partly written zone restarts at offset 0, and no
       command can restore its pointers, so appends reuse live LBAs.
     - serious
     - Zone set restores both pointers of an empty zone; the FTL must issue
       it after a core reset before other commands to a partly written zone.
     - bench ``reset_core`` (``restore_after_reset``,
       ``reset_during_zone_set``)
   * - 16
     - A core reset during a buffer read lets the old burst's data arrive as
       the next read's data, and a stripe done before the reset is never
       freed.
     - serious
     - ``core_rst_n`` is also the reset of the port's far end, which drops
       unfinished bursts, and the controller repeats ``sb_done`` for every
       stripe not yet returned, which is returned at once.
     - bench ``reset_core``
   * - 17
     - ``sb_done`` for a stripe arrives while its only append waits in the
       lane or the pipeline, so the empty stripe is freed and the append then
       inserts a range into the freed buffer.
     - serious
     - The controller sends ``sb_done`` only after taking the completions of
       the stripe's appends, and the resolver queues each insert notice no
       later than it presents the completion; done events wait behind the
       notices queued before them.
     - bench ``release``; Murphi message model
   * - 18
     - ``core_rst_n`` asserted asynchronously into logic that uses it
       synchronously can make port registers metastable while neighbours
       still sample them.
     - serious
     - Both assertion and release pass through the two-stage reset
       synchronizer; the minimum reset length includes those cycles.
     - bench ``reset_min``; crossings check of the sign-off (not run yet)
   * - 19
     - A commit or zone set three slots ahead of a command on the same zone
       writes the pointer file at C4 on the same edge as the command's read
       at C1, and the 1R1W file returns the old word. Unless C2 forwards
       from C5, the read reports released blocks as hits outside the fence,
       and an append after a zone set gets the old write pointer.
     - serious
     - C2 forwards the pointer writes of the operations in C3, C4 and C5,
       commits and zone sets included, and root writes from C3 and C4 (the
       root has no read in the slot after an append's write). The RTL
       already did so; the tests below pass on it unchanged and fail on a
       copy without the C5 forwarding.
     - bench ``forward`` (a commit and a zone set followed one to four
       slots later by a read and by an append of the same zone); Murphi
       pipeline model, whose pointer file returns the old word on a read
       and write of one word on one edge
   * - 20
     - A skid buffer with an output register still lets ``hit_tready``
       steer about 290 output bits in the cycle after a handshake, so the
       placed worst path (place-3, 129 endpoints) stays.
     - serious
     - Port stage without an output register beside the ``hit_`` pins, one
       copy of its held flag for every 32 outputs; the same on
       ``cpl_ready``, ``miss_ready`` and ``sb_free_ready``. ``sb_arready``
       already reached one flip-flop.
     - run place-4 (``hit_tready`` reaches 9 endpoints, worst slack
       +450 ps); bench ``ready`` (every ready input toggling every cycle
       and in bursts, each beat checked once and in order)
   * - 21
     - The one-pipeline estimate left out the second wall's bank-side
       registers and the half select, so the outline from the old estimate
       would start at 56%.
     - minor
     - The outline is computed from the synthesized area.
     - run synth-3 (56,527 cells, 9,210 flip-flops, 27,928 um2 with
       macros); run place-4 (52.1% of the L core at the start)
   * - 22
     - A range search in the hub fed with all leaf and payload words of a
       wall puts about 870 nets over half 1's inner column on M6, in the
       channels that detoured in the first layout.
     - minor
     - The search stays one copy in the hub, fed at the macro outputs,
       because its C4 range differences start on the macro outputs and a
       split bus would add a stage and lengthen the forwarding window. The
       specification derives the wall buses (about 1,190 nets over half
       1's inner pair against about 1,700 usable M6 tracks), and the
       floorplan keeps every other net off that column.
     - run place-4 (global-route estimate without overflow, half 1's
       channels below 50%); run route-2
   * - 23
     - Six done events of empty stripes, one a cycle, with
       ``sb_free_ready`` low: the skid, the free register and the queue of
       two immediate returns fill, and the plan gave no issue rule for that
       queue, so the fifth return would be pushed into a full queue and
       lost.
     - serious
     - A done event is issued only while the queue has room for it and for
       a done event still in the merge stage, as the RTL does. The plan now
       states the rule.
     - bench ``release`` (ten done events of unused stripes, one a cycle,
       with ``sb_free_ready`` low for 300 cycles, then eight among four
       stripes with inserted blocks: each returned once, within the bound);
       Murphi message model (fault switch ``NO_RETURN_ROOM``)
   * - 24
     - The empty-stripe bound of 96 cycles held only for one lane: with
       four lanes at full append rate a done event can wait for 32 notices
       and three done events, about 109 cycles.
     - minor
     - The bound is 24 (P + 3) cycles, 96 for the block as built, and the
       plan derives it from the round-robin over the lanes' notice queues,
       the release loop and the done queue.
     - bench ``release`` and every run (``EMPTY_FREE_CYCLES`` of 96, one
       lane); more lanes are not run at the top
   * - 25
     - An event counted two core cycles after ``ahb_hresetn`` rises falls
       in the cycles in which the core still sees the fabric reset and
       drops event bits, so "every event counted after the fabric reset sets
       its bit" was false.
     - minor
     - The interface allows events within 6 core cycles after
       ``ahb_hresetn`` rises to set no bit.
     - not covered by a test; the window follows from the 2.5 ns path
       bound and the two-stage synchronizer
   * - 26
     - ``STATUS`` resets to 0x3, so if the fabric's view of
       ``core_in_reset`` took that reset value, a fabric reset alone would
       clear the skip and a capture from before the reset would set a bit.
     - minor
     - No fault: the skip is cleared from the synchronizer's output, which
       has no reset. The plan now says so.
     - bench ``reset_fabric`` (fabric resets alone in mid-traffic); unit
       bench ``zrr_cfg_sync_tb``
   * - 27
     - The reason given for the 1176 ps bound of the held configuration
       word ("one core period after the first stage") left no margin; the
       shadow in fact loads on the second core edge after the first stage.
     - minor
     - The reason names that edge: a fabric period would pass a word that
       arrives after the load, and one core period leaves a period for
       skew, latency and setup.
     - sign-off timing of the routed block (the ``max_delay`` of 1176 ps)
   * - 28
     - The reset derivations left out the crossing paths: the last sample
       of a cut request is up to 6.0 ns after the fabric reset, and the core
       reset needs about 11 cycles, not 10.
     - minor
     - The sums include the path bounds. Both minimum lengths still hold,
       with about 6 ns of margin on the core reset.
     - unit bench ``zrr_cfg_sync_tb`` (a 4-cycle fabric reset in each
       cycle of a transfer, 24 clock phases)
   * - 29
     - The reset table's row for overlapping resets left out the core-alone
       effects on the fabric side, and no bound was given for
       ``config_pending`` after a fabric reset alone.
     - minor
     - The row refers to both resets alone; ``config_pending`` clears within
       16 fabric cycles of a ``CONTROL`` write or of the end of a fabric
       reset.
     - bench ``reset_min`` (overlapping resets, first event after them);
       the 16-cycle bound is not checked by a test
   * - 30
     - Stale names (the stripe table's "event queue") and the new full-zone
       sentences placed between a restore rule and the sentence that
       refers to it.
     - minor
     - Renamed to the notice queue, and the paragraph reordered.
     - 
