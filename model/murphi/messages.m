-- SIZE
const
  ZONES: 1;
  TAGS: 2;
  RING: 4;                    -- ranges in flight per zone (64 in the design)
  ZONE_END: 5;                -- blocks per zone (65536 in the design)
  MAX_APPEND: 2;
  MAX_READ: 2;
  PROBE_RANGES: 2;            -- head ranges returned by one probe
  CPL_DEPTH: 1;
  NOTICE_DEPTH: 2;            -- notice queue of the lane
  DONE_DEPTH: 2;              -- done queue
  IMMEDIATE_DEPTH: 1;         -- queue of immediate returns
  FENCE_DEPTH: 1;
  HIT_DEPTH: 2;               -- hit reads in flight in the mover
  MAX_OUTSTANDING: 1;         -- appends of one tag without a taken completion
  CORE_RESET: true;

-- FAULT SWITCHES
-- Each one breaks one rule of the specification. The runner sets one to true
-- to show that the checks catch the fault.
  EARLY_DONE: false;          -- sb_done before the append completions are taken
  LATE_NOTICE: false;         -- insert notice queued after the completion
  NO_FENCE: false;            -- sb_free without waiting for hit reads
  EARLY_RESTORE: false;       -- zone restored before its data is in NAND
  REPEAT_DONE: false;         -- controller may repeat sb_done at any time
  DONE_OVERTAKES: false;      -- done event issued before the notices ahead of it
  LATE_MARK_CLEAR: false;     -- zone mark cleared at the end of the pass
  NO_RETURN_ROOM: false;      -- room check misses a done event still merging
  NO_FENCE_ROOM: false;       -- room check misses a release still merging

type
  ZoneId: scalarset(ZONES);
  Tag: scalarset(TAGS);
  Slot: 0..RING-1;
  RangeCount: 0..RING;
  Block: 0..ZONE_END-1;
  Pointer: 0..ZONE_END;
  BlockCount: 1..MAX_APPEND + MAX_READ;
  StripeCount: 0..ZONE_END;
  ProbeIndex: 0..PROBE_RANGES-1;
  ProbeCount: 0..PROBE_RANGES;

  -- RESOLVER
  ZoneState: record
    write_pointer: Pointer;
    release_pointer: Pointer;
    head: Slot;
    ranges: RangeCount;
    range_end: array[Slot] of Block;     -- undefined outside the live ring
    range_stripe: array[Slot] of Tag;
  end;

  Operation: enum { READ, APPEND, ZONE_SET };

  Command: record
    operation: Operation;
    zone: ZoneId;
    offset: Pointer;
    blocks: BlockCount;
    stripe: Tag;
  end;

  Status: enum { OK, FULL, END_OF_ZONE, BUSY };

  Completion: record
    operation: Operation;
    zone: ZoneId;
    status: Status;
    offset: Pointer;
    blocks: BlockCount;
    stripe: Tag;
  end;

  -- STRIPE TABLE
  Notice: record
    stripe: Tag;
    zone: ZoneId;
    blocks: StripeCount;
  end;

  DoneEntry: record
    stripe: Tag;
    ahead: 0..NOTICE_DEPTH;          -- notices queued before it, not yet issued
  end;

  TableKind: enum { T_DONE, T_RELEASE };

  TableOperation: record
    kind: TableKind;
    stripe: Tag;
    blocks: StripeCount;
  end;

  -- S_EMPTY_DONE is an empty stripe with its done flag set, waiting for its
  -- immediate return.
  StripePhase: enum { S_EMPTY, S_OPEN, S_DONE, S_FENCE, S_EMPTY_DONE };

  StripeRecord: record
    phase: StripePhase;
    zone: ZoneId;
    inserted: StripeCount;
    released: StripeCount;
    fence: 0..HIT_DEPTH;
  end;

  LoopPhase: enum { L_IDLE, L_PROBE, L_COMMIT, L_UPDATE };

  ReleaseLoop: record
    phase: LoopPhase;
    zone: ZoneId;
    release_from: Pointer;
    more: boolean;                   -- the zone held more ranges than probed
    probed_end: array[ProbeIndex] of Block;
    probed_stripe: array[ProbeIndex] of Tag;
    release_ranges: ProbeCount;
    issued: ProbeCount;
  end;

  HitRead: record
    zone: ZoneId;
    uses: array[Tag] of boolean;
  end;

  -- CONTROLLER AND FTL
  HostPhase: enum { H_FREE, H_OPEN, H_CLOSED, H_DONE_SENT, H_RESEND };

  HostStripe: record
    phase: HostPhase;
    zone: ZoneId;
    outstanding: 0..MAX_OUTSTANDING;
  end;

  ZoneMode: enum { Z_NORMAL, Z_RESTORE, Z_RESTORE_SENT };

  -- OBSERVER
  GhostKind: enum { G_UNWRITTEN, G_NAND, G_BUFFER };

  GhostBlock: record
    kind: GhostKind;
    stripe: Tag;
  end;

