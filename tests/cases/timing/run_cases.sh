#!/bin/bash
set -u
cd "$(dirname "$0")/../../.."
unset MAKEFLAGS MFLAGS

out=${CASES_DIR:-build/timing_cases}
python=${PYTHON_EXE:-python3}
make_command=${MAKE:-make}
cases=tests/cases/timing
copies="u_quad0 u_quad1 u_quad2 u_quad3"
tab=$'\t'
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

# A check run: make target, output folder, then make's variables. The layouts and
# parasitics come from QUAD_FINAL, TOP_FINAL, QUAD_SPEF_DIR and TOP_SPEF_DIR.
check() {
  local target=$1 dir=$2
  shift 2
  rm -rf "$dir"
  mkdir -p "$dir"
  "$make_command" --no-print-directory "$target" CHECK_DIR="$dir" "$@" > "$dir.out" 2>&1
}

# The check must fail, and its last line must hold every word given.
expect_fail() {
  local name=$1 status=$2 report=$3
  shift 3
  if [ "$status" -eq 0 ]; then
    verdict "$name" "the check passed, see $report"
    return
  fi
  if [ ! -f "$report" ]; then
    verdict "$name" "no report $report"
    return
  fi
  local last missing=""
  last=$(tail -n 1 "$report")
  for word in "$@"; do
    case "$last" in
      FAIL*"$word"*) ;;
      *) missing="$missing '$word'" ;;
    esac
  done
  [ -z "$missing" ] && verdict "$name" ok || verdict "$name" "not in the verdict:$missing, see $report"
}

mkdir -p "$out"

# QUAD ALONE
check flat-timing "$out/setup_margin" FLAT_LEVEL=quad TIMING_EXTRA=$cases/core_setup_margin.tcl
expect_fail "quad flat timing: core_clk setup margin" $? "$out/setup_margin/timing/lsp_quad/flat_timing.txt" \
  "setup core_clk"

check clock-report-quad "$out/late_clocks" TIMING_EXTRA=$cases/late_clocks.tcl
expect_fail "quad clock report: late core_clk, PHY clock hold margin" $? \
  "$out/late_clocks/timing/lsp_quad/clock_report.txt" "core_clk insertion" "u_div_clock_gate/ENA hold"

# The divider's output mux left out of the gate list.
gates="u_test_mux_core u_clkgen/u_test_mux u_clkgen/u_div_clock_gate u_clkgen/u_fast_gate u_clkgen/u_slow_gate u_clkgen/u_pclk_or"
check clock-report-quad "$out/gate_unlisted" QUAD_GATES="$gates"
expect_fail "quad clock report: a gate on the clock left out of the list" $? \
  "$out/gate_unlisted/timing/lsp_quad/clock_report.txt" "u_clkgen/u_div_gate/u_cell" "not in the gate list"

# QUAD COPIES IN THE FLAT TOP
# Sessions written by hand: quad 3 has one plain flop fewer, and quad 2's scan_en is
# at 0 in shift.
"$python" scripts/timing_checks.py flat --dir $cases/copies_apart --modes shift --quads $copies \
  --out "$out/copies_apart.txt" > /dev/null
expect_fail "flat timing: copies constrained apart" $? "$out/copies_apart.txt" \
  "plain_flop_data differs" "u_quad2/scan_en at 0"

# In shift, the top alone and with quad 1's exceptions taken back. The layout's own
# misses are in both; the case must add quad 1's synchronizers and reset pins.
check flat-timing "$out/shift" FLAT_LEVEL=top FLAT_MODES=shift
clean=$out/shift/timing/lsp_top
if [ -f $clean/flat_timing.txt ] && grep -q "^shift  plain_flop_data " $clean/flat_timing.txt; then
  verdict "flat timing in shift: every copy gets the quad's exceptions" ok
else
  verdict "flat timing in shift: every copy gets the quad's exceptions" "no exception table, see $out/shift.out"
fi
synchronizers="u_quad[0-9]/[^$tab]*(stage1|u_core_reset_sync)"
if [ -f $clean/shift_FF/failing.tsv ] && ! grep -Eq "$tab$synchronizers[^$tab]*\$" $clean/shift_FF/failing.tsv; then
  verdict "flat timing in shift: no miss at a quad's synchronizer first stage or reset" ok
else
  verdict "flat timing in shift: no miss at a quad's synchronizer first stage or reset" "see $clean/shift_FF/failing.tsv"
fi

check flat-timing "$out/exceptions_missing" FLAT_LEVEL=top FLAT_MODES=shift TIMING_EXTRA=$cases/quad_exceptions_missing.tcl
status=$?
case_dir=$out/exceptions_missing/timing/lsp_top
expect_fail "flat timing in shift: quad 1's exceptions taken back" $status $case_dir/flat_timing.txt "shift hold scan_clk"
for kind in u_quad1/u_rate/u_change_ok_sync/stage1 u_quad1/u_core_reset_sync/stage1; do
  if [ -f $case_dir/shift_FF/failing.tsv ] && grep -qF "$tab$kind" $case_dir/shift_FF/failing.tsv; then
    verdict "flat timing in shift: $kind fails" ok
  else
    verdict "flat timing in shift: $kind fails" "not in $case_dir/shift_FF/failing.tsv"
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
