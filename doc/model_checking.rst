Siaya-ZRR model checking
========================

The release protocol and the lookup pipeline are checked with two Murphi
models. The message model covers the exchange between the FTL, the
write-buffer controller, the command lane, the stripe table, the release
engine and the mover. The pipeline model covers the block's one lookup
pipeline cycle by cycle, with both zone halves of its pointer files, roots,
leaf banks and payload banks as tables. Both are run with rumur at the
smallest size at which requests meet on one zone, one stripe or one memory
word.

``make model`` runs the five passing configurations below, and
``make model-faults`` runs each fault switch and passes only when the checks
catch the fault with an error trace. Neither runs in CI. The runner
(``model/murphi/run_model.py``) generates the verifier with 4 threads,
compiles it with ``cc -O2 -mcx16 -lpthread``, and fails on a missing tool, a
crash, a run longer than 300 s, or a log without a state size or a status
line that it understands. Every model carries cover statements for the
cases it must reach, and rumur reports a cover that is never reached as an
error. Each configuration lists the covers that its size cannot reach, by
name or by a shell pattern, and the runner takes them out of the model
before it generates the verifier. This is needed because rumur skips its
liveness pass after any error, unreached covers included. A listed pattern
that matches no cover fails the run, and so does a model with a liveness
property whose log does not show the liveness pass. Outputs go to
``build/model`` unless ``MODEL_OUT`` is set.

Message model
-------------

Each process holds its own state and talks to the others only through the
queues of the design. A message that arrives in a state that does not expect
it is an error, as is a push into a full queue.

.. list-table::
   :header-rows: 1

   * - process
     - state
     - sends and takes
   * - FTL and write-buffer controller
     - per stripe tag: free, open (zone), closed, done sent; appends without a
       taken completion; the FTL's write pointer per zone; restore state after
       a core reset
     - commands into the lane, completions, ``sb_done`` into the done queue
       while it has room, ``sb_free`` whenever it chooses to take it
   * - lane and pipeline
     - lane register; the zone's pointers, head index and ring of ranges (end
       and stripe tag per slot)
     - accepts a command only when every queue it feeds has room; an inserted
       append queues its notice and its completion in the same step
   * - stripe table
     - notice queue; done queue, each entry with the count of notices queued
       ahead of it; the operation in the merge stage; per tag: empty, open,
       done, fenced, empty and done; zone, blocks inserted and released, hit
       reads to wait for
     - issues a notice, a done event whose count is 0, or a release; applies
       a notice at issue, and a done event or a release at the next issue or
       on its own
   * - release loop
     - one loop: idle, probe wanted, commit wanted, releases to issue; its
       zone and the run of done head ranges; a mark per zone
     - takes a marked zone when idle; probe and commit as pipeline
       operations; one release per committed range
   * - return path
     - queue of immediate returns, fence, free register
     - loads the free register from the immediate returns first, else from
       the fence head once its hit reads have ended
   * - mover
     - hit reads in flight, in order
     - retires the oldest hit read at its last beat

The block has one command lane, so every zone of the model sits on it, and
the model's notice queue and queue of hit reads are that lane's. In the
design the issue slot of the stripe table goes round-robin to the notice
queue, the release loop and the done queue. The model lets any source that
requests go first, which contains every round-robin order. A done event
takes the number of notices in the queue as it arrives, every issued notice
counts it down, and it is issued only at 0, so notices queued after it may
overtake it. It is also issued only while the queue of immediate returns has
room for it and for a done event still merging, and a release only while the
fence has room for it and for a release still merging.

The design issues one operation every second cycle, and the operation issued
before it is then in its merge cycle. The model therefore keeps one
operation in a merge stage, and the next issue completes that merge first.
A notice is applied at issue, because a done event of its stripe can only
issue after it.

A done event of a stripe with inserted blocks marks its zone, whatever the
loop is doing. The loop takes a marked zone when it is idle and clears the
mark as it takes it. A pass probes the head ranges and looks up their done
flags in one step, commits the longest run of done head ranges, issues one
release per range, and probes again only when it released every probed range
and the zone held more. The free register is loaded by its own rule, so it
may load late, as it does behind a stalled ``sb_free``. Every push into the
queue of immediate returns and into the fence asserts that there is room, so
a return that would be lost is an error and not a silent wait.

A read changes nothing before it is accepted, so it is issued and accepted in
one step, and its lookup is taken as one step at acceptance. The pipeline
model checks that the cycle-level pipeline behaves as this atomic step.

An observer keeps, per block of each zone, whether it is unwritten, in the
buffer (with its stripe tag) or in NAND. A block of a stripe whose ``sb_done``
has been sent counts as in NAND. The properties are:

- at every ``sb_free`` the controller has sent ``sb_done`` for the stripe
  since it last took ``sb_free`` for the tag, no hit read of it is in flight
  and no range of it is held (ownership, one ``sb_free`` per use of a tag)