var
  zone: array[ZoneId] of ZoneState;
  lane_full: boolean;
  lane: Command;
  completion_count: 0..CPL_DEPTH;
  completion: array[0..CPL_DEPTH-1] of Completion;
  late_notice_full: boolean;
  late_notice: Notice;

  notice_count: 0..NOTICE_DEPTH;
  notice: array[0..NOTICE_DEPTH-1] of Notice;
  done_count: 0..DONE_DEPTH;
  done: array[0..DONE_DEPTH-1] of DoneEntry;
  merge_full: boolean;
  merge: TableOperation;
  stripe: array[Tag] of StripeRecord;
  marked: array[ZoneId] of boolean;
  loop: ReleaseLoop;
  immediate_count: 0..IMMEDIATE_DEPTH;
  immediate: array[0..IMMEDIATE_DEPTH-1] of Tag;
  fence_count: 0..FENCE_DEPTH;
  fence: array[0..FENCE_DEPTH-1] of Tag;
  free_full: boolean;                 -- free register and port stage
  free_stripe: Tag;

  hit_count: 0..HIT_DEPTH;
  hit: array[0..HIT_DEPTH-1] of HitRead;

  host: array[Tag] of HostStripe;
  ftl_pointer: array[ZoneId] of Pointer;
  zone_mode: array[ZoneId] of ZoneMode;
  set_pending: array[ZoneId] of boolean;  -- a zone set without a taken completion
  set_offset: array[ZoneId] of Pointer;

  ghost: array[ZoneId] of array[Block] of GhostBlock;

-- HELPERS
function in_nand(z: ZoneId; b: Block): boolean;
begin
  if ghost[z][b].kind = G_NAND then
    return true;
  end;
  if ghost[z][b].kind = G_BUFFER then
    return host[ghost[z][b].stripe].phase = H_DONE_SENT
         | host[ghost[z][b].stripe].phase = H_RESEND;
  end;
  return false;
end;

function zone_holds_stripe(t: Tag): boolean;
begin
  for z: ZoneId do
    for i := 0 to RING-1 do
      if i < zone[z].ranges then
        if zone[z].range_stripe[(zone[z].head + i) % RING] = t then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function hit_uses_stripe(t: Tag): boolean;
begin
  for i := 0 to HIT_DEPTH-1 do
    if i < hit_count then
      if hit[i].uses[t] then
        return true;
      end;
    end;
  end;
  return false;
end;

function merging(k: TableKind): 0..1;
begin
  if merge_full then
    if merge.kind = k then
      return 1;
    end;
  end;
  return 0;
end;

function return_room(): boolean;
begin
  if NO_RETURN_ROOM then
    return immediate_count < IMMEDIATE_DEPTH;
  end;
  return immediate_count + merging(T_DONE) < IMMEDIATE_DEPTH;
end;

function fence_room(): boolean;
begin
  if NO_FENCE_ROOM then
    return fence_count < FENCE_DEPTH;
  end;
  return fence_count + merging(T_RELEASE) < FENCE_DEPTH;
end;

function head_stripe_done(z: ZoneId): boolean;
begin
  if zone[z].ranges = 0 then
    return false;
  end;
  return stripe[zone[z].range_stripe[zone[z].head]].phase = S_DONE;
end;

procedure clear_zone(z: ZoneId; v: Pointer);
begin
  zone[z].write_pointer := v;
  zone[z].release_pointer := v;
  zone[z].head := 0;
  zone[z].ranges := 0;
  undefine zone[z].range_end;
  undefine zone[z].range_stripe;
end;

