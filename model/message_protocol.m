-- Biarritz-SEQ message protocol, one association at the smallest colliding size

const
  NUM_CELLS: 4;
  TSN_MOD: 32;
  HALF: 16;
  WINDOW: 3;
  OLD_BAND: 6;
  NUM_CHUNKS: 4;
  NUM_STREAMS: 2;
  RESERVE: 2;
  PARK_LIMIT: 2;
  MAX_PARKED: 2;
  FIFO_DEPTH: 4;
  NUM_INC: 2;
  MAX_EPOCH: 3;

  SWEEP_EPOCH_TAG: true;

type
  cell_t: 0..NUM_CELLS-1;
  count_t: 0..NUM_CELLS;
  tsn_t: 0..TSN_MOD-1;
  chunk_t: 0..NUM_CHUNKS-1;
  sent_t: 0..NUM_CHUNKS;
  inc_t: 0..NUM_INC-1;
  sid_t: 0..NUM_STREAMS-1;
  ssn_t: 0..1;
  piece_t: 0..1;
  epoch_t: 0..MAX_EPOCH;
  fifo_index_t: 0..FIFO_DEPTH-1;
  fifo_count_t: 0..FIFO_DEPTH;
  park_index_t: 0..MAX_PARKED-1;
  park_count_t: 0..MAX_PARKED;

  owner_count_t: array[cell_t] of 0..8;

  payload_t: record
    inc: inc_t;
    chunk: chunk_t;
    piece: piece_t;
  end;

  descriptor_t: record
    inc: inc_t;
    chunk: chunk_t;
    last: cell_t;
  end;

  info_t: record
    inc: inc_t;
    chunk: chunk_t;
    stored: boolean;
    first: cell_t;
    last: cell_t;
  end;

  result_kind_t: enum { RES_VERDICT, RES_ADVANCE, RES_ARMED };
  verdict_t: enum { VERDICT_DUPLICATE, VERDICT_IN_ORDER, VERDICT_OUT_OF_ORDER };

  result_t: record
    kind: result_kind_t;
    tsn: tsn_t;
    verdict: verdict_t;
    jump: boolean;
    info: info_t;
  end;

  stream_state_t: enum { STREAM_EMPTY, STREAM_READY, STREAM_BUSY };

  stream_t: record
    state: stream_state_t;
    head: cell_t;
    tail_first: cell_t;
    tail_last: cell_t;
  end;

var
  -- sender and network
  sender_inc: inc_t;
  sent: array[inc_t] of sent_t;
  init_visible: boolean;

  -- cells, links, descriptors
  free: array[cell_t] of boolean;
  payload: array[cell_t] of payload_t;
  link: array[cell_t] of cell_t;
  desc: array[cell_t] of descriptor_t;

  -- writer
  writer_busy: boolean;
  writer_inc: inc_t;
  writer_chunk: chunk_t;
  writer_taken: 0..2;
  writer_first: cell_t;
  writer_last: cell_t;

  -- window, one context
  win_armed: boolean;
  win_cum: tsn_t;
  win_seen: array[0..WINDOW-1] of boolean;
  win_epoch: epoch_t;
  win_inc: inc_t;

  -- results to the assembler
  fifo: array[fifo_index_t] of result_t;
  fifo_count: fifo_count_t;

  -- assembler
  asm_armed: boolean;
  asm_epoch: epoch_t;
  asm_next: tsn_t;
  asm_gap: boolean;
  parked: array[park_index_t] of cell_t;
  parked_count: park_count_t;
  open: boolean;
  open_first: cell_t;
  open_last: cell_t;

  -- stream queues and egress
  stream: array[sid_t] of stream_t;
  egress_busy: boolean;
  egress_sid: sid_t;
  egress_first: cell_t;
  egress_only: boolean;

  -- delivered SSN plus one per incarnation and stream, 0 for none
  delivered: array[inc_t] of array[sid_t] of 0..2;

-- Sender's chunks

function chunk_sid(i: chunk_t): sid_t;
begin
  if i = 3 then return 1; endif;
  return 0;
end;

function chunk_ssn(i: chunk_t): ssn_t;
begin
  if i = 1 | i = 2 then return 1; endif;
  return 0;
end;

function chunk_b(i: chunk_t): boolean;
begin
  return i != 2;