- every hit finds a range of the stripe that holds the block, every miss is a
  block in NAND, every block at or above the write pointer is unwritten (data,
  and a read after a commit sees released blocks as misses)
- a taken OK completion of an append returns the FTL's write pointer, which
  then advances by the block count (strictly increasing, contiguous offsets)
- a commit releases exactly the probed head ranges, all of done stripes, and
  moves the release pointer to the end of the last one (pointer order)
- a fenced stripe has released all it inserted
- a zone whose head range belongs to a done stripe is marked or is in its
  pass, so no done stripe waits for a later done event of its zone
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
   * - zones, all on the one lane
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
     - 1, 2
   * - head ranges per probe
     - 4
     - 2
     - 1
   * - completion queue, hit reads in flight
     - 8, 8
     - 1, 2
     - 1, 1
   * - notice queue of the lane, done queue
     - 8, 4
     - 2, 2
     - 2, 2
   * - immediate returns, fence entries
     - 2, 4
     - 1, 1
     - 1, 1
   * - appends of one tag without a taken completion
     -
     - 1
     - 1

One immediate return and one fence entry are the least at which the room
rules bind: a second done event of an empty stripe, or a second release
that completes a stripe, then needs the room that the operation still
merging will take.

Pipeline model
--------------

The model advances one core cycle per rule. The rule takes one new operation
into C0 (a read, an append of 1 or 2 blocks, a zone reset, a commit) on one
of the zones or none, and does the work of every stage. Memories are read
with their contents at the start of a cycle and written at its end, and
stages work from C7 down, so a stage can take a value computed in the same
cycle by the stage ahead of it.

Each zone half has its own pointer file, zone valid flags, root and leaf and
payload banks, and an operation uses only those of its zone's half. With two
zones, zone 0 sits in half 0 and zone 1 at the same word of half 1, so that a
forwarding compare without the half bit would match the wrong zone.

.. list-table::
   :header-rows: 1

   * - stage
     - read
     - append
     - commit, zone reset
   * - C1
     - pointer word, valid flag and root of the zone's half read
     - same
     - pointer word and valid flag read
   * - C2
     - pointer word taken from the nearest operation of the zone in C3 or
       C4, else from a writer of the zone in C5, else from the memory (empty
       with the flag clear); separators from appends of the zone in C4 and
       C3
     - same
     - pointer word only
   * - C3
     - pointers checked against the reference; separator search for every
       key from the release pointer up to the write pointer
     - FULL and END checks, slot, new end, new pointer and root words
     - new pointer word from the forwarded word; BUSY check
   * - C4
     - every leaf and payload word of the zone's half read
     - pointer and root written; own leaf and payload word read
     - pointer word written
   * - C5
     - slots written by the appends of the zone in C7 and C6 forwarded
     - same
     -
   * - C6
     - range search over leaves j-1 to j+1; probe view of the head ranges
     - new range merged
     -
   * - C7
     -
     - leaf and payload written
     -

These are the RTL's rules. The pointer file is 1R1W, so a read at C1 on the
edge of a write at C4 to the same word returns the old word, and the zone's
valid flag is read on the same edge. Every operation carries its pointer
word after its own update, so a read or a refused command in C3 or C4
forwards its word like a writer does. An accepted append blocks acceptance
three cycles later. The two halves of a root or a bank share one address,
so the model asserts that no root is read in a cycle in which a root is
written, and that no bank is read at C4 in a cycle in which a bank is
written at C7, whatever the halves. A refused append writes nothing but
still takes its second slot. A zone reset writes only the pointer word: both
pointers 0, no ranges, and the head index kept.

The read's key is ``max(offset, release)``, so one read checks every key from
the release pointer up to the write pointer. For each key and each of its
hit blocks, the range search runs over the window in bank order: a range
holds the block when it is live, its end reaches the block and its
predecessor's end does not, and the head range starts at the release
pointer. The window's first range takes the window's last range as its
predecessor, as the banks deliver them.

A reference holds each zone's ranges, oldest first, with their ends and
buffer addresses, and the two pointers. It takes each operation at
acceptance, so it gives the outcome that each later operation must see. The
buffer address of a range is its first offset plus the zone's block count
times the number of zone resets before it, so that a range from before a
zone reset never has the address of a live one. The checks are:

- each read's pointers at C3 equal the reference at its acceptance
- each hit block of each key matches exactly one range of leaves j-1 to
  j+1, whose buffer address and first block are those of the reference
  (data and order)
- the probe view, the ends of the head ranges, equals the reference
- each append's status and offset, and each zone reset's status, equal the
  reference
- whenever the pipeline is empty, each zone's pointer word (through its valid
  flag), every live range's end and address, and the separator of every
  leaf with a live range equal the reference (no append loses another's
  root, leaf or payload update)

