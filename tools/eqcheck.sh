#!/bin/bash
set -euo pipefail

usage() {
  echo "usage: $0 --top T --netlist FILE --stages DIR --work DIR --clocks 'A B' [--blackboxes 'M N']" \
    "[--scan-outputs 'P'] [--constants 'NAME=0'] [--wall SECONDS] [--threads N] [--fault INSTANCE|auto] RTL.." >&2
  exit 2
}

blackboxes=""
scan_outputs="scan_out"
constants="scan_en=0"
wall=1800
threads=4
fault=""
while [ $# -gt 0 ]; do
  case $1 in
    --top) top=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --stages) stages=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --clocks) clocks=$2; shift 2 ;;
    --blackboxes) blackboxes=$2; shift 2 ;;
    --scan-outputs) scan_outputs=$2; shift 2 ;;
    --constants) constants=$2; shift 2 ;;
    --wall) wall=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --fault) fault=$2; shift 2 ;;
    --) shift; break ;;
    -*) usage ;;
    *) break ;;
  esac
done
[ -n "${top:-}" ] && [ -n "${netlist:-}" ] && [ -n "${stages:-}" ] && [ -n "${work:-}" ] && [ -n "${clocks:-}" ] && [ $# -gt 0 ] || usage
tools=$(cd "$(dirname "$0")" && pwd)

for file in "$netlist" "$stages/hints.lec"; do
  if [ ! -f "$file" ]; then
    echo "eqcheck of $top: $file is missing" >&2
    exit 1
  fi
done

# The checker refuses paths through a link, and inputs in its own folder.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
rm -f "$work"/{job.yaml,report.json,eqcheck.log,eqcheck.out,ref.log,summary.txt}
mkdir -p "$work/in"

# REFERENCE
lib_args=()
for lib in $LIB_FILES_SS; do
  lib_args+=(--lib "$lib")
done
box_args=()
for box in $blackboxes; do
  box_args+=(--blackbox "$box")
done
port_args=()
drop_args=()
for port in $scan_outputs; do
  port_args+=(--remove-port "$port")
  drop_args+=(--drop-output "$port")
done
if ! gatesyn ref --top "$top" "${lib_args[@]}" "${box_args[@]}" "${port_args[@]}" -I "$RTL_INCLUDE" \
    -o "$work/in/ref.v" --findings "$work/in/ref.findings" "$@" > "$work/ref.log" 2>&1; then
  tail -20 "$work/ref.log"
  echo "eqcheck of $top: no reference" >&2
  exit 1
fi
# The reference reads RTL that leaves values open; under golden_x: free the netlist
# must agree whatever they hold.
grep -E '^(x|z|undriven|full_case|parallel_case|latch|stop) ' "$work/in/ref.findings" | sed "s/^/reference finding: /" || true

# NETLIST AND HINTS
fault_args=()
if [ -n "$fault" ]; then
  fault_args=(--fault "$fault")
fi
python3 "$tools/eqcheck_netlist.py" "$netlist" "$work/in/net.v" --top "$top" "${drop_args[@]}" "${fault_args[@]}"
cp -r "$stages" "$work/in/stages"
# The stages name the black boxes but do not declare them, and a stage that the checker
# can't read guides nothing: each copy gets the declarations of the reference.
if grep -q '^module' "$work/in/ref.v.boxes"; then
  for stage in "$work"/in/stages/*.v; do
    cat "$work/in/ref.v.boxes" >> "$stage"
  done
  for stage in "$work"/in/stages/*.v.gz; do
    [ -f "$stage" ] || continue
    { gzip -dc "$stage"; cat "$work/in/ref.v.boxes"; } | gzip > "$stage.new"
    mv "$stage.new" "$stage"
  done
fi

# JOB
quoted() {
  local items=()
  for word in $1; do
    items+=("'$word'")
  done
  local IFS=,
  echo "[${items[*]}]" | sed 's/,/, /g'
}
pairs=()
for constant in $constants; do
  pairs+=("${constant%%=*}: ${constant#*=}")
done
constant_map=$(IFS=,; echo "${pairs[*]}" | sed 's/,/, /g')
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: $(quoted "$LIB_FILES_SS")
mode: replace
golden_x: free
coarse_cells: true
clock: $(quoted "$clocks")
control_rule: off
constants: {$constant_map}
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: $threads
budget_wall_s: $wall
EOF

# PROOF
cd "$work"
status=0
SECONDS=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
sed -E 's/^\[[^]]*\] \[[a-z]+\] \[eqcheck\] //' eqcheck.out | grep -E '^(Found difference|diagnosis|Verdict)' > summary.txt || true
if ! grep -q '^Verdict' summary.txt; then
  tail -20 eqcheck.out > summary.txt
fi
cat summary.txt
echo "eqcheck of $top: exit $status after $SECONDS s, in $work"

# Only cells without a function may be dropped: tap and fill cells.
physical=$(grep -cE '^\s*(TAPCELL|FILLER|DECAP)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+\s' in/net.v || true)
dropped=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["counted"]["instances_dropped"][1])' report.json 2>/dev/null || echo unknown)
echo "instances dropped from the netlist: $dropped, tap and fill cells: $physical"
if [ $status -ne 0 ] || [ "$dropped" != "$physical" ] || ! grep -q '^Verdict: EQUIVALENT (exit 0)' summary.txt; then
  echo "eqcheck of $top: FAIL" >&2
  exit 1
fi
echo "eqcheck of $top: PASS"
