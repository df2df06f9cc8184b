-- reset handshake of one asynchronous fifo, two words deep
-- the two clocks tick in any interleaving and either may stop; a bit that changed
-- at the source's last edge or reset may be sampled old or new by the first
-- synchronizer stage. The partner pointer passes a third register (copy) after its
-- two synchronizer stages, one more than the partner flags.

const
  DEPTH: 2;
  LAST_SEQ: 6;
  NONE: 7;
  RESETS: 3;

type
  ptr_t: 0..3;
  seq_t: 0..7;
  mask_t: 0..15;

var
  -- write half
  w_rst: boolean;
  w_pend: boolean;
  w_ack: boolean;
  w_bin: ptr_t;
  w_gray: ptr_t;
  w_gray_was: ptr_t;
  w_pend_was: boolean;
  w_ack_was: boolean;
  w_rgray_meta: ptr_t;
  w_rgray_q: ptr_t;
  w_rcopy: ptr_t;
  w_rpend_meta: boolean;
  w_rpend_q: boolean;
  w_rack_meta: boolean;
  w_rack_q: boolean;
  mem: array [0..DEPTH-1] of seq_t;
  mem_epoch: array [0..DEPTH-1] of 0..RESETS;
  next_seq: seq_t;

  -- read half
  r_rst: boolean;
  r_pend: boolean;
  r_ack: boolean;
  r_bin: ptr_t;
  r_gray: ptr_t;
  r_gray_was: ptr_t;
  r_pend_was: boolean;
  r_ack_was: boolean;
  r_wgray_meta: ptr_t;
  r_wgray_q: ptr_t;
  r_wcopy: ptr_t;
  r_wpend_meta: boolean;
  r_wpend_q: boolean;
  r_wack_meta: boolean;
  r_wack_q: boolean;
  last_pop: seq_t;
  last_epoch: 0..RESETS;
  resets_left: 0..RESETS;

function w_open(): boolean;
begin
  return !w_rst & !w_pend & !w_ack & !w_rpend_q & !w_rack_q;
end;

function r_open(): boolean;
begin
  return !r_rst & !r_pend & !r_ack & !r_wpend_q & !r_wack_q;
end;

function to_gray(b: ptr_t): ptr_t;
begin
  if b = 2 then return 3; endif;
  if b = 3 then return 2; endif;
  return b;
end;

function from_gray(g: ptr_t): ptr_t;
begin
  if g = 2 then return 3; endif;
  if g = 3 then return 2; endif;
  return g;
end;

function inc(p: ptr_t): ptr_t;
begin
  if p = 3 then return 0; endif;
  return p + 1;
end;

function used(wp: ptr_t; rp: ptr_t): ptr_t;
begin
  if wp >= rp then return wp - rp; endif;
  return wp + 4 - rp;
end;

-- a bit that differs between the value before the source's last edge and now is
-- taken new when its mask bit is set
function sample2(now: ptr_t; was: ptr_t; m: mask_t): ptr_t;
var lo: 0..1; hi: 0..1;
begin
  lo := now % 2;
  hi := now / 2;
  if (now % 2) != (was % 2) & (m % 2) = 0 then lo := was % 2; endif;
  if (now / 2) != (was / 2) & ((m / 2) % 2) = 0 then hi := was / 2; endif;
  return hi * 2 + lo;
end;

function sample1(now: boolean; was: boolean; take_new: boolean): boolean;
begin
  if now != was & !take_new then return was; endif;
  return now;
end;

startstate
begin
  w_rst := true; w_pend := true; w_ack := false; w_bin := 0;
  w_gray := 0; w_gray_was := 0; w_pend_was := true; w_ack_was := false;
  w_rgray_meta := 0; w_rgray_q := 0; w_rcopy := 0; w_rpend_meta := false; w_rpend_q := false;
  w_rack_meta := false; w_rack_q := false;
  for i: 0..DEPTH-1 do mem[i] := NONE; mem_epoch[i] := 0; endfor;
  next_seq := 0;
  r_rst := true; r_pend := true; r_ack := false; r_bin := 0;
  r_gray := 0; r_gray_was := 0; r_pend_was := true; r_ack_was := false;
  r_wgray_meta := 0; r_wgray_q := 0; r_wcopy := 0; r_wpend_meta := false; r_wpend_q := false;
  r_wack_meta := false; r_wack_q := false;
  last_pop := NONE;
  last_epoch := 0;
  resets_left := RESETS;
end;

-- resets: assertion is asynchronous and touches only the own half
rule "write reset asserts"
  !w_rst & resets_left > 0 & ((w_open() & r_open()) | r_rst)
==>
begin
  resets_left := resets_left - 1;
  w_rst := true;
  w_gray_was := w_gray;
  w_pend_was := w_pend;
  w_ack_was := w_ack;
  w_pend := true;
  w_ack := false;
  w_bin := 0;
  w_gray := 0;
  w_rgray_meta := 0; w_rgray_q := 0; w_rcopy := 0;
  w_rpend_meta := false; w_rpend_q := false;
  w_rack_meta := false; w_rack_q := false;
end;

rule "write reset releases"
  w_rst
==>
begin
  w_rst := false;
end;

rule "read reset asserts"
  !r_rst & resets_left > 0 & ((w_open() & r_open()) | w_rst)
