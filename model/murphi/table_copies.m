-- left out, to stay within five minutes: reset, table initialization and
-- BIST, destination lookups and the expander, the miss tracker's choice of
-- source, every set but one, and the real sizes, confidences and compression
-- modes, which are folded into the version of an entry. With one set every
-- head waits behind the request just decoded, so the second stage is never
-- held behind the ready write and no head enters as it passes on.

const
  WAYS : 2;
  HISTORY : 2;
  QUEUE : 2;
  VERSIONS : 2;

  -- one head more than ways, so that an allocation can evict a head that
  -- copies still hold
  HEADS : 3;

  -- ages saturate at 1 here, at 15 in the table
  AGE_MAX : 1;
  AGE_REFRESH : 1;

  -- the smallest wait at which a waiting write can skip a head lookup
  UPDATE_WAIT : 1;

  -- the queue head also waits one cycle behind a request that has just
  -- entered the second stage, even with UPDATE_WAIT at 0
  HEAD_WAIT : 1;

type
  way_t : 0 .. WAYS - 1;
  head_t : scalarset(HEADS);
  hist_t : 0 .. HISTORY - 1;
  version_t : 0 .. VERSIONS - 1;
  age_t : 0 .. AGE_MAX;
  ages_t : array [way_t] of age_t;
  valids_t : array [way_t] of boolean;
  grant_t : enum { NONE, HEAD_LOOKUP, WRITE, AGE_WRITE };

  -- the size and destination fields are folded into a version that counts
  -- in-place updates since allocation, so that an update written over from
  -- an old copy shows as a version that does not step by one
  entry_t : record
    valid : boolean;
    tag : head_t;
    version : version_t;
  end;
  entries_t : array [way_t] of entry_t;

  copy_t : record
    looked_up : boolean;
    stale : boolean;
    hit : boolean;
    way : way_t;
    tag : head_t;
    entry : entry_t;
    valids : valids_t;
    ages : ages_t;
  end;

  landing_t : record
    valid : boolean;
    entry_write : boolean;
    way : way_t;
    entry : entry_t;
    ages : ages_t;
  end;

  history_t : record
    valid : boolean;
    closed : boolean;
    sent : boolean;
    copy : copy_t;
  end;

var
  -- macros
  table : entries_t;
  table_ages : ages_t;

  -- lookup stages S+1 and S+2 and the lookup result register
  rd1_valid : boolean;
  rd1_id : hist_t;
  rd1_tag : head_t;
  rd2_valid : boolean;
  rd2_id : hist_t;
  rd2_tag : head_t;
  rd2_raw : entries_t;
  rd2_ages : ages_t;
  result_valid : boolean;
  result_id : hist_t;
  result_refresh : boolean;
  result_copy : copy_t;

  -- history and the pair register
  history : array [hist_t] of history_t;
  head_index : hist_t;
  pair_valid : boolean;
  pair_copy : copy_t;

  -- write request queue
  queue : array [0 .. QUEUE - 1] of copy_t;
  queue_count : 0 .. QUEUE;
  head_wait : 0 .. HEAD_WAIT;

  -- second stage, whose write the queue takes ahead of its landing
  decoded_valid : boolean;
  decoded_fresh : boolean;
  decoded_usable : boolean;
  decoded_way : way_t;
  decoded_entry : entry_t;
  decoded_ages : ages_t;
  decoded_wait : 0 .. UPDATE_WAIT;

  -- ready write and age refresh register
  ready_valid : boolean;
  ready_way : way_t;
  ready_entry : entry_t;
  ready_ages : ages_t;
  ready_wait : 0 .. UPDATE_WAIT;
  refresh_valid : boolean;
  refresh_copy : copy_t;

function age_rule(ages : ages_t; w : way_t) : ages_t;
var
  result : ages_t;
begin
  for i : way_t do
    if i = w then
      result[i] := 0;
    elsif ages[i] < AGE_MAX then
      result[i] := ages[i] + 1;
    else
      result[i] := AGE_MAX;
    end;
  end;
  return result;
end;

-- the first invalid way, or else the oldest, the lowest on a tie
function victim_of(valids : valids_t; ages : ages_t) : way_t;
var
  victim : way_t;
begin
  for w : way_t do
    if !valids[w] then
      return w;
    end;
  end;
  victim := 0;
  for w : way_t do
    if ages[w] > ages[victim] then
      victim := w;
    end;
  end;
  return victim;
end;

function held_in(entries : entries_t; t : head_t) : boolean;
begin
  for w : way_t do
    if entries[w].valid & entries[w].tag = t then
      return true;
    end;
  end;
  return false;
