-- =============================================================================
-- handle_pipe.m  Order-table read-modify-write pipeline, cycle by cycle
-- =============================================================================

const
  HANDLES     : 2;
  VALUES      : 4;
  INTERVAL    : 4;
  SLOTS       : 4;
  PLACES      : 4;
  MIN_LATENCY : 1;
  MAX_LATENCY : 5;
  DEPTH       : 8;

type
  Handle   : 0..HANDLES-1;
  Value    : 0..VALUES-1;
  Tag      : 0..SLOTS-1;
  Place    : 0..PLACES-1;
  Position : 1..DEPTH;
  Age      : 0..MAX_LATENCY-1;
  Op       : enum { UPDATE, CHECK };
  Stage    : enum { WAIT, EVALUATE, WRITE };

  -- expect is the value that all earlier messages leave on the handle, and
  -- it is kept for the checks only
  Message  : record
               handle  : Handle;
               op      : Op;
               have    : boolean;
               data    : Value;
               single  : boolean;
               forward : boolean;
               source  : Place;
               expect  : Value;
             end;

  Request  : record
               write   : boolean;
               handle  : Handle;
               data    : Value;
               tag     : Tag;
               age     : Age;
               expect  : Value;
             end;

  -- reported marks an error that a read has already returned
  Word     : record
               value    : Value;
               flip     : boolean;
               reported : boolean;
             end;

var
  -- handle manager
  slot      : array [Tag] of Message;
  head      : Tag;
  tail      : Tag;
  stage     : Stage;
  entry     : Value;
  scrub     : boolean;
  bypass    : array [Place] of Value;
  fill      : Place;
  spacing   : 0..INTERVAL-1;

  -- order-table controller and SRAM
  queue     : array [Position] of Request;
  sram      : array [Handle] of Word;

  reference : array [Handle] of Value;

-- =============================================================================
-- Slots and bypass table
-- =============================================================================

function busy(s : Tag) : boolean;
begin
  return !isundefined(slot[s].handle);
end;

function waiting(s : Tag) : boolean;
begin
  return busy(s) & !(s = head & stage != WAIT);
end;

function pointed(p : Place) : boolean;
begin
  return exists s : Tag do
           waiting(s) & slot[s].forward & slot[s].source = p
         endexists;
end;

-- writes taken since place p was filled
function distance(p : Place) : 0..PLACES-1;
begin
  return (fill + PLACES - 1 - p) % PLACES;
end;

function write_due() : boolean;
begin
  return stage = WRITE & (slot[head].op = UPDATE | scrub);
end;

-- =============================================================================
-- Controller queue
-- =============================================================================

function length() : 0..DEPTH;
var n : 0..DEPTH;
begin
  n := 0;
  for i : Position do
    if !isundefined(queue[i].write) then n := n + 1; endif;
  endfor;
  return n;
end;

-- The oldest done requests leave this cycle.  A request of age a leaves at
-- latency a + 1, so it may leave from MIN_LATENCY - 1 and must by
-- MAX_LATENCY - 1.  Ages never rise along the queue.
function leaves(done : 0..2) : boolean;
begin
  if done > length() then return false; endif;
  if done > 0 then
    if queue[done].age < MIN_LATENCY - 1 then return false; endif;
  endif;
  if done < length() then
    if queue[done + 1].age >= MAX_LATENCY - 1 then return false; endif;
  endif;
  return true;
end;

procedure push(r : Request);
var n : 0..DEPTH;
begin
  n := length();
  assert n < DEPTH "controller queue overflow";
  queue[n + 1] := r;
end;

procedure pop();
begin
  for i : Position do
    if i < DEPTH then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  undefine queue[DEPTH];
end;

-- SRAM executes the oldest request
procedure execute();
var h : Handle;
    t : Tag;
begin
  h := queue[1].handle;
  if queue[1].write then
    assert sram[h].value = queue[1].expect "write reached the SRAM out of order";
    sram[h].value := queue[1].data;
    sram[h].flip := false;
    sram[h].reported := false;
  else
    t := queue[1].tag;
    assert busy(t) & !slot[t].have "response for a slot that is not waiting";
    slot[t].have := true;
    slot[t].single := sram[h].flip;
    if !slot[t].forward then
      slot[t].data := sram[h].value;
    endif;
    if sram[h].flip then
      sram[h].reported := true;
    endif;
  endif;
  pop();
end;

-- =============================================================================
-- Head of the pipeline
-- =============================================================================

