-- =============================================================================
-- arbiter.m      A/B feed arbiter with gap buffer and sessions
-- =============================================================================

const
  FEEDS     : 2;
  SLOTS     : 2;
  SESSION1  : 2;
  SESSION2  : 2;
  MESSAGES  : SESSION1 + SESSION2;
  TOP_SEQ   : SESSION1 + 1;
  DROPS     : 1;

type
  Feed      : 0..FEEDS-1;
  Slot      : 1..SLOTS;
  Index     : 1..MESSAGES;
  Position  : 0..MESSAGES+1;
  Session   : 1..2;
  Seq       : 1..TOP_SEQ;
  Reason    : enum { FULL, NO_FILLER, TIMEOUT, HOLD };
  Kind      : enum { HEAD, REC, FRAME_END };

  -- good is the header CRC, the record CRC or the FCS; first and last are
  -- the range of a frame, kept on FRAME_END for the checks only
  Message   : record
                kind  : Kind;
                good  : boolean;
                index : Index;
                first : Index;
                last  : Index;
              end;

  Wire      : record
                next     : 1..MESSAGES+1;
                up       : boolean;
                drops    : 0..DROPS;
                framing  : boolean;
                sent     : boolean;
                damaged  : boolean;
                first    : Index;
              end;

  Parser    : record
                open     : boolean;
                usable   : boolean;
              end;

  Entry     : record
                index     : Index;
                committed : boolean;
                pending   : array [Feed] of boolean;
              end;

var
  wire      : array [Feed] of Wire;
  link      : array [Feed] of Message;
  parser    : array [Feed] of Parser;
  seen      : array [Feed] of Position;
  buffer    : array [Slot] of Entry;
  session   : Session;
  expect    : Seq;
  progress  : boolean;

  -- checks only
  books     : Session;
  last      : Position;
  vouched   : array [Index] of boolean;
  spilled   : array [Index] of boolean;

-- =============================================================================
-- Stream numbering
-- =============================================================================

function session_of(k : Index) : Session;
begin
  if k <= SESSION1 then return 1; else return 2; endif;
end;

function seq_of(k : Index) : Seq;
begin
  if k <= SESSION1 then return k; else return k - SESSION1; endif;
end;

function index_of(s : Session; q : Seq) : Position;
begin
  if s = 1 then return q; else return SESSION1 + q; endif;
end;

function expected_index() : Position;
begin
  return index_of(session, expect);
end;

-- =============================================================================
-- Gap buffer
-- =============================================================================

function flag(b : boolean) : boolean;
begin
  return !isundefined(b) & b;
end;

function used(i : Slot) : boolean;
begin
  return !isundefined(buffer[i].index);
end;

function occupancy() : 0..SLOTS;
var n : 0..SLOTS;
begin
  n := 0;
  for i : Slot do
    if used(i) then n := n + 1; endif;
  endfor;
  return n;
end;

function gap_open() : boolean;
begin
  return used(1)
       & session_of(buffer[1].index) = session
       & seq_of(buffer[1].index) > expect;
end;

procedure remove(i : Slot);
begin
  for j : Slot do
    if j >= i & j < SLOTS then buffer[j] := buffer[j + 1]; endif;
  endfor;
  undefine buffer[SLOTS];
end;

procedure purge();
var i : 1..SLOTS+1;
begin
  i := 1;
  while i <= SLOTS do
    if used(i) & buffer[i].index < expected_index() then
      remove(i);
    else
      i := i + 1;
    endif;
  endwhile;
end;

procedure insert(k : Index; f : Feed);
var at : 1..SLOTS+1;
begin
  at := 1;
  while at <= SLOTS & used(at) & buffer[at].index < k do
    at := at + 1;
  endwhile;
  for j := SLOTS to 2 by -1 do
    if j > at then buffer[j] := buffer[j - 1]; endif;
  endfor;
  undefine buffer[at];
  buffer[at].index := k;
  buffer[at].committed := false;
  for g : Feed do buffer[at].pending[g] := (g = f); endfor;
