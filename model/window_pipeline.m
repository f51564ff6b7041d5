-- Biarritz-SEQ window pipeline W0 to W3, cycle by cycle, against an atomic reference

const
  WORD_BITS: 2;
  NUM_WORDS: 2;
  WINDOW: 4;
  TSN_MOD: 16;
  HALF: 8;
  OLD_BAND: 2;
  FIFO_DEPTH: 3;
  MAX_EPOCH: 3;
  NUM_CHOICES: 9;
  MAX_OPS: 4;

  -- Clear these to remove a bypass and see the model fail
  WORD_BYPASS: true;
  CONTEXT_BYPASS: true;

type
  ctx_t: 0..1;
  tsn_t: 0..TSN_MOD-1;
  word_t: 0..NUM_WORDS-1;
  bit_t: 0..WORD_BITS-1;
  bits_t: array[bit_t] of boolean;
  epoch_t: 0..MAX_EPOCH;
  seq_t: 0..7;
  choice_t: 0..NUM_CHOICES-1;
  junk_t: 0..3;
  fifo_index_t: 0..FIFO_DEPTH-1;
  fifo_count_t: 0..FIFO_DEPTH;

  kind_t: enum { OP_DATA, OP_RETIRE, OP_ARM, OP_WALK, OP_CLEAR };
  verdict_t: enum { VERDICT_DUPLICATE, VERDICT_IN_ORDER, VERDICT_OUT_OF_ORDER };
  result_kind_t: enum { RES_VERDICT, RES_ADVANCE, RES_ARMED };

  context_t: record
    armed: boolean;
    cum: tsn_t;
    epoch: epoch_t;
  end;

  -- tsn is the chunk TSN, the retire or walk goal, or the initial TSN
  op_t: record
    valid: boolean;
    kind: kind_t;
    ctx: ctx_t;
    tsn: tsn_t;
    word: word_t;
    epoch: epoch_t;
    words_left: 0..NUM_WORDS-1;
    pending: boolean;
    data_tsn: tsn_t;
    slide: boolean;
    seq: seq_t;
    want: verdict_t;
    want_cum: tsn_t;
    want_slide: boolean;
  end;

  write_t: record
    valid: boolean;
    ctx: ctx_t;
    word_enable: boolean;
    word: word_t;
    bits: bits_t;
    state: context_t;
  end;

  result_t: record
    kind: result_kind_t;
    ctx: ctx_t;
    tsn: tsn_t;
    verdict: verdict_t;
    slide: boolean;
    seq: seq_t;
    want: verdict_t;
    want_cum: tsn_t;
    want_slide: boolean;
  end;

  reference_t: record
    cum: tsn_t;
    seen: array[0..WINDOW-1] of boolean;
  end;

var
  -- pipeline
  w0: op_t;
  w1: op_t;
  w1_read: bits_t;
  w2: op_t;
  w2_read: bits_t;
  w2_context: context_t;
  w3: write_t;
  written1: write_t;
  written2: write_t;
  replay: array[0..1] of op_t;
  spawn: op_t;

  -- bitmap memory and context flops
  bitmap: array[ctx_t] of array[word_t] of bits_t;
  table: array[ctx_t] of context_t;

  -- results and the assembler's view
  fifo: array[fifo_index_t] of result_t;
  fifo_count: fifo_count_t;
  seen_cum: array[ctx_t] of tsn_t;
  next_seq_out: seq_t;

  -- atomic reference
  reference: array[ctx_t] of reference_t;
  next_seq_in: seq_t;
  ops_left: 0..MAX_OPS;

-- TSN helpers

function ahead(a: tsn_t; b: tsn_t): tsn_t;
begin
  return (a + TSN_MOD - b) % TSN_MOD;
end;

function plus(a: tsn_t; k: tsn_t): tsn_t;
begin
  return (a + k) % TSN_MOD;
end;

function minus(a: tsn_t; k: tsn_t): tsn_t;
begin
  return (a + TSN_MOD - k) % TSN_MOD;
end;

function word_of(t: tsn_t): word_t;
begin
  return (t % WINDOW) / WORD_BITS;
end;

function bit_of(t: tsn_t): bit_t;
begin
  return t % WORD_BITS;
end;

function restart_band(a: tsn_t): boolean;
begin
  return a >= HALF & a <= TSN_MOD - OLD_BAND;
end;

-- Empty records

procedure clear_op(var op: op_t);
begin
  undefine op;
  op.valid := false;
end;