Memories start undefined and rumur stops on any read of an undefined value,
so the passing runs also show that the lookup never depends on a word
outside the live ring, and that no pointer word is used before its first
write.

Covers name the case of the design review's round 3, finding 13: a commit,
and a zone reset, one, two, three and four slots ahead of a read and of an
append of the same zone, and a zone reset in the slot after the commit that
empties the zone. All seventeen are reached (the commit cases in
``pipeline-wrap``, every one of them in ``pipeline-zone-reset`` and
``pipeline-halves``).

Two reductions keep the state count down. Reads write nothing, so one read
is in flight at a time, and it checks every key at once against leaves j-1
to j+1 of its own search; that stands for a read at each offset in the same
cycle. The release engine is not modelled as a process: a commit frees one
or two head ranges from the reference, one commit is in flight (the engine
waits for each commit to leave C7 before its next probe), and probes are not
issued, because a probe writes nothing and the read's bank path checks the
head ranges that it would return.

.. list-table:: Pipeline model sizes
   :header-rows: 1

   * - parameter
     - design
     - ``pipeline-wrap``
     - ``pipeline-zone-reset``
     - ``pipeline-halves``
   * - zones
     - 128, two halves of 64
     - 1
     - 1
     - 2, one in each half at one word
   * - ranges per leaf, leaves, ring
     - 4, 16, 64
     - 2, 4, 8
     - 2, 4, 8
     - 1, 4, 4
   * - leaves read at C4 for the range search
     - j-1 to j+2
     - j-1 to j+1
     - j-1 to j+1
     - j-1 to j+1
   * - read blocks
     - 1 to 8
     - 3
     - 3
     - 2
   * - blocks per zone
     - 65536
     - 9
     - 5
     - 3
   * - append blocks
     - 1 to 255
     - 1 to 2
     - 1 to 2
     - 1
   * - ranges freed by one commit
     - 1 to 4
     - 1 to 2
     - 1
     - 1
   * - zone resets in a run
     -
     - 0
     - 1
     - 1

The window is scaled with the leaf. From the last slot of leaf j, the design's
leaves j-1 to j+2 cover 1 + 2 x 4 = 9 ranges for a read of 8 blocks, and the
model's j-1 to j+1 cover 1 + 1 x 2 = 3 ranges for a read of 3 blocks (2 for 2
blocks with one range per leaf), while one leaf of the four stays outside
the window. Nine blocks is the least at which the ring wraps into a head
leaf that still holds its oldest range (head at slot 1, eight ranges in
flight).

Results
-------

The figures below come from one run of ``make model`` and one of
``make model-faults`` on this revision. The passing configurations ran on
the runner's 4 threads, and the fault runs on the threads that their table
gives. Times are wall time, including the liveness pass of the message
model, which runs on one thread after the search and takes about two thirds
of each message run. The whole of ``make model`` took 14 min 2 s, and
``make model-faults`` 11 min 8 s.

.. list-table::
   :header-rows: 1

   * - configuration
     - bits a state
     - states
     - rules fired
     - time
     - covers out of reach
   * - ``messages``
     - 217
     - 8,720,306
     - 59,245,310
     - 219 s
     - a zone marked while the loop serves another
   * - ``messages-two-zones``
     - 235
     - 6,547,441
     - 43,514,299
     - 177 s
     - commit of two ranges
   * - ``pipeline-wrap``
     - 1,279
     - 8,852,106
     - 22,604,382
     - 128 s
     - every zone reset case, a stale separator, the other half
   * - ``pipeline-zone-reset``
     - 1,091
     - 10,549,402
     - 26,881,690
     - 109 s
     - zone full, wrapped head leaf, window's first range, the other half
   * - ``pipeline-halves``
     - 814
     - 10,128,508
     - 27,566,354
     - 89 s
     - zone full, wrapped head leaf, window's first range, two appends in
       one leaf

All five end with no error, so this run found no counterexample in the
design's rules. The message model grew with the separate notice and done
queues, the single release loop with its marks and the return path.

.. list-table:: Message model before and after
   :header-rows: 1

   * - configuration
     - before (one event queue, a loop per zone)
     - after
   * - ``messages``
     - 189 bits, 3,469,909 states, 78 s on 2 threads
     - 217 bits, 8,720,306 states, 219 s on 4 threads
   * - ``messages-two-zones``
     - 222 bits, 8,049,847 states, 117 s on 2 threads, liveness not checked
     - 235 bits, 6,547,441 states, 177 s on 4 threads

At its earlier size (appends of two blocks) the two-zone configuration
explored 19,684,334 states in 256 s on 3 threads before its liveness pass,
and it was cut to appends of one block. With one notice entry and one done
entry instead it still ran past 300 s on one thread, so the queue depths
were kept and the appends cut. At the earlier size of its zone reset
configuration (6 blocks per zone, commits of 1 or 2 ranges) the pipeline
model ran past 300 s on 2 threads, with 18.7 million states explored and 1
million queued when it was stopped. It was cut to 5 blocks and commits of
one range, so commits of two ranges are covered by ``pipeline-wrap`` only.

