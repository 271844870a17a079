-- =============================================================================
-- spill.m        Spill manager queue, ladder head and page-store reads
-- =============================================================================

const
  TICKS      : 4;
  PAGE_TICKS : 2;
  PAGES      : TICKS / PAGE_TICKS;
  QUEUE      : 2;
  TABLE      : 2;
  RESPONSES  : 1;
  AMOUNTS    : 2;
  NONE       : TICKS;

type
  Rank        : 0..TICKS-1;
  RankOrNone  : 0..TICKS;
  Page        : 0..PAGES-1;
  Amount      : 0..AMOUNTS;
  Slot        : 1..QUEUE;
  Tx          : 1..TABLE;
  Change      : -AMOUNTS..AMOUNTS;
  Tenth       : -1..TICKS-1;

  RequestKind : enum { DEEP, SPILL, REFILL };
  TxKind      : enum { LANDING, MODIFY };
  ItemKind    : enum { ANSWER, COMPLETION, DEMOTE, TOPUP, REQUEST };
  SearchStep  : enum { IDLE, GROUP, PAGE, TICK };

  -- A level is reduced to one amount that stands for both its order count
  -- and its quantity, so a deep operation adds or takes one.  The change of
  -- a read-modify-write is the sum of the operations merged into it.
  Request     : record
                  kind   : RequestKind;
                  rank   : Rank;
                  change : Change;
                  amount : Amount;
                end;

  Entry       : record
                  rank    : Rank;
                  landing : boolean;
                  amount  : Amount;
                end;

  -- words is the read data, taken when the read is issued because the page
  -- store executes its requests in order.
  Transaction : record
                  kind     : TxKind;
                  rank     : Rank;
                  words    : Amount;
                  change   : Change;
                  returned : boolean;
                end;

  -- head is the page addressed at pick by a top-up, or by a refill that
  -- also takes the next level.
  Item        : record
                  kind : ItemKind;
                  head : Rank;
                end;

  Search      : record
                  step   : SearchStep;
                  page   : Page;
                  tick   : Rank;
                  merged : Rank;
                end;

var
  -- engine and reference, tenth -1 is better than the window
  deep       : array [Rank] of Amount;
  fifo       : Request;
  refill_out : boolean;
  full       : boolean;
  tenth      : Tenth;

  -- manager, one side
  queue      : array [Slot] of Entry;
  mask       : array [Rank] of boolean;
  words      : array [Rank] of Amount;
  head       : Rank;
  search     : Search;
  waiting    : boolean;
  demote     : Entry;
  table      : array [Tx] of Transaction;
  item       : Item;

-- =============================================================================
-- State queries
-- =============================================================================

function queue_count() : 0..QUEUE;
var n : 0..QUEUE;
begin
  n := 0;
  for s : Slot do
    if !isundefined(queue[s].rank) then n := n + 1; endif;
  endfor;
  return n;
end;

function find(r : Rank) : 0..QUEUE;
begin
  for s : Slot do
    if !isundefined(queue[s].rank) & queue[s].rank = r then return s; endif;
  endfor;
  return 0;
end;

function frontier() : Rank;
begin
  return queue[queue_count()].rank;
end;

function ladder_empty() : boolean;
begin
  return forall r : Rank do !mask[r] endforall;
end;

function table_count() : 0..TABLE;
var n : 0..TABLE;
begin
  n := 0;
  for t : Tx do
    if !isundefined(table[t].kind) then n := n + 1; endif;
  endfor;
  return n;
end;

function returned_count() : 0..TABLE;
var n : 0..TABLE;
begin
  n := 0;
  for t : Tx do
    if !isundefined(table[t].kind) then
      if table[t].returned then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function busy(r : Rank) : boolean;
begin
  return exists t : Tx do
    !isundefined(table[t].kind) & table[t].kind = MODIFY & table[t].rank = r
  endexists;
end;

procedure merge_change(r : Rank; c : Change);
begin
  for t : Tx do
    if !isundefined(table[t].kind) then
      if table[t].kind = MODIFY & table[t].rank = r then
        table[t].change := table[t].change + c;
      endif;
    endif;
  endfor;
