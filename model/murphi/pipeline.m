-- Dependency engine pipeline

-- Sizes
const
  HANDLES: 3;
  SLOTS: 2;
  SLOTS_PER_BANK: 2;
  BANKS: 1;
  BACKLOG: 2;
  BEATS: 3;
  TAG_DEPTH: 2;
  STARVE_LIMIT: BEATS + 3;

type
  handle_t: 0..HANDLES-1;
  slot_t: 0..SLOTS-1;
  bank_t: 0..BANKS-1;
  entry_index_t: 0..BACKLOG-1;
  side_t: 0..1;
  beat_t: 0..2*BEATS;
  drain_t: 0..2;
  owner_t: enum { NONE, FILL_WRITE, RETURN_WRITE, EVICT_READ };

  source_t: record
    handle: handle_t;
    ready: boolean;
    slot: slot_t;
  end;

  entry_t: record
    valid: boolean;
    source: array [side_t] of source_t;
  end;

  tag_t: record
    valid: boolean;
    handle: handle_t;
    slot: slot_t;
    set: boolean;
  end;

  issue_stage_t: record
    valid: boolean;
    slot: array [side_t] of slot_t;
    handle: array [side_t] of handle_t;
    left: beat_t;
  end;

  stream_t: record
    active: boolean;
    handle: handle_t;
    slot: slot_t;
    left: beat_t;
  end;

var
  -- Map and slots
  resident: array [handle_t] of boolean;
  home: array [handle_t] of slot_t;
  allocated: array [slot_t] of boolean;
  fenced: array [slot_t] of boolean;
  contents: array [slot_t] of handle_t;
  owner: array [bank_t] of owner_t;

  -- Backlog, tags and issue stages
  backlog: array [entry_index_t] of entry_t;
  tag_queue: array [0..TAG_DEPTH-1] of tag_t;
  tag_count: 0..TAG_DEPTH;
  tag: tag_t;
  grant: issue_stage_t;
  encode: issue_stage_t;
  read: issue_stage_t;

  -- Cycles without a hold until the last read's word leaves each bank
  drain: array [bank_t] of drain_t;

  -- Write and evict streams, the evict's request sent
  fill: stream_t;
  result: stream_t;
  evict: stream_t;
  evict_sent: boolean;

  -- Checks
  last_tag: tag_t;
  compared: array [entry_index_t] of boolean;
  starve: 0..STARVE_LIMIT;
  return_refused: boolean;

function bank_of(s: slot_t): bank_t;
begin
  return s / SLOTS_PER_BANK;
end;

function issue_uses(b: bank_t): boolean;
begin
  return (grant.valid & (bank_of(grant.slot[0]) = b | bank_of(grant.slot[1]) = b))
       | (encode.valid & (bank_of(encode.slot[0]) = b | bank_of(encode.slot[1]) = b))
       | (read.valid & (bank_of(read.slot[0]) = b | bank_of(read.slot[1]) = b));
end;

-- A bank counts free for the select when its only user is a read with at
-- most two beats left, so the next first read follows its last read.
function bank_free_for_select(b: bank_t): boolean;
begin
  return owner[b] = NONE
       & !(grant.valid & (bank_of(grant.slot[0]) = b | bank_of(grant.slot[1]) = b))
       & !(encode.valid & (bank_of(encode.slot[0]) = b | bank_of(encode.slot[1]) = b))
       & !(read.valid & read.left > 2 & (bank_of(read.slot[0]) = b | bank_of(read.slot[1]) = b));
end;

function bank_free_for_claim(b: bank_t): boolean;
begin
  return owner[b] = NONE & !issue_uses(b);
end;

function entry_ready(i: entry_index_t): boolean;
begin
  return backlog[i].valid & backlog[i].source[0].ready & backlog[i].source[1].ready;
end;

-- Keep other streams out of the banks of the oldest ready entry
function reserved(b: bank_t): boolean;
begin
  return entry_ready(0)
       & (bank_of(backlog[0].source[0].slot) = b | bank_of(backlog[0].source[1].slot) = b);
end;

function slot_usable(s: slot_t): boolean;
begin
  return !allocated[s] & !fenced[s] & bank_free_for_claim(bank_of(s)) & !reserved(bank_of(s));
end;

function entry_selectable(i: entry_index_t): boolean;
begin
  return entry_ready(i)
       & bank_free_for_select(bank_of(backlog[i].source[0].slot))
       & bank_free_for_select(bank_of(backlog[i].source[1].slot));
