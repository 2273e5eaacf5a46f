#!/bin/bash
set -u
cd "$(dirname "$0")/../../.."
unset MAKEFLAGS MFLAGS

results=${CHECK_RESULTS:-build/lsp_quad}
out=${CASES_DIR:-build/layout_cases}
constraints=${CONSTRAINTS:-constraints}
top_results=${TOP_CHECK_RESULTS:-build/lsp_top}
top_stage=${TOP_CHECK_STAGE:-final}
quad_views=${QUAD_VIEWS:-build/lsp_quad}
python=${PYTHON_EXE:-python3}
make_command=${MAKE:-make}
cases=tests/cases/layout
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

# A check run: make target, output folder, then make's variables.
check() {
  local target=$1 dir=$2
  shift 2
  rm -rf "$dir"
  "$make_command" --no-print-directory "$target" CHECK_DIR="$dir" "$@" > "$dir.out" 2>&1
}

# Each expected line (item, tab, word) must be a miss in the findings, holding the word.
expect_misses() {
  local findings=$1 expected=$2 level=$3 missing=""
  while IFS=$'\t' read -r item word; do
    [ -n "$item" ] || continue
    grep -F "MISS   $level:layout:$item" "$findings" | grep -qF -- "$word" || missing="$missing $item"
  done < "$expected"
  [ -z "$missing" ] && echo ok || echo "not reported as misses:$missing"
}

# Rows that list every miss of a clean run, so that a case shows only its own faults.
control_rows() {
  sed -n 's/^MISS   \([^ ]*\)  .*/\1  present in the unbroken layout/p' "$1"
}

mkdir -p "$out"

# CLEAN LAYOUT
check check-layout-quad "$out/clean" CHECK_RESULTS="$results" CONSTRAINTS="$constraints"
clean=$out/clean/reports/layout_check_findings.txt
if [ ! -f "$clean" ] || grep -q '^ERROR' "$clean"; then
  verdict "clean quad is checked" "reports missing or unread, see $out/clean.out"
  echo "$passed passed, $failed failed"
  exit 1
fi
{ cat signoff/pending; control_rows "$clean"; } > "$out/control.pending"
"$python" scripts/check_layout.py --level lsp_quad --reports "$out/clean/reports" --pending "$out/control.pending" \
  --findings "$out/clean_control.findings" > "$out/clean_control.out"
[ $? -eq 0 ] && verdict "clean quad passes with its misses listed" ok || \
  verdict "clean quad passes with its misses listed" "see $out/clean_control.out"

# CONSTRAINTS
rm -rf "$out/constraints"
cp -r "$constraints" "$out/constraints"
cat $cases/constraints_high.sdc >> "$out/constraints/lsp_quad_high.sdc"
cat $cases/constraints_low.sdc >> "$out/constraints/lsp_quad_low.sdc"
check check-layout-quad "$out/sdc" CHECK_RESULTS="$results" CONSTRAINTS="$out/constraints" CHECK_PENDING="$out/control.pending"
status=$?
findings=$out/sdc/reports/layout_check_findings.txt
if [ $status -eq 0 ] || [ ! -f "$findings" ]; then
  verdict "constraints: missing objects, unconstrained endpoint, setup and hold" "check did not fail, see $out/sdc.out"
else
  verdict "constraints: missing objects, unconstrained endpoint, setup and hold" \
    "$(expect_misses "$findings" $cases/constraints.expected lsp_quad)"
fi

rm -rf "$out/constraints_broken"
cp -r "$constraints" "$out/constraints_broken"
cat $cases/broken_high.sdc >> "$out/constraints_broken/lsp_quad_high.sdc"
check check-layout-quad "$out/sdc_broken" CHECK_RESULTS="$results" CONSTRAINTS="$out/constraints_broken" \
  CHECK_PENDING="$out/control.pending" CHECK_MODES=high
status=$?
if [ $status -ne 0 ] && grep -q "^ERROR .*layout_check_high_SS.txt: missing" "$out/sdc_broken.out"; then
  verdict "constraints that stop the session" ok
else
  verdict "constraints that stop the session" "no error for the missing report, see $out/sdc_broken.out"
fi

# PENDING LIST
# On the reports of the constraints case: every planted miss listed passes, one row
# fewer fails on that miss, and a row that lists nothing fails too.
reports=$out/sdc/reports
if [ -f "$findings" ]; then
  planted=$(sed -n 's/^MISS   \([^ ]*\)  .*/\1/p' "$findings")
  first=$(echo "$planted" | head -1)
  judge() {
    "$python" scripts/check_layout.py --level lsp_quad --reports "$reports" --pending "$1" \
      --findings "$1.findings" > "$1.out" 2>&1
  }
  # A slack row must bound its endpoints and worst slack; these bounds take anything.
  { cat "$out/control.pending"; echo "$planted" | sed -e '/^[^:]*:layout:slack\//s/$/  planted, layout bound: endpoints *, worst -100000 ps, margin 0 ps/' \
      -e '/  planted/!s/$/  planted/'; } > "$out/all.pending"
  judge "$out/all.pending" && verdict "pending list with every planted miss" ok || \
    verdict "pending list with every planted miss" "check failed, see $out/all.pending.out"
  grep -vF -- "$first  planted" "$out/all.pending" > "$out/short.pending"
  if ! judge "$out/short.pending" && grep -qF "MISS   $first  " "$out/short.pending.out"; then
    verdict "pending list without a row that is needed" ok
  else
    verdict "pending list without a row that is needed" "$first not reported, see $out/short.pending.out"
  fi
  { cat "$out/all.pending"; echo "lsp_quad:layout:route/unrouted/no_such_net  planted stale row"; } > "$out/stale.pending"
  if ! judge "$out/stale.pending" && grep -q "^STALE  lsp_quad:layout:route/unrouted/no_such_net" "$out/stale.pending.out"; then
    verdict "pending list with a row that lists nothing" ok
  else
    verdict "pending list with a row that lists nothing" "no stale row reported, see $out/stale.pending.out"
  fi

  # A slack row whose bound leaves out the failing endpoints, one whose worst slack is
  # passed, and one with no bound at all: each must fail on that slack item.
  slack_item=$(echo "$planted" | grep -m1 ':layout:slack/.*/setup/')
  bound_case() {
    local name=$1 edit=$2 word=$3
    sed "\|^$slack_item  |s|  planted.*|  planted$edit|" "$out/all.pending" > "$out/bound.pending"
    if ! judge "$out/bound.pending" && grep -F "MISS   $slack_item  " "$out/bound.pending.out" | grep -qF -- "$word"; then
      verdict "slack row $name" ok
    else
      verdict "slack row $name" "$slack_item not reported, see $out/bound.pending.out"
    fi
  }
  if [ -n "$slack_item" ]; then
    bound_case "with other endpoints" ", layout bound: endpoints u_no_such_cell/*, worst -100000 ps, margin 0 ps" "outside row"
    bound_case "with a worst slack passed" ", layout bound: endpoints *, worst -0.01 ps, margin 0 ps" "below row"
    bound_case "without a bound" "" "gives no layout bound"
  else
    verdict "slack row cases" "no planted setup miss in the constraints case"
  fi
