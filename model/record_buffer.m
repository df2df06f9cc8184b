-- record buffer pipeline, one rule firing per core cycle; the read data is registered
-- after the bank mux and the drain credit is a register, so a read reaches the record
-- fifo four cycles after it issues
-- record n goes to bank n mod BANKS at address (n div BANKS) mod WORDS; up to two
-- records a cycle, overwrite of the oldest when full, one drain read a cycle that
-- issues only when the oldest record's bank is not written in that cycle

const
  BANKS: 2;
  WORDS: 2;
  SLOTS: 4;
  FIFO_DEPTH: 2;
  LAST: 9;
  NONE: 10;

type
  idx_t: 0..10;
  count_t: 0..11;
  bank_t: 0..BANKS-1;
  word_t: 0..WORDS-1;
  op_t: enum { IDLE, WRITE, READ };
  bank_reg_t: record op: op_t; addr: word_t; data: idx_t; end;
  stage_t: record valid: boolean; value: idx_t; expected: idx_t; end;

var
  wp: count_t;
  rp: count_t;
  overrun: count_t;
  drained: count_t;
  last_drained: idx_t;
  mem: array [bank_t] of array [word_t] of idx_t;
  bank_reg: array [bank_t] of bank_reg_t;
  read_reg: array [bank_t] of stage_t;
  out_stage: stage_t;
  data_stage: stage_t;
  ready: boolean;
  fifo: array [0..FIFO_DEPTH-1] of idx_t;
  fifo_count: 0..FIFO_DEPTH;

function bank_of(n: count_t): bank_t;
begin
  return n % BANKS;
end;

function addr_of(n: count_t): word_t;
begin
  return (n / BANKS) % WORDS;
end;

function reads_in_flight(): 0..5;
var c: 0..5;
begin
  c := 0;
  for b: bank_t do
    if bank_reg[b].op = READ then c := c + 1; endif;
    if read_reg[b].valid then c := c + 1; endif;
  endfor;
  if out_stage.valid then c := c + 1; endif;
  if data_stage.valid then c := c + 1; endif;
  return c;
end;

startstate
begin
  wp := 0;
  rp := 0;
  overrun := 0;
  drained := 0;
  last_drained := NONE;
  for b: bank_t do
    for a: word_t do mem[b][a] := NONE; endfor;
    bank_reg[b].op := IDLE;
    bank_reg[b].addr := 0;
    bank_reg[b].data := NONE;
    read_reg[b].valid := false;
    read_reg[b].value := NONE;
    read_reg[b].expected := NONE;
  endfor;
  out_stage.valid := false;
  out_stage.value := NONE;
  out_stage.expected := NONE;
  data_stage.valid := false;
  data_stage.value := NONE;
  data_stage.expected := NONE;
  ready := false;
  for i: 0..FIFO_DEPTH-1 do fifo[i] := NONE; endfor;
  fifo_count := 0;
end;

ruleset new: 0..2; pop: boolean do
rule "core cycle"
  wp + new <= LAST + 1
==>
var
  fill: count_t;
  excess: 0..2;
  first: count_t;
  written: array [bank_t] of boolean;
  issue: boolean;
  next_bank_reg: array [bank_t] of bank_reg_t;
  next_read_reg: array [bank_t] of stage_t;
  next_out: stage_t;
  credit_ok: boolean;
  held_next: 0..FIFO_DEPTH;
begin
  -- this cycle's decisions, from the registers as they stand
  fill := wp - rp;
  excess := 0;
  if fill + new > SLOTS then excess := fill + new - SLOTS; endif;
  first := rp + excess;
  for b: bank_t do
    written[b] := false;
    next_bank_reg[b].op := IDLE;
    next_bank_reg[b].addr := 0;
    next_bank_reg[b].data := NONE;
  endfor;
  for i: 0..1 do
    if i < new then
      written[bank_of(wp + i)] := true;
      next_bank_reg[bank_of(wp + i)].op := WRITE;
      next_bank_reg[bank_of(wp + i)].addr := addr_of(wp + i);
      next_bank_reg[bank_of(wp + i)].data := wp + i;
    endif;
  endfor;
  issue := first < wp & !written[bank_of(first)] & ready;
  if issue then
    next_bank_reg[bank_of(first)].op := READ;
    next_bank_reg[bank_of(first)].addr := addr_of(first);
    next_bank_reg[bank_of(first)].data := first;
  endif;

  -- the read pipeline: macro, read register, output register, fifo
  next_out.valid := false;
  next_out.value := NONE;
  next_out.expected := NONE;
  for b: bank_t do
    next_read_reg[b].valid := false;
    next_read_reg[b].value := NONE;
    next_read_reg[b].expected := NONE;
    if read_reg[b].valid then
      assert !next_out.valid "two read registers drive the output in one cycle";
      next_out := read_reg[b];
    endif;
    if bank_reg[b].op = READ then
      next_read_reg[b].valid := true;
      next_read_reg[b].value := mem[b][bank_reg[b].addr];
      next_read_reg[b].expected := bank_reg[b].data;
    endif;
    if bank_reg[b].op = WRITE then
      mem[b][bank_reg[b].addr] := bank_reg[b].data;
    endif;
  endfor;

  held_next := fifo_count;
  if data_stage.valid & fifo_count < FIFO_DEPTH then held_next := fifo_count + 1; endif;

  if pop & fifo_count > 0 then
    assert last_drained = NONE | fifo[0] > last_drained "a record is drained twice or out of order";
    last_drained := fifo[0];
    drained := drained + 1;
    for i: 0..FIFO_DEPTH-2 do fifo[i] := fifo[i+1]; endfor;
    fifo[FIFO_DEPTH-1] := NONE;
    fifo_count := fifo_count - 1;
  endif;

  if data_stage.valid then
    assert data_stage.value = data_stage.expected "a read returns another record than the one it was issued for";
    assert fifo_count < FIFO_DEPTH "the record fifo overflows";
    fifo[fifo_count] := data_stage.value;
    fifo_count := fifo_count + 1;
  endif;

  -- registers
  data_stage := out_stage;
  out_stage := next_out;
  for b: bank_t do
    bank_reg[b] := next_bank_reg[b];
    read_reg[b] := next_read_reg[b];
  endfor;
  overrun := overrun + excess;
  wp := wp + new;
  rp := first;
  if issue then rp := first + 1; endif;
  credit_ok := held_next + reads_in_flight() < FIFO_DEPTH;
  ready := credit_ok;
end;
endruleset;

invariant "every record written is drained, overrun, held or on its way out"
  wp = drained + overrun + (wp - rp) + reads_in_flight() + fifo_count;

invariant "the buffer never holds more records than it has slots"
  wp - rp <= SLOTS;

liveness "the buffer can always drain empty"
  wp = rp & reads_in_flight() = 0 & fifo_count = 0;
