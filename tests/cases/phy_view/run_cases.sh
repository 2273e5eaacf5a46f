#!/bin/bash
set -u
cd "$(dirname "$0")/../../.."

cases=tests/cases/phy_view
out=${CASES_DIR:-build/phy_view_cases}
view=${PHY_VIEW:?PHY_VIEW names the generator and its options}
passed=0
failed=0

verdict() {
  if [ "$2" = ok ]; then
    passed=$((passed + 1))
    echo "PASS  $1"
  else
    failed=$((failed + 1))
    echo "FAIL  $1: $2"
  fi
}

# A DEF with a fault must fail with its own message.
expect_fault() {
  local name=$1 message=$2
  rm -rf "$out/$name"
  if $view --def $cases/$name.def --out "$out/$name" > "$out/$name.out" 2>&1; then
    verdict "$name" "the generator passed, see $out/$name.out"
  elif grep -qF -- "$message" "$out/$name.out"; then
    verdict "$name" ok
  else
    verdict "$name" "no '$message', see $out/$name.out"
  fi
}

mkdir -p "$out"

# COMPLETE DEF
# Every quad with a few pins of each kind: the view is written, read back, and turns
# the block's windows round.
rm -rf "$out/complete"
if $view --def $cases/complete.def --out "$out/complete" > "$out/complete.out" 2>&1; then
  missing=""
  while IFS=$'\t' read -r file line; do
    grep -qxF -- "$line" "$out/complete/$file" || missing="$missing; $file: $line"
  done < $cases/complete.expected
  [ -z "$missing" ] && verdict complete ok || verdict complete "lines not written$missing"
else
  verdict complete "the generator failed, see $out/complete.out"
fi

# FAULTS
expect_fault missing_quad "quad 2: the constraints name its PIPE ports and the DEF has none of them"
expect_fault off_edge "pipe1_rx_data[2] is not on the west edge"
expect_fault unconstrained "of its ports with no input or output delay, no clock and no asynchronous input: pipe3_spare"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
