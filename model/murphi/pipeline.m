-- SIZE
const
  SLOTS: 2;                   -- ranges per leaf (4 in the design)
  LEAVES: 4;                  -- leaves per zone (16 in the design)
  RING: 8;                    -- SLOTS * LEAVES
  WINDOW: 3;                  -- leaves j-1 to j+1 read at C4 (j-1 to j+2 in the design)
  READ_BLOCKS: 3;             -- blocks per read (1 to 8 in the design)
  ZONE_END: 9;                -- blocks per zone (65536 in the design)
  MAX_APPEND: 2;
  PROBE_RANGES: 2;            -- head ranges that one commit frees at most
  ZONE_SETS: 0;               -- zone sets issued in one run

-- FAULT SWITCHES
  NO_MASK: false;             -- separator search ignores the live ring
  HEAD_LEAF_FIRST: false;     -- separator search tests the head leaf first
  NO_FORWARD_C5: false;       -- C2 forwarding skips the writer at C5
  NO_BANK_FORWARD: false;     -- no C5 forwarding of leaf and payload writes
  NO_BUBBLE: false;           -- cmd_ready stays high three cycles after an append
  POWER_UP_ONES: false;       -- roots and leaves start all ones, not undefined

type
  Leaf: 0..LEAVES-1;
  SlotIndex: 0..SLOTS-1;
  Range: 0..RING-1;
  RangeCount: 0..RING;
  Block: 0..ZONE_END-1;
  Pointer: 0..ZONE_END;
  Address: 0..2*ZONE_END-1;   -- first offset, and which life of the zone
  Stage: 0..7;
  Position: 0..READ_BLOCKS-1;
  Key: 0..ZONE_END-1;
  ProbeIndex: 0..PROBE_RANGES-1;
  ProbeCount: 0..PROBE_RANGES;
  AppendBlocks: 1..MAX_APPEND;

  PointerWord: record
    write: Pointer;
    release: Pointer;
    head: Range;
    ranges: RangeCount;
  end;

  RootWord: array[Leaf] of Block;

  LeafWord: record
    last: array[SlotIndex] of Block;       -- inclusive range ends
    address: array[SlotIndex] of Address;
  end;

  Kind: enum { READ, APPEND, ZONE_SET, COMMIT };
  Status: enum { OK, FULL, END_OF_ZONE, BUSY };

  Reference: record
    write: Pointer;
    release: Pointer;
    ranges: RangeCount;
    last: array[Range] of Block;
    address: array[Range] of Address;
  end;

  Operation: record
    valid: boolean;
    kind: Kind;
    -- command
    blocks: AppendBlocks;
    address: Address;
    value: Pointer;
    release_ranges: ProbeCount;
    release_to: Pointer;
    -- outcome of the reference model at acceptance
    expect_status: Status;
    expect_offset: Pointer;
    -- C2 words, forwarded
    pointer: PointerWord;
    root: RootWord;
    -- C3 results
    status: Status;
    new_pointer: PointerWord;
    new_root: RootWord;
    leaf: Leaf;                            -- append: own leaf
    slot: SlotIndex;
    new_last: Block;
    -- C4 to C7 leaf and payload word
    word: LeafWord;
  end;

var
  -- memories of one zone
  pointer_file: PointerWord;
  root: RootWord;
  leaf_bank: array[Leaf] of LeafWord;

  stage: array[Stage] of Operation;

  -- the one read in flight
  read_expect: Reference;                  -- the zone as the read must see it
  read_found: array[Key] of Leaf;          -- leaf j for each start offset
  read_bank: array[Leaf] of LeafWord;

  -- reference: the zone's ranges, oldest first
  ref: Reference;
  ref_life: 0..1;
  zone_sets: 0..ZONE_SETS;

-- HELPERS
function ring_position(p: PointerWord; r: Range): RangeCount;
begin
  return (r + RING - p.head) % RING;
end;

function live_range(p: PointerWord; r: Range): boolean;
begin
  return ring_position(p, r) < p.ranges;
end;

function live_leaf(p: PointerWord; l: Leaf): boolean;
begin
  for s: SlotIndex do
    if live_range(p, l * SLOTS + s) then
      return true;
    end;
  end;
  return false;
