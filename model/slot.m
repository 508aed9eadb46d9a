-- The model steps slot by slot. In each step the block's command for slot c
-- goes out, the host's word for slot c + LOOK + 1 arrives at the snoop pins,
-- and the block may claim that slot. One NDP bank, one candidate at a time.

const
  LOOK: 2;                  -- host slots beyond T seen when T is committed
  LATE: 2;                  -- slots after commit in which a late conflict lands
  CREDITS: 2;               -- read buffer, in bursts
  NSEQ: 2;                  -- operation sequence numbers
  BURSTS: 2;                -- bursts per operation
  QUEUE: 2;                 -- active and waiting operation
  IDS: 4;                   -- identities of reads and operations (checks only)

  -- False: the host refreshes in any slot, as before the guard has seen a
  -- refresh. True: the guard knows the window and the host keeps to it, and
  -- late conflicts from W_CONFLICT are the only faults left.
  REFRESH_WINDOWS: false;

  -- Host words after a command in which a host PREab or REFab would cut it
  ACT_REACH: 4;             -- tRAS
  RD_REACH: 4;              -- tRTP and tRP of a RDA
  PRE_REACH: 3;             -- tRP
  GUARD_SPAN: 5;            -- slots without ACT before the window's earliest slot

  -- Each rule that the model forced; false brings its counterexample back
  CHECK_CARRY: true;        -- a claim needs no two-clock command carried in
  MERGE_HOLDS: true;        -- the merge adds nothing from lane reset to flush
  SEQ_GUARD: true;          -- a sequence number is reused only when free
  FLUSH_AFTER_DRAIN: true;  -- the flush waits until every read has arrived
  CHECK_REFRESH: true;      -- RD and PRE keep their own room to the refresh window

type
  Kind: enum { K_ACT, K_RD, K_PRE };
  Word: enum { W_EMPTY, W_OTHER, W_CONFLICT, W_ALLBANK, W_NDPBANK };
  BankState: enum { B_UNKNOWN, B_CLOSED, B_OURS, B_HOST };
  Seq: 0..NSEQ-1;
  Id: 0..IDS-1;
  Offset: 0..LOOK;
  Lane: 0..1;
  Depth: 0..CREDITS;
  Count: 0..BURSTS;

  Claim: record
    kind: Kind;
    offset: Offset;
    seq: Seq;
    op: Id;
    last: boolean;
    busy: boolean;          -- host part of the slot not empty (check only)
  end;

  Sent: record              -- a command in the late window
    kind: Kind;
    seq: Seq;
    op: Id;
    read: Id;
  end;

  Operation: record
    seq: Seq;
    op: Id;
    issued: Count;
    added: Count;
  end;

  Tag: record
    seq: Seq;
    op: Id;
    read: Id;
    last: boolean;
    touched: boolean;       -- late conflict or lane reset (check only)
  end;

var
  -- host side and DRAM
  carry: boolean;           -- last word carries a command into the next slot
  truth: BankState;
  truth_op: Id;
  history: array [1..LATE] of record valid: boolean; sent: Sent; end;
  flight: array [Lane] of array [0..CREDITS-1] of Id;
  flight_count: array [Lane] of Depth;

  -- refresh window
  near: boolean;            -- the guard is closing, the window follows
  to_window: 0..GUARD_SPAN; -- slots from this step's host word to the window's earliest slot
  calm: boolean;            -- no faults from here on (liveness only)

  -- resets
  core_rst: boolean;
  lane_rst: array [Lane] of boolean;
  hold: boolean;

  -- block
  view: BankState;
  view_op: Id;
  claim_valid: boolean;
  claim: Claim;
  queue: array [0..QUEUE-1] of Operation;
  queue_count: 0..QUEUE;
  next_seq: Seq;
  next_op: Id;
  next_read: Id;
  seq_dead: array [Seq] of boolean;
  credits: Depth;
  tags: array [0..CREDITS-1] of Tag;
  tag_count: Depth;
  buffer: array [Lane] of array [0..CREDITS-1] of Id;
  buffer_count: array [Lane] of Depth;