else
  verdict "pending list cases" "no findings of the constraints case"
fi

# LAYOUT
# Unrouted net, cell moved after routing (placement and opens), supply pin on no net,
# ground rail cut, supply stripe shorting signal wires.
rm -rf "$out/layout"
if "$make_command" --no-print-directory layout-case-quad CHECK_RESULTS="$results" CASE=layout CASE_DIR="$out/layout" > "$out/layout.out" 2>&1; then
  check check-layout-quad "$out/layout_check" CHECK_RESULTS="$out/layout" CONSTRAINTS="$constraints" CHECK_PENDING="$out/control.pending"
  status=$?
  findings=$out/layout_check/reports/layout_check_findings.txt
  if [ $status -eq 0 ] || [ ! -f "$findings" ]; then
    verdict "layout: unrouted, open, placement, supply, grid, router violations" "check did not fail, see $out/layout_check.out"
  else
    verdict "layout: unrouted, open, placement, supply, grid, router violations" \
      "$(expect_misses "$findings" "$out/layout/expected.txt" lsp_quad)"
  fi
else
  verdict "layout: unrouted, open, placement, supply, grid, router violations" "faults not planted, see $out/layout.out"
fi

# MACROS
# Only the top has macros; its placed stage serves until the final one exists.
if [ -f "$top_results/$top_stage.odb" ]; then
  top=(QUAD="$quad_views" CHECK_STAGE="$top_stage" CHECK_MODES=)
  check check-layout-top "$out/top_clean" "${top[@]}" CHECK_RESULTS="$top_results"
  { cat signoff/pending; control_rows "$out/top_clean/reports/layout_check_findings.txt"; } > "$out/top_control.pending"
  rm -rf "$out/macros"
  if "$make_command" --no-print-directory layout-case-top "${top[@]}" CHECK_RESULTS="$top_results" CASE=macros \
      CASE_DIR="$out/macros" > "$out/macros.out" 2>&1; then
    check check-layout-top "$out/macros_check" "${top[@]}" CHECK_RESULTS="$out/macros" CHECK_PENDING="$out/top_control.pending"
    verdict "macros and regions: overlap, off the site grid, unplaced, outside the core, turned, region overlap, member outside" \
      "$(expect_misses "$out/macros_check/reports/layout_check_findings.txt" "$out/macros/expected.txt" lsp_top)"
  else
    verdict "macros and regions: overlap, off the site grid, unplaced, outside the core, turned, region overlap, member outside" "faults not planted, see $out/macros.out"
  fi
else
  echo "SKIP  macros: no $top_results/$top_stage.odb (set TOP_CHECK_RESULTS and TOP_CHECK_STAGE)"
fi

# REPORTS
# Damaged copies of the clean reports: each must end in an error.
damage() {
  local name=$1 edit=$2
  rm -rf "$out/damaged"
  cp -r "$out/clean/reports" "$out/damaged"
  (cd "$out/damaged" && eval "$edit")
  if ! "$python" scripts/check_layout.py --level lsp_quad --reports "$out/damaged" --pending "$out/control.pending" \
      --findings "$out/damaged.findings" > "$out/damaged.out" 2>&1 && grep -q "^ERROR" "$out/damaged.out"; then
    verdict "reports: $name" ok
  else
    verdict "reports: $name" "no error, see $out/damaged.out"
  fi
}
damage "report missing" "rm layout_check_low_FF.txt"
damage "section missing" "sed -i 's/^section\tgrid\t/section\tgrids\t/' layout_check_physical.txt"
damage "section cut short" "awk -F '\t' -v OFS='\t' '\$2 == \"unconstrained\" { \$3 += 1 } { print }' layout_check_high_SS.txt > cut && mv cut layout_check_high_SS.txt"
damage "unread number" "sed -i '0,/^group\t/s/^\(group\t[^\t]*\t\)[^\t]*/\1fast/' layout_check_high_FF.txt"
damage "session stopped early" "sed -i '\$d' layout_check_shift_SS.txt"
damage "unread router report" "echo 'garbage line' >> layout_check_drc.rpt"
damage "reports of two layouts" "sed -i '1s/\t[^\t]*\$/\tother.odb/' layout_check_low_SS.txt"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