end;

function writes_pointer(o: Operation): boolean;
begin
  if !o.valid then
    return false;
  end;
  if o.kind = READ then
    return false;
  end;
  return o.status = OK;
end;

function writes_banks(o: Operation): boolean;
begin
  if !o.valid then
    return false;
  end;
  if o.kind != APPEND then
    return false;
  end;
  return o.status = OK;
end;

function reads_root(o: Operation): boolean;
begin
  return o.valid & (o.kind = READ | o.kind = APPEND);
end;

function reads_banks(o: Operation): boolean;
begin
  if !o.valid then
    return false;
  end;
  switch o.kind
  case READ:
    return true;
  case APPEND:
    return o.status = OK;
  else
    return false;
  end;
end;

-- buffer address of block b in the reference
function address_of(z: Reference; b: Block): Address;
begin
  for i := 0 to RING-1 do
    if i < z.ranges then
      if z.last[i] >= b then
        return z.address[i];
      end;
    end;
  end;
  error "reference has no range for a hit block";
end;

function tables_match(): boolean;
var
  r: Range;
  newest: Block;
  seen: boolean;
begin
  if pointer_file.write != ref.write
   | pointer_file.release != ref.release
   | pointer_file.ranges != ref.ranges then
    return false;
  end;
  for i := 0 to RING-1 do
    if i < ref.ranges then
      r := (pointer_file.head + i) % RING;
      if leaf_bank[r / SLOTS].last[r % SLOTS] != ref.last[i]
       | leaf_bank[r / SLOTS].address[r % SLOTS] != ref.address[i] then
        return false;
      end;
    end;
  end;
  for l: Leaf do
    seen := false;
    for i := 0 to RING-1 do
      if i < ref.ranges then
        r := (pointer_file.head + i) % RING;
        if r / SLOTS = l then
          seen := true;
          newest := ref.last[i];
        end;
      end;
    end;
    if seen then
      if root[l] != newest then
        return false;
      end;
    end;
  end;
  return true;
end;

function pipeline_empty(): boolean;
begin
  for i: Stage do
    if stage[i].valid then
      return false;
    end;
  end;
  return true;
end;

procedure clear_operation(var o: Operation);
begin
  undefine o;
  o.valid := false;
end;

-- STAGE WORK

-- separator search, ring order from the leaf after the head leaf
procedure search_separators(var o: Operation; key: Key);
var
  head_leaf: Leaf;
  l: Leaf;
  found: boolean;
begin
  head_leaf := o.pointer.head / SLOTS;
  found := false;
  for i := 1 to LEAVES do
    if HEAD_LEAF_FIRST then
      l := (head_leaf + i - 1) % LEAVES;
    else
      l := (head_leaf + i) % LEAVES;
    end;
    if !found & (NO_MASK | live_leaf(o.pointer, l)) then
      if o.root[l] >= key then
        found := true;
        read_found[key] := l;
      end;
    end;
    if !found & !live_leaf(o.pointer, l) & !isundefined(o.root[l]) then
      cover "mask skips a stale separator that would match" o.root[l] >= key;
    end;
  end;
  assert found "no separator found for a read with hits";
  cover "head leaf holds the oldest and the newest range and is searched last"
    read_found[key] = head_leaf & o.pointer.head % SLOTS != 0
                   & o.pointer.ranges > RING - 1;
end;

procedure stage3(var o: Operation);
var
  r: Range;