end;

-- A ladder level whose read-modify-write will empty it is no longer a level
-- of the reference, although its mask bit stays set until the completion.
function emptying(r : Rank) : boolean;
begin
  return exists t : Tx do
    !isundefined(table[t].kind) & table[t].kind = MODIFY & table[t].rank = r
    & table[t].words + table[t].change = 0
  endexists;
end;

function in_ladder(r : Rank) : boolean;
begin
  return mask[r] & !emptying(r);
end;

function best_deep() : RankOrNone;
begin
  for r : Rank do
    if deep[r] > 0 then return r; endif;
  endfor;
  return NONE;
end;

-- =============================================================================
-- Queue
-- =============================================================================

procedure remove_slot(s : Slot);
begin
  for i : Slot do
    if i >= s & i < QUEUE then queue[i] := queue[i + 1]; endif;
  endfor;
  undefine queue[QUEUE];
end;

procedure insert(r : Rank; a : Amount);
var n   : 0..QUEUE;
    pos : Slot;
begin
  n := queue_count();

  -- push out the worst level
  if n = QUEUE then
    if queue[QUEUE].rank < r then
      demote.rank := r;
      demote.amount := a;
      return;
    endif;
    demote := queue[QUEUE];
    undefine demote.landing;
    undefine queue[QUEUE];
    n := n - 1;
  endif;

  pos := n + 1;
  for s : Slot do
    if s <= n & pos = n + 1 then
      if queue[s].rank > r then pos := s; endif;
    endif;
  endfor;
  for s := QUEUE to 2 by -1 do
    if s > pos then queue[s] := queue[s - 1]; endif;
  endfor;
  queue[pos].rank := r;
  queue[pos].landing := false;
  queue[pos].amount := a;
end;

-- =============================================================================
-- Transactions
-- =============================================================================

procedure open_read(kind : TxKind; r : Rank; c : Change);
var n : 0..TABLE;
begin
  n := table_count();
  assert n < TABLE "transaction table overflow";
  table[n + 1].kind := kind;
  table[n + 1].rank := r;
  table[n + 1].words := words[r];
  if kind = MODIFY then table[n + 1].change := c; endif;
  table[n + 1].returned := false;
end;

procedure close_oldest();
begin
  for t : Tx do
    if t < TABLE then table[t] := table[t + 1]; endif;
  endfor;
  undefine table[TABLE];
end;

-- =============================================================================
-- Ladder and head
-- =============================================================================

procedure void_search();
begin
  undefine search;
  search.step := IDLE;
end;

procedure ladder_added(r : Rank);
begin
  mask[r] := true;
  if !isundefined(head) then
    if r < head then head := r; endif;
  elsif search.step != IDLE then
    if isundefined(search.merged) then
      search.merged := r;
    elsif r < search.merged then
      search.merged := r;
    endif;
  endif;
end;

-- A level that leaves the ladder also takes the head with it when it was
-- the head, so the search runs again.
procedure ladder_removed(r : Rank);
begin
  mask[r] := false;
  undefine words[r];
  if search.step != IDLE then
    cover "removal voids a running search" true;
    void_search();
  endif;
  if !isundefined(head) then
    if head = r then undefine head; endif;
  endif;
end;

procedure take_head();
var r : Rank;
    n : Slot;
begin
  assert head = item.head "ladder head moved under the item that addresses it";
  r := head;
  n := queue_count() + 1;
  open_read(LANDING, r, 0);
  ladder_removed(r);
  queue[n].rank := r;
  queue[n].landing := true;
end;

-- =============================================================================
-- Refill answers
-- =============================================================================

procedure answer_head();
var best : RankOrNone;
begin
  assert refill_out "refill answer with no refill outstanding";
  best := best_deep();
  assert best != NONE & queue[1].rank = best & queue[1].amount = deep[best]
    "refill answer differs from the best deep level";
  deep[best] := 0;
  tenth := best;
  remove_slot(1);
  refill_out := false;
  waiting := false;
end;