==>
begin
  resets_left := resets_left - 1;
  r_rst := true;
  r_gray_was := r_gray;
  r_pend_was := r_pend;
  r_ack_was := r_ack;
  r_pend := true;
  r_ack := false;
  r_bin := 0;
  r_gray := 0;
  r_wgray_meta := 0; r_wgray_q := 0; r_wcopy := 0;
  r_wpend_meta := false; r_wpend_q := false;
  r_wack_meta := false; r_wack_q := false;
end;

rule "read reset releases"
  r_rst
==>
begin
  r_rst := false;
end;

-- one edge of the write clock
ruleset m: mask_t; push: boolean do
rule "write clock edge"
  true
==>
var open: boolean; full: boolean; n_bin: ptr_t; n_gray: ptr_t; n_pend: boolean; n_ack: boolean;
begin
  n_bin := w_bin;
  n_gray := w_gray;
  n_pend := w_pend;
  n_ack := w_ack;
  if !w_rst then
    open := !w_pend & !w_ack & !w_rpend_q & !w_rack_q;
    full := used(w_bin, w_rcopy) = DEPTH;
    n_ack := w_rpend_q;
    if w_rpend_q then
      n_bin := 0;
      n_gray := 0;
    endif;
    if w_rack_q then n_pend := false; endif;
    if open & !full & push & next_seq <= LAST_SEQ then
        mem[w_bin % DEPTH] := next_seq;
        mem_epoch[w_bin % DEPTH] := RESETS - resets_left;
        next_seq := next_seq + 1;
        n_bin := inc(w_bin);
        n_gray := to_gray(inc(w_bin));
    endif;
    if w_rpend_q then w_rcopy := 0; else w_rcopy := from_gray(w_rgray_q); endif;
    w_rgray_q := w_rgray_meta;
    w_rgray_meta := sample2(r_gray, r_gray_was, m % 4);
    w_rpend_q := w_rpend_meta;
    w_rpend_meta := sample1(r_pend, r_pend_was, (m / 4) % 2 = 1);
    w_rack_q := w_rack_meta;
    w_rack_meta := sample1(r_ack, r_ack_was, (m / 8) % 2 = 1);
    r_gray_was := r_gray;
    r_pend_was := r_pend;
    r_ack_was := r_ack;
  endif;
  w_gray_was := w_gray;
  w_pend_was := w_pend;
  w_ack_was := w_ack;
  w_bin := n_bin;
  w_gray := n_gray;
  w_pend := n_pend;
  w_ack := n_ack;
end;
endruleset;

-- one edge of the read clock
ruleset m: mask_t; pop: boolean do
rule "read clock edge"
  true
==>
var open: boolean; empty: boolean; n_bin: ptr_t; n_gray: ptr_t; n_pend: boolean; n_ack: boolean; word: seq_t;
begin
  n_bin := r_bin;
  n_gray := r_gray;
  n_pend := r_pend;
  n_ack := r_ack;
  if !r_rst then
    open := !r_pend & !r_ack & !r_wpend_q & !r_wack_q;
    empty := r_wcopy = r_bin;
    n_ack := r_wpend_q;
    if r_wpend_q then
      n_bin := 0;
      n_gray := 0;
    endif;
    if r_wack_q then n_pend := false; endif;
    if open & !empty & pop then
        word := mem[r_bin % DEPTH];
        assert word != NONE "a slot that was never written is popped";
        assert last_pop = NONE | word > last_pop "a word is popped twice or out of order";
        assert last_pop = NONE | mem_epoch[r_bin % DEPTH] != last_epoch | word = last_pop + 1 "a word is lost without a reset";
        last_pop := word;
        last_epoch := mem_epoch[r_bin % DEPTH];
        n_bin := inc(r_bin);
        n_gray := to_gray(inc(r_bin));
    endif;
    if r_wpend_q then r_wcopy := 0; else r_wcopy := from_gray(r_wgray_q); endif;
    r_wgray_q := r_wgray_meta;
    r_wgray_meta := sample2(w_gray, w_gray_was, m % 4);
    r_wpend_q := r_wpend_meta;
    r_wpend_meta := sample1(w_pend, w_pend_was, (m / 4) % 2 = 1);
    r_wack_q := r_wack_meta;
    r_wack_meta := sample1(w_ack, w_ack_was, (m / 8) % 2 = 1);
    w_gray_was := w_gray;
    w_pend_was := w_pend;
    w_ack_was := w_ack;
  endif;
  r_gray_was := r_gray;
  r_pend_was := r_pend;
  r_ack_was := r_ack;
  r_bin := n_bin;
  r_gray := n_gray;
  r_pend := n_pend;
  r_ack := n_ack;
end;
endruleset;

invariant "an open write half never counts more words than the fifo holds"
  w_rst | w_pend | w_ack | w_rpend_q | w_rack_q | (used(w_bin, w_rcopy) <= DEPTH);

invariant "an open read half never sees more words than the fifo holds"
  r_rst | r_pend | r_ack | r_wpend_q | r_wack_q | (used(r_wcopy, r_bin) <= DEPTH);

liveness "both halves can reopen"
  !w_rst & !r_rst & !w_pend & !w_ack & !w_rpend_q & !w_rack_q & !r_pend & !r_ack & !r_wpend_q & !r_wack_q;