procedure load();
begin
  if slot[head].forward then
    assert distance(slot[head].source) <= 2 "bypass entry used after three writes";
    entry := bypass[slot[head].source];
    scrub := false;
  else
    entry := slot[head].data;
    scrub := slot[head].single;
  endif;

  assert entry = slot[head].expect "message saw a stale entry";

  slot[head].forward := false;
  undefine slot[head].source;
  undefine slot[head].data;
  undefine slot[head].single;
end;

procedure retire();
begin
  undefine slot[head];
  head := (head + 1) % SLOTS;
  stage := WAIT;
  undefine entry;
  undefine scrub;
end;

-- The write is placed in the bypass table, and every other message in
-- flight on the handle now takes its entry from that place.  A message on
-- the same handle that still points at the old content of the place is
-- moved to the new content, so only a message on another handle makes an
-- overflow.
procedure commit(var taken : Request);
var h : Handle;
begin
  h := slot[head].handle;
  bypass[fill] := entry;

  for s : Tag do
    if busy(s) & s != head & slot[s].handle = h then
      slot[s].forward := true;
      slot[s].source := fill;
      undefine slot[s].data;
    endif;
  endfor;

  assert forall s : Tag do
           (waiting(s) & slot[s].forward & slot[s].source = fill)
             -> slot[s].handle = h
         endforall "bypass table overflow";

  taken.write := true;
  taken.handle := h;
  taken.data := entry;
  taken.age := 0;
  taken.expect := slot[head].expect;

  fill := (fill + 1) % PLACES;
  retire();
end;

-- =============================================================================
-- Value offset
-- =============================================================================

-- Only differences between values on one handle matter, so every value of a
-- handle is taken relative to its reference, which then stays at 0.
function minus(v : Value; d : Value) : Value;
begin
  return (v + VALUES - d) % VALUES;
end;

procedure rebase();
var d : Value;
begin
  for h : Handle do
    d := reference[h];
    reference[h] := 0;
    sram[h].value := minus(sram[h].value, d);

    for s : Tag do
      if busy(s) then
        if slot[s].handle = h then
          slot[s].expect := minus(slot[s].expect, d);
          if !isundefined(slot[s].data) then
            slot[s].data := minus(slot[s].data, d);
          endif;
        endif;
      endif;
    endfor;

    if busy(head) & stage != WAIT then
      if slot[head].handle = h then entry := minus(entry, d); endif;
    endif;

    for p : Place do
      if exists s : Tag do
           waiting(s) & slot[s].forward & slot[s].source = p & slot[s].handle = h
         endexists then
        bypass[p] := minus(bypass[p], d);
      endif;
    endfor;

    for i : Position do
      if !isundefined(queue[i].write) then
        if queue[i].write & queue[i].handle = h then
          queue[i].data := minus(queue[i].data, d);
          queue[i].expect := minus(queue[i].expect, d);
        endif;
      endif;
    endfor;
  endfor;
end;

-- Slot and place numbers are only labels, so after every cycle they are
-- turned round until the head is slot 0 and the next place to fill is
-- place 0.  Tags in the controller queue and bypass sources follow.
procedure renumber();
var moved  : array [Tag] of Message;
    kept   : array [Place] of Value;
    turn   : Tag;
    offset : Place;
begin
  turn := head;
  offset := fill;

  for s : Tag do
    moved[s] := slot[(s + turn) % SLOTS];
    if !isundefined(moved[s].source) then
      moved[s].source := (moved[s].source + PLACES - offset) % PLACES;
    endif;
  endfor;
  slot := moved;

  undefine kept;
  for p : Place do
    if !isundefined(bypass[(p + offset) % PLACES]) then
      kept[p] := bypass[(p + offset) % PLACES];
    endif;
  endfor;
  bypass := kept;

  for i : Position do
    if !isundefined(queue[i].tag) then
      queue[i].tag := (queue[i].tag + SLOTS - turn) % SLOTS;
    endif;
  endfor;

  head := 0;
  tail := (tail + SLOTS - turn) % SLOTS;
  fill := 0;
end;

-- =============================================================================
-- Start
-- =============================================================================

startstate "order table clear"
begin
  undefine slot;
  undefine queue;
  undefine bypass;
  undefine entry;
  undefine scrub;
  head := 0;
  tail := 0;
  fill := 0;
  stage := WAIT;
  spacing := 0;
  for h : Handle do
    sram[h].value := 0;
    sram[h].flip := false;
    sram[h].reported := false;
    reference[h] := 0;
  endfor;