What the models leave out
-------------------------

- The stripe table's port cycles: the read, register, merge and write of
  each operation, the forwarding from the write register, and the issue slot
  every second cycle. The model applies a notice at issue, and a done event
  or a release at the next issue or later.
- The round-robin order of the issue slot and of the zone pick, and the
  pick's registered cycle. Any requester may go first in the model, so it
  shows no deadlock and no lost release, but not the design's bound of
  24 (P + 3) cycles for an empty stripe's return.
- Stale marking of a done event whose stripe is returned while it waits, and
  the cycle by which the flags follow a return. The controller repeats
  ``sb_done`` only after a core reset, which empties every queue, so the
  passing runs never need it (see ``REPEAT_DONE``).
- Notice counts of more than one lane. The block is built with one lookup
  pipeline, and the model has one notice queue.
- The fence's 8-bit counts of pushed and arrived blocks and their wrap. The
  model records the hit reads in flight at the commit and counts them down
  in order. It counts the release still merging against the fence, where the
  design issues a release only while two entries are free. Both rules agree
  at one issue every second cycle.
- Credit counts of the completion and hit queues. Acceptance waits for room
  in them, as ``cmd_ready`` does.
- The miss descriptor as a port; the message model checks the hit window at
  acceptance and the pipeline model checks it through the pointers at C3.
- CRC, AXI errors, the port stages and the hit stream; the mover retires
  whole hit reads in order.
- AHB-Lite, configuration, the fabric reset and the crossings between the
  two clocks.
- Core reset in the pipeline model, and zone sets to a value other than 0 in
  it (the message model restores zones to their write pointer).
- Timing in general. Neither model counts cycles of the release engine, the
  mover or the ports, and the pipeline model puts the commit in any free
  slot, where the RTL engine puts it.
- Stripe tags in the payload words, and the 24-bit address sum of each hit
  block; the model checks the matched range and its first block.
- Commands with a count of 0 or op 3 (BAD); they write nothing and take one
  slot.
- Two zones of one half at different words. The two-zone run places its
  zones at one word of the two halves, the only pair that an incomplete
  zone compare could confuse.
- Zone resets and full zones in one run, and ring wraps after a zone reset,
  in the pipeline model. Two zones with appends of two blocks, deeper
  queues of immediate returns and fence entries, and a third stripe tag in
  the message model. Each would take it past five minutes, and a third tag
  is what a full queue of immediate returns behind a held free register
  needs at these depths.

What the writer had to decide
-----------------------------

- The C2 forwarding of the pointer word must include the writer at C5. A
  commit or zone reset writes the pointer file at C4 in the same cycle in
  which an operation accepted three slots later reads it at C1, and the 1R1W
  file returns the old word. The root needs only C3 and C4, because the
  slot after an append keeps every root reader out of C1 while the append
  writes the root.
- The nearest operation of the zone in C3 or C4 is enough whatever its
  kind, because each one carries the word after its own update. Only the
  writer at C5 needs the write flag, since an operation in C5 has nothing to
  forward that the memory word lacks unless it wrote on the read's edge.
- Every forwarding compare takes the whole zone, half bit included.
- The slot three after an append is kept empty for both halves, because the
  two halves of a root or a bank share one address.
- C5 forwards the slot of the append at C7 (the word it writes in that cycle)
  and of the append at C6 (the slot it merges in that cycle), the younger
  one last.
- The key is ``max(offset, release)``, and the mask keeps every separator
  outside the live ring out of the search.
- A zone reset writes only the pointer word: both pointers, no ranges and
  the head index kept. Roots and leaves keep their old contents, which the
  mask hides.
- A commit computes its pointer word at C3 from the forwarded word, so an
  append in flight ahead of it keeps its count.
- A refused append is found at C3 from the forwarded word, writes nothing and
  still takes its second slot.
- The fence counts the hit reads in the mover when the commit is accepted,
  and each retirement counts it down, so it relies on the mover retiring the
  reads of the lane in order.
- After a core reset the FTL restores a zone to the write pointer of the last
  completion that it took, and repeats a zone set whose completion it did not
  take. Appends without a taken completion are abandoned and written again
  later above the restored pointer.
- A done event waits for every notice queued ahead of it, whatever its
  stripe, and for none queued after it. Its own stripe's notices are all
  ahead of it because the controller sends ``sb_done`` only after taking
  the completions, and the lane queues a notice before its completion.
- The mark is cleared when the loop takes the zone, and a done event marks
  its zone in every loop state. A done event that lands during the zone's
  pass then brings another pass, which finds its stripe's range at the head
  if the first pass did not release it.
