-- Message protocol of one context: fragments, opens, host writes, completions

const
  LEN: 3;          -- expected length in units of the open
  MAX_INTERVALS: 1;  -- stands for eight, scaled with LEN
  SENDS: 3;        -- fragments the sender may send
  OPENS: 2;        -- opens the host may post

type
  Unit: 0..LEN-1;
  Bound: 0..LEN+1;
  Count: 0..SENDS;
  FragmentId: 0..SENDS-1;
  Epoch: 0..OPENS;
  OpenId: 0..OPENS-1;
  Generation: 0..1;

  State: enum { CLOSED, OPEN, COVERED, DONE, FAILED };
  Fate: enum { WAITING, MERGED, REFUSED, EXCEPTION };
  Status: enum { OK, OVERLAP, TOO_MANY_INTERVALS, PAST_END, ZERO_LENGTH };

  Fragment: record
    generation: Generation;
    start: Bound;
    stop: Bound;
    fate: Fate;
    epoch: Epoch;
  end;

  Completion: record
    status: Status;
    stamp: Count;
    epoch: Epoch;
  end;

var
  -- context metadata
  state: State;
  generation: Generation;
  length: 0..LEN;
  covered: array [Unit] of boolean;
  pending: Count;
  summed: array [Unit] of Count;
  epoch: Epoch;
  completed: 0..1;

  -- fragments in arrival order, with pointers for each queue
  fragment: array [FragmentId] of Fragment;
  sent: Count;
  decided: Count;
  partials: Count;
  folded: Count;
  retired: Count;

  -- posted opens
  open_length: array [OpenId] of 0..LEN;
  opens_posted: Epoch;

  -- completion queue and what reached the host
  completion: array [OpenId] of Completion;
  completions_queued: Epoch;
  completions_sent: Epoch;
  written: array [1..OPENS] of array [Unit] of Count;

-- helpers

function IntervalCount(var c: array [Unit] of boolean): 0..LEN;
var n: 0..LEN;
begin
  n := 0;
  for u: Unit do
    if c[u] & (u = 0 | !c[u-1]) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function TooManyIntervals(var c: array [Unit] of boolean; len: 0..LEN): boolean;
var n: 0..LEN;
begin
  n := IntervalCount(c);
  if n > MAX_INTERVALS then
    return true;
  endif;
  -- one interval more holes than intervals: neither end covered
  return n = MAX_INTERVALS & !c[0] & !c[len-1];
end;

function MergedUnfolded(): Count;
var n: Count;
begin
  n := 0;
  for i: FragmentId do
    if i >= folded & i < decided then
      if fragment[i].fate = MERGED then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

procedure QueueCompletion(status: Status);
begin
  assert completed = 0 "second completion for one open";
  completed := 1;
  completion[completions_queued].status := status;
  completion[completions_queued].stamp := sent;
  completion[completions_queued].epoch := epoch;
  completions_queued := completions_queued + 1;
end;

-- a fragment that has left the former and had its partial taken is forgotten
procedure Forget();
begin
  for i: FragmentId do
    if i < retired & i < folded then
      undefine fragment[i];
    endif;
  endfor;
  for i: OpenId do
    if i < completions_sent then
      undefine completion[i];
    endif;
  endfor;
end;

procedure Refuse(id: FragmentId);
begin
  fragment[id].fate := REFUSED;
end;

procedure Fail(id: FragmentId; status: Status);
begin
  fragment[id].fate := EXCEPTION;
  state := FAILED;
  QueueCompletion(status);
end;

-- sender and host
-- Zero length is sent only at offset 0 and past the end only from the last unit, which loses no case.

ruleset g: Generation; s: Bound; e: Bound do
  rule "fragment arrives"
    sent < SENDS & s < LEN & s <= e
    & (s < e | s = 0) & (e <= LEN | s = LEN-1)
  ==>
  begin
    fragment[sent].generation := g;
    fragment[sent].start := s;
    fragment[sent].stop := e;
    fragment[sent].fate := WAITING;
    sent := sent + 1;
  end;
end;

rule "partial arrives"
  partials < sent
==>
begin
  partials := partials + 1;
end;

ruleset l: 0..LEN do
  rule "host posts open"
    opens_posted < OPENS & (l = 0 | l = LEN)
  ==>
  begin
    open_length[opens_posted] := l;
    opens_posted := opens_posted + 1;
  end;
end;

-- engine

rule "open applied"
  epoch < opens_posted & pending = 0
==>
begin
  switch state
  case CLOSED, OPEN, COVERED, DONE, FAILED:
    length := open_length[epoch];
    if length = 0 then
      state := CLOSED;
    else
      state := OPEN;
    endif;
    epoch := epoch + 1;
    generation := epoch % 2;
    for u: Unit do
      covered[u] := false;
      summed[u] := 0;
    endfor;
    completed := 0;
  else
    error "open in an unexpected state";
  endswitch;