procedure clear_loop();
begin
  loop.phase := L_IDLE;
  undefine loop.zone;
  undefine loop.release_from;
  loop.more := false;
  undefine loop.probed_end;
  undefine loop.probed_stripe;
  loop.release_ranges := 0;
  loop.issued := 0;
end;

procedure end_pass();
begin
  if LATE_MARK_CLEAR then
    marked[loop.zone] := false;
  end;
  clear_loop();
end;

procedure clear_stripe(t: Tag);
begin
  stripe[t].phase := S_EMPTY;
  undefine stripe[t].zone;
  stripe[t].inserted := 0;
  stripe[t].released := 0;
  stripe[t].fence := 0;
end;

procedure clear_release_engine();
begin
  notice_count := 0;
  undefine notice;
  done_count := 0;
  undefine done;
  merge_full := false;
  undefine merge;
  for z: ZoneId do
    marked[z] := false;
  end;
  clear_loop();
  immediate_count := 0;
  undefine immediate;
  fence_count := 0;
  undefine fence;
  free_full := false;
  undefine free_stripe;
  for t: Tag do
    clear_stripe(t);
  end;
end;

procedure push_completion(c: Completion);
begin
  assert completion_count < CPL_DEPTH "completion queue overrun";
  completion[completion_count] := c;
  completion_count := completion_count + 1;
end;

procedure push_notice(n: Notice);
begin
  assert notice_count < NOTICE_DEPTH "notice queue overrun";
  notice[notice_count] := n;
  notice_count := notice_count + 1;
end;

-- sb_free: the controller takes it in the same step
procedure return_stripe(t: Tag);
begin
  if host[t].phase != H_DONE_SENT then
    error "sb_free of a stripe that the controller has not marked done";
  end;
  assert !hit_uses_stripe(t) "sb_free while a hit read of the stripe is in flight";
  assert !zone_holds_stripe(t) "sb_free while the stripe holds a range";
  for z: ZoneId do
    for b: Block do
      if ghost[z][b].kind = G_BUFFER then
        if ghost[z][b].stripe = t then
          ghost[z][b].kind := G_NAND;
          undefine ghost[z][b].stripe;
        end;
      end;
    end;
  end;
  host[t].phase := H_FREE;
  undefine host[t].zone;
  host[t].outstanding := 0;
  clear_stripe(t);
end;

-- ACCEPTED APPEND
procedure accept_append(c: Command);
var
  reply: Completion;
  entry: Notice;
  slot: Slot;
begin
  alias zs: zone[c.zone] do
    reply.operation := APPEND;
    reply.zone := c.zone;
    reply.blocks := c.blocks;
    reply.stripe := c.stripe;
    reply.offset := 0;
    if zs.ranges = RING then
      reply.status := FULL;
      cover "append refused, zone full" true;
    elsif zs.write_pointer + c.blocks > ZONE_END then
      reply.status := END_OF_ZONE;
      cover "append refused, end of zone" true;
    else
      reply.status := OK;
      reply.offset := zs.write_pointer;
      cover "append wraps the ring" zs.head + zs.ranges >= RING;
      slot := (zs.head + zs.ranges) % RING;
      zs.range_end[slot] := zs.write_pointer + c.blocks - 1;
      zs.range_stripe[slot] := c.stripe;
      zs.ranges := zs.ranges + 1;
      for b := 0 to ZONE_END-1 do
        if b >= zs.write_pointer & b < zs.write_pointer + c.blocks then
          ghost[c.zone][b].kind := G_BUFFER;
          ghost[c.zone][b].stripe := c.stripe;
        end;
      end;
      zs.write_pointer := zs.write_pointer + c.blocks;
      entry.stripe := c.stripe;
      entry.zone := c.zone;
      entry.blocks := c.blocks;
      if LATE_NOTICE then
        late_notice_full := true;
        late_notice := entry;
      else
        push_notice(entry);
      end;
    end;
    push_completion(reply);
  end;
end;

-- ACCEPTED READ
-- Hits are found in ring order from the head, masked to the live ring.
procedure accept_read(c: Command);
var
  entry: HitRead;
  any_hit: boolean;
  found: boolean;
  slot: Slot;
