-- One engine, cycle by cycle: header queue, partial FIFO, read and write slots, stages 1 and 2, write-back buffer,
-- open slots

const
  CONTEXTS: 2;
  ENTRIES: 2;      -- write-back buffer
  SLOTS: ENTRIES + 1;  -- open slots
  FRAGMENTS: 3;    -- headers the sender may send
  OPENS: 2;        -- opens the host may post
  LEN: 2;          -- expected length in units of every open
  STALL_LIMIT: 3;  -- cycles without progress that count as a deadlock
  OPEN_LIMIT: 2;   -- read slots in which an open of a context without an entry may stand

type
  Context: scalarset(CONTEXTS);
  Entry: 0..ENTRIES-1;
  OpenIndex: 0..SLOTS-1;
  FragmentId: 0..FRAGMENTS-1;
  Count: 0..FRAGMENTS;
  Unit: 0..LEN-1;
  Bound: 0..LEN+1;
  Generation: 0..1;

  State: enum { CLOSED, OPEN, COVERED, DONE, FAILED };
  Fate: enum { WAITING, MERGED, REFUSED, EXCEPTION };

  Metadata: record
    state: State;
    generation: Generation;
    covered: array [Unit] of boolean;
    pending: Count;
    sum: array [FragmentId] of boolean;   -- which partials are folded in
  end;

  Fragment: record
    context: Context;
    generation: Generation;
    start: Bound;
    stop: Bound;
    fate: Fate;
    behind_open: boolean;   -- queued after an open of its context reached a slot
  end;

  Slot: record
    busy: boolean;
    id: FragmentId;
    covered: array [Unit] of boolean;   -- list that stage 1 compared against
  end;

  WriteBack: record
    busy: boolean;
    filled: boolean;
    context: Context;
    value: Metadata;
  end;

  Open: record
    busy: boolean;
    context: Context;
    generation: Generation;
  end;

var
  -- architectural state and its reference, updated atomically in program order
  macro: array [Context] of Metadata;
  reference: array [Context] of Metadata;
  completed: array [Context] of boolean;

  -- arrivals; headers and partials come through one-place input registers
  fragment: array [FragmentId] of Fragment;
  headers_sent: Count;
  headers_queued: Count;
  partials_sent: Count;
  partials_queued: Count;

  -- queue pointers
  issued: Count;
  partials_done: Count;
  results: Count;

  -- pipeline
  write_slot: boolean;
  read_stage: Slot;
  stage1: Slot;
  stage2: Slot;
  buffer: array [Entry] of WriteBack;

  -- opens; the request is the register port's open, offered only in a cycle with a free slot
  request: Open;
  opens: array [OpenIndex] of Open;
  open_age: array [OpenIndex] of 0..OPEN_LIMIT;   -- read slots free to go
  open_pick: 0..SLOTS;                            -- picked in the read slot, written in the write slot
  open_generation: array [Context] of Generation; -- of the last open posted
  opens_left: 0..OPENS;

  stall: 0..STALL_LIMIT;

-- metadata helpers

function Fresh(g: Generation): Metadata;
var m: Metadata;
begin
  m.state := OPEN;
  m.generation := g;
  for u: Unit do
    m.covered[u] := false;
  endfor;
  m.pending := 0;
  for i: FragmentId do
    m.sum[i] := false;
  endfor;
  return m;
end;

function Same(a: Metadata; b: Metadata): boolean;
begin
  if a.state != b.state | a.generation != b.generation | a.pending != b.pending then
    return false;
  endif;
  for u: Unit do
    if a.covered[u] != b.covered[u] then
      return false;
    endif;
  endfor;
  for i: FragmentId do
    if a.sum[i] != b.sum[i] then
      return false;
    endif;
  endfor;
  return true;
end;