procedure clear_write(var w: write_t);
begin
  undefine w;
  w.valid := false;
end;

-- Result FIFO

procedure push(kind: result_kind_t; ctx: ctx_t; tsn: tsn_t);
begin
  assert fifo_count < FIFO_DEPTH "result FIFO overflow";
  undefine fifo[fifo_count];
  fifo[fifo_count].kind := kind;
  fifo[fifo_count].ctx := ctx;
  fifo[fifo_count].tsn := tsn;
  fifo_count := fifo_count + 1;
end;

procedure push_verdict(op: op_t; verdict: verdict_t);
begin
  push(RES_VERDICT, op.ctx, op.tsn);
  fifo[fifo_count - 1].verdict := verdict;
  fifo[fifo_count - 1].slide := op.slide;
  fifo[fifo_count - 1].seq := op.seq;
  fifo[fifo_count - 1].want := op.want;
  fifo[fifo_count - 1].want_cum := op.want_cum;
  fifo[fifo_count - 1].want_slide := op.want_slide;
end;

-- Atomic reference

procedure reference_move(var r: reference_t; goal: tsn_t);
var move: tsn_t;
begin
  move := ahead(goal, r.cum);
  for k: 0..WINDOW-1 do
    if move < WINDOW & k + move < WINDOW then
      r.seen[k] := r.seen[k + move];
    else
      r.seen[k] := false;
    endif;
  endfor;
  r.cum := goal;
  while r.seen[0] do
    r.cum := plus(r.cum, 1);
    for k: 0..WINDOW-2 do
      r.seen[k] := r.seen[k + 1];
    endfor;
    r.seen[WINDOW-1] := false;
  endwhile;
end;

procedure reference_arm(var r: reference_t; tsn: tsn_t);
begin
  r.cum := minus(tsn, 1);
  for k: 0..WINDOW-1 do
    r.seen[k] := false;
  endfor;
end;

procedure reference_data(var op: op_t);
var a: tsn_t;
begin
  alias r: reference[op.ctx] do
    op.want_slide := false;
    if restart_band(ahead(op.tsn, r.cum)) then
      reference_arm(r, op.tsn);
    endif;
    a := ahead(op.tsn, r.cum);
    if a > WINDOW & a < HALF then
      op.want_slide := true;
      reference_move(r, minus(op.tsn, WINDOW));
      a := ahead(op.tsn, r.cum);
    endif;
    op.want_cum := r.cum;
    if a = 0 | a > WINDOW then
      op.want := VERDICT_DUPLICATE;
    elsif r.seen[a - 1] then
      op.want := VERDICT_DUPLICATE;
    elsif a = 1 then
      op.want := VERDICT_IN_ORDER;
      reference_move(r, op.tsn);
    else
      op.want := VERDICT_OUT_OF_ORDER;
      r.seen[a - 1] := true;
    endif;
  endalias;
end;

procedure reference_retire(ctx: ctx_t; tsn: tsn_t);
var a: tsn_t;
begin
  a := ahead(tsn, reference[ctx].cum);
  if a >= 1 & a < HALF then
    reference_move(reference[ctx], tsn);
  endif;
end;

-- Bypass in W2: the three writes in flight for the word, the two updates ahead for the context

function bypass_word(op: op_t): bits_t;
begin
  if WORD_BYPASS then
    if w3.valid & w3.word_enable & w3.ctx = op.ctx & w3.word = op.word then
      return w3.bits;
    endif;
    if written1.valid & written1.word_enable & written1.ctx = op.ctx & written1.word = op.word then
      return written1.bits;
    endif;
    if written2.valid & written2.word_enable & written2.ctx = op.ctx & written2.word = op.word then
      return written2.bits;
    endif;
  endif;
  return w2_read;
end;

function bypass_context(op: op_t): context_t;
begin
  if CONTEXT_BYPASS then
    if w3.valid & w3.ctx = op.ctx then
      return w3.state;
    endif;
    if written1.valid & written1.ctx = op.ctx then
      return written1.state;
    endif;
  endif;
  return w2_context;
end;

-- Word operations made in W2

procedure make_walk(op: op_t; goal: tsn_t; state: context_t);
begin
  spawn := op;
  spawn.valid := true;
  spawn.kind := OP_WALK;
  spawn.tsn := goal;
  spawn.word := word_of(plus(state.cum, 1));
  spawn.epoch := state.epoch;
  undefine spawn.words_left;
end;