end;

-- A record already held for another feed's open frame is marked as pending
-- for this feed too.  Dropping it instead loses the number when the other
-- frame then ends with a bad FCS.
procedure hold(k : Index; f : Feed);
var found : boolean;
begin
  found := false;
  for i : Slot do
    if used(i) & buffer[i].index = k then
      found := true;
      if !buffer[i].committed then buffer[i].pending[f] := true; endif;
    endif;
  endfor;

  if !found then
    if occupancy() < SLOTS then
      insert(k, f);
    else
      spilled[k] := true;
    endif;
  endif;
end;

procedure commit(f : Feed);
begin
  for i : Slot do
    if used(i) & !buffer[i].committed then
      if buffer[i].pending[f] then
        buffer[i].committed := true;
        for g : Feed do buffer[i].pending[g] := false; endfor;
      endif;
    endif;
  endfor;
end;

procedure withdraw(f : Feed);
var i : 1..SLOTS+1;
begin
  i := 1;
  while i <= SLOTS do
    if used(i) & !buffer[i].committed & buffer[i].pending[f] then
      buffer[i].pending[f] := false;
    endif;
    if used(i) & !buffer[i].committed
       & !(exists g : Feed do buffer[i].pending[g] endexists) then
      remove(i);
    else
      i := i + 1;
    endif;
  endwhile;
end;

-- =============================================================================
-- Output and loss
-- =============================================================================

-- A feed sends each number once, so a copy of k that is already held
-- belongs to the other feed and arrived before the copy now at hand.
function committed_copy_held(k : Index) : boolean;
begin
  return exists i : Slot do
           used(i) & buffer[i].index = k & buffer[i].committed
         endexists;
end;

procedure pass(k : Index; intact : boolean; arriving : boolean);
begin
  assert intact "corrupt record passed";
  assert !(arriving & committed_copy_held(k))
    "later copy passed ahead of a committed held copy";
  assert k > last "sequence number passed twice or out of order";
  assert session_of(k) = session "record of another session passed";
  assert session_of(k) = books "record passed into books of another session";
  assert seq_of(k) = expect "record passed that is not the expected one";
  last := k;
  expect := expect + 1;
  progress := true;
  purge();
end;

function nobody_can_fill() : boolean;
begin
  return forall f : Feed do
           !wire[f].up | seen[f] > expected_index()
         endforall;
end;

procedure declare_lost(reason : Reason);
begin
  switch reason
  case FULL:
    assert occupancy() = SLOTS "loss declared on a buffer that is not full";
  case NO_FILLER:
    assert nobody_can_fill() "loss declared while a feed can still fill it";
  case TIMEOUT:
    assert !progress "loss declared while the gap was still filling";
  case HOLD:
    -- the model has no time, so the hold limit may expire at any step
  endswitch;

  for k : Index do
    if k >= expected_index() & k < buffer[1].index then
      assert !flag(vouched[k]) | flag(spilled[k]) "intact record declared lost";
    endif;
  endfor;

  expect := seq_of(buffer[1].index);
  progress := true;
end;

-- =============================================================================
-- Record handling
-- =============================================================================

procedure accept(k : Index; f : Feed; intact : boolean);
begin
  if k > seen[f] then seen[f] := k; endif;

  if session_of(k) < session then
    -- older session
  elsif session_of(k) = session & seq_of(k) < expect then
    -- other copy was first
  elsif session_of(k) = session & seq_of(k) = expect then
    if committed_copy_held(k) then
      -- held copy was first
    else
      pass(k, intact, true);
    endif;
  else
    hold(k, f);
  endif;
end;

