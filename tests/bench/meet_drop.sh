#!/bin/sh
# meet_drop.sh BENCH: runs the smoke run of the bench that the sign-off's
# bench check built, once as it is and once with +meet_drop=9, which leaves
# row 9 of the rules where requests meet unmarked when the run drives it.
# Passes only when the first run passes with row 9 hit and the second fails
# on that row; a missing binary or a run without its closing line fails.
set -u
bench=$1
if [ ! -x "$bench" ]; then
  echo "FAIL test-meet: no bench binary at $bench (run make function first)"
  exit 1
fi
out=$(dirname "$bench")/meet_drop
mkdir -p "$out"
"$bench" +verilator+seed+1 +test=smoke +period_ns=7.5 > "$out/smoke.log" 2>&1
"$bench" +verilator+seed+1 +test=smoke +period_ns=7.5 +meet_drop=9 > "$out/smoke_drop9.log" 2>&1
if ! grep -q '^BENCH PASS' "$out/smoke.log" || ! grep -q '^MEET row 9 hit' "$out/smoke.log"; then
  echo "FAIL test-meet: the smoke run as it is did not pass with row 9 hit (see $out/smoke.log)"
  exit 1
fi
if grep -q '^BENCH PASS' "$out/smoke_drop9.log" \
   || ! grep -q 'meeting rule row 9 .* was never driven to its outcome' "$out/smoke_drop9.log"; then
  echo "FAIL test-meet: with row 9 unmarked the run did not fail on that row (see $out/smoke_drop9.log)"
  exit 1
fi
echo "PASS test-meet: smoke passes with row 9 hit, and fails with it unmarked: $(grep -m1 'row 9 .* never driven' "$out/smoke_drop9.log" | sed 's/^BENCH FAIL at [^:]*: //')"
