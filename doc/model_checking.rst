Siaya-ZRR model checking
========================

The release protocol and the lookup pipeline are checked with two Murphi
models before their RTL is written. The message model covers the exchange
between the FTL, the write-buffer controller, the lanes, the stripe table, the
release engine and the mover. The pipeline model covers one lookup pipeline
cycle by cycle, with its pointer file, root, leaf banks and payload banks as
tables. Both are run with rumur at the smallest size at which requests meet
on one zone, one stripe or one memory word.

``make model`` runs the four passing configurations below, and
``make model-faults`` runs each fault switch and passes only when the checks
catch the fault. Neither runs in CI. The runner (``model/murphi/run_model.py``)
generates the verifier with 4 threads, compiles it with
``cc -O2 -mcx16 -lpthread``, and fails on a missing tool, a crash, a run longer
than 300 s or a status line that it does not understand. Every model carries
cover statements for the cases it must reach. rumur reports a cover that is
never reached as an error, and a configuration lists by name the few covers
that its size cannot reach.

Message model
-------------

Each process holds its own state and talks to the others only through the
queues of the design. A message that arrives in a state that does not expect
it is an error, as is a queue that overruns.

.. list-table::
   :header-rows: 1

   * - process
     - state
     - sends and takes
   * - FTL and write-buffer controller
     - per stripe tag: free, open (zone), closed, done sent; appends without a
       taken completion; the FTL's write pointer per zone; restore state after
       a core reset
     - commands into the lane, completions, ``sb_done`` into the event queue,
       ``sb_free``
   * - lane and pipeline
     - lane register; the zone's pointers, head index and ring of ranges (end
       and stripe tag per slot)
     - accepts a command only when every queue it feeds has room; an inserted
       append queues its notice and its completion in the same step
   * - stripe table
     - per tag: empty, open, done, fenced; zone, blocks inserted and released,
       fence count
     - applies notices and done events in queue order; returns a stripe
   * - release engine
     - per zone: idle, probe wanted, commit wanted; the probed head ranges
     - probe and commit as pipeline operations
   * - mover
     - hit reads in flight, in order
     - retires the oldest hit read at its last beat

A read changes nothing before it is accepted, so it is issued and accepted in
one step, and its lookup is taken as one step at acceptance. The pipeline
model checks that the cycle-level pipeline behaves as this atomic step.

An observer keeps, per block of each zone, whether it is unwritten, in the
buffer (with its stripe tag) or in NAND. A block of a stripe whose ``sb_done``
has been sent counts as in NAND. The properties are:

- at every ``sb_free`` the controller has sent ``sb_done`` for the stripe, no
  hit read of it is in flight and no range of it is held (ownership)
- every hit finds a range of the stripe that holds the block, every miss is a
  block in NAND, every block at or above the write pointer is unwritten (data,
  and a read after a commit sees released blocks as misses)
- a taken OK completion of an append returns the FTL's write pointer, which
  then advances by the block count (strictly increasing, contiguous offsets)
- a commit releases exactly the probed head ranges, all of done stripes, and
  moves the release pointer to the end of the last one (pointer order)
- a fenced stripe has released all it inserted
- from every reachable state all stripes can be returned and every queue
  drained (rumur ``liveness``), and no state is a deadlock

A core reset may happen in any state. It clears the resolver. The controller
then drops its unfinished bursts and completions, closes its open stripes and
repeats ``sb_done`` for the stripes that it has sent done for and not got
back. The FTL restores each zone with a zone set to its write pointer once the
zone's data is in NAND, and issues no other command to the zone before that.