-- merge of one fragment; the fate is decided from the metadata that the fragment saw
function Decide(m: Metadata; f: Fragment): Fate;
var overlap: boolean;
begin
  switch m.state
  case CLOSED, COVERED, DONE, FAILED:
    return REFUSED;
  case OPEN:
    if f.generation != m.generation then
      return REFUSED;
    endif;
    if f.start = f.stop | f.stop > LEN then
      return EXCEPTION;
    endif;
    overlap := false;
    for u: Unit do
      if u >= f.start & u < f.stop & m.covered[u] then
        overlap := true;
      endif;
    endfor;
    if overlap then
      return EXCEPTION;
    endif;
    return MERGED;
  else
    error "header in an unexpected state";
  endswitch;
  return REFUSED;
end;

procedure Merge(var m: Metadata; f: Fragment; fate: Fate);
var whole: boolean;
begin
  switch fate
  case REFUSED:
  case EXCEPTION:
    m.state := FAILED;
  case MERGED:
    whole := true;
    for u: Unit do
      if u >= f.start & u < f.stop then
        m.covered[u] := true;
      endif;
      whole := whole & m.covered[u];
    endfor;
    m.pending := m.pending + 1;
    if whole then
      m.state := COVERED;
    endif;
  else
    error "merge without a fate";
  endswitch;
end;

procedure Fold(var m: Metadata; id: FragmentId);
begin
  switch m.state
  case OPEN, COVERED, FAILED:
    assert m.pending > 0 "fold with nothing pending";
    assert !m.sum[id] "partial folded twice";
    m.pending := m.pending - 1;
    m.sum[id] := true;
  else
    error "partial in an unexpected state";
  endswitch;
end;

-- completion decision after an update
function Finished(m: Metadata): boolean;
begin
  return m.state = COVERED & m.pending = 0;
end;

procedure Finish(var m: Metadata);
begin
  if Finished(m) then
    m.state := DONE;
  endif;
end;

procedure Complete(c: Context);
begin
  assert !completed[c] "second completion for one open";
  completed[c] := true;
end;

-- pipeline helpers

function InFlight(c: Context): boolean;
begin
  return (read_stage.busy & fragment[read_stage.id].context = c)
       | (stage1.busy & fragment[stage1.id].context = c)
       | (stage2.busy & fragment[stage2.id].context = c);
end;

function Holder(c: Context): 0..ENTRIES;
begin
  for e: Entry do
    if buffer[e].busy & buffer[e].context = c then
      return e;
    endif;
  endfor;
  return ENTRIES;
end;

function FreeEntry(): 0..ENTRIES;
begin
  for e: Entry do
    if !buffer[e].busy then
      return e;
    endif;
  endfor;
  return ENTRIES;
end;

-- An entry is written back and freed once nothing is pending and no fragment of its context is between its
-- read and the end of stage 2. Headers still in the queue do not hold it.
function Releasable(e: Entry): boolean;
begin
  return buffer[e].busy & buffer[e].filled & buffer[e].value.pending = 0 & !InFlight(buffer[e].context);
end;

-- open slots

function Held(c: Context): boolean;
begin
  return exists s: OpenIndex do opens[s].busy & opens[s].context = c endexists;
end;

-- Every fragment between its read and the end of stage 2 holds an entry, so an open needs no other test.
function Ready(s: OpenIndex): boolean;
begin
  return opens[s].busy & Holder(opens[s].context) = ENTRIES;
end;

function FirstReady(): 0..SLOTS;
begin
  for s: OpenIndex do
    if Ready(s) then
      return s;
    endif;
  endfor;
  return SLOTS;
end;

function FirstFree(): 0..SLOTS;
begin
  for s: OpenIndex do
    if !opens[s].busy then
      return s;
    endif;
  endfor;
  return SLOTS;
end;

function Match(c: Context): 0..SLOTS;
begin
  for s: OpenIndex do
    if opens[s].busy & opens[s].context = c then
      return s;
    endif;
  endfor;
  return SLOTS;
end;

-- what the architecture holds for a context: the filled write-back entry, else the macro
function Current(c: Context): Metadata;
var e: 0..ENTRIES;
begin
  e := Holder(c);
  if e < ENTRIES then
    if buffer[e].filled then
      return buffer[e].value;
    endif;
  endif;
  return macro[c];
end;