begin
  alias zs: zone[c.zone] do
    any_hit := false;
    entry.zone := c.zone;
    for t: Tag do
      entry.uses[t] := false;
    end;
    for b := c.offset to c.offset + c.blocks - 1 do
      if b < zs.release_pointer then
        cover "read finds a released block" ghost[c.zone][b].kind = G_BUFFER;
        assert in_nand(c.zone, b) "miss of a block that is not in NAND";
      elsif b < zs.write_pointer then
        found := false;
        for i := 0 to RING-1 do
          if !found & i < zs.ranges then
            slot := (zs.head + i) % RING;
            if zs.range_end[slot] >= b then
              found := true;
              assert ghost[c.zone][b].kind = G_BUFFER
                "hit of a block that is not in the buffer";
              assert ghost[c.zone][b].stripe = zs.range_stripe[slot]
                "hit finds the wrong stripe";
              entry.uses[zs.range_stripe[slot]] := true;
              any_hit := true;
            end;
          end;
        end;
        assert found "hit block without a range";
      else
        assert ghost[c.zone][b].kind = G_UNWRITTEN
          "written block found above the write pointer";
        cover "read finds a block unwritten after a zone reset"
          b < ftl_pointer[c.zone] & zs.write_pointer = 0;
      end;
    end;
    if any_hit then
      assert hit_count < HIT_DEPTH "hit queue overrun";
      hit[hit_count] := entry;
      hit_count := hit_count + 1;
    end;
  end;
end;

-- ACCEPTED ZONE SET
procedure accept_zone_set(c: Command);
var
  reply: Completion;
begin
  reply.operation := ZONE_SET;
  reply.zone := c.zone;
  reply.blocks := 1;
  undefine reply.stripe;
  if zone[c.zone].ranges > 0 then
    reply.status := BUSY;
    reply.offset := 0;
    cover "zone set refused while the zone holds ranges" true;
  else
    cover "zone reset after a full release" c.offset = 0 & zone[c.zone].write_pointer > 0;
    cover "zone restored after a core reset" c.offset > 0;
    reply.status := OK;
    reply.offset := c.offset;
    clear_zone(c.zone, c.offset);
    for b: Block do
      if b >= c.offset then
        ghost[c.zone][b].kind := G_UNWRITTEN;
        undefine ghost[c.zone][b].stripe;
      end;
    end;
  end;
  push_completion(reply);
end;

-- TABLE MERGE
procedure merge_notice(n: Notice);
begin
  alias s: stripe[n.stripe] do
    switch s.phase
    case S_EMPTY:
      s.phase := S_OPEN;
      s.zone := n.zone;
      s.inserted := n.blocks;
    case S_OPEN:
      assert s.zone = n.zone "stripe tag used in two zones";
      s.inserted := s.inserted + n.blocks;
    else
      error "insert notice for a stripe that is done";
    end;
  end;
end;

procedure merge_done(o: TableOperation);
begin
  alias s: stripe[o.stripe] do
    switch s.phase
    case S_EMPTY:
      cover "done stripe with nothing inserted returned at once" true;
      assert immediate_count < IMMEDIATE_DEPTH "immediate return queue overrun";
      immediate[immediate_count] := o.stripe;
      immediate_count := immediate_count + 1;
      s.phase := S_EMPTY_DONE;
    case S_OPEN:
      cover "done event lands during its zone's pass"
        loop.phase != L_IDLE & loop.zone = s.zone;
      s.phase := S_DONE;
      marked[s.zone] := true;
    else
      -- a second sb_done has no effect
    end;
  end;
end;

procedure merge_release(o: TableOperation);
begin
  alias s: stripe[o.stripe] do
    assert s.phase = S_DONE "release of a stripe that is not done";
    s.released := s.released + o.blocks;
    if s.released = s.inserted then
      assert fence_count < FENCE_DEPTH "fence overrun";
      fence[fence_count] := o.stripe;
      fence_count := fence_count + 1;
      s.phase := S_FENCE;
    end;
  end;
end;

startstate
begin
  for z: ZoneId do
    clear_zone(z, 0);
    ftl_pointer[z] := 0;
    zone_mode[z] := Z_NORMAL;
    set_pending[z] := false;
    undefine set_offset[z];
    for b: Block do
      ghost[z][b].kind := G_UNWRITTEN;
      undefine ghost[z][b].stripe;
    end;
  end;
  lane_full := false;
  undefine lane;
  completion_count := 0;
  undefine completion;
  late_notice_full := false;
  undefine late_notice;
  clear_release_engine();
  for t: Tag do
    host[t].phase := H_FREE;
    undefine host[t].zone;
    host[t].outstanding := 0;
  end;
  hit_count := 0;
  undefine hit;