.. list-table:: Message model sizes
   :header-rows: 1

   * - parameter
     - design
     - ``messages``
     - ``messages-two-zones``
   * - zones, on one lane
     - 128
     - 1
     - 2
   * - stripe tags
     - 256
     - 2
     - 2
   * - ranges in flight per zone
     - 64
     - 4
     - 2
   * - blocks per zone
     - 65536
     - 5
     - 3
   * - append, read blocks
     - 255, 8
     - 2, 2
     - 2, 2
   * - head ranges per probe
     - 
     - 2
     - 1
   * - completion queue, event queue, hit reads in flight
     - 8, 8, 8
     - 1, 2, 2
     - 1, 2, 1
   * - appends of one tag without a taken completion
     - 
     - 1
     - 1

Pipeline model
--------------

The model advances one core cycle per rule. The rule takes one new operation
into C0 (a read, an append of 1 or 2 blocks, a zone reset, a commit) or none,
and does the work of every stage. Memories are read with their contents at the
start of a cycle and written at its end, and stages work from C7 down, so a
stage can take a value computed in the same cycle by the stage ahead of it.

.. list-table::
   :header-rows: 1

   * - stage
     - read
     - append
     - commit, zone set
   * - C1
     - pointer word and root read
     - same
     - pointer word read
   * - C2
     - words registered, pointer word forwarded from a writer at C5, C4 or C3
       (youngest wins), root from an append at C4 or C3
     - same
     - pointer word forwarded
   * - C3
     - pointers checked against the reference; separator search for every
       start offset
     - FULL and END checks, slot, new end, new pointer and root words
     - new pointer word from the forwarded word; zone set BUSY check
   * - C4
     - every leaf and payload word read
     - pointer and root written; own leaf and payload word read
     - pointer word written
   * - C5
     - words forwarded from the appends at C7 and C6
     - same
     -
   * - C6
     - range compares in leaves j-1 to j+1; probe view of the head ranges
     - new range merged
     -
   * - C7
     -
     - leaf and payload written
     -

An accepted append blocks acceptance three cycles later. The model asserts
that the root is never read and written in one cycle and that no bank word is
read in the cycle that it is written. A refused append writes nothing but
still takes its second slot.

A reference holds the zone's ranges, oldest first, with their ends and buffer
addresses, and the two pointers. It takes each operation at acceptance, so it
gives the outcome that each later operation must see. The buffer address of a
range is its first offset plus 9 (or 6) times the life of the zone, so that a
range from before a zone reset never has the address of a live one. The
checks are:

- each read's pointers at C3 equal the reference at its acceptance
- each hit block of each start offset gets, from leaves j-1 to j+1, the
  buffer address that the reference gives (data and order)
- the probe view, the ends of the two head ranges, equals the reference
- each append's status and offset, and each zone set's status, equal the
  reference