end;

-- =============================================================================
-- Book clock
-- =============================================================================

-- arrive 0 is an idle accept slot, either no message or no page-store room.
-- stall holds the head for the cycle.  In WAIT an engine has not yet taken
-- the level operations of the message ahead, and in WRITE the controller's
-- req_ready is low, which also holds back the read.  done is the number of
-- requests that leave the SRAM.
ruleset arrive : 0..HANDLES; op : Op; stall : boolean; done : 0..2 do
  rule "book cycle"
    (arrive = 0 -> op = UPDATE)
    & (stall -> (stage = WAIT & busy(head) & slot[head].have) | write_due())
    & (arrive != 0 -> spacing = 0 & !busy(tail) & !(stall & write_due()))
    & leaves(done)
  ==>
  var written  : Request;
      read     : Request;
      h        : Handle;
  begin
    undefine written;
    undefine read;

    -- head stage
    switch stage
    case WAIT:
      if busy(head) & !stall then
        if slot[head].have then
          load();
          stage := EVALUATE;
        endif;
      endif;
    case EVALUATE:
      if slot[head].op = UPDATE then
        entry := (entry + 1) % VALUES;
      endif;
      stage := WRITE;
    case WRITE:
      if !write_due() then
        retire();
      elsif !stall then
        commit(written);
      endif;
    endswitch;

    -- accept and read issue
    if arrive != 0 then
      h := arrive - 1;
      slot[tail].handle := h;
      slot[tail].op := op;
      slot[tail].have := false;
      slot[tail].forward := false;
      slot[tail].expect := reference[h];
      read.write := false;
      read.handle := h;
      read.tag := tail;
      read.age := 0;
      tail := (tail + 1) % SLOTS;
      spacing := INTERVAL - 1;
      if op = UPDATE then
        reference[h] := (reference[h] + 1) % VALUES;
      endif;
    elsif spacing > 0 then
      spacing := spacing - 1;
    endif;

    -- SRAM and read data
    for i : 1..2 do
      if i <= done then execute(); endif;
    endfor;
    for i : Position do
      if !isundefined(queue[i].write) then
        queue[i].age := queue[i].age + 1;
      endif;
    endfor;

    -- Lane 0 carries the write and lane 1 the read, so a read accepted in
    -- the cycle of a write on its handle returns the written entry.
    if !isundefined(written.write) then push(written); endif;
    if !isundefined(read.write) then push(read); endif;

    -- drop places that no message will read
    for p : Place do
      if !pointed(p) then undefine bypass[p]; endif;
    endfor;

    rebase();
    renumber();
  end;
endruleset;

-- one word holds an error at a time
ruleset h : Handle do
  rule "single-bit upset"
    forall g : Handle do !sram[g].flip endforall
  ==>
  begin
    sram[h].flip := true;
  end;
endruleset;

-- =============================================================================
-- Properties
-- =============================================================================

function idle() : boolean;
begin
  return length() = 0 & forall s : Tag do !busy(s) endforall;
end;

invariant "idle table means the SRAM matches the reference"
  idle() -> forall h : Handle do sram[h].value = reference[h] endforall;

invariant "corrected error left in the SRAM"
  idle() -> forall h : Handle do !sram[h].reported endforall;

liveness "head message moves on"
  !busy(head) | stage != WAIT;

cover "entry taken from the bypass table"
  exists s : Tag do waiting(s) & slot[s].forward & slot[s].have endexists;

cover "bypass arrives before the message's own read data"
  exists s : Tag do waiting(s) & slot[s].forward & !slot[s].have endexists;

cover "bypass entry used after two more writes"
  exists s : Tag do
    waiting(s) & slot[s].forward & distance(slot[s].source) = 2
  endexists;

cover "four slots in flight"
  forall s : Tag do busy(s) endforall;

cover "read queued behind a write on its handle in one cycle"
  exists i : Position do
    i < DEPTH & !isundefined(queue[i].write) & !isundefined(queue[i + 1].write)
    & queue[i].write & !queue[i + 1].write
    & queue[i].handle = queue[i + 1].handle & queue[i].age = queue[i + 1].age
  endexists;

cover "check reads a corrected error"
  exists s : Tag do
    waiting(s) & slot[s].op = CHECK & slot[s].have & !slot[s].forward
    & slot[s].single
  endexists;

cover "bypassed message reads a corrected error"
  exists s : Tag do
    waiting(s) & slot[s].forward & slot[s].have & slot[s].single
  endexists;
