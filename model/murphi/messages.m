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
  EVENT_DEPTH: 2;             -- stripe table event queue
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

  EventKind: enum { NOTICE, DONE };

  StripeEvent: record
    kind: EventKind;
    stripe: Tag;
    zone: ZoneId;
    blocks: StripeCount;
  end;

  StripePhase: enum { S_EMPTY, S_OPEN, S_DONE, S_FENCE };

  StripeRecord: record
    phase: StripePhase;
    zone: ZoneId;
    inserted: StripeCount;
    released: StripeCount;
    fence: 0..HIT_DEPTH;
  end;

  EnginePhase: enum { E_IDLE, E_PROBE, E_COMMIT };

  Engine: record
    phase: EnginePhase;
    again: boolean;
    release_from: Pointer;
    release_to: Pointer;
    release_ranges: ProbeCount;
    probed_end: array[ProbeIndex] of Block;
    probed_stripe: array[ProbeIndex] of Tag;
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
  event_count: 0..EVENT_DEPTH;
  event: array[0..EVENT_DEPTH-1] of StripeEvent;
  late_notice_full: boolean;
  late_notice: StripeEvent;
  stripe: array[Tag] of StripeRecord;
  engine: array[ZoneId] of Engine;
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

procedure clear_zone(z: ZoneId; v: Pointer);
begin
  zone[z].write_pointer := v;
  zone[z].release_pointer := v;
  zone[z].head := 0;
  zone[z].ranges := 0;
  undefine zone[z].range_end;
  undefine zone[z].range_stripe;
end;

procedure clear_engine(z: ZoneId);
begin
  engine[z].phase := E_IDLE;
  engine[z].again := false;
  undefine engine[z].release_from;
  undefine engine[z].release_to;
  engine[z].release_ranges := 0;
  undefine engine[z].probed_end;
  undefine engine[z].probed_stripe;
end;

procedure clear_stripe(t: Tag);
begin
  stripe[t].phase := S_EMPTY;
  undefine stripe[t].zone;
  stripe[t].inserted := 0;
  stripe[t].released := 0;
  stripe[t].fence := 0;
end;

procedure push_completion(c: Completion);
begin
  assert completion_count < CPL_DEPTH "completion queue overrun";
  completion[completion_count] := c;
  completion_count := completion_count + 1;
end;

procedure push_event(e: StripeEvent);
begin
  assert event_count < EVENT_DEPTH "event queue overrun";
  event[event_count] := e;
  event_count := event_count + 1;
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
  notice: StripeEvent;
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
      notice.kind := NOTICE;
      notice.stripe := c.stripe;
      notice.zone := c.zone;
      notice.blocks := c.blocks;
      if LATE_NOTICE then
        late_notice_full := true;
        late_notice := notice;
      else
        push_event(notice);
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

startstate
begin
  for z: ZoneId do
    clear_zone(z, 0);
    clear_engine(z);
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
  event_count := 0;
  undefine event;
  late_notice_full := false;
  undefine late_notice;
  for t: Tag do
    clear_stripe(t);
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

  rule "controller sends sb_done"
    (host[t].phase = H_CLOSED & (host[t].outstanding = 0 | EARLY_DONE)
     | host[t].phase = H_RESEND
     | REPEAT_DONE & host[t].phase = H_DONE_SENT)
    & event_count < EVENT_DEPTH
  ==>
  var
    done: StripeEvent;
  begin
    done.kind := DONE;
    done.stripe := t;
    undefine done.zone;
    done.blocks := 0;
    push_event(done);
    host[t].phase := H_DONE_SENT;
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
        & !exists i: 0..EVENT_DEPTH-1 do i < event_count & event[i].stripe = c.stripe end;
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
                                & (!LATE_NOTICE -> event_count < EVENT_DEPTH))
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
  late_notice_full & event_count < EVENT_DEPTH
==>
begin
  push_event(late_notice);
  late_notice_full := false;
  undefine late_notice;
end;

-- STRIPE TABLE

rule "stripe table applies event"
  event_count > 0
==>
var
  e: StripeEvent;
begin
  e := event[0];
  for i := 0 to EVENT_DEPTH-1 do
    if i + 1 < EVENT_DEPTH then
      event[i] := event[i+1];
    end;
  end;
  undefine event[EVENT_DEPTH-1];
  event_count := event_count - 1;

  alias s: stripe[e.stripe] do
    switch e.kind
    case NOTICE:
      switch s.phase
      case S_EMPTY:
        s.phase := S_OPEN;
        s.zone := e.zone;
        s.inserted := e.blocks;
      case S_OPEN:
        assert s.zone = e.zone "stripe tag used in two zones";
        s.inserted := s.inserted + e.blocks;
      else
        error "insert notice for a stripe that is done";
      end;
    case DONE:
      switch s.phase
      case S_EMPTY:
        cover "done stripe with nothing inserted returned at once" true;
        return_stripe(e.stripe);
      case S_OPEN:
        s.phase := S_DONE;
        engine[s.zone].again := true;
      else
        -- a second sb_done has no effect
      end;
    end;
  end;
