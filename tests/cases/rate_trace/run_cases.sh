#!/bin/bash
set -u
cd "$(dirname "$0")/../../.."
unset MAKEFLAGS MFLAGS

make_command=${MAKE:-make}
out=${CASES_DIR:-build/rate_cases}
cases=tests/cases/rate_trace
passed=0
failed=0
mkdir -p "$out"

# The cases are the RTL trace of the workload run cut to the changes 8 to 64 GT/s and back,
# with one RX byte count lowered (lost_byte) or the first RX beat after the change back
# moved to 70 cycles after the EIEOS (slow_resume). Each must fail the check, with its own
# fault as the only FAIL line.
expect_fault() {
  local name=$1 fault=$2 log=$out/$1.out
  if "$make_command" --no-print-directory rate-change-trace RATE_TRACE_CASE="$cases/$name.txt" > "$log" 2>&1; then
    failed=$((failed + 1))
    echo "FAIL  $name: the check passed, see $log"
  elif [ "$(grep -c '^FAIL ' "$log")" -ne 1 ] || ! grep -q "^FAIL .*$fault" "$log"; then
    failed=$((failed + 1))
    echo "FAIL  $name: not failed for '$fault' alone, see $log"
  else
    passed=$((passed + 1))
    echo "PASS  $name: $(grep '^FAIL ' "$log")"
  fi
}

expect_fault lost_byte "lane 9: RX sent 13008 bytes and received 13007, 1 lost"
expect_fault slow_resume "resumed 70.0 cycles after the first EIEOS, over the limit of 64"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