procedure answer_empty();
begin
  assert refill_out "refill answer with no refill outstanding";
  assert best_deep() = NONE "refill answered empty while a deep level exists";
  full := false;
  undefine tenth;
  refill_out := false;
  waiting := false;
end;

-- waiting refill
procedure settle_waiting();
begin
  if waiting then
    if queue_count() > 0 then
      if !queue[1].landing then answer_head(); endif;
    elsif ladder_empty() then
      cover "waiting refill answered empty" true;
      answer_empty();
    endif;
  endif;
end;

-- =============================================================================
-- Requests
-- =============================================================================

-- queue or ladder domain
function queue_domain(r : Rank; spill : boolean) : boolean;
begin
  if ladder_empty() then return true; endif;
  if queue_count() = 0 then return spill; endif;
  return r <= frontier();
end;

-- drop and offer again
function request_dropped() : boolean;
var r : Rank;
    s : 0..QUEUE;
begin
  if fifo.kind = REFILL then return false; endif;
  r := fifo.rank;
  if queue_domain(r, fifo.kind = SPILL) then
    s := find(r);
    if s != 0 then return queue[s].landing; endif;
    return queue_count() = QUEUE & queue[QUEUE].landing & r < queue[QUEUE].rank;
  endif;
  return false;
end;

-- A refill tops the queue up in the same pass when the ladder head is free.
function refill_takes_head() : boolean;
begin
  if queue_count() = 0 | isundefined(head) then return false; endif;
  return !queue[1].landing & !busy(head);
end;

function request_opens_read() : boolean;
var r : Rank;
begin
  if fifo.kind = REFILL then return refill_takes_head(); endif;
  r := fifo.rank;
  if queue_domain(r, fifo.kind = SPILL) then return false; endif;
  return mask[r] & !busy(r);
end;

procedure apply_deep_or_spill();
var r : Rank;
    s : 0..QUEUE;
begin
  r := fifo.rank;

  -- queue domain
  if queue_domain(r, fifo.kind = SPILL) then
    assert !busy(r) "queue-domain request meets a busy tick";
    s := find(r);
    if s != 0 then
      assert fifo.kind = DEEP "spill of a level already held";
      if queue[s].amount + fifo.change = 0 then
        remove_slot(s);
      else
        queue[s].amount := queue[s].amount + fifo.change;
      endif;
    elsif fifo.kind = SPILL then
      insert(r, fifo.amount);
    else
      assert fifo.change = 1 "deep_error: change of a missing level";
      insert(r, 1);
    endif;

  -- ladder domain
  else
    assert fifo.kind = DEEP "spill below the frontier";
    if !mask[r] then
      assert fifo.change = 1 "deep_error: change of a missing level";
      words[r] := 1;
      ladder_added(r);
    elsif busy(r) then
      cover "change merged into an open read-modify-write" true;
      merge_change(r, fifo.change);
    else
      open_read(MODIFY, r, fifo.change);
    endif;
  endif;

  if fifo.kind = SPILL then
    deep[r] := fifo.amount;
  else
    deep[r] := deep[r] + fifo.change;
  endif;
  undefine fifo;
end;

procedure apply_refill();
begin
  undefine fifo;
  if queue_count() > 0 then
    if queue[1].landing then
      cover "refill waits on a landing head" true;
      waiting := true;
    else
      answer_head();
      if !isundefined(item.head) then
        cover "refill takes the next level" true;
        take_head();
      endif;
    endif;
  elsif ladder_empty() then
    answer_empty();
  else
    waiting := true;
  endif;
end;

-- =============================================================================
-- Start
-- =============================================================================

startstate "side empty"
begin
  undefine fifo;
  undefine queue;
  undefine words;
  undefine head;
  undefine demote;
  undefine table;
  undefine item;
  for r : Rank do
    deep[r] := 0;
    mask[r] := false;
  endfor;
  refill_out := false;
  full := false;
  undefine tenth;
  waiting := false;
  void_search();
end;

-- =============================================================================
-- Engine
-- =============================================================================