end;

function chunk_e(i: chunk_t): boolean;
begin
  return i != 1;
end;

-- index of the chunk's last cell
function last_piece(i: chunk_t): piece_t;
begin
  if i = 1 then return 1; endif;
  return 0;
end;

function chunk_limit(inc: inc_t): sent_t;
begin
  if inc = 0 then return NUM_CHUNKS; endif;
  return 3;
end;

function base(inc: inc_t): tsn_t;
begin
  if inc = 0 then return 30; endif;
  return 18;
end;

-- TSN arithmetic

function ahead(a: tsn_t; b: tsn_t): tsn_t;
begin
  return (a + TSN_MOD - b) % TSN_MOD;
end;

function plus(a: tsn_t; k: tsn_t): tsn_t;
begin
  return (a + k) % TSN_MOD;
end;

function minus_one(a: tsn_t): tsn_t;
begin
  return (a + TSN_MOD - 1) % TSN_MOD;
end;

function before(a: tsn_t; b: tsn_t): boolean;
begin
  return ahead(b, a) >= 1 & ahead(b, a) < HALF;
end;

function chunk_tsn(inc: inc_t; i: chunk_t): tsn_t;
begin
  return plus(base(inc), i);
end;

function desc_tsn(c: cell_t): tsn_t;
begin
  return chunk_tsn(desc[c].inc, desc[c].chunk);
end;

-- Free list

function free_count(): count_t;
var n: count_t;
begin
  n := 0;
  for c: cell_t do
    if free[c] then n := n + 1; endif;
  endfor;
  return n;
end;

function lowest_free(): cell_t;
begin
  for c: cell_t do
    if free[c] then return c; endif;
  endfor;
  error "no free cell";
  return 0;
end;

procedure free_chain(first: cell_t; last: cell_t);
var c: cell_t;
var next: cell_t;
var steps: count_t;
begin
  c := first;
  steps := 0;
  while true do
    assert !free[c] "cell freed twice";
    assert steps < NUM_CELLS "chain longer than the buffer";
    steps := steps + 1;
    if c != last then next := link[c]; endif;
    free[c] := true;
    undefine payload[c];
    undefine link[c];
    undefine desc[c];
    if c = last then return; endif;
    c := next;
  endwhile;
end;

-- Result FIFO

procedure push_result(kind: result_kind_t; tsn: tsn_t);
begin
  assert fifo_count < FIFO_DEPTH "result FIFO overflow";
  fifo[fifo_count].kind := kind;
  fifo[fifo_count].tsn := tsn;
  fifo_count := fifo_count + 1;
end;

procedure pop_result();
begin
  for i: fifo_index_t do
    if i + 1 < fifo_count then
      fifo[i] := fifo[i + 1];
    endif;
  endfor;
  fifo_count := fifo_count - 1;
  undefine fifo[fifo_count];
end;

-- Window, one operation at a time

procedure window_arm(tsn: tsn_t; inc: inc_t);
begin
  win_armed := true;
  win_cum := minus_one(tsn);
  for k: 0..WINDOW-1 do
    win_seen[k] := false;
  endfor;
  win_epoch := (win_epoch + 1) % (MAX_EPOCH + 1);
  win_inc := inc;
  push_result(RES_ARMED, win_cum);
end;

-- Move cum to tsn, then over every seen TSN above it
procedure window_move(tsn: tsn_t; var jump: boolean);
var move: tsn_t;
begin
  move := ahead(tsn, win_cum);
  jump := move >= WINDOW;
  for k: 0..WINDOW-1 do
    if !jump & k + move < WINDOW then
      win_seen[k] := win_seen[k + move];
    else
      win_seen[k] := false;
    endif;
  endfor;
  win_cum := tsn;
  while win_seen[0] do
    win_cum := plus(win_cum, 1);
    for k: 0..WINDOW-2 do
      win_seen[k] := win_seen[k + 1];
    endfor;
    win_seen[WINDOW-1] := false;
  endwhile;
end;

procedure window_retire(tsn: tsn_t);
var jump: boolean;
var d: tsn_t;
begin
  d := ahead(tsn, win_cum);
  if !win_armed | d = 0 | d >= HALF then return; endif;
  window_move(tsn, jump);
  push_result(RES_ADVANCE, win_cum);
  fifo[fifo_count - 1].jump := jump;
