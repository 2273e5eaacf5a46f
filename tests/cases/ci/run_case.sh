#!/bin/bash
set -u
cd "$(dirname "$0")/../../.."
unset MAKEFLAGS MFLAGS

cases=tests/cases/ci
out=${CASES_DIR:-build/ci_cases}
rm -rf "$out"
mkdir -p "$out"
failed=0

verdict() {
  if [ "$2" = ok ]; then
    echo "PASS  $1"
  else
    failed=$((failed + 1))
    echo "FAIL  $1: $2"
  fi
}

CI_PLAN=$cases/plan.sh CI_LOG_DIR=$out/steps CI_CORES=4 bash scripts/ci.sh > "$out/ci.out" 2>&1
status=$?
[ $status -ne 0 ] && result=ok || result="exit 0"
verdict "a failed step fails the run" "$result"

sed -n -E 's/^(PASS|FAIL) ([a-z_]+) \(([0-9]+ s, )?(.*)\)$/\1 \2 (\4)/p' "$out/ci.out" |
  sed -E 's/ \([0-9]+ s\)$//' | sort > "$out/verdicts.txt"
if diff "$cases/expected.txt" "$out/verdicts.txt" > "$out/verdicts.diff"; then
  result=ok
else
  result="verdicts differ, see $out/verdicts.diff"
fi
verdict "each step's verdict" "$result"

tail -n 1 "$out/ci.out" | grep -qx '5 passed, 5 failed' && result=ok || result="last line: $(tail -n 1 "$out/ci.out")"
verdict "the count" "$result"

# Cores held at once, from the steps' own records.
peak=$(sort -n "$out/steps/holds.txt" | awk '{held += $2; if (held > peak) peak = held} END {print peak + 0}')
if [ "$peak" -gt 4 ]; then
  result="$peak cores held at once"
elif [ "$peak" -lt 3 ]; then
  result="at most $peak cores held at once, so no steps ran side by side"
else
  result=ok
fi
verdict "steps side by side within 4 cores (peak $peak)" "$result"

# A step with a range takes all that is free when it starts.
grep -qE '^[0-9]+ 4 stretch$' "$out/steps/holds.txt" && result=ok || result="not the 4 free cores"
verdict "a range takes the free cores" "$result"

CI_PLAN=$cases/too_wide.sh CI_LOG_DIR=$out/too_wide CI_CORES=4 bash scripts/ci.sh > "$out/too_wide.out" 2>&1
status=$?
[ $status -eq 2 ] && grep -q 'too_wide asks for 5 cores of 4' "$out/too_wide.out" && result=ok || result="exit $status"
verdict "a step wider than the machine stops the plan" "$result"

[ $failed -eq 0 ] && echo "CI CASES PASS" || echo "CI CASES FAIL"
[ $failed -eq 0 ]