-- The engine sends deep operations only while its side is full, and only
-- below its tenth slot.  It spills that slot, and it holds the side while a
-- refill is out.
ruleset t : Tenth do
  rule "engine fills its side"
    !full & !refill_out
  ==>
  begin
    full := true;
    tenth := t;
  end;
endruleset;

ruleset r : Rank; c : -1..1 do
  rule "engine sends a deep operation"
    isundefined(fifo.kind) & full & !refill_out & r > tenth & c != 0
    & (deep[r] = 0 -> c = 1) & deep[r] + c <= AMOUNTS
  ==>
  begin
    fifo.kind := DEEP;
    fifo.rank := r;
    fifo.change := c;
  end;
endruleset;

ruleset a : 1..AMOUNTS; t : Tenth do
  rule "engine spills"
    isundefined(fifo.kind) & full & !refill_out & tenth >= 0 & t < tenth
  ==>
  begin
    fifo.kind := SPILL;
    fifo.rank := tenth;
    fifo.amount := a;
    tenth := t;
  end;
endruleset;

rule "engine asks for a refill"
  isundefined(fifo.kind) & full & !refill_out
==>
begin
  fifo.kind := REFILL;
  refill_out := true;
  undefine tenth;
end;

-- =============================================================================
-- Page store
-- =============================================================================

rule "page store returns a read"
  returned_count() < table_count() & returned_count() < RESPONSES
==>
var done : boolean;
begin
  done := false;
  for t : Tx do
    if !done & !isundefined(table[t].kind) then
      if !table[t].returned then
        table[t].returned := true;
        done := true;
      endif;
    endif;
  endfor;
end;

-- =============================================================================
-- Pipeline, pick stage
-- =============================================================================

-- One item of the side is in flight from pick to write.  Only an item that
-- opens a read waits for table room.
rule "pick answer"
  isundefined(item.kind) & table_count() > 0
  & table[1].returned & table[1].kind = LANDING
==>
begin
  item.kind := ANSWER;
end;

rule "pick completion"
  isundefined(item.kind) & table_count() > 0
  & table[1].returned & table[1].kind = MODIFY
==>
begin
  item.kind := COMPLETION;
end;

rule "pick demote"
  isundefined(item.kind) & !isundefined(demote.rank)
==>
begin
  item.kind := DEMOTE;
end;

-- A pending demote keeps top-ups and requests out until it is written.
rule "pick top-up"
  isundefined(item.kind) & isundefined(demote.rank)
  & queue_count() < QUEUE & !isundefined(head) & table_count() < TABLE
==>
begin
  item.kind := TOPUP;
  item.head := head;
end;

rule "pick request"
  isundefined(item.kind) & isundefined(demote.rank) & !isundefined(fifo.kind)
  & (table_count() < TABLE | !request_opens_read())
==>
begin
  item.kind := REQUEST;
  if fifo.kind = REFILL & refill_takes_head() then item.head := head; endif;
end;

-- =============================================================================
-- Pipeline, write stage
-- =============================================================================

rule "write answer"
  !isundefined(item.kind) & item.kind = ANSWER
==>
var s : 0..QUEUE;
begin
  s := find(table[1].rank);
  assert s != 0 "answer finds no landing entry";
  assert queue[s].landing "answer for a ready entry";
  queue[s].landing := false;
  queue[s].amount := table[1].words;
  close_oldest();
  settle_waiting();
  undefine item;
end;

rule "write completion"
  !isundefined(item.kind) & item.kind = COMPLETION
==>
var r : Rank;
    a : Amount;
begin
  r := table[1].rank;
  a := table[1].words + table[1].change;
  assert a = deep[r] "completion differs from the reference";
  if a = 0 then
    ladder_removed(r);
  else
    words[r] := a;
  endif;
  close_oldest();
  settle_waiting();
  undefine item;
end;

-- written without a read
rule "write demote"
  !isundefined(item.kind) & item.kind = DEMOTE
==>
begin
  assert !mask[demote.rank] "demoted level already in the ladder";
  words[demote.rank] := demote.amount;
  ladder_added(demote.rank);
  undefine demote;
  settle_waiting();
  undefine item;