- whenever the pipeline is empty, the pointer word, every live range's end
  and address, and the separator of every leaf with a live range equal the
  reference (no append loses another's root, leaf or payload update)

Roots and leaves start undefined and rumur stops on any read of an undefined
value, so the passing runs also show that the lookup never depends on a word
outside the live ring.

Two reductions keep the state count down. Reads write nothing, so one read
is in flight at a time, and it checks every start offset at once against
leaves j-1 to j+1 of its own search; that stands for a read at each offset in
the same cycle. The release engine is not modelled as a process: a commit
frees one or two head ranges from the reference, one commit is in flight, and
the probe's bank path is the read's, whose head-range view is checked.

.. list-table:: Pipeline model sizes
   :header-rows: 1

   * - parameter
     - design
     - ``pipeline-wrap``
     - ``pipeline-zone-set``
   * - ranges per leaf, leaves, ring
     - 4, 16, 64
     - 2, 4, 8
     - 2, 4, 8
   * - leaves read at C4 for the range compares
     - j-1 to j+2
     - j-1 to j+1
     - j-1 to j+1
   * - read blocks
     - 1 to 8
     - 3
     - 3
   * - blocks per zone
     - 65536
     - 9
     - 6
   * - append blocks
     - 1 to 255
     - 1 to 2
     - 1 to 2
   * - zone resets in a run
     -
     - 0
     - 1

The window is scaled with the leaf. From the last slot of leaf j, the design's
leaves j-1 to j+2 cover 1 + 2 x 4 = 9 ranges for a read of 8 blocks, and the
model's j-1 to j+1 cover 1 + 1 x 2 = 3 ranges for a read of 3 blocks, while
one leaf of the four stays outside the window. Nine blocks is the least at
which the ring wraps into a head leaf that still holds its oldest range (head
at slot 1, eight ranges in flight).

Results
-------

.. list-table::
   :header-rows: 1

   * - configuration
     - bits a state
     - states
     - rules fired
     - time
     - covers out of reach
   * - ``messages``
     - 189
     - 3,469,909
     - 22,381,874
     - 69 s
     -
   * - ``messages-two-zones``
     - 222
     - 8,049,847
     - 53,024,114
     - 66 s
     - commit of two ranges
   * - ``pipeline-wrap``
     - 1,358
     - 8,852,106
     - 22,604,382
     - 97 s
     - both zone set cases
   * - ``pipeline-zone-set``
     - 1,108
     - 14,995,403
     - 39,569,170
     - 139 s
     - zone full, wrapped head leaf

All four end with no error. Times are wall time with 4 threads, including the
liveness pass of the message model.

What the models leave out
-------------------------

- One lane and one pipeline. With two pipelines, the done event of a stripe
  must also wait behind the notices of the stripe's own pipeline, which the
  model's single event queue stands for.
- Notice merging in the event queue, the two port cycles of a stripe table
  update, and the credit counts of the output queues (queues are one or two
  deep and acceptance waits for room).
- The miss descriptor as a port; the message model checks the hit window at
  acceptance and the pipeline model checks it at C3.
- CRC, AXI errors and the hit stream; the mover retires whole hit reads in
  order.
- AHB-Lite, configuration and the fabric reset.
- Core reset in the pipeline model, and zone sets to a value other than 0 in
  it (the message model restores zones to their write pointer).
- Commands with the wrong lane, a count of 0 or op 3 (BAD); they write
  nothing and take one slot.
- Zone sets and full zones together in one pipeline run, and ring wraps
  after a zone reset, which would need more than five minutes.

What the writer had to decide
-----------------------------

- The C2 forwarding of the pointer word must include the writer at C5. A
  commit or zone set writes the pointer file at C4 in the same cycle in which
  an operation accepted three cycles later reads it at C1, and the read
  returns the old word. The root needs only C3 and C4, because the slot
  after an append keeps every root reader out of C1 while the append writes
  the root.
- C5 forwards from the append at C7 (the word it writes in that cycle) and
  from the append at C6 (the word it merges in that cycle), the younger one
  last.
- The separator search uses the read's offset. Blocks below the release
  pointer are misses anyway, and the mask keeps every separator outside the
  live ring out of the search.
- A zone set writes only the pointer word: both pointers, head index 0 and no
  ranges. Roots and leaves keep their old contents, which the mask hides.
- A commit computes its pointer word at C3 from the forwarded word, so an
  append in flight ahead of it keeps its count.
- A refused append is found at C3 from the forwarded word, writes nothing and
  still takes its second slot.
- The fence counts the hit reads in the mover when the commit is accepted,
  and each retirement counts it down, so it relies on the mover retiring the
  reads of a lane in order.
- After a core reset the FTL restores a zone to the write pointer of the last
  completion that it took, and repeats a zone set whose completion it did not
  take. Appends without a taken completion are abandoned and written again
  later above the restored pointer.

Counterexamples
---------------

Lost zone reset at a core reset
  Found while the model was written, with the rules as they stood. An append
  of two blocks completes and its stripe's ``sb_done`` is sent. A core reset
  follows, the zone is restored to offset 2, the repeated ``sb_done`` returns
  the stripe, and the FTL issues a zone reset, which is accepted. A second
  core reset then drops the zone reset's completion. The FTL still holds 2 as the zone's write pointer, but the
  zone's blocks 0 and 1 are now unwritten, so the restore can never meet its
  condition, and a restore to 2 would make reads of offsets 0 and 1 misses on
  NAND that has nothing there. rumur reported it as a deadlock. The rule
  above (repeat a zone set whose completion was not taken) removes it.

Second ``sb_done`` of a stripe (fault ``REPEAT_DONE``)
  The interface specification says that a second ``sb_done`` of a stripe that
  is done and not yet returned has no effect. That holds only while the
  second one is applied before the return. Trace: an append of stripe 1
  completes and its notice is applied, ``sb_done`` is sent twice, the first
  marks the stripe done, the release commits the range and the stripe is
  returned, and the second done event then finds an empty record and returns
  the stripe a second time. The controller has no stripe done at that point, and had it
  reused the tag, the second ``sb_free`` would free the new stripe. The
  controller must send ``sb_done`` once for each use of a tag, and repeat it
  only after a core reset, for the stripes not yet returned. The interface
  specification now states both: the controller's rule, and that a second
  done event still queued when the stripe is returned is dropped, which the
  release engine does by marking it stale at the return. The model keeps the
  controller's rule and does not model the stale marking.

The remaining traces come from the fault switches and show that each rule of
the specification is needed and that the checks fail when it is broken.

.. list-table::
   :header-rows: 1

   * - switch
     - rule broken
     - check that fails
     - trace
   * - ``EARLY_DONE``
     - ``sb_done`` only after the append completions are taken
     - a returned stripe holds a range
     - append of stripe 1 waits in the lane; ``sb_done`` applied to the empty
       record returns the stripe; the append is then accepted into it
   * - ``LATE_NOTICE``
     - notice queued no later than the completion
     - ``sb_free`` while the stripe holds a range
     - the append is accepted with its notice held back; the controller takes
       the completion and sends ``sb_done``, which reaches the table first and
       returns the stripe
   * - ``NO_FENCE``
     - ``sb_free`` waits for the hit reads accepted before the commit
     - ``sb_free`` while a hit read of the stripe is in flight
     - append of stripe 1, a read hits it, ``sb_done``, probe and commit; the
       stripe is returned while the read has not had its last beat
   * - ``EARLY_RESTORE``
     - a zone is restored only once its data is in NAND
     - a miss of a block that is not in NAND
     - an append completes, a core reset follows, the restore is accepted at
       once and a read of offset 0 misses on a stripe not yet done
   * - ``NO_FORWARD_C5``
     - C2 forwarding takes the writer at C5
     - read sees the wrong release pointer
     - three appends, a commit, two idle cycles, a read; the read's C1 is the
       commit's C4 and the read keeps the old release pointer
   * - ``NO_BANK_FORWARD``
     - C5 forwarding of leaf writes
     - tables differ from the reference when the pipeline is empty
     - two one-block appends back to back into leaf 0; the second reads the
       leaf before the first writes it and overwrites slot 0 with the
       power-up contents
   * - ``HEAD_LEAF_FIRST``
     - the head leaf is searched last
     - a hit block gets the wrong buffer address
     - append, commit (head at slot 1), eight one-block appends wrap into leaf
       0; a read at offset 2 stops at leaf 0, whose separator is the newest
       end, and its block 4 (leaf 2, outside leaves 3 to 1) takes the address
       of range 6 from leaf 3
   * - ``NO_BUBBLE``
     - the slot three cycles after an append stays empty
     - root read and write in one cycle
     - append, two idle cycles, a read
   * - ``NO_MASK``
     - separators outside the live ring are masked
     - a hit block has no range in the leaves read
     - the first life leaves separator 4 in leaf 1; full release, zone
       reset, appends of 0 to 2 and 3 to 5 into leaf 0; a read of offset 5
       passes leaf 1, stops at leaf 2 on a separator of 5 or more and reads
       leaves 1 to 3, which hold no live range

``NO_MASK`` runs with appends of 3 blocks, because with 2 the new life's
ranges cannot reach past a stale separator of the old one. ``NO_BANK_FORWARD``
and ``NO_MASK`` start roots and leaves at all ones (as the gate simulation
does), so that the failure is a wrong result and not the read of an undefined
word.

The verifier stops at the first error that any of its 4 threads finds, so
the counts of a fault run, and the trace itself, vary from run to run. Two
runs of ``NO_MASK`` gave 6.7 and 16.2 million states and traces of the same
shape.

.. list-table:: Fault runs
   :header-rows: 1

   * - switch
     - states
     - rules fired
     - time
   * - ``EARLY_DONE``
     - 123
     - 298
     - 0.0 s
   * - ``LATE_NOTICE``
     - 414
     - 1,228
     - 0.0 s
   * - ``NO_FENCE``
     - 3,129
     - 10,300
     - 0.0 s
   * - ``EARLY_RESTORE``
     - 1,233
     - 4,211
     - 0.0 s
   * - ``REPEAT_DONE``
     - 12,224
     - 43,332
     - 0.1 s
   * - ``NO_FORWARD_C5``
     - 3,379
     - 3,378
     - 0.0 s
   * - ``NO_BANK_FORWARD``
     - 6,463
     - 6,628
     - 0.0 s
   * - ``HEAD_LEAF_FIRST``
     - 6,591,908
     - 15,104,647
     - 68 s
   * - ``NO_BUBBLE``
     - 521
     - 520
     - 0.0 s
   * - ``NO_MASK``
     - 16,218,354
     - 40,794,734
     - 135 s

Cases for the testbench
-----------------------

Each counterexample becomes a directed case at full size. The bench checks
every result against its reference model. The table gives the run of the
testbench (``+test=NAME``) that drives each case, and the descriptions of the
cases follow it.

.. list-table::
   :header-rows: 1

   * - case
     - run
     - what the run drives and checks
   * - ``done_behind_notice``
     - ``release``
     - Four trials in which ``sb_done`` is presented in the cycle after the
       append's completion is taken, while 26 appends of other stripes insert
       on both lanes around it. The two reads accepted before the done must
       hit, and the stripe must not be returned while its range is held.
   * - ``done_with_refused_append``
     - ``release``
     - One stripe refused with FULL on a full zone, then with END at offset
       65532. It must come back within 200 cycles of its ``sb_done``, no
       second ``sb_free`` may follow in the next 200 cycles, and reads of the
       zone find none of its blocks. Earlier trials cover stripes partly or
       wholly refused with END, BAD or FULL alone.
   * - ``free_waits_for_hit``
     - ``release``
     - Twelve trials with ``hit_tready`` low and reads in each cycle across
       the release, and one in which the stripe's read waits behind ten blocks
       in the mover. No ``sb_free`` may come before the last beat on ``sb_r``
       of any burst of the stripe, no burst of it may start after its
       ``sb_free``, and a read accepted after the ``sb_free`` misses.
   * - ``done_twice``
     - ``release``
     - In the trial with ten blocks ahead, a second ``sb_done`` 150 cycles
       after the first. It must be taken while the stripe is done and fenced,
       and the stripe is returned once. An earlier trial sends the second done
       while the stripe is held behind a head stripe that is not done.
   * - ``restore_after_reset``
     - ``reset_core``
     - A core reset with an open stripe, a done stripe fenced by a stalled
       hit read and a zone written to offset 12. Every repeated ``sb_done``
       returns its stripe once, zone sets then restore both zones to their
       write pointers, reads below them miss, and the next append completes
       with the restored pointer as its offset.
   * - ``reset_during_zone_set``
     - ``reset_core``
     - Zone resets on both lanes offered while eight completions wait, so the
       lanes take none of them, then a core reset. Then zone resets taken with
       their completions held back, and a second core reset. Each repeated
       zone reset completes OK and the zone reads as unwritten from 0.
   * - ``read_after_commit_each_cycle``
     - ``release``
     - The twelve trials above place reads of the released blocks in each
       cycle after the done. The release pointer that they see never moves
       back, a miss needs a stripe that was done at acceptance and a hit a
       stripe not yet returned. Eight reads follow a zone set to 0, and eight
       more a zone set to 40 blocks past the old pointer, each with the new
       pointers.
   * - ``append_pair_same_leaf``
     - ``ring``
     - Two and three appends back to back on zones 24 and 25 (starting at
       slots 0 and 1), so that they fall in one leaf or across a boundary,
       with the reads of the new ranges 1 to 4 cycles behind. Reads over both
       zones then check every range's buffer addresses.
   * - ``ring_wrap_head_leaf``
     - ``ring``
     - The head at each slot of a leaf, 64 ranges of one block, a read at
       every offset, then a quarter released and reads across the new head.
   * - ``append_slot_bubble``
     - ``basic``
     - Two stretches (no gap, and gaps of 40%) in which ``cmd_ready`` is
       checked in every cycle: low exactly in the second slot of each append
       that passes the lane checks, high in every other cycle.
   * - ``stale_separator_after_zone_reset``
     - ``release``
     - Zone 50 as described below: all 64 ranges released, zone reset, one
       append of 255 blocks, and reads at offsets 210, 250 and 1590.

``done_behind_notice``
  An append whose stripe's ``sb_done`` is presented in the cycle after its
  completion is taken, with the stripe table's queue holding notices of
  other stripes. The stripe must not be returned before the range is
  released, and a read accepted before the ``sb_done`` must hit.

``done_with_refused_append``
  A stripe whose only append is refused (FULL, then END), then ``sb_done``.
  It is returned at once, exactly once, and no read hits it.

``free_waits_for_hit``
  A read hits a stripe while ``hit_tready`` is held low, then ``sb_done`` and
  the release. ``sb_free`` must come only after the read's last beat on
  ``sb_r``, and a read accepted after the commit misses.

``done_twice``
  A second ``sb_done`` while the stripe is done and held by the fence of
  ``free_waits_for_hit`` gives exactly one ``sb_free``. A second
  ``sb_done`` after the return breaks the controller's rule and is not
  driven.

``restore_after_reset``
  A core reset with an open stripe, a done stripe held by a fence and a zone
  partly written. The controller repeats ``sb_done``, each stripe is returned
  once, the FTL restores the zone once its data is in NAND, and reads below the
  restored pointer miss while appends continue from it.

``reset_during_zone_set``
  A core reset while a zone reset waits in the lane, and again after it is
  accepted with its completion not taken. The repeated zone set succeeds and
  leaves the zone empty at 0.

``read_after_commit_each_cycle``
  A read of the released blocks accepted 1 to 8 cycles after a commit
  (the third is the case that needs the C5 forwarding), then the same after a
  zone set. Every such read sees the new release pointer.

``append_pair_same_leaf``
  Two and three appends back to back into one leaf, and across a leaf
  boundary, with reads 1 to 4 cycles behind them. No range is lost, and every
  hit gets its own buffer address.

``ring_wrap_head_leaf``
  Head at each slot of a leaf, 64 ranges of one block, so the ring wraps into
  the head leaf; reads at every offset (the design review's ring test).

``append_slot_bubble``
  Commands offered every cycle after an append; ``cmd_ready`` is low exactly
  in the third cycle after the append's acceptance, and a command offered
  then is taken one cycle later.

``stale_separator_after_zone_reset``
  The design review's case: 64 appends of 25 blocks, full release, zone reset,
  one append of 255 blocks, a read at offset 210. All of its blocks are hits
  with the new range's buffer addresses.