end;

procedure window_data(tsn: tsn_t; info: info_t);
var d: tsn_t;
var jump: boolean;
var verdict: verdict_t;
begin
  -- arm on the first chunk or on an unseen restart
  if !win_armed then
    window_arm(tsn, info.inc);
  endif;
  d := ahead(tsn, win_cum);
  if d >= HALF & d <= TSN_MOD - OLD_BAND then
    window_arm(tsn, info.inc);
    d := 1;
  endif;

  -- slide
  if d > WINDOW & d < HALF then
    window_move(plus(win_cum, d - WINDOW), jump);
    push_result(RES_ADVANCE, win_cum);
    fifo[fifo_count - 1].jump := jump;
    d := ahead(tsn, win_cum);
  endif;

  -- verdict
  if d = 0 | d > WINDOW then
    verdict := VERDICT_DUPLICATE;
  elsif win_seen[d - 1] then
    verdict := VERDICT_DUPLICATE;
  elsif d = 1 then
    verdict := VERDICT_IN_ORDER;
  else
    verdict := VERDICT_OUT_OF_ORDER;
  endif;
  push_result(RES_VERDICT, tsn);
  fifo[fifo_count - 1].verdict := verdict;
  fifo[fifo_count - 1].info := info;
  if !info.stored then
    undefine fifo[fifo_count - 1].info.first;
    undefine fifo[fifo_count - 1].info.last;
  endif;

  -- advance
  if verdict != VERDICT_DUPLICATE then
    win_seen[d - 1] := true;
  endif;
  if verdict = VERDICT_IN_ORDER then
    window_move(tsn, jump);
    push_result(RES_ADVANCE, win_cum);
    fifo[fifo_count - 1].jump := false;
  endif;
end;

-- Stream queues

procedure enqueue(first: cell_t; last: cell_t);
var s: sid_t;
begin
  s := chunk_sid(desc[first].chunk);
  if stream[s].state = STREAM_EMPTY then
    stream[s].state := STREAM_READY;
    stream[s].head := first;
  else
    link[stream[s].tail_last] := first;
  endif;
  stream[s].tail_first := first;
  stream[s].tail_last := last;
end;

-- Assembler

procedure discard_open();
begin
  if open then
    free_chain(open_first, open_last);
    open := false;
    undefine open_first;
    undefine open_last;
  endif;
end;

procedure commit(first: cell_t);
var t: tsn_t;
var i: chunk_t;
var after_gap: boolean;
begin
  t := desc_tsn(first);
  i := desc[first].chunk;
  after_gap := asm_gap | t != asm_next;

  if chunk_b(i) then
    discard_open();
    open := true;
    open_first := first;
    open_last := desc[first].last;
  elsif !open | after_gap then
    discard_open();
    free_chain(first, desc[first].last);
  else
    link[open_last] := first;
    open_last := desc[first].last;
  endif;

  if open & chunk_e(i) then
    enqueue(open_first, open_last);
    open := false;
    undefine open_first;
    undefine open_last;
  endif;

  asm_next := plus(t, 1);
  asm_gap := false;
end;

function parked_cells(): count_t;
var n: count_t;
begin
  n := 0;
  for k: park_index_t do
    if k < parked_count then
      n := n + last_piece(desc[parked[k]].chunk) + 1;
    endif;
  endfor;
  return n;
end;

function park_position(t: tsn_t): park_count_t;
begin
  for k: park_index_t do
    if k < parked_count then
      assert desc_tsn(parked[k]) != t "TSN parked twice";
      if before(t, desc_tsn(parked[k])) then return k; endif;
    endif;
  endfor;
  return parked_count;
end;

procedure park(first: cell_t; position: park_count_t);
var k: park_index_t;
begin
  k := parked_count;
  while k > position do
    parked[k] := parked[k - 1];
    k := k - 1;
  endwhile;
  parked[position] := first;
  parked_count := parked_count + 1;
end;

procedure unpark_head();
begin
  for k: park_index_t do
    if k + 1 < parked_count then
      parked[k] := parked[k + 1];
    endif;
  endfor;
  parked_count := parked_count - 1;
  undefine parked[parked_count];
end;