end;

rule "header decided"
  decided < sent
==>
var
  id: FragmentId;
  merged: array [Unit] of boolean;
  overlap: boolean;
  whole: boolean;
begin
  id := decided;
  decided := decided + 1;
  alias f: fragment[id] do
    switch state
    case CLOSED, COVERED, DONE, FAILED:
      Refuse(id);
    case OPEN:
      if f.generation != generation then
        Refuse(id);
      elsif f.start = f.stop then
        Fail(id, ZERO_LENGTH);
      elsif f.stop > length then
        Fail(id, PAST_END);
      else
        overlap := false;
        whole := true;
        for u: Unit do
          merged[u] := covered[u];
          if u >= f.start & u < f.stop then
            overlap := overlap | covered[u];
            merged[u] := true;
          endif;
          if u < length then
            whole := whole & merged[u];
          endif;
        endfor;
        if overlap then
          Fail(id, OVERLAP);
        elsif !whole & TooManyIntervals(merged, length) then
          Fail(id, TOO_MANY_INTERVALS);
        else
          f.fate := MERGED;
          f.epoch := epoch;
          for u: Unit do
            covered[u] := merged[u];
          endfor;
          pending := pending + 1;
          if whole then
            state := COVERED;
          endif;
        endif;
      endif;
    else
      error "header in an unexpected state";
    endswitch;
  endalias;
end;

rule "partial folded or discarded"
  folded < partials & folded < decided
==>
var id: FragmentId;
begin
  id := folded;
  switch fragment[id].fate
  case REFUSED, EXCEPTION:
  case MERGED:
    assert fragment[id].epoch = epoch "partial folded into a later open";
    switch state
    case OPEN, COVERED, FAILED:
      pending := pending - 1;
      for u: Unit do
        if u >= fragment[id].start & u < fragment[id].stop then
          summed[u] := summed[u] + 1;
        endif;
      endfor;
      if state = COVERED & pending = 0 then
        state := DONE;
        QueueCompletion(OK);
      endif;
    else
      error "partial in an unexpected state";
    endswitch;
  else
    error "partial of an undecided fragment";
  endswitch;
  folded := folded + 1;
  Forget();
end;

-- former and completion queue

rule "host writes leave"
  retired < decided
==>
var id: FragmentId;
begin
  id := retired;
  if fragment[id].fate = MERGED then
    for u: Unit do
      if u >= fragment[id].start & u < fragment[id].stop then
        written[fragment[id].epoch][u] := written[fragment[id].epoch][u] + 1;
      endif;
    endfor;
  endif;
  retired := retired + 1;
  Forget();
end;

rule "completion leaves"
  completions_sent < completions_queued & retired >= completion[completions_sent].stamp
==>
begin
  alias c: completion[completions_sent] do
    if c.status = OK then
      for u: Unit do
        assert written[c.epoch][u] = 1 "completion before its host writes";
      endfor;
    endif;
  endalias;
  completions_sent := completions_sent + 1;
  Forget();
end;

rule "quiet"
  sent = SENDS & opens_posted = OPENS & epoch = OPENS & partials = SENDS & folded = SENDS
  & retired = SENDS & completions_sent = completions_queued
==>
begin
end;

startstate
begin
  state := CLOSED;
  generation := 0;
  length := 0;
  for u: Unit do
    covered[u] := false;
    summed[u] := 0;
  endfor;
  pending := 0;
  epoch := 0;
  completed := 0;
  sent := 0;
  decided := 0;
  partials := 0;
  folded := 0;
  retired := 0;
  opens_posted := 0;
  completions_queued := 0;
  completions_sent := 0;
  for e: 1..OPENS do
    for u: Unit do
      written[e][u] := 0;
    endfor;
  endfor;
  undefine fragment;
  undefine open_length;
  undefine completion;
end;

-- properties

invariant "payload past the expected length never written"
  forall e: 1..OPENS do
    forall u: Unit do
      written[e][u] > 0 -> (u < open_length[e-1])
    endforall
  endforall;

invariant "every byte written at most once per open"
  forall e: 1..OPENS do
    forall u: Unit do
      written[e][u] <= 1
    endforall
  endforall;

invariant "only fragments of the open's generation merged"
  forall i: FragmentId do
    (i < decided & !isundefined(fragment[i].fate)) ->
      (fragment[i].fate = MERGED -> fragment[i].generation = fragment[i].epoch % 2)
  endforall;

invariant "a done context summed every byte once"
  state = DONE ->
    forall u: Unit do
      (u < length -> summed[u] = 1)
    endforall;

invariant "pending counts merged partials not yet folded"
  pending = MergedUnfolded();

invariant "covered context never emits twice"
  (state = COVERED | state = OPEN) -> completed = 0;