end;

function held_by(t : head_t) : boolean;
begin
  return held_in(table, t);
end;

procedure clear_copy(var c : copy_t);
begin
  undefine c;
  c.looked_up := false;
end;

-- the copy rule of every holder
procedure patch(var c : copy_t; l : landing_t);
begin
  if l.valid & c.looked_up then
    c.ages := l.ages;
    if l.entry_write then
      c.valids[l.way] := l.entry.valid;
      if l.entry.valid & l.entry.tag = c.tag then
        c.hit := true;
        c.stale := false;
        c.way := l.way;
        c.entry := l.entry;
      elsif c.hit & c.way = l.way then
        c.stale := true;
      end;
    end;
  end;
end;

-- an arriving request takes the ready write as well as the landing, since
-- it was not in the queue while that write sat in the second stage
procedure push(c : copy_t; ready_write : landing_t; applied : landing_t; var room : 0 .. QUEUE);
var
  arriving : copy_t;
begin
  cover "update dropped for a full queue" room = 0;
  if room > 0 then
    arriving := c;
    cover "arriving request lacks the ready write" ready_write.valid & arriving.looked_up & arriving.ages != ready_write.ages;
    patch(arriving, ready_write);
    patch(arriving, applied);
    queue[queue_count] := arriving;
    queue_count := queue_count + 1;
    room := room - 1;
  end;
end;

function in_flight(i : hist_t) : boolean;
begin
  return (rd1_valid & rd1_id = i) | (rd2_valid & rd2_id = i) | (result_valid & result_id = i);
end;

-- a closed entry with a usable copy asks once for an allocation or a size
-- update, since every closed block is taken to differ from its stored size
function size_wanted(h : history_t) : boolean;
begin
  return h.valid & h.closed & !h.sent & h.copy.looked_up & !h.copy.stale;
end;

-- a kept copy is exact against a view of the table: hit and not stale means
-- the view holds that entry in that way, anything else means the head is in
-- no way
function exact_in(c : copy_t; entries : entries_t; ages : ages_t) : boolean;
begin
  if !c.looked_up then
    return true;
  end;
  if c.ages != ages then
    return false;
  end;
  for w : way_t do
    if c.valids[w] != entries[w].valid then
      return false;
    end;
  end;
  if c.hit & !c.stale then
    return entries[c.way] = c.entry;
  end;
  return !held_in(entries, c.tag);
end;

-- a copy in the update engine is exact against the table with the writes
-- ahead of it in place, which are the ready write and, unless the caller
-- leaves it out, the second stage's write
function ahead_exact(c : copy_t; with_decoded : boolean) : boolean;
var
  entries : entries_t;
  ages : ages_t;
begin
  entries := table;
  ages := table_ages;
  if ready_valid then
    entries[ready_way] := ready_entry;
    ages := ready_ages;
  end;
  if with_decoded then
    entries[decoded_way] := decoded_entry;
    ages := decoded_ages;
  end;
  return exact_in(c, entries, ages);
end;

startstate "table initialized"
begin
  for w : way_t do
    undefine table[w];
    table[w].valid := false;
    table_ages[w] := 0;
  end;

  rd1_valid := false;
  undefine rd1_id;
  undefine rd1_tag;
  rd2_valid := false;
  undefine rd2_id;
  undefine rd2_tag;
  undefine rd2_raw;
  undefine rd2_ages;
  result_valid := false;
  undefine result_id;
  undefine result_refresh;
  undefine result_copy;

  for i : hist_t do
    undefine history[i];
    history[i].valid := false;
  end;
  head_index := 0;
  pair_valid := false;
  undefine pair_copy;

  undefine queue;
  queue_count := 0;
  undefine head_wait;

  decoded_valid := false;
  decoded_fresh := false;
  undefine decoded_usable;
  undefine decoded_way;
  undefine decoded_entry;
  undefine decoded_ages;
  undefine decoded_wait;

  ready_valid := false;
  undefine ready_way;
  undefine ready_entry;
  undefine ready_ages;
  undefine ready_wait;
  refresh_valid := false;
  undefine refresh_copy;
end;

-- one clk cycle, in which a head may arrive and close the open block, and a
-- fill search may pick a looked-up history entry as a source
procedure cycle(fetched : boolean; tracked : boolean; head : head_t; source : 0 .. HISTORY);
var
  urgent : boolean;
  age_request : boolean;
  grant : grant_t;
  l : landing_t;
  old : entry_t;
  table_valids : valids_t;
  read_out : entries_t;
  read_ages : ages_t;
  commit : boolean;
  fire : boolean;
  ready_write : landing_t;
  committed : landing_t;
  applied : landing_t;
  waiting : 0 .. QUEUE;
  room : 0 .. QUEUE;
  c : copy_t;
  found : boolean;
  w_hit : way_t;
  next_usable : boolean;
  next_way : way_t;
  next_entry : entry_t;
  next_ages : ages_t;
  load : boolean;
  kept : copy_t;
  keep : boolean;
  size_from : 0 .. HISTORY;
  youngest : hist_t;