end;

-- FTL AND CONTROLLER

ruleset z: ZoneId; t: Tag; n: 1..MAX_APPEND do
  rule "ftl issues append"
    !lane_full & zone_mode[z] = Z_NORMAL
    & (host[t].phase = H_FREE
       | (host[t].phase = H_OPEN & host[t].zone = z & host[t].outstanding < MAX_OUTSTANDING))
  ==>
  begin
    lane_full := true;
    lane.operation := APPEND;
    lane.zone := z;
    lane.offset := 0;
    lane.blocks := n;
    lane.stripe := t;
    host[t].phase := H_OPEN;
    host[t].zone := z;
    host[t].outstanding := host[t].outstanding + 1;
  end;
end;

-- A read changes nothing until it is accepted, so it is issued and accepted
-- in one step.
ruleset z: ZoneId; k: Block; n: 1..MAX_READ do
  rule "ftl issues read"
    !lane_full & zone_mode[z] = Z_NORMAL & k + n <= ZONE_END
    & hit_count < HIT_DEPTH
  ==>
  var
    c: Command;
  begin
    c.operation := READ;
    c.zone := z;
    c.offset := k;
    c.blocks := n;
    undefine c.stripe;
    accept_read(c);
  end;
end;

ruleset z: ZoneId do
  rule "ftl issues zone reset"
    !lane_full & zone_mode[z] = Z_NORMAL & !set_pending[z]
  ==>
  begin
    set_pending[z] := true;
    set_offset[z] := 0;
    lane_full := true;
    lane.operation := ZONE_SET;
    lane.zone := z;
    lane.offset := 0;
    lane.blocks := 1;
    undefine lane.stripe;
  end;

  -- After a core reset the FTL restores the zone once its data is in NAND.
  rule "ftl restores zone"
    !lane_full & zone_mode[z] = Z_RESTORE
    & (EARLY_RESTORE | forall b: Block do b >= ftl_pointer[z] | in_nand(z, b) end)
  ==>
  begin
    lane_full := true;
    lane.operation := ZONE_SET;
    lane.zone := z;
    lane.offset := ftl_pointer[z];
    lane.blocks := 1;
    undefine lane.stripe;
    zone_mode[z] := Z_RESTORE_SENT;
    set_pending[z] := true;
    set_offset[z] := ftl_pointer[z];
  end;
end;

ruleset t: Tag do
  rule "controller closes stripe"
    host[t].phase = H_OPEN
  ==>
  begin
    host[t].phase := H_CLOSED;
  end;

  -- The done event counts the notices queued ahead of it as it arrives.
  rule "controller sends sb_done"
    (host[t].phase = H_CLOSED & (host[t].outstanding = 0 | EARLY_DONE)
     | host[t].phase = H_RESEND
     | REPEAT_DONE & host[t].phase = H_DONE_SENT)
    & done_count < DONE_DEPTH
  ==>
  begin
    done[done_count].stripe := t;
    done[done_count].ahead := notice_count;
    done_count := done_count + 1;
    host[t].phase := H_DONE_SENT;
  end;

  rule "controller takes sb_free"
    free_full & free_stripe = t
  ==>
  begin
    return_stripe(t);
    free_full := false;
    undefine free_stripe;
  end;
end;

rule "ftl takes completion"
  completion_count > 0
==>
var
  c: Completion;