begin
  alias p: o.pointer do
    switch o.kind
    case READ:
      assert p.release = read_expect.release "read sees the wrong release pointer";
      assert p.write = read_expect.write "read sees the wrong write pointer";
      assert p.ranges = read_expect.ranges "read sees the wrong number of ranges";
      for k: Key do
        if p.write > k & p.write > p.release & p.release < k + READ_BLOCKS then
          search_separators(o, k);
        end;
      end;
      undefine o.root;
    case APPEND:
      if p.ranges = RING then
        o.status := FULL;
        cover "append refused, zone full" true;
      elsif p.write + o.blocks > ZONE_END then
        o.status := END_OF_ZONE;
        cover "append refused, end of zone" true;
      else
        o.status := OK;
      end;
      assert o.status = o.expect_status "append status differs from the reference";
      if o.status = OK then
        assert p.write = o.expect_offset "append offset differs from the reference";
        r := (p.head + p.ranges) % RING;
        o.leaf := r / SLOTS;
        o.slot := r % SLOTS;
        o.new_last := p.write + o.blocks - 1;
        o.new_pointer := p;
        o.new_pointer.write := p.write + o.blocks;
        o.new_pointer.ranges := p.ranges + 1;
        o.new_root := o.root;
        o.new_root[o.leaf] := o.new_last;
      end;
      undefine o.root;
    case ZONE_SET:
      if p.ranges > 0 then
        o.status := BUSY;
        cover "zone set refused while ranges are held" true;
      else
        o.status := OK;
        cover "zone reset after a full release" p.write > 0;
        o.new_pointer.write := o.value;
        o.new_pointer.release := o.value;
        o.new_pointer.head := 0;
        o.new_pointer.ranges := 0;
      end;
      assert o.status = o.expect_status "zone set status differs from the reference";
    case COMMIT:
      assert p.ranges >= o.release_ranges "commit frees more ranges than are held";
      o.status := OK;
      o.new_pointer := p;
      o.new_pointer.release := o.release_to;
      o.new_pointer.head := (p.head + o.release_ranges) % RING;
      o.new_pointer.ranges := p.ranges - o.release_ranges;
    end;
  end;
end;

procedure forward_banks(var o: Operation; w: Operation);
begin
  if writes_banks(w) then
    if o.kind = READ then
      read_bank[w.leaf] := w.word;
    elsif o.leaf = w.leaf then
      o.word := w.word;
    end;
  end;
end;

procedure stage6(var o: Operation);
var
  l: Leaf;
  best: RangeCount;
  found_address: Address;
  r: Range;
  position: RangeCount;
  b: Pointer;
begin
  switch o.kind
  case READ:
    for k: Key do
      if !isundefined(read_found[k]) then
        for h: Position do
          if k + h >= o.pointer.release & k + h < o.pointer.write then
            b := k + h;
            best := RING;
            for w := 0 to WINDOW-1 do
              l := (read_found[k] + LEAVES - 1 + w) % LEAVES;
              for s: SlotIndex do
                r := l * SLOTS + s;
                position := ring_position(o.pointer, r);
                if position < o.pointer.ranges & position < best then
                  if read_bank[l].last[s] >= b then
                    best := position;
                    found_address := read_bank[l].address[s];
                  end;
                end;
              end;
            end;
            assert best < RING "hit block has no range in the leaves read";
            cover "hit found in leaf j-1" (best + o.pointer.head) % RING / SLOTS
                  = (read_found[k] + LEAVES - 1) % LEAVES;
            cover "hit found in leaf j+1" (best + o.pointer.head) % RING / SLOTS
                  = (read_found[k] + 1) % LEAVES;
            assert found_address = address_of(read_expect, b)
              "hit block gets the wrong buffer address";
          end;
        end;
      end;
    end;

    -- the probe reads the same words: ends of the head ranges
    for i: ProbeIndex do
      if i < o.pointer.ranges then
        r := (o.pointer.head + i) % RING;
        assert read_bank[r / SLOTS].last[r % SLOTS] = read_expect.last[i]
          "probe finds the wrong head range end";
      end;
    end;
    undefine read_expect;
    undefine read_found;
    undefine read_bank;
  case APPEND:
    if o.status = OK then
      o.word.last[o.slot] := o.new_last;
      o.word.address[o.slot] := o.address;
    end;
  else
  end;
end;

-- ONE CORE CYCLE
-- Memories are read with their contents at the start of the cycle and
-- written at its end. Stage work runs from C7 down so that a stage can take
-- a result computed this cycle by the stage ahead of it.
procedure clock(incoming: Operation);
var
  old_pointer: PointerWord;
  old_root: RootWord;
  old_banks: array[Leaf] of LeafWord;