procedure write_desc(info: info_t);
begin
  desc[info.first].inc := info.inc;
  desc[info.first].chunk := info.chunk;
  desc[info.first].last := info.last;
end;

procedure apply_armed(r: result_t);
begin
  while parked_count > 0 do
    free_chain(parked[0], desc[parked[0]].last);
    unpark_head();
  endwhile;
  discard_open();
  asm_armed := true;
  asm_epoch := (asm_epoch + 1) % (MAX_EPOCH + 1);
  asm_next := plus(r.tsn, 1);
  asm_gap := false;
end;

procedure apply_advance(r: result_t);
begin
  assert asm_armed "advance for an unarmed context";
  assert !before(r.tsn, minus_one(asm_next)) "advance behind a commit";
  while parked_count > 0 & (r.jump | !before(r.tsn, desc_tsn(parked[0]))) do
    commit(parked[0]);
    unpark_head();
  endwhile;
  if !before(r.tsn, asm_next) then
    asm_gap := true;
    asm_next := plus(r.tsn, 1);
  endif;
end;

procedure apply_verdict(r: result_t; walk_drop: boolean);
var position: park_count_t;
begin
  assert asm_armed "verdict for an unarmed context";
  switch r.verdict
  case VERDICT_DUPLICATE:
    if r.info.stored then
      free_chain(r.info.first, r.info.last);
    endif;
  case VERDICT_IN_ORDER:
    assert r.tsn = asm_next "in-order verdict off the next expected TSN";
    if r.info.stored then
      write_desc(r.info);
      commit(r.info.first);
    endif;
  case VERDICT_OUT_OF_ORDER:
    assert before(asm_next, r.tsn) "out-of-order verdict at or below the next expected TSN";
    if r.info.stored then
      position := park_position(r.tsn);
      if parked_count < MAX_PARKED
         & parked_cells() + last_piece(r.info.chunk) + 1 <= PARK_LIMIT
         & free_count() >= RESERVE
         & !(walk_drop & position < parked_count) then
        write_desc(r.info);
        park(r.info.first, position);
      else
        free_chain(r.info.first, r.info.last);
      endif;
    endif;
  endswitch;
end;

-- Ownership: every cell is in exactly one place

function chain_length(first: cell_t; last: cell_t): count_t;
var c: cell_t;
var n: count_t;
begin
  c := first;
  n := 1;
  while c != last do
    if n = NUM_CELLS then return NUM_CELLS; endif;
    c := link[c];
    n := n + 1;
  endwhile;
  return n;
end;

function message_last(first: cell_t): cell_t;
var c: cell_t;
var steps: count_t;
begin
  c := first;
  steps := 0;
  while !chunk_e(desc[c].chunk) do
    assert steps < NUM_CELLS "message without an end";
    steps := steps + 1;
    c := link[desc[c].last];
  endwhile;
  return desc[c].last;
end;

procedure mark(var n: owner_count_t; first: cell_t; last: cell_t);
var c: cell_t;
var steps: count_t;
begin
  c := first;
  steps := 0;
  while true do
    if n[c] < 8 then n[c] := n[c] + 1; endif;
    steps := steps + 1;
    if c = last | steps = NUM_CELLS then return; endif;
    c := link[c];
  endwhile;
end;

function owners_ok(): boolean;
var n: owner_count_t;
var last: cell_t;
begin
  for c: cell_t do
    if free[c] then n[c] := 1; else n[c] := 0; endif;
  endfor;

  -- writer and results
  if writer_busy & writer_taken > 0 then
    mark(n, writer_first, writer_last);
  endif;
  for i: fifo_index_t do
    if i < fifo_count then
      if fifo[i].kind = RES_VERDICT then
        if fifo[i].info.stored then
          mark(n, fifo[i].info.first, fifo[i].info.last);
        endif;
      endif;
    endif;
  endfor;

  -- assembler
  for k: park_index_t do
    if k < parked_count then
      mark(n, parked[k], desc[parked[k]].last);
    endif;
  endfor;
  if open then
    mark(n, open_first, open_last);
  endif;

  -- queues and egress
  if egress_busy then
    last := message_last(egress_first);
    mark(n, egress_first, last);
  endif;
  for s: sid_t do
    switch stream[s].state
    case STREAM_READY:
      mark(n, stream[s].head, stream[s].tail_last);
    case STREAM_BUSY:
      if !egress_busy | egress_sid != s then return false; endif;
      mark(n, link[last], stream[s].tail_last);
    else
    endswitch;
  endfor;

  for c: cell_t do
    if n[c] != 1 then return false; endif;
  endfor;
  return true;