begin
  c := completion[0];
  for i := 0 to CPL_DEPTH-1 do
    if i + 1 < CPL_DEPTH then
      completion[i] := completion[i+1];
    end;
  end;
  undefine completion[CPL_DEPTH-1];
  completion_count := completion_count - 1;

  if c.operation = APPEND then
    if host[c.stripe].outstanding = 0 then
      error "append completion that the controller does not expect";
    end;
    host[c.stripe].outstanding := host[c.stripe].outstanding - 1;
    if c.status = OK then
      assert c.offset = ftl_pointer[c.zone] "append offsets not contiguous";
      ftl_pointer[c.zone] := c.offset + c.blocks;
    else
      cover "refused append leaves its stripe empty before sb_done"
        host[c.stripe].phase = H_CLOSED & host[c.stripe].outstanding = 0
        & stripe[c.stripe].phase = S_EMPTY
        & !exists i: 0..NOTICE_DEPTH-1 do i < notice_count & notice[i].stripe = c.stripe end;
    end;
  else
    assert set_pending[c.zone] "zone set completion that the FTL does not expect";
    set_pending[c.zone] := false;
    undefine set_offset[c.zone];
    if zone_mode[c.zone] = Z_RESTORE_SENT then
      assert c.status = OK "zone restore refused";
      zone_mode[c.zone] := Z_NORMAL;
    elsif zone_mode[c.zone] = Z_RESTORE then
      error "zone set completion while the zone waits for its restore";
    end;
    if c.status = OK then
      ftl_pointer[c.zone] := c.offset;
    end;
  end;
end;

-- LANE AND PIPELINE
-- A command is accepted only when every queue it feeds has room.

rule "pipeline accepts command"
  lane_full
  & completion_count < CPL_DEPTH
  & (lane.operation = APPEND -> (LATE_NOTICE -> !late_notice_full)
                                & (!LATE_NOTICE -> notice_count < NOTICE_DEPTH))
==>
begin
  switch lane.operation
  case APPEND:
    accept_append(lane);
  case ZONE_SET:
    accept_zone_set(lane);
  end;
  lane_full := false;
  undefine lane;
end;

rule "late notice reaches queue"
  late_notice_full & notice_count < NOTICE_DEPTH
==>
begin
  push_notice(late_notice);
  late_notice_full := false;
  undefine late_notice;
end;

-- STRIPE TABLE
-- The issue slot goes round-robin to the notice queue, the done queue and the
-- release loop. The model lets any source that requests take it.

-- An operation issued in a slot reads the table while the one issued in the
-- slot before merges, so issue completes that merge, and the room checks
-- count the operation that is merging.
procedure finish_merge();
begin
  if merge_full then
    switch merge.kind
    case T_DONE:
      merge_done(merge);
    case T_RELEASE:
      merge_release(merge);
    end;
    merge_full := false;
    undefine merge;
  end;
end;

-- A notice is applied at issue. It cannot meet a done event of its own
-- stripe in the table, because that event waits in the done queue.
rule "stripe table issues notice"
  notice_count > 0
==>
var
  n: Notice;
begin
  cover "notice overtakes a waiting done event"
    exists i: 0..DONE_DEPTH-1 do i < done_count & done[i].ahead = 0 end;
  n := notice[0];
  for i := 0 to NOTICE_DEPTH-1 do
    if i + 1 < NOTICE_DEPTH then
      notice[i] := notice[i+1];
    end;
  end;
  undefine notice[NOTICE_DEPTH-1];
  notice_count := notice_count - 1;
  for i := 0 to DONE_DEPTH-1 do
    if i < done_count then
      if done[i].ahead > 0 then
        done[i].ahead := done[i].ahead - 1;
      end;
    end;
  end;

  finish_merge();
  merge_notice(n);
end;

rule "stripe table issues done event"
  done_count > 0 & (done[0].ahead = 0 | DONE_OVERTAKES) & return_room()
==>
var
  o: TableOperation;
begin
  o.kind := T_DONE;
  o.stripe := done[0].stripe;
  o.blocks := 0;
  for i := 0 to DONE_DEPTH-1 do
    if i + 1 < DONE_DEPTH then
      done[i] := done[i+1];
    end;
  end;
  undefine done[DONE_DEPTH-1];
  done_count := done_count - 1;

  finish_merge();
  merge_full := true;
  merge := o;
end;

rule "stripe table issues release"
  loop.phase = L_UPDATE & fence_room()
==>
var
  o: TableOperation;
  i: ProbeIndex;