begin
  old_pointer := pointer_file;
  old_root := root;
  old_banks := leaf_bank;

  -- C7: leaf and payload write
  if writes_banks(stage[7]) then
    assert !reads_banks(stage[4]) "bank read and write in one cycle";
    leaf_bank[stage[7].leaf] := stage[7].word;
  end;

  -- C6: range compares, merge
  if stage[6].valid then
    stage6(stage[6]);
  end;

  -- C5: bank words forwarded from writes still in flight
  if reads_banks(stage[5]) & writes_banks(stage[6]) then
    cover "leaf word forwarded from C6 to a read" stage[5].kind = READ;
    cover "leaf word forwarded from C6 to an append of the same leaf"
      stage[5].kind = APPEND & stage[5].leaf = stage[6].leaf;
  end;
  if reads_banks(stage[5]) & writes_banks(stage[7]) then
    cover "leaf word forwarded from C7 to a read" stage[5].kind = READ;
    cover "leaf word forwarded from C7 to an append of the same leaf"
      stage[5].kind = APPEND & stage[5].leaf = stage[7].leaf;
  end;
  if reads_banks(stage[5]) & !NO_BANK_FORWARD then
    forward_banks(stage[5], stage[7]);
    forward_banks(stage[5], stage[6]);
  end;

  -- C4: pointer and root write, bank read
  if writes_pointer(stage[4]) then
    pointer_file := stage[4].new_pointer;
    if stage[4].kind = APPEND then
      assert !reads_root(stage[1]) "root read and write in one cycle";
      root := stage[4].new_root;
    end;
  end;
  if reads_banks(stage[4]) then
    if stage[4].kind = READ then
      read_bank := old_banks;
    else
      stage[4].word := old_banks[stage[4].leaf];
    end;
  end;

  -- C3: compares
  if stage[3].valid then
    stage3(stage[3]);
  end;

  -- C2: words forwarded from writers at C5, C4 and C3, youngest last
  if stage[2].valid then
    cover "commit at C5 forwarded to a read" stage[2].kind = READ & stage[5].valid & stage[5].kind = COMMIT;
    cover "commit at C4 forwarded to a read" stage[2].kind = READ & stage[4].valid & stage[4].kind = COMMIT;
    cover "commit at C3 forwarded to a read" stage[2].kind = READ & stage[3].valid & stage[3].kind = COMMIT;
    cover "append at C4 forwarded to an append" stage[2].kind = APPEND & writes_pointer(stage[4]) & stage[4].kind = APPEND;
    cover "append at C3 forwarded to an append" stage[2].kind = APPEND & writes_pointer(stage[3]) & stage[3].kind = APPEND;
    cover "writers at C3, C4 and C5 ahead of one read" stage[2].kind = READ
      & writes_pointer(stage[3]) & writes_pointer(stage[4]) & writes_pointer(stage[5]);
    if writes_pointer(stage[5]) & !NO_FORWARD_C5 then
      stage[2].pointer := stage[5].new_pointer;
    end;
    if writes_pointer(stage[4]) then
      stage[2].pointer := stage[4].new_pointer;
      if stage[4].kind = APPEND & reads_root(stage[2]) then
        stage[2].root := stage[4].new_root;
      end;
    end;
    if writes_pointer(stage[3]) then
      stage[2].pointer := stage[3].new_pointer;
      if stage[3].kind = APPEND & reads_root(stage[2]) then
        stage[2].root := stage[3].new_root;
      end;
    end;
  end;

  -- C1: pointer file and root read
  if stage[1].valid then
    stage[1].pointer := old_pointer;
    if reads_root(stage[1]) then
      stage[1].root := old_root;
    end;
  end;

  -- words no longer needed
  if stage[3].valid then
    undefine stage[3].expect_status;
    undefine stage[3].expect_offset;
  end;
  if stage[4].valid then
    undefine stage[4].new_root;
  end;
  if stage[5].valid then
    undefine stage[5].new_pointer;
    if stage[5].kind = APPEND | stage[5].kind = ZONE_SET | stage[5].kind = COMMIT then
      undefine stage[5].pointer;
    end;
  end;
  if stage[6].valid & stage[6].kind != APPEND then
    clear_operation(stage[6]);
  end;

  -- advance
  for i := 7 to 1 by -1 do
    stage[i] := stage[i-1];
  end;
  stage[0] := incoming;
end;