procedure make_clear(op: op_t; state: context_t);
begin
  spawn := op;
  spawn.valid := true;
  spawn.kind := OP_CLEAR;
  spawn.word := 0;
  spawn.epoch := state.epoch;
  spawn.words_left := NUM_WORDS - 1;
  undefine spawn.tsn;
end;

procedure make_data(op: op_t);
begin
  spawn := op;
  spawn.valid := true;
  spawn.kind := OP_DATA;
  spawn.tsn := op.data_tsn;
  spawn.word := word_of(op.data_tsn);
  spawn.pending := false;
  undefine spawn.data_tsn;
  undefine spawn.epoch;
  undefine spawn.words_left;
end;

procedure carry_data(var op: op_t; slide: boolean);
begin
  op.pending := true;
  op.data_tsn := op.tsn;
  op.slide := slide;
end;

-- Pass over the word from cum + 1: retire up to goal, then over seen TSNs
procedure walk(var state: context_t; var bits: bits_t; goal: tsn_t; var moved: boolean; var at_end: boolean);
var u: tsn_t;
var go: boolean;
begin
  moved := false;
  at_end := false;
  go := true;
  while go do
    u := plus(state.cum, 1);
    go := (ahead(goal, state.cum) >= 1 & ahead(goal, state.cum) < HALF) | bits[bit_of(u)];
    if go then
      state.cum := u;
      bits[bit_of(u)] := false;
      moved := true;
      if bit_of(u) = WORD_BITS - 1 then
        at_end := true;
        go := false;
      endif;
    endif;
  endwhile;
end;

procedure stage_w2(var next: write_t);
var op: op_t;
var state: context_t;
var bits: bits_t;
var a: tsn_t;
var moved: boolean;
var at_end: boolean;
begin
  clear_op(spawn);
  clear_write(next);
  if !w2.valid then return; endif;

  op := w2;
  state := bypass_context(op);
  bits := bypass_word(op);
  next.valid := true;
  next.ctx := op.ctx;
  next.word_enable := false;
  next.word := op.word;

  switch op.kind
  case OP_DATA:
    a := ahead(op.tsn, state.cum);
    if !state.armed | restart_band(a) then
      state.armed := true;
      state.epoch := (state.epoch + 1) % (MAX_EPOCH + 1);
      state.cum := minus(op.tsn, 1);
      push(RES_ARMED, op.ctx, state.cum);
      carry_data(op, false);
      make_clear(op, state);
    elsif a = 0 | a > TSN_MOD - OLD_BAND then
      push_verdict(op, VERDICT_DUPLICATE);
    elsif a > WINDOW then
      carry_data(op, true);
      if a - WINDOW >= WINDOW then
        state.cum := minus(op.tsn, WINDOW);
        push(RES_ADVANCE, op.ctx, state.cum);
        make_clear(op, state);
      else
        make_walk(op, minus(op.tsn, WINDOW), state);
      endif;
    else
      assert op.word = word_of(op.tsn) "DATA read the wrong word";
      if bits[bit_of(op.tsn)] then
        push_verdict(op, VERDICT_DUPLICATE);
      elsif a = 1 then
        push_verdict(op, VERDICT_IN_ORDER);
        state.cum := op.tsn;
        at_end := bit_of(op.tsn) = WORD_BITS - 1;
        if !at_end then
          walk(state, bits, state.cum, moved, at_end);
        endif;
        push(RES_ADVANCE, op.ctx, state.cum);
        if at_end then
          op.pending := false;
          make_walk(op, state.cum, state);
        endif;
        next.word_enable := true;
      else
        bits[bit_of(op.tsn)] := true;
        push_verdict(op, VERDICT_OUT_OF_ORDER);
        next.word_enable := true;
      endif;
    endif;

  case OP_RETIRE:
    a := ahead(op.tsn, state.cum);
    op.pending := false;
    if !state.armed | a = 0 | a >= HALF then
      -- older ack, nothing to do
    elsif a >= WINDOW then
      state.cum := op.tsn;
      push(RES_ADVANCE, op.ctx, state.cum);
      make_clear(op, state);
    elsif op.word = word_of(plus(state.cum, 1)) then
      walk(state, bits, op.tsn, moved, at_end);
      push(RES_ADVANCE, op.ctx, state.cum);
      next.word_enable := true;
      if at_end then
        make_walk(op, op.tsn, state);
      endif;
    else
      make_walk(op, op.tsn, state);
    endif;

  case OP_ARM:
    state.armed := true;
    state.epoch := (state.epoch + 1) % (MAX_EPOCH + 1);
    state.cum := minus(op.tsn, 1);
    push(RES_ARMED, op.ctx, state.cum);
    op.pending := false;
    make_clear(op, state);

  case OP_WALK:
    if op.epoch = state.epoch then
      assert op.word = word_of(plus(state.cum, 1)) "walk on the wrong word";
      walk(state, bits, op.tsn, moved, at_end);
      if moved then
        push(RES_ADVANCE, op.ctx, state.cum);
        next.word_enable := true;
      endif;
      if at_end then
        make_walk(op, op.tsn, state);
      elsif op.pending then
        make_data(op);
      endif;
    endif;

  case OP_CLEAR:
    if op.epoch = state.epoch then
      for b: bit_t do
        bits[b] := false;
      endfor;
      next.word_enable := true;
      if op.words_left > 0 then
        spawn := op;
        spawn.word := (op.word + 1) % NUM_WORDS;
        spawn.words_left := op.words_left - 1;
      elsif op.pending then
        make_data(op);
      endif;
    endif;
  endswitch;

  next.state := state;
  if next.word_enable then
    next.bits := bits;
  else
    undefine next.bits;
  endif;
