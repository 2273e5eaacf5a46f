#!/bin/bash
# Runs every check of a landing in order and prints a count of passed and failed steps.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
log_dir=build/ci
mkdir -p "$log_dir"

step() {
  local name=$1
  shift
  local started=$SECONDS
  echo "=== $name"
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - started)) s)"
  fi
  tail -n 12 "$log_dir/$name.log"
}

# A sign-off run passes when its verdict is PASS, OPEN (every miss is listed in
# signoff/pending or tb/pending) or PARTIAL (a run of some checks only).
signoff_step() {
  signoff run "$@" > "$log_dir/signoff.out" 2>&1
  local status=$?
  cat "$log_dir/signoff.out"
  tail -n 1 "$log_dir/signoff.out" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' && [ $status -eq 0 ]
}

floorplan_check() {
  local level=$1
  local lefs="$TECH_LEF $SC_LEFS"
  if [ "$level" = lsp_top ]; then
    lefs="$lefs $FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef build/lsp_quad/lsp_quad.lef"
  fi
  LEVEL=$level DEF=build/$level/3_place.def LEFS="$lefs" openroad -no_splash -no_init -exit scripts/check_floorplan.tcl
}

export TECH_LEF=$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef
export SC_LEFS="$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"

# FUNCTION
step bench_quad signoff_step signoff/lsp_quad.toml --only lock,design,bench
step bench_top signoff_step signoff/lsp_top.toml --only lock,design,bench
step mutants_top signoff_step signoff/lsp_top.toml --only mutants,coverage
step reset_sim make reset-sim

# FLOW AT FULL SIZE
# The top's first pass routes whatever its global-route slack; its misses stand in
# signoff/pending.
step flow_quad make final-quad gds-quad abstract-quad route-picture-quad
step flow_top env ROUTE_START_SLACK=-400 make final-top gds-top route-picture-top
step equiv_quad make equiv-quad
step equiv_top make equiv-top
step scan_shift_quad make scan-shift-quad
step scan_shift_top make scan-shift-top
step layout_quad make check-layout-quad
step layout_top make check-layout-top
step flat_timing_quad make flat-timing FLAT_LEVEL=quad
step clock_report_quad make clock-report-quad
step vt_report_quad make vt-report-quad
step vt_report_top make vt-report-top
step port_buffers_top make port-buffers-top
step early_quad signoff_step signoff/lsp_quad.toml --early build/lsp_quad/3_place.def
step early_top signoff_step signoff/lsp_top.toml --early build/lsp_top/3_place.def
step floorplan_quad floorplan_check lsp_quad
step floorplan_top floorplan_check lsp_top

echo
if [ $failed -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