- Both room checks on the return path count the operation that is still
  merging, because it was issued before the check and pushes after it.
- The free register may load late and the controller may hold ``sb_free``,
  so neither queue on the return path relies on being drained.

Counterexamples
---------------

Lost zone reset at a core reset
  Found while the message model was first written, with the rules as they
  stood. An append of two blocks completes and its stripe's ``sb_done`` is
  sent. A core reset follows, the zone is restored to offset 2, the repeated
  ``sb_done`` returns the stripe, and the FTL issues a zone reset, which is
  accepted. A second core reset then drops the zone reset's completion. The
  FTL still holds 2 as the zone's write pointer, but the zone's blocks 0 and
  1 are now unwritten, so the restore can never meet its condition, and a
  restore to 2 would make reads of offsets 0 and 1 misses on NAND that has
  nothing there. rumur reported it as a deadlock. The rule above (repeat a
  zone set whose completion was not taken) removes it.

Liveness never checked with a cover out of reach
  Found in the runner while the message model was reworked. The runner used
  to accept unreached covers as the only errors of a passing run, but rumur
  runs its liveness pass only when it has found no error, and an unreached
  cover counts as one. Every configuration with a cover out of reach
  (``messages-two-zones`` until now) therefore passed without its liveness
  property being checked. The runner now takes the listed covers out of the
  model before it generates the verifier, and fails a model with a liveness
  property whose log does not show the pass. With the old handling,
  ``LATE_MARK_CLEAR`` without the invariant on marks ended with three
  unreached covers and no liveness check, and with the new handling it
  breaks the liveness property.

Second ``sb_done`` of a stripe (fault ``REPEAT_DONE``)
  The interface specification says that a second ``sb_done`` of a stripe that
  is done and not yet returned has no effect. That holds only while the
  second one is applied before the return. Trace: an append of stripe 1
  completes, ``sb_done`` is sent twice, the first marks the stripe done, and
  the pass commits and releases its range. The second done event issues as
  the release merges and is still merging when the stripe is returned. The
  controller reuses the tag for a new append, the second done event then
  finds an empty record and queues an immediate return, and the new
  append's notice meets a done stripe. Had the notice come later, the
  second ``sb_free`` would have freed the new stripe. The controller must send ``sb_done`` once for each use of a
  tag, and repeat it only after a core reset, for the stripes not yet
  returned. The interface specification states both: the controller's rule,
  and that a second done event still queued when the stripe is returned is
  dropped, which the release engine does by marking it stale at the return.
  The model keeps the controller's rule and does not model the stale
  marking.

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
     - an insert notice meets a done stripe
     - append of stripe 1 waits in the lane while ``sb_done`` is sent with no
       notice ahead of it; the append is accepted, the done event issues,
       finds the record empty and queues an immediate return, and the notice
       then reaches the table
   * - ``LATE_NOTICE``
     - notice queued no later than the completion
     - an insert notice meets a done stripe
     - the append is accepted with its notice held back; the controller takes
       the completion and sends ``sb_done``, which counts no notice ahead of
       it, issues first and queues an immediate return
   * - ``NO_FENCE``
     - ``sb_free`` waits for the hit reads accepted before the commit
     - ``sb_free`` while a hit read of the stripe is in flight
     - append of stripe 1, a read hits it, ``sb_done``, probe, commit and
       release; the stripe is returned while the read has not had its last
       beat
   * - ``EARLY_RESTORE``
     - a zone is restored only once its data is in NAND
     - a miss of a block that is not in NAND
     - an append completes, a core reset follows, the restore is accepted at
       once and a read of offset 0 misses on a stripe not yet done
   * - ``DONE_OVERTAKES``
     - a done event issues only after the notices queued ahead of it
     - an insert notice meets a done stripe
     - append of stripe 1 accepted, its completion taken, ``sb_done`` sent
       with the notice still queued; the done event issues first, finds the
       record empty and queues an immediate return, and the notice follows
   * - ``LATE_MARK_CLEAR``
     - the zone mark is cleared when the loop takes the zone
     - a zone with a done head range is neither marked nor in its pass
     - one-block appends of stripes 1 and 0, both done; the done event of
       stripe 1 marks the zone, the loop takes it and probes while the done
       event of stripe 0 is still merging, so it commits stripe 1's range
       alone; stripe 0's done event then lands during the pass on a mark
       still set, and the end of the pass clears it, so stripe 0's range
       waits for a done event that may never come
   * - ``NO_RETURN_ROOM``
     - a done event issues only with room for a done event still merging
     - push into a full queue of immediate returns
     - stripe 1 holds blocks 0 to 3 and stripe 0's append is refused at the
       end of the zone; stripe 1 is released and returned while stripe 0's
       done event merges; stripe 1 is reused for a refused append and its
       done event issues against the one free entry, which stripe 0 then
       takes before the free register loads
   * - ``NO_FENCE_ROOM``
     - a release issues only with room for a release still merging
     - push into a full fence
     - one-block appends of stripes 1 and 0, both done, one commit of both
       ranges; the second release issues while the first still merges, and
       both complete their stripes into the one fence entry
   * - ``NO_FORWARD_C5_COMMIT``
     - C2 forwarding takes a commit at C5
     - read sees the wrong release pointer
     - sequence 1 below
   * - ``NO_FORWARD_C5_RESET``
     - C2 forwarding takes a zone reset at C5
     - read sees the wrong release pointer
     - sequence 2 below
   * - ``HALF_BLIND``
     - forwarding compares the half bit
     - read sees the wrong write pointer
     - sequence 3 below
   * - ``NO_BANK_FORWARD``
     - C5 forwarding of leaf writes
     - a hit block gets the wrong buffer address
     - a one-block append and a read in the next slot; the read takes leaf 0
       from the bank before the append writes it and finds the power-up
       contents
   * - ``HEAD_LEAF_FIRST``
     - the head leaf is searched last
     - a hit block gets the wrong buffer address
     - seven one-block appends, a commit of one range (head at slot 1), two
       more appends, the second wrapping into slot 0 of leaf 0; a read with
       key 2 stops at leaf 0, whose separator is the newest end (8), reads
       leaves 3 to 1, and its block 4 (leaf 2) matches range 6 of leaf 3
   * - ``NO_BUBBLE``
     - the slot three after an append stays empty
     - root read and write in one cycle
     - an append and a read three slots later; the read reads the root on
       the edge on which the append writes it
   * - ``NO_MASK``
     - separators outside the live ring are masked
     - a hit block matches no range of the leaves read
     - four one-block appends (leaves 0 and 1) released by two commits, a
       zone reset in the next slot (head kept at range 4), appends at offsets
       0, 1 and 2 into leaves 2 and 3, a commit of two ranges and a read:
       key 2 passes leaf 0 (separator 1), stops at leaf 1 on the old
       separator 3, and leaves 0 to 2 hold no live range for block 2