end;

procedure push_tag(h: handle_t; s: slot_t; set: boolean);
begin
  assert tag_count < TAG_DEPTH "tag queue overflow";
  tag_queue[tag_count].valid := true;
  tag_queue[tag_count].handle := h;
  tag_queue[tag_count].slot := s;
  tag_queue[tag_count].set := set;
  tag_count := tag_count + 1;
end;

startstate "reset"
begin
  for h: handle_t do
    resident[h] := false;
    undefine home[h];
  end;
  for s: slot_t do
    allocated[s] := false;
    fenced[s] := false;
    undefine contents[s];
  end;
  for b: bank_t do
    owner[b] := NONE;
    drain[b] := 0;
  end;
  for i: entry_index_t do
    undefine backlog[i];
    backlog[i].valid := false;
  end;
  undefine tag_queue;
  tag_count := 0;
  undefine tag;
  tag.valid := false;
  undefine last_tag;
  last_tag.valid := false;
  undefine compared;
  undefine grant;
  grant.valid := false;
  undefine encode;
  encode.valid := false;
  undefine read;
  read.valid := false;
  undefine fill;
  fill.active := false;
  undefine result;
  result.active := false;
  undefine evict;
  evict.active := false;
  evict_sent := false;
  starve := 0;
  return_refused := false;
end;

-- One clock cycle. The inputs of the cycle are the issue hold, an op insert
-- (0 for none, else its source pair), a fill beat 0 and a return beat 0 (0
-- for none, else handle + 1) and a victim (0 for none, then drops, then
-- evicts).
ruleset hold: boolean; op: 0..HANDLES*HANDLES; fill_code: 0..HANDLES;
        return_code: 0..HANDLES; victim_code: 0..2*HANDLES do
rule "cycle"
  (fill_code > 0 -> (!fill.active & !resident[fill_code-1]
                     & !(result.active & result.handle = fill_code-1)))
  & (return_code > 0 -> (!result.active & !resident[return_code-1] & return_code != fill_code
                         & !(fill.active & fill.handle = return_code-1)))
  & (victim_code > 0 -> (resident[(victim_code-1) % HANDLES] & !evict.active & tag_count < TAG_DEPTH))
==>
var insert: boolean;
    x: handle_t;
    y: handle_t;
    fill_in: boolean;
    fill_handle: handle_t;
    return_in: boolean;
    return_handle: handle_t;
    victim_handle: handle_t;
    accessed: array [bank_t] of boolean;
    selected: boolean;
    chosen: entry_index_t;
    accept: boolean;
    next_drain: array [bank_t] of drain_t;
    next_read: issue_stage_t;
    next_encode: issue_stage_t;
    next_grant: issue_stage_t;
    claimed: array [bank_t] of boolean;
    s: slot_t;
    found: boolean;
    map_resident: array [handle_t] of boolean;
    map_home: array [handle_t] of slot_t;