end;

-- Inputs

procedure input_op(choice: choice_t; ctx: ctx_t; var op: op_t);
var offset: tsn_t;
begin
  undefine op;
  op.valid := true;
  op.ctx := ctx;
  op.pending := false;
  op.slide := false;
  switch choice
  case 0, 1, 2, 3:
    op.kind := OP_DATA;
    offset := choice;
  case 4:
    op.kind := OP_DATA;
    offset := 5;
  case 5:
    op.kind := OP_DATA;
    offset := 9;
  case 6:
    op.kind := OP_RETIRE;
    offset := 2;
  case 7:
    op.kind := OP_RETIRE;
    offset := 5;
  else
    op.kind := OP_ARM;
    offset := 1;
  endswitch;
  op.tsn := plus(reference[ctx].cum, offset);
  op.word := word_of(op.tsn);

  -- reference, applied on arrival
  switch op.kind
  case OP_DATA:
    op.seq := next_seq_in;
    next_seq_in := (next_seq_in + 1) % 8;
    reference_data(op);
  case OP_RETIRE:
    reference_retire(ctx, op.tsn);
  case OP_ARM:
    reference_arm(reference[ctx], op.tsn);
  else
  endswitch;
end;

function pipeline_empty(): boolean;
begin
  return !w0.valid & !w1.valid & !w2.valid & !w3.valid & !replay[0].valid;
end;

-- One clock edge

procedure clock(junk: junk_t);
var next_w3: write_t;
var sample: bits_t;
var snapshot: context_t;
begin
  -- W2
  stage_w2(next_w3);

  -- W0 sample: a word written on the same edge reads back as junk
  if w0.valid then
    if w3.valid & w3.word_enable & w3.ctx = w0.ctx & w3.word = w0.word then
      for b: bit_t do
        sample[b] := ((junk / (b + 1)) % 2) = 1;
      endfor;
    else
      sample := bitmap[w0.ctx][w0.word];
    endif;
  else
    undefine sample;
  endif;

  -- W1 context read
  if w1.valid then
    snapshot := table[w1.ctx];
  else
    undefine snapshot;
  endif;

  -- W3 writes port B and the context flops
  if w3.valid then
    if w3.word_enable then
      bitmap[w3.ctx][w3.word] := w3.bits;
    endif;
    table[w3.ctx] := w3.state;
  endif;
  written2 := written1;
  written1 := w3;
  w3 := next_w3;

  -- word operation first, W0 and W1 cancelled and replayed behind it
  if spawn.valid then
    if w0.valid then
      if w1.valid then
        assert !replay[0].valid "replay queue overflow";
        replay[1] := w0;
        replay[0] := w1;
      elsif replay[0].valid then
        assert !replay[1].valid "replay queue overflow";
        replay[1] := replay[0];
        replay[0] := w0;
      else
        replay[0] := w0;
      endif;
    elsif w1.valid then
      if replay[0].valid then
        assert !replay[1].valid "replay queue overflow";
        replay[1] := replay[0];
      endif;
      replay[0] := w1;
    endif;
    clear_op(w2);
    undefine w2_read;
    undefine w2_context;
    clear_op(w1);
    undefine w1_read;
    w0 := spawn;
  else
    w2 := w1;
    w2_read := w1_read;
    w2_context := snapshot;
    w1 := w0;
    w1_read := sample;
    if replay[0].valid then
      w0 := replay[0];
      replay[0] := replay[1];
      clear_op(replay[1]);
    else
      clear_op(w0);
    endif;
  endif;
  clear_op(spawn);