``NO_BANK_FORWARD`` and ``NO_MASK`` start the memories at all ones (as the
gate simulation does), so that the failure is a wrong result and not the
read of an undefined word. ``NO_MASK`` runs with 4 blocks per zone and one
zone reset.

Every fault run but ``HEAD_LEAF_FIRST`` uses one thread, so that its
breadth-first search returns the shortest trace, the same in every run.
``HEAD_LEAF_FIRST`` uses the runner's 4 threads to stay well inside the time
limit, and its counts and trace can vary between runs, because the verifier
stops at the first error that any thread finds.

``LATE_MARK_CLEAR`` is caught by the invariant on marks, which gives the
short trace above. With that invariant taken out of the model, the same
fault breaks the liveness property instead (3,577,567 states, 107 s on 4
threads). Once both tags are done and hold ranges behind the unmarked head,
no tag can be reused, so no later done event can come.

.. list-table:: Fault runs
   :header-rows: 1

   * - switch
     - threads
     - states
     - rules fired
     - time
   * - ``EARLY_DONE``
     - 1
     - 228
     - 665
     - 0.0 s
   * - ``LATE_NOTICE``
     - 1
     - 704
     - 2,319
     - 0.0 s
   * - ``NO_FENCE``
     - 1
     - 89,619
     - 350,903
     - 1.5 s
   * - ``EARLY_RESTORE``
     - 1
     - 1,592
     - 5,074
     - 0.0 s
   * - ``REPEAT_DONE``
     - 1
     - 471,030
     - 2,095,251
     - 9.7 s
   * - ``DONE_OVERTAKES``
     - 1
     - 413
     - 1,248
     - 0.0 s
   * - ``LATE_MARK_CLEAR``
     - 1
     - 243,199
     - 1,016,489
     - 4.7 s
   * - ``NO_RETURN_ROOM``
     - 1
     - 1,902,261
     - 9,524,558
     - 45 s
   * - ``NO_FENCE_ROOM``
     - 1
     - 408,381
     - 1,778,286
     - 8.4 s
   * - ``NO_FORWARD_C5_COMMIT``
     - 1
     - 11,044
     - 12,617
     - 0.2 s
   * - ``NO_FORWARD_C5_RESET``
     - 1
     - 59,562
     - 77,887
     - 1.0 s
   * - ``HALF_BLIND``
     - 1
     - 2,103
     - 2,105
     - 0.0 s
   * - ``NO_BANK_FORWARD``
     - 1
     - 8,769
     - 9,633
     - 0.1 s
   * - ``HEAD_LEAF_FIRST``
     - 4
     - 7,543,801
     - 17,941,662
     - 108 s
   * - ``NO_BUBBLE``
     - 1
     - 2,320
     - 2,319
     - 0.0 s
   * - ``NO_MASK``
     - 1
     - 4,078,430
     - 10,145,159
     - 153 s