begin
  i := loop.issued;
  o.kind := T_RELEASE;
  o.stripe := loop.probed_stripe[i];
  if i = 0 then
    o.blocks := loop.probed_end[0] + 1 - loop.release_from;
  else
    o.blocks := loop.probed_end[i] - loop.probed_end[i-1];
  end;
  loop.issued := loop.issued + 1;
  if loop.issued = loop.release_ranges then
    if loop.release_ranges = PROBE_RANGES & loop.more then
      cover "release loop probes its zone again" true;
      loop.phase := L_PROBE;
      undefine loop.release_from;
      loop.more := false;
      undefine loop.probed_end;
      undefine loop.probed_stripe;
      loop.release_ranges := 0;
      loop.issued := 0;
    else
      end_pass();
    end;
  end;

  finish_merge();
  merge_full := true;
  merge := o;
end;

rule "stripe table merges operation"
  merge_full
==>
begin
  finish_merge();
end;

-- RETURN
-- Immediate returns go ahead of the fence. The free register waits for the
-- controller to take sb_free.

rule "free register loads"
  !free_full
  & (immediate_count > 0
     | fence_count > 0 & (stripe[fence[0]].fence = 0 | NO_FENCE))
==>
begin
  free_full := true;
  if immediate_count > 0 then
    free_stripe := immediate[0];
    for i := 0 to IMMEDIATE_DEPTH-1 do
      if i + 1 < IMMEDIATE_DEPTH then
        immediate[i] := immediate[i+1];
      end;
    end;
    undefine immediate[IMMEDIATE_DEPTH-1];
    immediate_count := immediate_count - 1;
  else
    free_stripe := fence[0];
    for i := 0 to FENCE_DEPTH-1 do
      if i + 1 < FENCE_DEPTH then
        fence[i] := fence[i+1];
      end;
    end;
    undefine fence[FENCE_DEPTH-1];
    fence_count := fence_count - 1;
  end;
end;

-- RELEASE LOOP

ruleset z: ZoneId do
  rule "release loop takes zone"
    loop.phase = L_IDLE & marked[z]
  ==>
  begin
    if !LATE_MARK_CLEAR then
      marked[z] := false;
    end;
    loop.phase := L_PROBE;
    loop.zone := z;
  end;
end;

-- The probe reads the head ranges and changes nothing. The loop looks up
-- their done flags in the same step.
rule "pipeline accepts probe"
  loop.phase = L_PROBE
==>
var
  n: ProbeCount;
  stop: boolean;
  slot: Slot;
begin
  alias zs: zone[loop.zone] do
    n := 0;
    stop := false;
    for i := 0 to PROBE_RANGES-1 do
      if i < zs.ranges & !stop then
        slot := (zs.head + i) % RING;
        if stripe[zs.range_stripe[slot]].phase = S_DONE then
          loop.probed_end[i] := zs.range_end[slot];
          loop.probed_stripe[i] := zs.range_stripe[slot];
          n := n + 1;
        else
          stop := true;
        end;
      end;
    end;
    if n = 0 then
      end_pass();
    else
      loop.release_from := zs.release_pointer;
      loop.more := zs.ranges > PROBE_RANGES;
      loop.release_ranges := n;
      loop.phase := L_COMMIT;
    end;
  end;
end;

-- Reads accepted before the commit are counted into the fence of every
-- stripe that it releases.
rule "pipeline accepts commit"
  loop.phase = L_COMMIT
==>
var
  start: Pointer;
begin
  alias zs: zone[loop.zone] do
    assert zs.release_pointer = loop.release_from "head moved between probe and commit";
    start := zs.release_pointer;
    for i := 0 to PROBE_RANGES-1 do
      if i < loop.release_ranges then
        assert zs.range_end[zs.head] = loop.probed_end[i] "commit releases a range it did not probe";
        alias s: stripe[loop.probed_stripe[i]] do
          assert s.phase = S_DONE "commit releases a range whose stripe is not done";
          if !NO_FENCE then
            s.fence := hit_count;
          end;
        end;
        start := loop.probed_end[i] + 1;
        undefine zs.range_end[zs.head];
        undefine zs.range_stripe[zs.head];
        zs.head := (zs.head + 1) % RING;
        zs.ranges := zs.ranges - 1;
      end;
    end;
    cover "commit releases two ranges" loop.release_ranges = 2;
    cover "commit while a hit read is in flight" hit_count > 0;
    zs.release_pointer := start;
    loop.phase := L_UPDATE;
    loop.issued := 0;
  end;
end;

-- MOVER
-- The head hit read receives its last beat. Fences count the reads in
-- flight at a commit, and reads retire in order.

