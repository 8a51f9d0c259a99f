-- left out, to stay within five minutes: reset, table initialization and
-- BIST, destination lookups and the expander, the miss tracker's choice of
-- source, and the real sizes, confidences and compression modes, which are
-- folded into the version of an entry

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
  WAIT_BOUND : UPDATE_WAIT + 1;

type
  way_t : 0 .. WAYS - 1;
  head_t : scalarset(HEADS);
  hist_t : 0 .. HISTORY - 1;
  version_t : 0 .. VERSIONS - 1;
  age_t : 0 .. AGE_MAX;
  ages_t : array [way_t] of age_t;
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
    valids : array [way_t] of boolean;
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

  -- update engine
  queue : array [0 .. QUEUE - 1] of copy_t;
  queue_count : 0 .. QUEUE;
  ready_valid : boolean;
  ready_way : way_t;
  ready_entry : entry_t;
  ready_ages : ages_t;
  ready_wait : 0 .. WAIT_BOUND;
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

function held_by(t : head_t) : boolean;
begin
  for w : way_t do
    if table[w].valid & table[w].tag = t then
      return true;
    end;
  end;
  return false;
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

procedure push(c : copy_t);
begin
  cover "update dropped for a full queue" queue_count = QUEUE;
  if queue_count < QUEUE then
    queue[queue_count] := c;
    queue_count := queue_count + 1;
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
  grant : grant_t;
  l : landing_t;
  old : entry_t;
  read_out : entries_t;
  read_ages : ages_t;
  c : copy_t;
  found : boolean;
  w_hit : way_t;
  victim : way_t;
  size_from : 0 .. HISTORY;
  youngest : hist_t;
  computed : boolean;
  next_way : way_t;
  next_entry : entry_t;
  next_ages : ages_t;
begin
  -- slot priority
  urgent := ready_valid & ready_wait >= UPDATE_WAIT;
  if urgent then
    grant := WRITE;
  elsif fetched then
    grant := HEAD_LOOKUP;
  elsif ready_valid then
    grant := WRITE;
  elsif refresh_valid then
    grant := AGE_WRITE;
  else
    grant := NONE;
  end;
  cover "head lookup skipped for a waiting write" urgent & fetched;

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

  -- compute stage, on the queue head as patched by this landing
  computed := false;
  if queue_count > 0 & (!ready_valid | grant = WRITE) then
    c := queue[0];
    patch(c, l);
    cover "computed from a copy patched in the same cycle" l.valid & l.entry_write & c.looked_up;
    if !c.looked_up | c.stale then
      cover "update dropped for a stale copy" true;
    else
      if c.hit then
        next_entry := c.entry;
        next_entry.version := (c.entry.version + 1) % VERSIONS;
        next_way := c.way;
      else
        found := false;
        for w : way_t do
          if !found & !c.valids[w] then
            found := true;
            victim := w;
          end;
        end;
        if !found then
          victim := 0;
          for w : way_t do
            if c.ages[w] > c.ages[victim] then
              victim := w;
            end;
          end;
        end;
        undefine next_entry;
        next_entry.valid := true;
        next_entry.tag := c.tag;
        next_entry.version := 0;
        next_way := victim;
      end;
      next_ages := age_rule(c.ages, next_way);
      computed := true;
    end;
    for i : 0 .. QUEUE - 2 do
      queue[i] := queue[i + 1];
    end;
    undefine queue[QUEUE - 1];
    queue_count := queue_count - 1;
  end;

  -- ready write
  if grant = WRITE then
    ready_valid := false;
  end;
  if computed then
    ready_valid := true;
    ready_way := next_way;
    ready_entry := next_entry;
    ready_ages := next_ages;
    ready_wait := 0;
  elsif ready_valid then
    assert ready_wait < WAIT_BOUND "ready write waited past the bound";
    ready_wait := ready_wait + 1;
  else
    undefine ready_way;
    undefine ready_entry;
    undefine ready_ages;
    undefine ready_wait;
  end;

  -- every kept copy takes the landing
  for i : hist_t do
    if history[i].valid then
      patch(history[i].copy, l);
    end;
  end;
  if pair_valid then
    patch(pair_copy, l);
  end;
  for i : 0 .. QUEUE - 1 do
    if i < queue_count then
      patch(queue[i], l);
    end;
  end;
  if grant = AGE_WRITE then
    refresh_valid := false;
    clear_copy(refresh_copy);
  end;
  if refresh_valid then
    patch(refresh_copy, l);
  end;

  -- lookup result into history and the age refresh register
  if result_valid then
    c := result_copy;
    patch(c, l);
    assert history[result_id].valid & history[result_id].copy.tag = c.tag "lookup result for another head";
    history[result_id].copy := c;
    if result_refresh & !refresh_valid then
      refresh_valid := true;
      refresh_copy := c;
    end;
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

  -- requests into the queue, pair first, then the oldest size request
  if pair_valid then
    push(pair_copy);
  end;
  size_from := HISTORY;
  for k : hist_t do
    if size_from = HISTORY & size_wanted(history[(head_index + k) % HISTORY]) then
      size_from := (head_index + k) % HISTORY;
    end;
  end;
  if size_from < HISTORY then
    push(history[size_from].copy);
    history[size_from].sent := true;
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

-- a kept copy is exact: hit and not stale means the table holds that entry
-- in that way, anything else means the head is in no way
function copy_exact(c : copy_t) : boolean;
begin
  if !c.looked_up then
    return true;
  end;
  if c.ages != table_ages then
    return false;
  end;
  for w : way_t do
    if c.valids[w] != table[w].valid then
      return false;
    end;
  end;
  if c.hit & !c.stale then
    return table[c.way] = c.entry;
  end;
  return !held_by(c.tag);
end;

invariant "a head is held in at most one way"
  !(table[0].valid & table[1].valid & table[0].tag = table[1].tag);

invariant "history copies are exact"
  forall i : hist_t do history[i].valid -> copy_exact(history[i].copy) end;

invariant "pair register copy is exact"
  pair_valid -> copy_exact(pair_copy);

invariant "queue copies are exact"
  forall i : 0 .. QUEUE - 1 do i < queue_count -> copy_exact(queue[i]) end;

invariant "lookup result is exact"
  result_valid -> copy_exact(result_copy);

invariant "age refresh copy is exact"
  refresh_valid -> copy_exact(refresh_copy);

invariant "read register holds the table"
  rd2_valid -> (rd2_raw = table & rd2_ages = table_ages);