function CurrentGeneration(c: Context): Generation;
var m: Metadata;
begin
  m := Current(c);
  return m.generation;
end;

function Consistent(c: Context): boolean;
var m: Metadata;
begin
  m := Current(c);
  return Same(m, reference[c]);
end;

procedure ClearSlot(var s: Slot);
begin
  s.busy := false;
  undefine s.id;
  undefine s.covered;
end;

procedure ClearEntry(var w: WriteBack);
begin
  w.busy := false;
  undefine w.filled;
  undefine w.context;
  undefine w.value;
end;

procedure ClearOpen(var o: Open);
begin
  o.busy := false;
  undefine o.context;
  undefine o.generation;
end;

procedure Forget();
begin
  for i: FragmentId do
    if i < results & i < partials_done then
      undefine fragment[i];
    endif;
  endfor;
end;

-- sender and host

-- A fragment past the end is an exception whatever its start, so such headers all start at 0.
ruleset c: Context; g: Generation; s: Bound; e: Bound do
  rule "header arrives"
    headers_sent < FRAGMENTS & headers_sent = headers_queued & s < LEN & s < e & (e <= LEN | s = 0)
  ==>
  begin
    fragment[headers_sent].context := c;
    fragment[headers_sent].generation := g;
    fragment[headers_sent].start := s;
    fragment[headers_sent].stop := e;
    fragment[headers_sent].fate := WAITING;
    fragment[headers_sent].behind_open := false;
    headers_sent := headers_sent + 1;
  end;
end;

rule "partial arrives"
  partials_sent < headers_queued & partials_sent = partials_queued
==>
begin
  partials_sent := partials_sent + 1;
end;

-- one core cycle; the choice only matters when several entries can be written back

function WriteChoice(choice: Entry): boolean;
begin
  if !write_slot | open_pick < SLOTS | !(exists e: Entry do Releasable(e) endexists) then
    return choice = 0;
  endif;
  return Releasable(choice);
end;

procedure Cycle(choice: Entry);
var
  progress: boolean;
  ready: boolean;
  next1: Slot;
  next2: Slot;
  id: FragmentId;
  c: Context;
  e: 0..ENTRIES;
  m: Metadata;
  fate: Fate;
  head_due: boolean;
  folded_now: boolean;
  issue: boolean;
  issue_context: Context;
  issue_entry: 0..ENTRIES;
  open_now: boolean;
  release_now: boolean;
  ready_slot: 0..SLOTS;
  free_to_go: array [OpenIndex] of boolean;
  load: 0..SLOTS;