begin
  map_resident := resident;
  map_home := home;
  insert := op > 0;
  if insert then
    x := (op - 1) / HANDLES;
    y := (op - 1) % HANDLES;
  end;
  fill_in := fill_code > 0;
  if fill_in then fill_handle := fill_code - 1; end;
  return_in := return_code > 0;
  if return_in then return_handle := return_code - 1; end;
  if victim_code > 0 then victim_handle := (victim_code - 1) % HANDLES; end;
  for b: bank_t do
    accessed[b] := false;
    claimed[b] := false;
  end;

  -- Check the tag of the last cycle reached every entry it was compared with
  if last_tag.valid then
    for i: entry_index_t do
      if compared[i] then
        for side: side_t do
          if backlog[i].source[side].handle = last_tag.handle then
            assert backlog[i].source[side].ready = last_tag.set
              "tag did not reach a ready bit one cycle later";
          end;
        end;
      end;
    end;
  end;

  -- Move the words of earlier reads on unless held
  next_drain := drain;
  if !hold then
    for b: bank_t do
      if drain[b] > 0 then next_drain[b] := drain[b] - 1; end;
    end;
  end;

  -- Read source banks unless held
  next_read := read;
  if read.valid & !hold then
    for side: side_t do
      assert contents[read.slot[side]] = read.handle[side]
        "issue read returns a word of another handle";
    end;
    accessed[bank_of(read.slot[0])] := true;
    if bank_of(read.slot[1]) != bank_of(read.slot[0]) then
      accessed[bank_of(read.slot[1])] := true;
    end;
    next_read.left := read.left - 1;
    if next_read.left = 0 then
      next_drain[bank_of(read.slot[0])] := 2;
      next_drain[bank_of(read.slot[1])] := 2;
      undefine next_read;
      next_read.valid := false;
    end;
  end;

  -- Move encode into read stage
  next_encode := encode;
  if encode.valid & !hold then
    assert !next_read.valid "first read collides with the last read of the block before";
    next_read := encode;
    if encode.slot[0] != encode.slot[1] & bank_of(encode.slot[0]) = bank_of(encode.slot[1]) then
      next_read.left := 2 * BEATS;
    else
      next_read.left := BEATS;
    end;
    undefine next_encode;
    next_encode.valid := false;
  end;

  -- Move grant into encode stage
  next_grant := grant;
  if grant.valid & !hold & !next_encode.valid then
    next_encode := grant;
    undefine next_grant;
    next_grant.valid := false;
  end;
  -- Accept a grant only if its first read, two cycles on, follows the last
  -- read of the block in flight
  accept := !next_grant.valid & !next_encode.valid
          & (!next_read.valid | next_read.left <= 1);

  -- Select the oldest ready entry and claim its banks
  selected := false;
  for i: entry_index_t do
    if !selected & accept & entry_selectable(i) then
      selected := true;
      chosen := i;
    end;
  end;
  if selected then
    next_grant.valid := true;
    for side: side_t do
      next_grant.slot[side] := backlog[chosen].source[side].slot;
      next_grant.handle[side] := backlog[chosen].source[side].handle;
      claimed[bank_of(backlog[chosen].source[side].slot)] := true;
    end;
    undefine next_grant.left;
  end;

  -- Count cycles without a hold that the oldest ready entry waits with the issue accepting
  -- A held cycle leaves the count as it is, because an evict held back by an issue word waits for the same hold.
  if entry_ready(0) & accept & !(selected & chosen = 0) then
    if !hold then
      assert starve < STARVE_LIMIT "oldest ready entry starved";
      starve := starve + 1;
    end;
  else
    starve := 0;
  end;

  -- Write fill and return beats
  if fill.active then
    assert !accessed[bank_of(fill.slot)] "two accesses to one bank in a cycle";
    accessed[bank_of(fill.slot)] := true;
    contents[fill.slot] := fill.handle;
    fill.left := fill.left - 1;
  end;
  if result.active then
    assert !accessed[bank_of(result.slot)] "two accesses to one bank in a cycle";
    accessed[bank_of(result.slot)] := true;
    contents[result.slot] := result.handle;
    result.left := result.left - 1;
  end;
  -- Send the evict request once no issue word is left in its bank, then read
  if evict.active & !evict_sent & drain[bank_of(evict.slot)] = 0 then
    evict_sent := true;
  end;
  if evict.active & evict_sent then
    assert drain[bank_of(evict.slot)] = 0 "evict read meets an issue word held in its bank";
    assert !accessed[bank_of(evict.slot)] "two accesses to one bank in a cycle";
    accessed[bank_of(evict.slot)] := true;
    evict.left := evict.left - 1;
  end;

  -- Complete streams and queue their tags
  if fill.active & fill.left = 0 then
    resident[fill.handle] := true;
    home[fill.handle] := fill.slot;
    push_tag(fill.handle, fill.slot, true);
    owner[bank_of(fill.slot)] := NONE;
    undefine fill;
    fill.active := false;
  end;
  if result.active & result.left = 0 then
    resident[result.handle] := true;
    home[result.handle] := result.slot;
    push_tag(result.handle, result.slot, true);
    owner[bank_of(result.slot)] := NONE;
    undefine result;
    result.active := false;
  end;
  if evict.active & evict.left = 0 then
    allocated[evict.slot] := false;
    owner[bank_of(evict.slot)] := NONE;
    undefine evict;
    evict.active := false;
    evict_sent := false;
  end;

  -- Take a victim, its slot fenced until the clear tag lands
  if victim_code > 0 then
    s := home[victim_handle];
    if victim_code <= HANDLES then
      allocated[s] := false;
      fenced[s] := true;
      resident[victim_handle] := false;
      undefine home[victim_handle];
      push_tag(victim_handle, s, false);
    elsif bank_free_for_claim(bank_of(s)) & !claimed[bank_of(s)] & !reserved(bank_of(s)) then
      fenced[s] := true;
      resident[victim_handle] := false;
      undefine home[victim_handle];
      push_tag(victim_handle, s, false);
      owner[bank_of(s)] := EVICT_READ;
      claimed[bank_of(s)] := true;
      evict.active := true;
      evict.handle := victim_handle;
      evict.slot := s;
      evict.left := BEATS;
    end;
  end;

  -- Grant slots to fill and return in the select cycle, or discard
  return_refused := false;
  if fill_in then
    found := false;
    for t: slot_t do
      if !found & slot_usable(t) & !claimed[bank_of(t)] then
        found := true;
        s := t;
      end;
    end;
    if found then
      allocated[s] := true;
      owner[bank_of(s)] := FILL_WRITE;
      claimed[bank_of(s)] := true;
      fill.active := true;
      fill.handle := fill_handle;
      fill.slot := s;
      fill.left := BEATS;
    end;
  end;
  if return_in then
    found := false;
    for t: slot_t do
      if !found & slot_usable(t) & !claimed[bank_of(t)] then
        found := true;
        s := t;
      end;
    end;
    if found then
      allocated[s] := true;
      owner[bank_of(s)] := RETURN_WRITE;
      claimed[bank_of(s)] := true;
      result.active := true;
      result.handle := return_handle;
      result.slot := s;
      result.left := BEATS;
    else
      return_refused := exists t: slot_t do !allocated[t] & !fenced[t] & claimed[bank_of(t)] end;
    end;
  end;

  -- Compare the tag register against every source
  if tag.valid then
    for i: entry_index_t do
      if backlog[i].valid then
        for side: side_t do
          if backlog[i].source[side].handle = tag.handle then
            backlog[i].source[side].ready := tag.set;
            if tag.set then
              backlog[i].source[side].slot := tag.slot;
            else
              undefine backlog[i].source[side].slot;
            end;
          end;
        end;
      end;
    end;
    if !tag.set then
      fenced[tag.slot] := false;
    end;
  end;
  last_tag := tag;

  -- Remove the granted entry and compact
  if selected then
    for i: entry_index_t do
      if i >= chosen then
        if i + 1 < BACKLOG then
          backlog[i] := backlog[i+1];
        else
          undefine backlog[i];
          backlog[i].valid := false;
        end;
      end;
    end;
  end;

  -- Note entries the tag was compared with
  if last_tag.valid then
    for i: entry_index_t do
      compared[i] := backlog[i].valid;
    end;
  else
    undefine compared;
  end;

  -- Insert op with sources from the map as registered
  if insert then
    found := false;
    for i: entry_index_t do
      if !found & !backlog[i].valid then
        found := true;
        for side: side_t do
          if side = 0 then
            backlog[i].source[side].handle := x;
          else
            backlog[i].source[side].handle := y;
          end;
          backlog[i].source[side].ready := map_resident[backlog[i].source[side].handle];
          if map_resident[backlog[i].source[side].handle] then
            backlog[i].source[side].slot := map_home[backlog[i].source[side].handle];
          else
            undefine backlog[i].source[side].slot;
          end;
        end;
        backlog[i].valid := true;
      end;
    end;
  end;

  -- Load tag register from the queue
  if tag_count > 0 then
    tag := tag_queue[0];
    for k: 0..TAG_DEPTH-1 do
      if k + 1 < tag_count then tag_queue[k] := tag_queue[k+1]; end;
    end;
    undefine tag_queue[tag_count-1];
    tag_count := tag_count - 1;
  else
    undefine tag;
    tag.valid := false;
  end;

  read := next_read;
  drain := next_drain;
  encode := next_encode;
  grant := next_grant;
end;
end;

-- Ownership
invariant "two streams never own one bank"
  forall b: bank_t do owner[b] = NONE | !issue_uses(b) end;

invariant "write streams own their banks"
  (fill.active -> owner[bank_of(fill.slot)] = FILL_WRITE)
  & (result.active -> owner[bank_of(result.slot)] = RETURN_WRITE)
  & (evict.active -> owner[bank_of(evict.slot)] = EVICT_READ);

invariant "one handle per slot"
  forall a: handle_t do forall b: handle_t do
    (a != b & resident[a] & resident[b]) -> home[a] != home[b]
  end end;

-- Reached cases
cover "return kept out of a bank claimed by a grant" return_refused;
cover "tags meet" tag_count > 0;
cover "first read follows last read" grant.valid & read.valid & read.left = 1;
cover "oldest ready entry waits" starve > 0;
cover "evict request held back by a held issue word"
  evict.active & !evict_sent & exists b: bank_t do drain[b] = 2 end;