end;

rule "write top-up"
  !isundefined(item.kind) & item.kind = TOPUP
==>
begin
  if busy(item.head) then
    cover "top-up dropped at a busy head" true;
  else
    take_head();
    settle_waiting();
  endif;
  undefine item;
end;

rule "write request"
  !isundefined(item.kind) & item.kind = REQUEST
==>
begin
  if request_dropped() then
    cover "request dropped and offered again" true;
  elsif fifo.kind = REFILL then
    apply_refill();
  else
    apply_deep_or_spill();
    settle_waiting();
  endif;
  undefine item;
end;

-- =============================================================================
-- Head search
-- =============================================================================

rule "search reads group summary"
  search.step = IDLE & isundefined(head) & !ladder_empty()
==>
begin
  search.step := GROUP;
end;

rule "search reads page summary"
  search.step = GROUP
==>
var found : boolean;
begin
  found := false;
  for p : Page do
    if !found & exists t : Rank do mask[t] & t / PAGE_TICKS = p endexists then
      search.page := p;
      found := true;
    endif;
  endfor;
  assert found "search found an empty page summary";
  search.step := PAGE;
end;

rule "search reads tick mask"
  search.step = PAGE
==>
var found : boolean;
begin
  found := false;
  for t : Rank do
    if !found & t / PAGE_TICKS = search.page & mask[t] then
      search.tick := t;
      found := true;
    endif;
  endfor;
  assert found "search found an empty tick mask";
  search.step := TICK;
end;

rule "search writes head"
  search.step = TICK
==>
begin
  assert isundefined(head) "search overwrites a valid head";
  head := search.tick;
  if !isundefined(search.merged) then
    cover "add merged into a running search" true;
    if search.merged < head then head := search.merged; endif;
  endif;
  void_search();
end;

-- =============================================================================
-- Properties
-- =============================================================================

function places(r : Rank) : 0..3;
begin
  return (find(r) != 0 ? 1 : 0) + (in_ladder(r) ? 1 : 0)
       + (!isundefined(demote.rank) & demote.rank = r ? 1 : 0);
end;

function matches_reference(r : Rank) : boolean;
var s : 0..QUEUE;
begin
  s := find(r);
  if s != 0 & !queue[s].landing then
    if queue[s].amount != deep[r] then return false; endif;
  endif;
  if !isundefined(demote.rank) & demote.rank = r then
    if demote.amount != deep[r] then return false; endif;
  endif;
  if mask[r] & !busy(r) then
    if words[r] != deep[r] then return false; endif;
  endif;
  for t : Tx do
    if !isundefined(table[t].kind) & table[t].rank = r then
      if table[t].kind = LANDING & table[t].words != deep[r] then return false; endif;
      if table[t].kind = MODIFY & table[t].words + table[t].change != deep[r] then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

invariant "every deep level is in exactly one place"
  forall r : Rank do places(r) = (deep[r] > 0 ? 1 : 0) endforall;

invariant "queue, landing and ladder words equal the reference"
  forall r : Rank do matches_reference(r) endforall;

invariant "every queued level is better than every ladder level"
  forall s : Slot do forall r : Rank do
    (!isundefined(queue[s].rank) & in_ladder(r)) -> queue[s].rank < r
  endforall endforall
  & forall r : Rank do
    (!isundefined(demote.rank) & in_ladder(r)) -> demote.rank < r
  endforall;

invariant "queue sorted best first"
  forall s : Slot do
    (s < QUEUE & !isundefined(queue[s + 1].rank)) ->
      (!isundefined(queue[s].rank) & queue[s].rank < queue[s + 1].rank)
  endforall;

invariant "ladder head is the best ladder level"
  !isundefined(head) ->
    (mask[head] & forall r : Rank do mask[r] -> head <= r endforall);

invariant "refill waits only while one is out"
  waiting -> refill_out;

liveness "refill answered"
  !refill_out;

liveness "page-store reads close"
  table_count() = 0;

cover "transaction table full"
  table_count() = TABLE;

cover "demote pending"
  !isundefined(demote.rank);