-- ACCEPTANCE
-- The reference takes each operation when it is accepted.

function slot_free(): boolean;
begin
  return NO_BUBBLE | !(stage[2].valid & stage[2].kind = APPEND);
end;

startstate
begin
  -- an unwritten pointer word reads as empty; roots and leaves are left
  -- undefined, so a lookup outside the live ring is an error by itself
  pointer_file.write := 0;
  pointer_file.release := 0;
  pointer_file.head := 0;
  pointer_file.ranges := 0;
  undefine root;
  undefine leaf_bank;
  if POWER_UP_ONES then
    for l: Leaf do
      root[l] := ZONE_END - 1;
      for s: SlotIndex do
        leaf_bank[l].last[s] := ZONE_END - 1;
        leaf_bank[l].address[s] := 2 * ZONE_END - 1;
      end;
    end;
  end;
  for i: Stage do
    clear_operation(stage[i]);
  end;
  undefine read_expect;
  undefine read_found;
  undefine read_bank;
  ref.write := 0;
  ref.release := 0;
  ref.ranges := 0;
  undefine ref.last;
  undefine ref.address;
  ref_life := 0;
  zone_sets := 0;
end;

rule "idle cycle"
  !pipeline_empty()
==>
var
  o: Operation;
begin
  clear_operation(o);
  clock(o);
end;

-- A read takes every leaf and uses, for each start offset, only leaves j-1
-- to j+1, so one read stands for reads at all offsets.
rule "read"
  slot_free() & !exists i: Stage do stage[i].valid & stage[i].kind = READ end
==>
var
  o: Operation;
begin
  clear_operation(o);
  o.valid := true;
  o.kind := READ;
  read_expect := ref;
  undefine read_found;
  undefine read_bank;
  clock(o);
end;

ruleset n: AppendBlocks do
  rule "append"
    slot_free()
  ==>
  var
    o: Operation;
  begin
    clear_operation(o);
    o.valid := true;
    o.kind := APPEND;
    o.blocks := n;
    if ref.ranges = RING then
      o.expect_status := FULL;
    elsif ref.write + n > ZONE_END then
      o.expect_status := END_OF_ZONE;
    else
      o.expect_status := OK;
      o.expect_offset := ref.write;
      o.address := ref.write + ZONE_END * ref_life;
      ref.last[ref.ranges] := ref.write + n - 1;
      ref.address[ref.ranges] := o.address;
      ref.ranges := ref.ranges + 1;
      ref.write := ref.write + n;
    end;
    clock(o);
  end;
end;

rule "zone reset"
  slot_free() & zone_sets < ZONE_SETS
==>
var
  o: Operation;
begin
  clear_operation(o);
  o.valid := true;
  o.kind := ZONE_SET;
  o.value := 0;
  zone_sets := zone_sets + 1;
  if ref.ranges > 0 then
    o.expect_status := BUSY;
  else
    o.expect_status := OK;
    ref.write := 0;
    ref.release := 0;
    ref_life := 1 - ref_life;
  end;
  clock(o);
end;

-- The release engine frees a prefix of the head ranges, whose ends it has
-- probed. A read checks what the probe would find, so no probe is issued.
-- The next commit waits for its own probe, so one commit is in flight.
ruleset n: 1..PROBE_RANGES do
  rule "commit"
    slot_free() & n <= ref.ranges
    & !exists i: Stage do stage[i].valid & stage[i].kind = COMMIT end
  ==>
  var
    o: Operation;
  begin
    clear_operation(o);
    o.valid := true;
    o.kind := COMMIT;
    o.release_ranges := n;
    o.release_to := ref.last[n-1] + 1;
    ref.release := o.release_to;
    for i := 0 to RING-1 do
      if i + n < ref.ranges then
        ref.last[i] := ref.last[i + n];
        ref.address[i] := ref.address[i + n];
      else
        undefine ref.last[i];
        undefine ref.address[i];
      end;
    end;
    ref.ranges := ref.ranges - n;
    clock(o);
  end;
end;

-- PROPERTIES

invariant "tables match the reference when the pipeline is empty"
  pipeline_empty() -> tables_match();

invariant "pointers in order"
  ref.release <= ref.write;