begin
  progress := false;
  folded_now := false;

  -- every decision of the cycle is taken from the registers at its start

  -- stage 1 compares against the filled write-back entry of its context, else against the macro read data,
  -- which it also copies into the entry reserved at issue
  next1 := read_stage;
  next2 := stage1;
  if stage1.busy then
    c := fragment[stage1.id].context;
    m := Current(c);
    next2.covered := m.covered;
    e := Holder(c);
    assert e < ENTRIES "stage 1 without a write-back entry";
    if !buffer[e].filled then
      buffer[e].value := macro[c];
    endif;
  endif;

  -- open slots
  ready_slot := FirstReady();
  for s: OpenIndex do
    free_to_go[s] := Ready(s);
  endfor;
  load := SLOTS;
  if request.busy then
    load := Match(request.context);
    if load = SLOTS then
      load := FirstFree();
    endif;
  endif;

  -- read slot issues the queue head when its context has an entry or one is free, unless an open can go or
  -- the head's context has an open in a slot
  issue := false;
  if !write_slot & issued < headers_queued then
    issue_context := fragment[issued].context;
    issue_entry := Holder(issue_context);
    if issue_entry = ENTRIES then
      issue_entry := FreeEntry();
    endif;
    issue := issue_entry < ENTRIES & ready_slot = SLOTS & !Held(issue_context);
  endif;

  -- write slot takes the open picked in the read slot ahead of a write-back
  open_now := write_slot & open_pick < SLOTS;
  release_now := write_slot & !open_now & Releasable(choice);

  -- partial FIFO head
  head_due := false;
  if partials_done < partials_queued then
    head_due := fragment[partials_done].fate != WAITING;
  endif;

  -- stage 2 is the only writer of the write-back buffer
  if stage2.busy then
    id := stage2.id;
    c := fragment[id].context;
    assert id = results "result out of header order";
    e := Holder(c);
    assert e < ENTRIES "stage 2 without a write-back entry";
    -- stage 2 updates the entry in place and takes only the interval comparison from stage 1
    for u: Unit do
      assert stage2.covered[u] = buffer[e].value.covered[u] "interval list changed after stage 1";
    endfor;
    assert Same(buffer[e].value, reference[c]) "stage 2 works on a stale entry";
    fate := Decide(buffer[e].value, fragment[id]);
    fragment[id].fate := fate;
    if fate = REFUSED & !buffer[e].filled then
      -- a refused fragment holds no entry, unless a later fragment of its context already counts on it
      if !(read_stage.busy & fragment[read_stage.id].context = c)
         & !(stage1.busy & fragment[stage1.id].context = c)
         & !(issue & issue_context = c) then
        ClearEntry(buffer[e]);
      endif;
    else
      buffer[e].filled := true;
      Merge(buffer[e].value, fragment[id], fate);
      Merge(reference[c], fragment[id], fate);
      if fate = EXCEPTION then
        Complete(c);
      endif;
      -- the fragment's own partial, or an earlier one of its context, folds in the same update
      if partials_done < partials_queued then
        if fragment[partials_done].context = c & fragment[partials_done].fate = MERGED then
          Fold(buffer[e].value, partials_done);
          Fold(reference[c], partials_done);
          folded_now := true;
        endif;
      endif;
      if Finished(buffer[e].value) then
        Complete(c);
      endif;
      Finish(buffer[e].value);
      Finish(reference[c]);
    endif;
    -- its partial needs only the context and the fate
    undefine fragment[id].generation;
    undefine fragment[id].start;
    undefine fragment[id].stop;
    results := results + 1;
    progress := true;
  endif;

  -- a partial not taken by stage 2 is discarded, or folded alone in a cycle without a stage 2 update
  if folded_now then
    partials_done := partials_done + 1;
  elsif head_due then
    id := partials_done;
    c := fragment[id].context;
    switch fragment[id].fate
    case REFUSED, EXCEPTION:
      partials_done := partials_done + 1;
      progress := true;
    case MERGED:
      if !stage2.busy then
        e := Holder(c);
        assert e < ENTRIES "partial of a merged fragment without its entry";
        Fold(buffer[e].value, id);
        Fold(reference[c], id);
        if Finished(buffer[e].value) then
          Complete(c);
        endif;
        Finish(buffer[e].value);
        Finish(reference[c]);
        partials_done := partials_done + 1;
        progress := true;
      endif;
    else
      error "partial of an undecided fragment";
    endswitch;
  endif;

  -- slot actions
  ClearSlot(read_stage);
  if issue then
    assert !fragment[issued].behind_open "header read before the open it arrived behind";
    if !buffer[issue_entry].busy then
      buffer[issue_entry].busy := true;
      buffer[issue_entry].filled := false;
      buffer[issue_entry].context := issue_context;
    endif;
    read_stage.busy := true;
    read_stage.id := issued;
    undefine read_stage.covered;
    issued := issued + 1;
    progress := true;
  elsif open_now then
    c := opens[open_pick].context;
    assert Holder(c) = ENTRIES "open written while its context holds an entry";
    macro[c] := Fresh(opens[open_pick].generation);
    reference[c] := Fresh(opens[open_pick].generation);
    completed[c] := false;
    for i: FragmentId do
      if i >= issued & i < headers_queued then
        if fragment[i].context = c then
          fragment[i].behind_open := false;
        endif;
      endif;
    endfor;
    progress := true;
  elsif release_now then
    macro[buffer[choice].context] := buffer[choice].value;
    ClearEntry(buffer[choice]);
    progress := true;
  endif;

  -- open ages
  for s: OpenIndex do
    if free_to_go[s] then
      if !write_slot then
        assert open_age[s] < OPEN_LIMIT "open of a context without an entry waits too long";
        open_age[s] := open_age[s] + 1;
      endif;
    elsif opens[s].busy then
      open_age[s] := 0;
    endif;
  endfor;

  -- a written open frees its slot, unless a later open of its context takes the slot in the same cycle
  if open_now then
    ClearOpen(opens[open_pick]);
    undefine open_age[open_pick];
  endif;
  open_pick := SLOTS;
  if !write_slot then
    open_pick := ready_slot;
  endif;

  -- the request goes into the slot of its context if it has one, else into the first free slot
  if request.busy then
    if !opens[load].busy then
      open_age[load] := 0;
    endif;
    opens[load].busy := true;
    opens[load].context := request.context;
    opens[load].generation := request.generation;
    ClearOpen(request);
    progress := true;
  endif;

  stage1 := next1;
  stage2 := next2;
  write_slot := !write_slot;

  -- input registers
  if headers_queued < headers_sent then
    fragment[headers_queued].behind_open := Held(fragment[headers_queued].context);
    headers_queued := headers_queued + 1;
    progress := true;
  endif;
  if partials_queued < partials_sent then
    partials_queued := partials_queued + 1;
    progress := true;
  endif;

  -- deadlock watch: work the engine can finish by itself and no step taken
  ready := partials_sent = headers_sent
         & (issued < headers_queued | (exists s: OpenIndex do opens[s].busy endexists)
            | partials_done < partials_queued | read_stage.busy | stage1.busy | stage2.busy);
  if ready & !progress then
    assert stall < STALL_LIMIT "engine stopped with work it could finish";
    stall := stall + 1;
  else
    stall := 0;
  endif;

  Forget();