begin
  -- slot priority
  urgent := ready_valid & ready_wait >= UPDATE_WAIT;

  -- the age-only write is held back while the second stage holds a request
  -- and while the queue head is of its set, which in the one set here means
  -- while the queue holds any request
  age_request := refresh_valid & !decoded_valid & queue_count = 0;

  if urgent then
    grant := WRITE;
  elsif fetched then
    grant := HEAD_LOOKUP;
  elsif ready_valid then
    grant := WRITE;
  elsif age_request then
    grant := AGE_WRITE;
  else
    grant := NONE;
  end;
  cover "head lookup skipped for a waiting write" urgent & fetched;
  cover "age-only write held back for the update engine" refresh_valid & !age_request & !fetched & !ready_valid;

  -- landing
  undefine l;
  l.valid := false;
  if grant = WRITE then
    l.valid := true;
    l.entry_write := true;
    l.way := ready_way;
    l.entry := ready_entry;
    l.ages := ready_ages;
  elsif grant = AGE_WRITE then
    l.valid := true;
    l.entry_write := false;
    l.way := refresh_copy.way;
    l.ages := age_rule(refresh_copy.ages, refresh_copy.way);
  end;

  -- the write against the table it lands on
  if l.valid then
    assert l.ages = age_rule(table_ages, l.way) "age word computed from an old age word";
  end;
  if grant = WRITE then
    old := table[l.way];
    if old.valid & old.tag = l.entry.tag then
      assert l.entry.version = (old.version + 1) % VERSIONS "update lost, entry written from an old copy";
    else
      assert l.entry.version = 0 "in-place update landed on another head's entry";
      assert !held_by(l.entry.tag) "head allocated in a second way";
      for w : way_t do
        table_valids[w] := table[w].valid;
      end;
      assert l.way = victim_of(table_valids, table_ages) "allocation victim chosen from an old table";
    end;
  end;

  -- macros, whose output in S+1 is the table before this landing
  read_out := table;
  read_ages := table_ages;
  if l.valid then
    if l.entry_write then
      table[l.way] := l.entry;
    end;
    table_ages := l.ages;
  end;

  -- update engine handshakes, all from the state at the start of the cycle
  commit := decoded_valid & (!ready_valid | grant = WRITE);

  -- a queue head waits one cycle behind the request that entered the second
  -- stage in the cycle before, until the queue has taken that request's
  -- write. Every head is of that request's set in the one set here.
  fire := queue_count > 0 & (!decoded_valid | commit) & !decoded_fresh;
  cover "queue head waits behind a request of its set" queue_count > 0 & (!decoded_valid | commit) & decoded_fresh;

  -- writes ahead of their landing
  undefine ready_write;
  ready_write.valid := ready_valid;
  if ready_valid then
    ready_write.entry_write := true;
    ready_write.way := ready_way;
    ready_write.entry := ready_entry;
    ready_write.ages := ready_ages;
  end;
  undefine committed;
  committed.valid := decoded_valid & decoded_usable;
  if committed.valid then
    committed.entry_write := true;
    committed.way := decoded_way;
    committed.entry := decoded_entry;
    committed.ages := decoded_ages;
  end;

  -- queue entries take the second stage's write in every cycle that it is
  -- held, and the landing only while the second stage is empty
  if decoded_valid then
    applied := committed;
  else
    applied := l;
  end;

  -- first stage, on the queue head as it stands, without a patch
  waiting := queue_count;
  room := QUEUE - queue_count;
  undefine next_way;
  undefine next_entry;
  undefine next_ages;
  next_usable := false;
  if fire then
    c := queue[0];
    cover "computed in the cycle that an entry write lands" l.valid & l.entry_write & c.looked_up;
    cover "computed from a copy that took a write before it landed" ready_valid & grant != WRITE & c.looked_up;
    assert ahead_exact(c, decoded_valid & decoded_usable) "first stage computed from an old copy";
    next_usable := c.looked_up & !c.stale;
    if !next_usable then
      cover "update dropped for a stale copy" true;
    else
      if c.hit then
        next_entry := c.entry;
        next_entry.version := (c.entry.version + 1) % VERSIONS;
        next_way := c.way;
      else
        undefine next_entry;
        next_entry.valid := true;
        next_entry.tag := c.tag;
        next_entry.version := 0;
        next_way := victim_of(c.valids, c.ages);
      end;
      next_ages := age_rule(c.ages, next_way);
    end;
    for i : 0 .. QUEUE - 2 do
      queue[i] := queue[i + 1];
    end;
    undefine queue[QUEUE - 1];
    queue_count := queue_count - 1;
  end;

  -- queue copies
  for i : 0 .. QUEUE - 1 do
    if i < queue_count then
      patch(queue[i], applied);
    end;
  end;

  -- ready write, loaded when the second stage passes its request on
  if commit & decoded_usable then
    ready_valid := true;
    ready_way := decoded_way;
    ready_entry := decoded_entry;
    ready_ages := decoded_ages;
    ready_wait := 0;
  elsif commit | grant = WRITE then
    ready_valid := false;
    undefine ready_way;
    undefine ready_entry;
    undefine ready_ages;
    undefine ready_wait;
  elsif ready_valid then
    assert ready_wait < UPDATE_WAIT "ready write waited past the bound";
    ready_wait := ready_wait + 1;
  end;

  -- second stage
  if fire then
    decoded_valid := true;
    decoded_fresh := true;
    decoded_usable := next_usable;
    if next_usable then
      decoded_way := next_way;
      decoded_entry := next_entry;
      decoded_ages := next_ages;
    else
      undefine decoded_way;
      undefine decoded_entry;
      undefine decoded_ages;
    end;
    decoded_wait := 0;
  elsif commit then
    decoded_valid := false;
    decoded_fresh := false;
    undefine decoded_usable;
    undefine decoded_way;
    undefine decoded_entry;
    undefine decoded_ages;
    undefine decoded_wait;
  elsif decoded_valid then
    assert decoded_wait < UPDATE_WAIT "second stage waited past the bound";
    decoded_fresh := false;
    decoded_wait := decoded_wait + 1;
  end;

  -- the other kept copies take the landing
  for i : hist_t do
    if history[i].valid then
      patch(history[i].copy, l);
    end;
  end;
  if pair_valid then
    patch(pair_copy, l);
  end;

  -- lookup result into history
  if result_valid then
    c := result_copy;
    patch(c, l);
    assert history[result_id].valid & history[result_id].copy.tag = c.tag "lookup result for another head";
    history[result_id].copy := c;
  end;

  -- the refresh register loads only while empty at the start of the cycle,
  -- and drops its request once the copy is no usable hit or its way has
  -- been made the youngest
  load := result_valid & result_refresh & !refresh_valid;
  if load then
    kept := c;
  else
    kept := refresh_copy;
    patch(kept, l);
  end;
  keep := false;
  if (load | (refresh_valid & grant != AGE_WRITE)) & kept.looked_up & !kept.stale & kept.hit then
    keep := kept.ages[kept.way] != 0;
  end;
  cover "age-only write dropped before it landed" refresh_valid & grant != AGE_WRITE & !keep;
  refresh_valid := keep;
  if keep then
    refresh_copy := kept;
  else
    clear_copy(refresh_copy);
  end;

  -- stage S+2 into the lookup result register, patched by this landing
  result_valid := rd2_valid;
  if rd2_valid then
    if l.valid then
      if l.entry_write then
        rd2_raw[l.way] := l.entry;
      end;
      rd2_ages := l.ages;
    end;
    result_id := rd2_id;
    clear_copy(result_copy);
    result_copy.looked_up := true;
    result_copy.stale := false;
    result_copy.tag := rd2_tag;
    result_copy.ages := rd2_ages;
    found := false;
    for w : way_t do
      result_copy.valids[w] := rd2_raw[w].valid;
      if !found & rd2_raw[w].valid & rd2_raw[w].tag = rd2_tag then
        found := true;
        w_hit := w;
      end;
    end;
    result_copy.hit := found;
    result_refresh := false;
    if found then
      result_copy.way := w_hit;
      result_copy.entry := rd2_raw[w_hit];
      result_refresh := rd2_ages[w_hit] >= AGE_REFRESH;
    end;
  else
    undefine result_id;
    undefine result_refresh;
    undefine result_copy;
  end;

  -- stage S+1 into the read register, which takes the landing entry of its
  -- own way in place of the macro output
  rd2_valid := rd1_valid;
  if rd1_valid then
    rd2_id := rd1_id;
    rd2_tag := rd1_tag;
    rd2_raw := read_out;
    rd2_ages := read_ages;
    if l.valid then
      if l.entry_write then
        rd2_raw[l.way] := l.entry;
      end;
      rd2_ages := l.ages;
    end;
  else
    undefine rd2_id;
    undefine rd2_tag;
    undefine rd2_raw;
    undefine rd2_ages;
  end;

  -- slot S
  rd1_valid := grant = HEAD_LOOKUP & tracked;
  if rd1_valid then
    rd1_id := head_index;
    rd1_tag := head;
  else
    undefine rd1_id;
    undefine rd1_tag;
  end;

  -- requests into the queue, pair first, then the oldest size request. The
  -- room is counted before the head leaves, so a full queue drops a request
  -- even in a cycle in which its head enters the first stage.
  if pair_valid then
    push(pair_copy, ready_write, applied, room);
  end;
  size_from := HISTORY;
  for k : hist_t do
    if size_from = HISTORY & size_wanted(history[(head_index + k) % HISTORY]) then
      size_from := (head_index + k) % HISTORY;
    end;
  end;
  if size_from < HISTORY then
    push(history[size_from].copy, ready_write, applied, room);
    history[size_from].sent := true;
  end;

  -- time the queue head has waited
  if queue_count = 0 then
    undefine head_wait;
  elsif waiting > 0 & !fire then
    assert head_wait < HEAD_WAIT "queue head waited past the bound";
    head_wait := head_wait + 1;
  else
    head_wait := 0;
  end;

  -- fill search
  if source < HISTORY then
    pair_valid := true;
    pair_copy := history[source].copy;
  else
    pair_valid := false;
    undefine pair_copy;
  end;

  -- a new head closes the open block and takes the next ring entry
  if fetched then
    youngest := (head_index + HISTORY - 1) % HISTORY;
    if history[youngest].valid then
      history[youngest].closed := true;
    end;
  end;

  -- a head whose lookup was skipped is never a source and never asks for a
  -- size update, so it is kept here as an empty entry
  if fetched & tracked then
    undefine history[head_index];
    history[head_index].valid := grant = HEAD_LOOKUP;
    if grant = HEAD_LOOKUP then
      history[head_index].closed := false;
      history[head_index].sent := false;
      clear_copy(history[head_index].copy);
      history[head_index].copy.tag := head;
    end;
    head_index := (head_index + 1) % HISTORY;
  end;