procedure receive(f : Feed; m : Message);
begin
  switch m.kind
  case HEAD:
    if parser[f].open then error "packet header inside an open frame"; endif;
    parser[f].open := true;
    parser[f].usable := m.good;

  case REC:
    if !parser[f].open then error "record outside a frame"; endif;
    if parser[f].usable & m.good then
      accept(m.index, f, m.good);
    endif;

  case FRAME_END:
    if !parser[f].open then error "frame end outside a frame"; endif;
    if m.good then
      assert parser[f].usable "good FCS on a frame with a bad header";
      commit(f);
      for k : Index do
        if k >= m.first & k <= m.last & k >= expected_index() then
          vouched[k] := true;
        endif;
      endfor;
    else
      withdraw(f);
    endif;
    parser[f].open := false;
    undefine parser[f].usable;

  else
    error "unknown message kind";
  endswitch;
end;

-- =============================================================================
-- Canonical form
-- =============================================================================

procedure tidy();
begin
  if !gap_open() then
    undefine progress;
  elsif isundefined(progress) then
    progress := true;
  endif;

  for f : Feed do
    if seen[f] + 1 < expected_index() then seen[f] := expected_index() - 1; endif;
  endfor;

  for k : Index do
    if k < expected_index() then
      undefine vouched[k];
      undefine spilled[k];
    endif;
  endfor;
end;

function finished() : boolean;
begin
  return (forall f : Feed do
            wire[f].next > MESSAGES & !wire[f].framing
            & isundefined(link[f].kind)
          endforall)
       & !used(1);
end;

-- =============================================================================
-- Start
-- =============================================================================

startstate "start"
begin
  undefine wire;
  undefine link;
  undefine parser;
  undefine buffer;
  undefine vouched;
  undefine spilled;
  for f : Feed do
    wire[f].next := 1;
    wire[f].up := true;
    wire[f].drops := DROPS;
    wire[f].framing := false;
    parser[f].open := false;
    seen[f] := 0;
  endfor;
  session := 1;
  books := 1;
  expect := 1;
  last := 0;
  undefine progress;
end;

-- =============================================================================
-- Feeds
-- =============================================================================

ruleset f : Feed do

  ruleset header_good : boolean do
    rule "feed starts a frame"
      wire[f].up & !wire[f].framing & isundefined(link[f].kind)
      & wire[f].next <= MESSAGES
    ==>
    begin
      wire[f].framing := true;
      wire[f].sent := false;
      wire[f].damaged := !header_good;
      wire[f].first := wire[f].next;
      link[f].kind := HEAD;
      link[f].good := header_good;
    end;
  endruleset;

  ruleset crc_good : boolean do
    rule "feed sends a record"
      wire[f].up & wire[f].framing & isundefined(link[f].kind)
      & wire[f].next <= MESSAGES
    ==>
    begin
      link[f].kind := REC;
      link[f].good := crc_good;
      link[f].index := wire[f].next;
      wire[f].next := wire[f].next + 1;
      wire[f].sent := true;
      if !crc_good then wire[f].damaged := true; endif;
    end;
  endruleset;

  ruleset fcs_good : boolean do
    rule "feed ends a frame"
      wire[f].up & wire[f].framing & wire[f].sent
      & isundefined(link[f].kind) & !(fcs_good & wire[f].damaged)
    ==>
    begin
      link[f].kind := FRAME_END;
      link[f].good := fcs_good;
      link[f].first := wire[f].first;
      link[f].last := wire[f].next - 1;
      wire[f].framing := false;
      undefine wire[f].sent;
      undefine wire[f].damaged;
      undefine wire[f].first;
    end;
  endruleset;

  rule "feed loses a record"
    (!wire[f].up | !wire[f].framing) & wire[f].next <= MESSAGES
  ==>
  begin
    wire[f].next := wire[f].next + 1;
  end;

  -- A link drop resets the receive domain and both sides of its FIFO, so
  -- the frame in flight and any word in the FIFO are gone. The parser ends
  -- the open frame as if its FCS were good, because every record it passed
  -- on had its own CRC checked.
  rule "feed link drops"
    wire[f].up & wire[f].drops > 0
  ==>
  begin
    wire[f].up := false;
    wire[f].drops := wire[f].drops - 1;
    wire[f].framing := false;
    undefine wire[f].sent;
    undefine wire[f].damaged;
    undefine wire[f].first;
    undefine link[f];
    if parser[f].open then commit(f); endif;
    parser[f].open := false;
    undefine parser[f].usable;
    tidy();
  end;

  rule "feed link rejoins"
    !wire[f].up
  ==>
  begin
    wire[f].up := true;
  end;