end;

ruleset choice: Entry do
  rule "cycle"
    WriteChoice(choice)
  ==>
  begin
    Cycle(choice);
  end;

  ruleset c: Context do
    rule "cycle with an open from the host"
      WriteChoice(choice) & opens_left > 0 & FirstFree() < SLOTS
    ==>
    begin
      opens_left := opens_left - 1;
      open_generation[c] := 1 - open_generation[c];
      request.busy := true;
      request.context := c;
      request.generation := open_generation[c];
      Cycle(choice);
    end;
  end;
end;

startstate
begin
  for c: Context do
    macro[c] := Fresh(0);
    reference[c] := Fresh(0);
    completed[c] := false;
    open_generation[c] := 0;
  endfor;
  undefine fragment;
  headers_sent := 0;
  headers_queued := 0;
  partials_sent := 0;
  partials_queued := 0;
  issued := 0;
  partials_done := 0;
  results := 0;
  write_slot := false;
  ClearSlot(read_stage);
  ClearSlot(stage1);
  ClearSlot(stage2);
  for e: Entry do
    ClearEntry(buffer[e]);
  endfor;
  ClearOpen(request);
  for s: OpenIndex do
    ClearOpen(opens[s]);
  endfor;
  undefine open_age;
  open_pick := SLOTS;
  opens_left := OPENS;
  stall := 0;
end;

-- properties

invariant "architecture matches the reference"
  forall c: Context do
    Consistent(c)
  endforall;

invariant "one write-back entry per context"
  forall e: Entry do
    forall f: Entry do
      (e != f & buffer[e].busy & buffer[f].busy) -> buffer[e].context != buffer[f].context
    endforall
  endforall;

invariant "pending partials keep their entry"
  forall c: Context do
    macro[c].pending = 0 | Holder(c) < ENTRIES
  endforall;

invariant "done means every unit and every merged partial"
  forall c: Context do
    reference[c].state = DONE ->
      (forall u: Unit do reference[c].covered[u] endforall & reference[c].pending = 0)
  endforall;

invariant "a context takes the generation of its last open"
  forall c: Context do
    Held(c) | CurrentGeneration(c) = open_generation[c]
  endforall;

invariant "an open waits only behind an open that can go"
  FirstFree() < SLOTS | FirstReady() < SLOTS;