end;

ruleset t: Tag do
  rule "stripe table sends sb_free"
    stripe[t].phase = S_FENCE & (stripe[t].fence = 0 | NO_FENCE)
  ==>
  begin
    return_stripe(t);
  end;
end;

-- RELEASE ENGINE

ruleset z: ZoneId do
  rule "release engine schedules probe"
    engine[z].phase = E_IDLE & engine[z].again
  ==>
  begin
    engine[z].again := false;
    if zone[z].ranges > 0 then
      engine[z].phase := E_PROBE;
    end;
  end;

  -- The probe reads the head ranges and changes nothing. The engine checks
  -- their stripes in the same step.
  rule "pipeline accepts probe"
    engine[z].phase = E_PROBE
  ==>
  var
    n: ProbeCount;
    stop: boolean;
    slot: Slot;
  begin
    alias e: engine[z] do
      n := 0;
      stop := false;
      e.release_from := zone[z].release_pointer;
      for i := 0 to PROBE_RANGES-1 do
        if i < zone[z].ranges then
          slot := (zone[z].head + i) % RING;
          e.probed_end[i] := zone[z].range_end[slot];
          e.probed_stripe[i] := zone[z].range_stripe[slot];
          if !stop & stripe[e.probed_stripe[i]].phase = S_DONE then
            n := n + 1;
          else
            stop := true;
          end;
        end;
      end;
      if n = 0 then
        stop := e.again;
        clear_engine(z);
        e.again := stop;
      else
        e.release_ranges := n;
        e.release_to := e.probed_end[n-1] + 1;
        e.phase := E_COMMIT;
        -- only the ranges to release need be kept
        for i := 0 to PROBE_RANGES-1 do
          if i >= n then
            undefine e.probed_end[i];
            undefine e.probed_stripe[i];
          end;
        end;
      end;
    end;
  end;

  rule "pipeline accepts commit"
    engine[z].phase = E_COMMIT
  ==>
  var
    start: Pointer;
    blocks: StripeCount;
    more: boolean;
    again: boolean;
  begin
    alias e: engine[z] do
    alias zs: zone[z] do
      assert zs.release_pointer = e.release_from "head moved between probe and commit";
      start := zs.release_pointer;
      for i := 0 to PROBE_RANGES-1 do
        if i < e.release_ranges then
          assert zs.range_end[zs.head] = e.probed_end[i] "commit releases a range it did not probe";
          alias s: stripe[e.probed_stripe[i]] do
            assert s.phase = S_DONE "commit releases a range whose stripe is not done";
            blocks := e.probed_end[i] + 1 - start;
            s.released := s.released + blocks;
            if !NO_FENCE then
              s.fence := hit_count;
            end;
            if s.released = s.inserted then
              s.phase := S_FENCE;
            end;
          end;
          start := e.probed_end[i] + 1;
          undefine zs.range_end[zs.head];
          undefine zs.range_stripe[zs.head];
          zs.head := (zs.head + 1) % RING;
          zs.ranges := zs.ranges - 1;
        end;
      end;
      cover "commit releases two ranges" e.release_ranges = 2;
      cover "commit while a hit read is in flight" hit_count > 0;
      assert start = e.release_to "release pointer is not the end of the released ranges";
      zs.release_pointer := e.release_to;
      more := e.release_ranges = PROBE_RANGES & zs.ranges > 0;
      again := e.again | more;
      clear_engine(z);
      e.again := again;
    end;
    end;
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
    clear_engine(z);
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
  event_count := 0;
  undefine event;
  late_notice_full := false;
  undefine late_notice;
  hit_count := 0;
  undefine hit;
  for t: Tag do
    clear_stripe(t);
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
  exists t: Tag do stripe[t].phase = S_FENCE & stripe[t].fence > 0 end;

cover "done event queued behind a notice of its stripe"
  event_count = 2 & event[0].kind = NOTICE & event[1].kind = DONE
  & event[0].stripe = event[1].stripe;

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

liveness "every stripe can be returned and every queue drained"
  forall t: Tag do host[t].phase = H_FREE end
  & !lane_full & completion_count = 0 & event_count = 0 & hit_count = 0
  & forall z: ZoneId do zone[z].ranges = 0 & engine[z].phase = E_IDLE end;
