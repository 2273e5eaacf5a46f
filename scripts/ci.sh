#!/bin/bash
set -u
# Each step runs in a process group of its own, so that stopping CI stops its tools too.
set -m
cd "$(dirname "$0")/.."

log_dir=${CI_LOG_DIR:-build/ci}
total_cores=${CI_CORES:-15}
mkdir -p "$log_dir"

# STEPS
# Each step names the cores it takes, or a range of them, and the steps it waits for.
# A step starts once those have passed and enough cores are free, earlier lines first,
# and takes as many of its range as are free then; %cores% in its command becomes that
# count. A step fails unrun when one that it waits for failed.
declare -A fewest most after command state started granted
order=()

plan() {
  local name=$1 range=$2 waits=$3
  shift 3
  fewest[$name]=${range%-*}
  most[$name]=${range#*-}
  if [ "${fewest[$name]}" -gt "$total_cores" ]; then
    echo "step $name asks for ${fewest[$name]} cores of $total_cores"
    exit 2
  fi
  order+=("$name")
  after[$name]=${waits//,/ }
  [ "$waits" = - ] && after[$name]=
  command[$name]=$(printf '%q ' "$@")
  state[$name]=waiting
}

# A sign-off run passes when its verdict is PASS, OPEN (every miss is listed in
# signoff/pending or tb/pending) or PARTIAL (a run of some checks only).
signoff_step() {
  local out=$log_dir/$STEP.signoff
  signoff run "$@" > "$out" 2>&1
  local status=$?
  cat "$out"
  tail -n 1 "$out" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' && [ $status -eq 0 ]
}

floorplan_check() {
  local level=$1
  local lefs="$TECH_LEF $SC_LEFS"
  if [ "$level" = lsp_top ]; then
    lefs="$lefs $FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef build/lsp_quad/lsp_quad.lef"
  fi
  LEVEL=$level DEF=build/$level/3_place.def LEFS="$lefs" openroad -no_splash -no_init -threads 1 -exit scripts/check_floorplan.tcl
}

export TECH_LEF=$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef
export SC_LEFS="$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"

project_plan() {
  # FLOW AT FULL SIZE
  # The flow's threads are pinned at 8, so that layouts repeat bit for bit. The
  # steps on other lines share the cores left beside it, and all 15 once it ends.
  # The top's early sign-off, whose checks run one to a core for about 22 minutes,
  # is the longest step once the top routes in minutes: it starts as soon as the
  # top is placed, ahead of the top's flow, which then runs its 8 threads on the 5
  # cores or more that are free.
  plan place_quad 8 - make place-quad NUM_THREADS=8
  plan flow_quad 8 place_quad make build-quad route-picture-quad NUM_THREADS=8
  plan place_top 8 flow_quad make place-top NUM_THREADS=8
  plan early_top 3 place_top signoff_step signoff/lsp_top.toml --early build/lsp_top/3_place.def -j 3
  plan flow_top 5-8 place_top make build-top route-picture-top NUM_THREADS=8

  # FUNCTION AND EARLY SIGN-OFF
  plan mutants_top 4 - signoff_step signoff/lsp_top.toml --only mutants,coverage -j 4 --out build/signoff/mutants_top
  plan bench_quad 2 - signoff_step signoff/lsp_quad.toml --only lock,design,bench -j 2 --out build/signoff/bench_quad
  plan reset_sim 1 - make reset-sim
  plan ci_cases 1 - bash tests/cases/ci/run_case.sh
  plan floorplan_quad 1 place_quad floorplan_check lsp_quad
  plan early_quad 3-8 place_quad signoff_step signoff/lsp_quad.toml --early build/lsp_quad/3_place.def -j %cores%
  plan bench_top 2 - signoff_step signoff/lsp_top.toml --only lock,design,bench -j 2 --out build/signoff/bench_top
  plan floorplan_top 1 place_top floorplan_check lsp_top

  # CHECKS OF THE ROUTED LEVELS
  # Equivalence leaves the flow's stamps to the flow steps (make -o), because two makes
  # that hash one stamp at once can each read the other's half-written file. The
  # layout checks of both levels write one report folder, so the top's waits.
  plan equiv_quad 2-4 flow_quad make -o build/lsp_quad/final.odb equiv-quad NUM_THREADS=%cores%
  plan scan_shift_quad 2-4 flow_quad make scan-shift-quad NUM_THREADS=%cores%
  plan layout_quad 2-4 flow_quad make check-layout-quad NUM_THREADS=%cores%
  plan flat_timing_quad 2-4 flow_quad make flat-timing FLAT_LEVEL=quad NUM_THREADS=%cores%
  plan clock_report_quad 2-4 flat_timing_quad make clock-report-quad NUM_THREADS=%cores%
  plan vt_report_quad 1 flow_quad make vt-report-quad NUM_THREADS=1
  plan equiv_top 2-4 flow_top make -o build/lsp_top/final.odb equiv-top NUM_THREADS=%cores%
  plan scan_shift_top 2-4 flow_top make scan-shift-top NUM_THREADS=%cores%
  plan layout_top 2-4 flow_top,layout_quad make check-layout-top NUM_THREADS=%cores%
  plan vt_report_top 1 flow_top make vt-report-top NUM_THREADS=1
  plan port_buffers_top 1 flow_top make port-buffers-top
}

# The scheduler's own case replaces the plan with steps that sleep, fail and are killed.
if [ -n "${CI_PLAN:-}" ]; then
  source "$CI_PLAN"
else
  project_plan
fi

# RUN
free=$total_cores
passed=0
failed=0
failures=()
declare -A step_of

launch() {
  local name=$1
  local count=$((free < most[$name] ? free : most[$name]))
  echo "=== $name ($count core$([ $count -eq 1 ] || echo s))"
  started[$name]=$SECONDS
  granted[$name]=$count
  free=$((free - count))
  state[$name]=running
  (STEP=$name; eval "${command[$name]//%cores%/$count}") > "$log_dir/$name.log" 2>&1 < /dev/null &
  step_of[$!]=$name
}

# A step killed by a signal ends with 128 and the signal's number, and fails like any other.
finish() {
  local name=$1 status=$2
  free=$((free + granted[$name]))
  local seconds=$((SECONDS - started[$name]))
  if [ "$status" -eq 0 ]; then
    state[$name]=passed
    passed=$((passed + 1))
    echo "PASS $name ($seconds s)"
  else
    state[$name]=failed
    failed=$((failed + 1))
    failures+=("$name")
    if [ "$status" -gt 128 ]; then
      echo "FAIL $name ($seconds s, killed by signal $((status - 128)))"
    else
      echo "FAIL $name ($seconds s)"
    fi
  fi
  tail -n 12 "$log_dir/$name.log"
}

unrun() {
  local name=$1 reason=$2
  state[$name]=failed
  failed=$((failed + 1))
  failures+=("$name")
  echo "=== $name"
  echo "FAIL $name (not run: $reason)"
  echo "not run: $reason" > "$log_dir/$name.log"
}

stop() {
  local pid
  for pid in "${!step_of[@]}"; do
    kill -TERM -- "-$pid" 2>/dev/null
  done
  echo "CI stopped with ${#step_of[@]} steps running"
  exit 1
}
trap stop INT TERM

begun=$SECONDS
while :; do
  moved=1
  while [ $moved -eq 1 ]; do
    moved=0
    for name in "${order[@]}"; do
      [ "${state[$name]}" = waiting ] || continue
      ready=1
      for wait_for in ${after[$name]}; do
        case "${state[$wait_for]:-}" in
          passed) ;;
          failed) unrun "$name" "$wait_for failed"; moved=1; continue 2 ;;
          waiting|running) ready=0 ;;
          *) unrun "$name" "no step $wait_for"; moved=1; continue 2 ;;
        esac
      done
      if [ $ready -eq 1 ] && [ "${fewest[$name]}" -le $free ]; then
        launch "$name"
        moved=1
      fi
    done
  done
  [ ${#step_of[@]} -eq 0 ] && break
  wait -n -p ended
  status=$?
  name=${step_of[$ended]}
  unset "step_of[$ended]"
  finish "$name" $status
done

echo
echo "wall time $((SECONDS - begun)) s"
if [ $failed -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