end;

-- the specification's 16-entry ring cannot wrap within the three cycles of a
-- lookup, so the two-entry ring here is not allowed to either
ruleset head : head_t; source : 0 .. HISTORY do
  rule "cycle with a head"
    !in_flight(head_index)
    & (source < HISTORY -> (history[source].valid & history[source].copy.looked_up))
  ==>
  begin
    cycle(true, true, head, source);
  end;
end;

-- a head that arrives while both ring entries wait for lookups goes to an
-- entry outside the model, whose lookup only takes the slot
ruleset source : 0 .. HISTORY do
  rule "cycle with a head outside the modelled entries"
    in_flight(head_index)
    & (source < HISTORY -> (history[source].valid & history[source].copy.looked_up))
  ==>
  var
    other : head_t;
  begin
    undefine other;
    cycle(true, false, other, source);
  end;
end;

ruleset source : 0 .. HISTORY do
  rule "cycle without a head"
    source < HISTORY -> (history[source].valid & history[source].copy.looked_up)
  ==>
  var
    none : head_t;
  begin
    undefine none;
    cycle(false, false, none, source);
  end;
end;

function copy_exact(c : copy_t) : boolean;
begin
  return exact_in(c, table, table_ages);
end;

-- the queue sees the table with the ready write and the second stage's
-- write in place, except a write that entered the second stage in the last
-- cycle, which the queue takes in the next
function queue_copy_exact(c : copy_t) : boolean;
begin
  return ahead_exact(c, decoded_valid & !decoded_fresh & decoded_usable);
end;

invariant "a head is held in at most one way"
  !(table[0].valid & table[1].valid & table[0].tag = table[1].tag);

invariant "history copies are exact"
  forall i : hist_t do history[i].valid -> copy_exact(history[i].copy) end;

invariant "pair register copy is exact"
  pair_valid -> copy_exact(pair_copy);

invariant "queue copies are exact"
  forall i : 0 .. QUEUE - 1 do i < queue_count -> queue_copy_exact(queue[i]) end;

invariant "lookup result is exact"
  result_valid -> copy_exact(result_copy);

invariant "age refresh copy is exact"
  refresh_valid -> copy_exact(refresh_copy);

invariant "read register holds the table"
  rd2_valid -> (rd2_raw = table & rd2_ages = table_ages);