-- =============================================================================
-- Arbiter
-- =============================================================================

  rule "arbiter takes a message"
    !isundefined(link[f].kind)
  ==>
  var m : Message;
  begin
    m := link[f];
    undefine link[f];
    receive(f, m);
    tidy();
  end;

endruleset;

rule "arbiter drains the gap buffer"
  used(1) & buffer[1].committed
  & session_of(buffer[1].index) = session
  & seq_of(buffer[1].index) = expect
==>
begin
  assert buffer[1].committed "uncommitted record left the gap buffer";
  pass(buffer[1].index, true, false);
  tidy();
end;

rule "arbiter starts the newer session"
  used(1) & buffer[1].committed & session_of(buffer[1].index) > session
==>
begin
  session := session_of(buffer[1].index);
  expect := 1;
  books := session;
  purge();
  tidy();
end;

rule "arbiter declares the gap lost"
  gap_open() & (occupancy() = SLOTS | nobody_can_fill())
==>
begin
  if occupancy() = SLOTS then
    declare_lost(FULL);
  else
    declare_lost(NO_FILLER);
  endif;
  purge();
  tidy();
end;

-- The timer restarts whenever the expected number advances.  One tick with
-- progress only clears the flag, and a tick without progress loses the gap.
rule "gap timer expires"
  gap_open()
==>
begin
  if progress then
    progress := false;
  else
    declare_lost(TIMEOUT);
    purge();
    tidy();
  endif;
end;

-- Once the oldest held record has waited the hold limit, the gap before it
-- is lost, or the record at E passes on its own CRC without its FCS.
rule "oldest held record reaches the hold limit"
  used(1) & session_of(buffer[1].index) = session
==>
begin
  if gap_open() then
    declare_lost(HOLD);
  else
    pass(buffer[1].index, true, false);
  endif;
  purge();
  tidy();
end;

rule "stream complete"
  finished()
==>
begin
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "gap buffer sorted and above the expected number"
  forall i : Slot do
    used(i) ->
      (buffer[i].index >= expected_index()
       & (i = 1 | (used(i - 1) & buffer[i - 1].index < buffer[i].index)))
  endforall;

invariant "uncommitted record belongs to an open frame"
  forall i : Slot do
    (used(i) & !buffer[i].committed) ->
      exists g : Feed do buffer[i].pending[g] & parser[g].open endexists
  endforall;

liveness "stream always drains"
  finished();

cover "gap with a full buffer"
  gap_open() & occupancy() = SLOTS;

cover "gap that no feed can fill"
  gap_open() & nobody_can_fill() & occupancy() < SLOTS;

cover "gap timer about to expire"
  gap_open() & !progress;

cover "one record pending on both feeds"
  exists i : Slot do
    used(i) & !buffer[i].committed & buffer[i].pending[0] & buffer[i].pending[1]
  endexists;

cover "newer session waits behind a gap"
  gap_open() & used(2) & session_of(buffer[2].index) > session;

cover "uncommitted record at the expected number"
  used(1) & !buffer[1].committed
  & session_of(buffer[1].index) = session & seq_of(buffer[1].index) = expect;

cover "record at the expected number behind a committed held copy"
  used(1) & buffer[1].committed
  & session_of(buffer[1].index) = session & seq_of(buffer[1].index) = expect
  & exists g : Feed do
      !isundefined(link[g].kind) & link[g].kind = REC & link[g].good
      & flag(parser[g].usable) & link[g].index = buffer[1].index
    endexists;

cover "uncommitted record while a feed is down"
  used(1) & !buffer[1].committed & exists g : Feed do !wire[g].up endexists;