-- HELPERS

function conflicts(w: Word; k: Kind): boolean;
begin
  if k = K_PRE then
    return w = W_ALLBANK | w = W_NDPBANK;
  end;
  return w = W_CONFLICT | w = W_ALLBANK | w = W_NDPBANK;
end;

function reach(k: Kind): 0..LOOK+LATE;
begin
  switch k
  case K_ACT:
    return ACT_REACH;
  case K_RD:
    return RD_REACH;
  else
    return PRE_REACH;
  end;
end;

function read_count_in_history(): 0..LATE;
var n: 0..LATE;
begin
  n := 0;
  for i: 1..LATE do
    if history[i].valid & history[i].sent.kind = K_RD then
      n := n + 1;
    end;
  end;
  return n;
end;

function seq_free(s: Seq): boolean;
begin
  for i: 0..QUEUE-1 do
    if i < queue_count & queue[i].seq = s then
      return false;
    end;
  end;
  for i: 0..CREDITS-1 do
    if i < tag_count & tags[i].seq = s then
      return false;
    end;
  end;
  return true;
end;

procedure drop_claim();
begin
  if claim.kind = K_RD then
    credits := credits + 1;
  end;
  claim_valid := false;
  undefine claim;
end;

procedure remove_operation(i: 0..QUEUE-1);
begin
  for j: 0..QUEUE-2 do
    if j >= i & j + 1 < queue_count then
      queue[j] := queue[j + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

-- Abort the live operation with identity op, if there is one
procedure abort_operation(op: Id);
var found: boolean;
var index: 0..QUEUE-1;
begin
  found := false;
  for i: 0..QUEUE-1 do
    if i < queue_count & queue[i].op = op then
      found := true;
      index := i;
    end;
  end;
  if found then
    seq_dead[queue[index].seq] := true;
    if claim_valid & claim.op = op then
      drop_claim();
    end;
    remove_operation(index);
  end;
end;

procedure pop_tag();
begin
  for j: 0..CREDITS-2 do
    if j + 1 < tag_count then
      tags[j] := tags[j + 1];
    end;
  end;
  tag_count := tag_count - 1;
  undefine tags[tag_count];
  credits := credits + 1;
end;

procedure pop_buffers();
begin
  for l: Lane do
    for j: 0..CREDITS-2 do
      if j + 1 < buffer_count[l] then
        buffer[l][j] := buffer[l][j + 1];
      end;
    end;
    buffer_count[l] := buffer_count[l] - 1;
    undefine buffer[l][buffer_count[l]];
  end;
end;

procedure start_hold();
begin
  hold := true;
  for i: 0..CREDITS-1 do
    if i < tag_count then
      tags[i].touched := true;
    end;
  end;
  if claim_valid & claim.kind != K_PRE then
    drop_claim();
  end;
end;

procedure reset_block();
begin
  claim_valid := false;
  undefine claim;
  undefine queue;
  queue_count := 0;
  next_seq := 0;
  for s: Seq do
    seq_dead[s] := false;
  end;
  credits := CREDITS;
  undefine tags;
  tag_count := 0;
  undefine buffer;
  for l: Lane do
    buffer_count[l] := 0;
  end;
  view := B_UNKNOWN;
  undefine view_op;
  hold := false;
end;

-- The issuing operation: the oldest one with bursts left to read
function issuing(): 0..QUEUE;
begin
  for i: 0..QUEUE-1 do
    if i < queue_count & queue[i].issued < BURSTS then
      return i;
    end;
  end;
  return QUEUE;
end;

-- SLOT c GOES OUT

procedure issue(var sent_valid: boolean; var sent: Sent);
begin
  sent_valid := false;
  if !(claim_valid & claim.offset = 0) then
    return;
  end;
  assert !claim.busy "two commands in one slot";

  sent.kind := claim.kind;
  sent.seq := claim.seq;
  sent.op := claim.op;
  undefine sent.read;
  switch claim.kind
  case K_PRE:
    truth := B_CLOSED;
    undefine truth_op;
    view := B_CLOSED;
    undefine view_op;
  case K_ACT:
    assert truth = B_CLOSED "ACT to an open bank";
    truth := B_OURS;
    truth_op := claim.op;
    view := B_OURS;
    view_op := claim.op;
  case K_RD:
    assert truth = B_OURS & truth_op = claim.op "RD to a row that the operation did not open";
    sent.read := next_read;
    tags[tag_count].seq := claim.seq;
    tags[tag_count].op := claim.op;
    tags[tag_count].read := next_read;
    tags[tag_count].last := claim.last;
    tags[tag_count].touched := false;
    tag_count := tag_count + 1;
    next_read := (next_read + 1) % IDS;
    if claim.last then
      truth := B_CLOSED;
      undefine truth_op;
      view := B_CLOSED;
      undefine view_op;
    end;
  end;

  if claim.kind != K_PRE then
    for i: 0..QUEUE-1 do
      if i < queue_count & queue[i].op = claim.op & claim.kind = K_RD then
        queue[i].issued := queue[i].issued + 1;
      end;
    end;
  end;
  sent_valid := true;
  claim_valid := false;
  undefine claim;
end;

-- Commands leave the late window; a read's data is then on its way
procedure advance_history(sent_valid: boolean; sent: Sent);
begin
  if history[LATE].valid & history[LATE].sent.kind = K_RD then
    for l: Lane do
      if flight_count[l] = CREDITS then
        error "more reads in flight than credits";
      end;
      flight[l][flight_count[l]] := history[LATE].sent.read;
      flight_count[l] := flight_count[l] + 1;
    end;
  end;
  for i: 2..LATE do
    history[LATE + 2 - i] := history[LATE + 1 - i];
  end;
  history[1].valid := sent_valid;
  if sent_valid then
    history[1].sent := sent;
  else
    undefine history[1].sent;
  end;
end;

-- THE HOST WORD FOR SLOT c + LOOK + 1

-- A refresh in the look-ahead only cancels the claim
procedure check_refresh();
begin
  for i: 1..LATE do
    if history[i].valid & LOOK + i <= reach(history[i].sent.kind) then
      error "host refresh inside tRAS, tRTP or tRP of the block's command";
    end;
  end;
end;

procedure host_word(w: Word);
begin
  -- refresh window
  if REFRESH_WINDOWS & w = W_ALLBANK then
    check_refresh();
    near := false;
    undefine to_window;
  end;

  -- DRAM and bank table
  if w = W_ALLBANK then
    truth := B_CLOSED;
    undefine truth_op;
  elsif w = W_NDPBANK then
    truth := B_HOST;
    undefine truth_op;
  end;
  if core_rst then
    return;
  end;
  if w = W_ALLBANK then
    view := B_CLOSED;
    undefine view_op;
  elsif w = W_NDPBANK then
    view := B_HOST;
    undefine view_op;
  end;

  -- cancel inside the look-ahead
  if claim_valid & conflicts(w, claim.kind) then
    drop_claim();
  end;

  -- late conflicts against commands already sent
  for i: 1..LATE do
    if history[i].valid & history[i].sent.kind != K_PRE
       & conflicts(w, history[i].sent.kind) then
      if history[i].sent.kind = K_RD then
        for j: 0..CREDITS-1 do
          if j < tag_count & tags[j].read = history[i].sent.read then
            tags[j].touched := true;
          end;
        end;
      elsif w = W_CONFLICT & view = B_OURS & view_op = history[i].sent.op then
        view := B_UNKNOWN;
        undefine view_op;
      end;
      abort_operation(history[i].sent.op);
    end;
  end;

  -- protocol error
  if w = W_NDPBANK & queue_count > 0 then
    abort_operation(queue[0].op);
  end;
end;

procedure try_claim(w: Word; carried: boolean);
var i: 0..QUEUE;
var k: Kind;
begin
  if core_rst | claim_valid then
    return;
  end;
  if w != W_EMPTY | (CHECK_CARRY & carried) then
    return;
  end;
  i := issuing();
  if i = QUEUE then
    return;
  end;

  if view = B_CLOSED then
    k := K_ACT;
  elsif view = B_OURS & view_op = queue[i].op then
    k := K_RD;
  else
    k := K_PRE;
  end;
  if hold & k != K_PRE then
    return;
  end;

  -- refresh guard
  if near & (k = K_ACT | (CHECK_REFRESH & to_window <= reach(k))) then
    return;
  end;
  if k = K_RD then
    if credits = 0 then
      return;
    end;
    credits := credits - 1;
  end;

  claim_valid := true;
  claim.kind := k;
  claim.offset := LOOK;
  claim.seq := queue[i].seq;
  claim.op := queue[i].op;
  claim.last := k = K_RD & queue[i].issued = BURSTS - 1;
  claim.busy := w != W_EMPTY | carried;
end;

-- RULES

startstate
begin
  carry := false;
  truth := B_CLOSED;
  undefine truth_op;
  for i: 1..LATE do
    history[i].valid := false;
    undefine history[i].sent;
  end;
  undefine flight;
  for l: Lane do
    flight_count[l] := 0;
    lane_rst[l] := false;
  end;
  core_rst := false;
  next_op := 0;
  next_read := 0;
  near := false;
  undefine to_window;
  calm := false;
  reset_block();
end;

ruleset w: Word; carry_out: boolean; take: boolean do
  rule "slot"
    !(w = W_EMPTY & carry_out)
    & !(REFRESH_WINDOWS & w = W_ALLBANK & !(near & to_window = 0))
    & !(REFRESH_WINDOWS & w = W_NDPBANK)
    & !(calm & w = W_CONFLICT)
  ==>
  var sent_valid: boolean;
  var sent: Sent;
  var carried: boolean;
  begin
    issue(sent_valid, sent);
    advance_history(sent_valid, sent);
    if claim_valid then
      claim.offset := claim.offset - 1;
    end;
    carried := carry;
    host_word(w);
    if take then
      try_claim(w, carried);
    end;
    carry := carry_out;
    if near & to_window > 0 then
      to_window := to_window - 1;
    end;
  end;
end;

-- The window may come at any time, and the guard counts to it exactly
rule "refresh window nears"
  REFRESH_WINDOWS & !near
==>
begin
  near := true;
  to_window := GUARD_SPAN;
end;

rule "faults stop"
  REFRESH_WINDOWS & !calm
==>
begin
  calm := true;
end;

rule "OP_START"
  !core_rst & queue_count < QUEUE & (!SEQ_GUARD | seq_free(next_seq))
==>
begin
  queue[queue_count].seq := next_seq;
  queue[queue_count].op := next_op;
  queue[queue_count].issued := 0;
  queue[queue_count].added := 0;
  queue_count := queue_count + 1;
  seq_dead[next_seq] := false;
  next_seq := (next_seq + 1) % NSEQ;
  next_op := (next_op + 1) % IDS;
end;

ruleset l: Lane do
  rule "lane delivers a word"
    flight_count[l] > 0 & !lane_rst[l] & !core_rst
  ==>
  begin
    if buffer_count[l] = CREDITS then
      error "read buffer overflow";
    end;
    if buffer_count[l] >= tag_count then
      error "read word without a tag";
    end;
    buffer[l][buffer_count[l]] := flight[l][0];
    buffer_count[l] := buffer_count[l] + 1;
    for j: 0..CREDITS-2 do
      if j + 1 < flight_count[l] then
        flight[l][j] := flight[l][j + 1];
      end;
    end;
    flight_count[l] := flight_count[l] - 1;
    undefine flight[l][flight_count[l]];
  end;

  rule "lane loses a word in reset"
    flight_count[l] > 0 & (lane_rst[l] | core_rst)
  ==>
  begin
    for j: 0..CREDITS-2 do
      if j + 1 < flight_count[l] then
        flight[l][j] := flight[l][j + 1];
      end;
    end;
    flight_count[l] := flight_count[l] - 1;
    undefine flight[l][flight_count[l]];
  end;

  rule "lane reset"
    !lane_rst[l] & !REFRESH_WINDOWS
  ==>
  begin
    lane_rst[l] := true;
    if !core_rst then
      start_hold();
    end;
  end;

  rule "lane reset ends"
    lane_rst[l]
  ==>
  begin
    lane_rst[l] := false;
  end;
end;

-- The hold lasts longer than any read's way to the read buffer
rule "flush"
  hold & !core_rst & !lane_rst[0] & !lane_rst[1]
  & (!FLUSH_AFTER_DRAIN
     | (flight_count[0] = 0 & flight_count[1] = 0 & read_count_in_history() = 0))
==>
begin
  for i: 0..CREDITS-1 do
    if i < tag_count then
      abort_operation(tags[i].op);
    end;
  end;
  undefine tags;
  tag_count := 0;
  undefine buffer;
  for l: Lane do
    buffer_count[l] := 0;
  end;
  credits := CREDITS;
  hold := false;
end;

ruleset uncorrectable: boolean do
  rule "merge"
    !core_rst & tag_count > 0 & buffer_count[0] > 0 & buffer_count[1] > 0
    & !(MERGE_HOLDS & hold) & !(REFRESH_WINDOWS & uncorrectable)
  ==>
  var t: Tag;
  var index: 0..QUEUE;
  begin
    t := tags[0];
    if !seq_dead[t.seq] then
      index := QUEUE;
      for i: 0..QUEUE-1 do
        if i < queue_count & queue[i].seq = t.seq then
          index := i;
        end;
      end;
      assert index < QUEUE "read of no live operation";
      if uncorrectable then
        abort_operation(queue[index].op);
      else
        assert buffer[0][0] = t.read & buffer[1][0] = t.read "misaligned burst added";
        assert !t.touched "read touched by a late conflict or a lane reset added";
        assert queue[index].op = t.op "read added to another operation";
        queue[index].added := queue[index].added + 1;
        if t.last then
          assert queue[index].added = BURSTS "operation ended early";
          remove_operation(index);
        end;
      end;
    end;
    pop_tag();
    pop_buffers();
  end;
end;

rule "rst_n"
  !core_rst & !REFRESH_WINDOWS
==>
begin
  core_rst := true;
  reset_block();
  for i: 1..LATE do
    history[i].valid := false;
    undefine history[i].sent;
  end;
end;

-- rst_n lasts longer than any read's way to the read buffer
rule "rst_n ends"
  core_rst & flight_count[0] = 0 & flight_count[1] = 0
==>
begin
  core_rst := false;
  hold := lane_rst[0] | lane_rst[1];
end;

-- PROPERTIES

invariant "credits and tags balance"
  core_rst
  | credits + tag_count + (claim_valid & claim.kind = K_RD ? 1 : 0) = CREDITS;

invariant "no read word without its tag"
  core_rst
  | forall l: Lane do
      flight_count[l] + buffer_count[l] + read_count_in_history() <= tag_count
    end;

invariant "the bank view is never wrong"
  (view = B_CLOSED -> truth = B_CLOSED)
  & (view = B_OURS -> truth = B_OURS & truth_op = view_op);

-- With refresh windows the faults can stop in any state, and no operation
-- can be aborted after that
liveness "every operation can finish"
  (calm | !REFRESH_WINDOWS) & queue_count = 0 & tag_count = 0 & !claim_valid & !hold & !core_rst;