end;

function junk_possible(): boolean;
begin
  return w0.valid & w3.valid & w3.word_enable & w3.ctx = w0.ctx & w3.word = w0.word;
end;

-- W2 holds the whole pipeline while the FIFO has no room for two results

ruleset junk: junk_t do
  rule "clock edge, no input"
    fifo_count <= FIFO_DEPTH - 2 & !pipeline_empty()
    & (junk = 0 | junk_possible())
  ==>
  begin
    clock(junk);
  endrule;

  -- The operation is taken only if W0 is free after the edge. Context 1
  -- only interleaves in-order and out-of-order chunks and a short retire.
  ruleset choice: choice_t; ctx: ctx_t do
    rule "clock edge with an operation"
      fifo_count <= FIFO_DEPTH - 2 & !replay[0].valid & ops_left > 0
      & (ctx = 0 | choice = 1 | choice = 2 | choice = 6)
      & (junk = 0 | junk_possible())
    ==>
    var op: op_t;
    begin
      clock(junk);
      if !w0.valid then
        input_op(choice, ctx, op);
        w0 := op;
        ops_left := ops_left - 1;
      endif;
    endrule;
  endruleset;
endruleset;

-- Assembler takes the next result

rule "assembler takes a result"
  fifo_count > 0
==>
var r: result_t;
begin
  r := fifo[0];
  for i: fifo_index_t do
    if i + 1 < fifo_count then
      fifo[i] := fifo[i + 1];
    endif;
  endfor;
  fifo_count := fifo_count - 1;
  undefine fifo[fifo_count];

  switch r.kind
  case RES_ARMED:
    seen_cum[r.ctx] := r.tsn;
  case RES_ADVANCE:
    assert ahead(r.tsn, seen_cum[r.ctx]) >= 1 & ahead(r.tsn, seen_cum[r.ctx]) < HALF "advance does not move forward";
    seen_cum[r.ctx] := r.tsn;
  case RES_VERDICT:
    assert r.seq = next_seq_out "verdict out of arrival order";
    assert r.verdict = r.want "verdict differs from the reference";
    assert r.slide = r.want_slide "slide flag differs from the reference";
    assert seen_cum[r.ctx] = r.want_cum "verdict overtook an advance or an advance overtook it";
    next_seq_out := (next_seq_out + 1) % 8;
  endswitch;
endrule;

-- Context 0 starts next to the TSN wrap
function start_cum(c: ctx_t): tsn_t;
begin
  if c = 0 then return TSN_MOD - 2; endif;
  return 0;
end;

startstate "armed"
begin
  clear_op(w0);
  clear_op(w1);
  undefine w1_read;
  clear_op(w2);
  undefine w2_read;
  undefine w2_context;
  clear_write(w3);
  clear_write(written1);
  clear_write(written2);
  clear_op(replay[0]);
  clear_op(replay[1]);
  clear_op(spawn);

  for c: ctx_t do
    for w: word_t do
      for b: bit_t do
        bitmap[c][w][b] := false;
      endfor;
    endfor;
    table[c].armed := true;
    table[c].cum := start_cum(c);
    table[c].epoch := 0;
    seen_cum[c] := start_cum(c);
    reference[c].cum := start_cum(c);
    for k: 0..WINDOW-1 do
      reference[c].seen[k] := false;
    endfor;
  endfor;

  undefine fifo;
  fifo_count := 0;
  next_seq_out := 0;
  next_seq_in := 0;
  ops_left := MAX_OPS;
endstartstate;

-- Properties

function drained_state_matches(): boolean;
var t: tsn_t;
begin
  for c: ctx_t do
    if !table[c].armed | table[c].cum != reference[c].cum | seen_cum[c] != reference[c].cum then
      return false;
    endif;
    for k: 0..WINDOW-1 do
      t := plus(reference[c].cum, k + 1);
      if bitmap[c][word_of(t)][bit_of(t)] != reference[c].seen[k] then
        return false;
      endif;
    endfor;
  endfor;
  return next_seq_in = next_seq_out;
end;

invariant "drained window equals the reference"
  (pipeline_empty() & fifo_count = 0) -> drained_state_matches();

liveness "pipeline drains"
  pipeline_empty() & fifo_count = 0;