Input sequences
~~~~~~~~~~~~~~~

The three sequences below are the traces of the forwarding faults, written
per pipeline slot: the operation that enters C1 in that cycle, with an empty
zone at the start. A commit and a probe are the release engine's, so at the
top level the commit's slot is placed by the engine after the stripe's
``sb_done``. The outcome column is what the design must give.

Sequence 1, a read three slots behind a commit (``NO_FORWARD_C5_COMMIT``):

.. list-table::
   :header-rows: 1

   * - slot
     - operation
     - outcome
   * - 0
     - append to zone Z, 1 block
     - OK, offset 0
   * - 1
     - commit of zone Z, 1 range, release pointer 1
     - head range released
   * - 2
     - none
     -
   * - 3
     - none (the append's second slot)
     -
   * - 4
     - read of zone Z at offset 0
     - release pointer 1, write pointer 1, no hit; the faulty design sees
       release pointer 0 and reports block 0 as a hit

Sequence 2, a read three slots behind a zone reset
(``NO_FORWARD_C5_RESET``), the read case of finding 13:

.. list-table::
   :header-rows: 1

   * - slot
     - operation
     - outcome
   * - 0
     - append to zone Z, 1 block
     - OK, offset 0
   * - 1
     - commit of zone Z, 1 range, release pointer 1
     - zone empty
   * - 2
     - zone reset of zone Z
     - OK (the commit one slot ahead is forwarded from C3)
   * - 3
     - none (the append's second slot)
     -
   * - 4
     - none
     -
   * - 5
     - read of zone Z at offset 0
     - release and write pointer 0, block 0 unwritten; the faulty design
       reads the commit's word (release and write pointer 1) and reports
       block 0 as a miss

An append in slot 5 in place of the read must return offset 0, and the
faulty design returns offset 1. An earlier run of this switch on 2 threads
stopped at that trace (read, append, commit, zone reset, two empty slots,
append).

Sequence 3, a zone of the other half at the same word (``HALF_BLIND``), with
zones A = q and B = q + 64:

.. list-table::
   :header-rows: 1

   * - slot
     - operation
     - outcome
   * - 0
     - append to zone B, 1 block
     - OK, offset 0
   * - 1
     - read of zone A at offset 0
     - write pointer 0, no hit; the faulty design takes zone B's word from
       the append in C3 and reports block 0 as a hit

Cases for the testbench
-----------------------

Each counterexample becomes a directed case at full size. The bench checks
every result against its reference model. The table gives the case, the
run of the testbench (``+test=NAME``) that drives it, as the bench notes
describe, and what must hold.

.. list-table::
   :header-rows: 1

   * - case
     - run
     - what must hold
   * - ``done_behind_notice``
     - ``release``
     - An append whose stripe's ``sb_done`` is presented in the cycle after
       its completion is taken, with notices of other stripes queued. The
       stripe is not returned before its range is released, and a read
       accepted before the ``sb_done`` hits.
   * - ``done_with_refused_append``
     - ``release``
     - A stripe whose only append is refused (FULL, then END), then
       ``sb_done``. It is returned at once and exactly once, and no read
       hits it.
   * - ``free_waits_for_hit``
     - ``release``
     - A read hits a stripe while ``hit_tready`` is low, then ``sb_done`` and
       the release. ``sb_free`` comes only after the read's last beat on
       ``sb_r``, and a read accepted after the commit misses.
   * - ``done_twice``
     - ``release``
     - A second ``sb_done`` while the stripe is done and held by a fence
       gives exactly one ``sb_free``. A second ``sb_done`` after the return
       breaks the controller's rule and is not driven.
   * - ``restore_after_reset``
     - ``reset_core``
     - A core reset with an open stripe, a done stripe held by a fence and a
       zone partly written. Each repeated ``sb_done`` returns its stripe
       once, the zone is restored once its data is in NAND, reads below the
       restored pointer miss, and appends continue from it.
   * - ``reset_during_zone_set``
     - ``reset_core``
     - A core reset while a zone reset waits in the lane, and again after it
       is accepted with its completion not taken. The repeated zone set
       succeeds and leaves the zone empty at 0.
   * - ``read_after_commit_each_cycle``
     - ``release``
     - Reads of the released blocks accepted 1 to 8 cycles after a commit,
       then the same after a zone set. Every such read sees the new release
       pointer.
   * - ``commit_then_read_or_append``
     - ``forward``
     - Sequences 1 and 2 at full size, and an append in place of each read:
       a commit, and a zone reset, each
       followed one, two, three and four slots later by a read and by an
       append of the same zone. Reads see the new pointers, appends return
       the new offset, and a read behind a commit misses the released
       blocks.
   * - ``other_half_same_word``
     - ``forward``
     - Sequence 3 at full size: operations of a zone and of the zone at the
       same word of the other half (zones 3 and 67) behind one another.
       Each sees only its own zone's pointers.
   * - ``append_pair_same_leaf``
     - ``ring``
     - Two and three appends back to back into one leaf, and across a leaf
       boundary, with reads 1 to 4 cycles behind them. No range is lost, and
       every hit gets its own buffer address.
   * - ``ring_wrap_head_leaf``
     - ``ring``
     - Head at each slot of a leaf, 64 ranges of one block, so the ring wraps
       into the head leaf; reads at every offset.
   * - ``append_slot_bubble``
     - ``basic``
     - Commands offered every cycle after an append. ``cmd_ready`` is low
       exactly in the append's second slot, and a command offered then is
       taken one cycle later.
   * - ``stale_separator_after_zone_reset``
     - ``release``
     - 64 appends of 25 blocks, full release, zone reset, one append of 255
       blocks, and a read at offset 210. All of its blocks are hits with the
       new range's buffer addresses.
   * - ``notice_overtakes_done``
     - ``release``
     - ``sb_done`` of a stripe in the cycle after its completion is taken,
       while its own notice waits behind six notices of other stripes,
       because a release of 64 ranges and done events of unused tags share
       the issue slots. Appends of other stripes go on at full rate. The
       stripe is returned only after its range is released, and a read
       accepted before the ``sb_done`` hits. Each of three stripes has a
       range ahead of the done event and one after it, with a range of a
       stripe that is not yet done between them, so a stripe that lost
       the count of its later range would come back too early.
   * - ``done_lands_during_pass``
     - ``release``
     - Two stripes with one range each at the head of one zone. The second
       stripe's ``sb_done`` is presented 1 to 32 cycles after the first, so
       that it lands before, during and after the pass that the first
       starts. Both ranges are released and both stripes returned within
       300 cycles, with no later ``sb_done`` for the zone.
   * - ``empty_returns_with_free_held``
     - ``release``
     - ``sb_free_ready`` low while done events of empty stripes are
       presented back to back until ``sb_done_ready`` falls, in three
       rounds: unused tags, the same with four done stripes of inserted
       blocks among them, and unused tags alternating with stripes whose
       only append was refused with END. No return is lost, and each
       stripe comes back exactly once after ``sb_free_ready`` rises, the
       empty ones within 96 cycles.
   * - ``commit_into_full_fence``
     - ``release``
     - Three stripes wait in the fence for stalled hit blocks, and one
       commit then releases two ranges that each complete a stripe, so
       one fence entry is free for two releases. No return is lost, and
       every stripe comes back once, after its hit blocks.

The last four run at the end of the ``release`` run. We ran that run, and
each of the four cases alone, on copies of the release engine with the rule
of a fault switch broken. The first failure of each is below.

.. list-table::
   :header-rows: 1

   * - switch
     - change to the copy
     - ``release`` run
     - case alone
   * - ``DONE_OVERTAKES``
     - ``done_eligible`` ignores ``done_pending``
     - ``done_behind_notice`` fails first: a burst reads a block of a
       stripe after its ``sb_free``
     - ``notice_overtakes_done``: the same, for the read accepted before
       the ``sb_done``
   * - ``LATE_MARK_CLEAR``
     - the mark is cleared as the pass ends, and the pick sees the clear
     - ``done_lands_during_pass``: no ``sb_free`` of the second stripe
       within 300 cycles
     - the same, at 17 cycles
   * - ``NO_FENCE_ROOM``
     - a release issues while one fence entry is free
     - ``commit_into_full_fence``: the first fenced stripe is never
       returned
     - the same
   * - ``NO_RETURN_ROOM``
     - the room check of immediate returns does not count a done event
       still merging
     - the first round of ``empty_returns_with_free_held`` fails: an
       ``sb_free`` of a stripe that is not done
     - the third round alone fails the same way

In ``done_lands_during_pass`` the faulty copy fails for delays of 17 to 24
cycles. It passes for 1 to 16, where the first pass sees both done events,
and at every delay from 25 to 48 that we tried, where the second lands
after the pass. A copy in which only the clear is moved to the end of the
pass passes the ``release`` run. The pick is registered, so the loop still
sees the zone marked in its first idle cycle and makes one more pass, which
finds the second stripe's range. The fault of the model therefore needs the
pick to follow the clear in the same cycle.

The notice counts in ``notice_overtakes_done`` were measured with a monitor
in a separate build that is not part of the bench. In each of its four
trials seven of the eight notice entries are in use when the ``sb_done`` is
taken, the stripe's own notice last. The eighth stays free because the lane
keeps room for the appends in flight, so the case does not reach a done
event with eight notices of other stripes ahead of it while appends go on.