rule "mover finishes hit read"
  hit_count > 0
==>
begin
  for i := 0 to HIT_DEPTH-1 do
    if i + 1 < HIT_DEPTH then
      hit[i] := hit[i+1];
    end;
  end;
  undefine hit[HIT_DEPTH-1];
  hit_count := hit_count - 1;
  for t: Tag do
    if stripe[t].fence > 0 then
      stripe[t].fence := stripe[t].fence - 1;
    end;
  end;
end;

-- CORE RESET
-- Every resolver state is lost. The controller drops its unfinished bursts
-- and completions, closes its open stripes and repeats sb_done for those
-- not yet returned. Appends without a taken completion are abandoned, and
-- their blocks above the restored pointer are written again later.

rule "core reset"
  CORE_RESET
==>
begin
  cover "core reset with a done stripe not yet returned"
    exists t: Tag do host[t].phase = H_DONE_SENT end;
  for z: ZoneId do
    clear_zone(z, 0);
    zone_mode[z] := Z_RESTORE;
    -- a zone set whose completion was lost is repeated as the restore
    if set_pending[z] then
      ftl_pointer[z] := set_offset[z];
      set_pending[z] := false;
      undefine set_offset[z];
    end;
  end;
  lane_full := false;
  undefine lane;
  completion_count := 0;
  undefine completion;
  late_notice_full := false;
  undefine late_notice;
  clear_release_engine();
  hit_count := 0;
  undefine hit;
  for t: Tag do
    host[t].outstanding := 0;
    switch host[t].phase
    case H_OPEN:
      host[t].phase := H_CLOSED;
    case H_DONE_SENT:
      host[t].phase := H_RESEND;
    else
    end;
  end;
end;

-- PROPERTIES

cover "sb_free waits for a hit read"
  fence_count > 0 & stripe[fence[0]].fence > 0;

cover "done event waits for a notice of its stripe"
  exists i: 0..DONE_DEPTH-1 do
    i < done_count
    & exists j: 0..NOTICE_DEPTH-1 do
        j < done[i].ahead & notice[j].stripe = done[i].stripe
      end
  end;

cover "done event waits for room for an immediate return"
  done_count > 0 & done[0].ahead = 0 & !return_room();

cover "release waits for room in the fence"
  loop.phase = L_UPDATE & !fence_room();

cover "immediate return waits behind a stalled sb_free"
  free_full & immediate_count > 0;

cover "zone marked while the loop serves another zone"
  loop.phase != L_IDLE
  & exists z: ZoneId do marked[z] & z != loop.zone end;

invariant "a returned stripe holds no range and no hit read"
  forall t: Tag do
    host[t].phase = H_FREE -> (!zone_holds_stripe(t) & !hit_uses_stripe(t))
  end;

invariant "pointers in order"
  forall z: ZoneId do
    zone[z].release_pointer <= zone[z].write_pointer
  end;

invariant "live ranges end in pointer order"
  forall z: ZoneId do
    forall i: 0..RING-2 do
      i + 1 < zone[z].ranges ->
        zone[z].range_end[(zone[z].head + i) % RING]
          < zone[z].range_end[(zone[z].head + i + 1) % RING]
    end
  end;

invariant "newest range ends below the write pointer"
  forall z: ZoneId do
    zone[z].ranges > 0 ->
      zone[z].range_end[(zone[z].head + zone[z].ranges - 1) % RING] + 1
        = zone[z].write_pointer
  end;

invariant "no stripe returned with unreleased blocks"
  forall t: Tag do
    stripe[t].phase = S_FENCE -> stripe[t].released = stripe[t].inserted
  end;

-- A done head range must bring a pass, or it waits for a later done event of
-- its zone that the controller need never send.
invariant "a zone with a done head range is marked or in its pass"
  forall z: ZoneId do
    head_stripe_done(z) -> (marked[z] | loop.phase != L_IDLE & loop.zone = z)
  end;

liveness "every stripe can be returned and every queue drained"
  forall t: Tag do host[t].phase = H_FREE end
  & !lane_full & completion_count = 0 & hit_count = 0
  & notice_count = 0 & done_count = 0 & !merge_full
  & loop.phase = L_IDLE & !free_full
  & forall z: ZoneId do zone[z].ranges = 0 & !marked[z] end;