end;

-- Egress: walk the message against what the sender sent

procedure deliver();
var c: cell_t;
var frag: cell_t;
var inc: inc_t;
var i: chunk_t;
var s: sid_t;
var ssn: ssn_t;
var next: cell_t;
var done: boolean;
begin
  frag := egress_first;
  inc := desc[frag].inc;
  i := desc[frag].chunk;
  assert chunk_b(i) "message does not start with a B fragment";
  s := chunk_sid(i);
  ssn := chunk_ssn(i);
  assert s = egress_sid "message on a foreign stream";

  -- fragments and cells in order
  done := false;
  while !done do
    assert desc[frag].inc = inc & desc[frag].chunk = i "foreign fragment in message";
    c := frag;
    for p: piece_t do
      if p <= last_piece(i) then
        assert payload[c].inc = inc & payload[c].chunk = i & payload[c].piece = p "wrong data in cell";
        if p < last_piece(i) then c := link[c]; endif;
      endif;
    endfor;
    assert c = desc[frag].last "fragment ends off its last cell";
    done := chunk_e(i);
    if !done then
      frag := link[c];
      i := i + 1;
    endif;
  endwhile;

  -- order per stream
  assert delivered[inc][s] <= ssn "stream delivered out of order or twice";
  delivered[inc][s] := ssn + 1;

  -- next head, then return the chain
  if egress_only then
    free_chain(egress_first, c);
  else
    assert stream[s].state = STREAM_BUSY "head returned to a stream that is not busy";
    next := link[c];
    stream[s].state := STREAM_READY;
    stream[s].head := next;
    free_chain(egress_first, c);
  endif;
  egress_busy := false;
  undefine egress_sid;
  undefine egress_first;
  undefine egress_only;
end;

-- Network and sender

rule "sender sends a chunk"
  sent[sender_inc] < chunk_limit(sender_inc)
==>
begin
  sent[sender_inc] := sent[sender_inc] + 1;
end;

rule "association restarts"
  sender_inc = 0
==>
begin
  sender_inc := 1;
  init_visible := true;
end;

rule "tap sees INIT"
  init_visible & !writer_busy & fifo_count < FIFO_DEPTH
==>
begin
  init_visible := false;
  window_arm(base(sender_inc), sender_inc);
end;

-- A SACK acknowledges only what the receiver got through the tap
ruleset x: tsn_t do
  rule "tap sees SACK in the reverse context"
    !writer_busy & fifo_count < FIFO_DEPTH
    & win_armed & win_inc = sender_inc
    & ahead(x, minus_one(base(sender_inc))) <= sent[sender_inc]
  ==>
  begin
    window_retire(x);
  endrule;
endruleset;

-- Writer

ruleset i: chunk_t do
  rule "tap sees DATA"
    !writer_busy & i < sent[sender_inc]
  ==>
  begin
    init_visible := false;
    writer_busy := true;
    writer_inc := sender_inc;
    writer_chunk := i;
    writer_taken := 0;
  endrule;
endruleset;

rule "writer takes a cell"
  writer_busy & writer_taken <= last_piece(writer_chunk) & free_count() >= 2
==>
var c: cell_t;
begin
  c := lowest_free();
  free[c] := false;
  payload[c].inc := writer_inc;
  payload[c].chunk := writer_chunk;
  payload[c].piece := writer_taken;
  if writer_taken = 0 then
    writer_first := c;
  else
    link[writer_last] := c;
  endif;
  writer_last := c;
  writer_taken := writer_taken + 1;
endrule;

procedure writer_idle();
begin
  writer_busy := false;
  undefine writer_inc;
  undefine writer_chunk;
  undefine writer_taken;
  undefine writer_first;
  undefine writer_last;
end;

procedure writer_return();
begin
  if writer_taken > 0 then
    free_chain(writer_first, writer_last);
  endif;
end;

