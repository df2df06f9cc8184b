#!/bin/sh
# prove.sh NAME HARNESS EXPECTED [MUTATION]: runs the proof of HARNESS, with
# the mutated copy that MUTATION describes where the harness pairs one; passes
# only on the expected verdict, so an undecided proof or a time-out fails
set -u
cd "$(dirname "$0")/../.."

name=$1
harness=$2
expected=$3
mutation=${4:-}
root=$(pwd)
work=$(realpath -m "${BUILD:-build}")/formal/$name
seconds=${PROOF_SECONDS:-1800}

case $harness in
  control_pair) sources="rtl/tcf_sync.v rtl/tcf_spi.v" ;;
  capture_pair) sources="rtl/tcf_async_fifo.v rtl/tcf_capture.v" ;;
  *) sources="" ;;
esac

rm -rf "$work"
mkdir -p "$work"
if [ -n "$mutation" ]; then
  if ! python3 tests/formal/mutate.py "$mutation" "$work/mutant.v" $sources > "$work/mutate.log" 2>&1; then
    echo "FAIL proof $name: $(cat "$work/mutate.log")"
    exit 1
  fi
fi
sed -e "s|@ROOT@|$root|g" -e "s|@MUTANT@|$work/mutant.v|g" "tests/formal/$harness.sby" > "$work/$harness.sby"

(cd "$work" && timeout "$seconds" sby -f "$harness.sby" > "$harness.log" 2>&1)
status=$(cut -d' ' -f1 "$work/$harness/status" 2>/dev/null)
elapsed=$(grep -m1 -o 'Elapsed clock time.*' "$work/$harness.log" | sed 's/.*: //')
if [ "$status" = "$expected" ]; then
  echo "PASS proof $name: $harness gives $status as expected in $elapsed"
  exit 0
fi
echo "FAIL proof $name: $harness gives ${status:-no verdict} where $expected was expected (see $work/$harness.log)"
exit 1