rule "chunk ends"
  writer_busy & writer_taken = last_piece(writer_chunk) + 1
  & fifo_count <= FIFO_DEPTH - 3
==>
var info: info_t;
begin
  info.inc := writer_inc;
  info.chunk := writer_chunk;
  info.stored := true;
  info.first := writer_first;
  info.last := writer_last;
  window_data(chunk_tsn(writer_inc, writer_chunk), info);
  writer_idle();
endrule;

-- The link table never hands out its last free cell
rule "buffer full"
  writer_busy & writer_taken <= last_piece(writer_chunk) & free_count() <= 1
  & fifo_count <= FIFO_DEPTH - 3
==>
var info: info_t;
begin
  writer_return();
  info.inc := writer_inc;
  info.chunk := writer_chunk;
  info.stored := false;
  window_data(chunk_tsn(writer_inc, writer_chunk), info);
  writer_idle();
endrule;

rule "chunk truncated"
  writer_busy
==>
begin
  writer_return();
  writer_idle();
endrule;

-- Assembler

ruleset walk_drop: boolean do
  rule "assembler applies a result"
    fifo_count > 0
  ==>
  var r: result_t;
  begin
    r := fifo[0];
    pop_result();
    switch r.kind
    case RES_ARMED: apply_armed(r);
    case RES_ADVANCE: apply_advance(r);
    case RES_VERDICT: apply_verdict(r, walk_drop);
    endswitch;
  endrule;
endruleset;

-- Sweeper, at any time: the two-visit rule is left to the nondeterminism

-- The retire carries the epoch of the last armed result the assembler applied,
-- and the window drops it once the context has been armed again. Without the
-- tag a retire built from the old parked list lands in the new association.
rule "sweeper retires the first hole"
  asm_armed & parked_count > 0 & fifo_count < FIFO_DEPTH
==>
begin
  if !SWEEP_EPOCH_TAG | asm_epoch = win_epoch then
    window_retire(minus_one(desc_tsn(parked[0])));
  endif;
endrule;

rule "sweeper discards the open message"
  open
==>
begin
  discard_open();
endrule;

-- Egress

ruleset s: sid_t do
  rule "egress takes a message"
    !egress_busy & stream[s].state = STREAM_READY
  ==>
  begin
    egress_busy := true;
    egress_sid := s;
    egress_first := stream[s].head;
    egress_only := stream[s].head = stream[s].tail_first;
    if egress_only then
      stream[s].state := STREAM_EMPTY;
      undefine stream[s].tail_first;
      undefine stream[s].tail_last;
    else
      stream[s].state := STREAM_BUSY;
    endif;
    undefine stream[s].head;
  endrule;
endruleset;

rule "egress sends the message"
  egress_busy
==>
begin
  deliver();
endrule;

startstate "reset"
begin
  sender_inc := 0;
  for k: inc_t do
    sent[k] := 0;
    for s: sid_t do
      delivered[k][s] := 0;
    endfor;
  endfor;
  init_visible := true;

  for c: cell_t do
    free[c] := true;
    undefine payload[c];
    undefine link[c];
    undefine desc[c];
  endfor;

  writer_busy := false;
  undefine writer_inc;
  undefine writer_chunk;
  undefine writer_taken;
  undefine writer_first;
  undefine writer_last;

  win_armed := false;
  undefine win_cum;
  undefine win_seen;
  win_epoch := 0;
  undefine win_inc;

  undefine fifo;
  fifo_count := 0;

  asm_armed := false;
  asm_epoch := 0;
  undefine asm_next;
  asm_gap := false;
  undefine parked;
  parked_count := 0;
  open := false;
  undefine open_first;
  undefine open_last;

  for s: sid_t do
    stream[s].state := STREAM_EMPTY;
    undefine stream[s].head;
    undefine stream[s].tail_first;
    undefine stream[s].tail_last;
  endfor;
  egress_busy := false;
  undefine egress_sid;
  undefine egress_first;
  undefine egress_only;
endstartstate;

-- Properties

invariant "every cell in exactly one place"
  owners_ok();

invariant "cum never passes a TSN the sender has not sent"
  win_armed -> ahead(win_cum, minus_one(base(win_inc))) <= sent[win_inc];

liveness "every cell can become free"
  forall c: cell_t do free[c] endforall;
