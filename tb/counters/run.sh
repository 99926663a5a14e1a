#!/usr/bin/env bash
# Counter bench on Verilator: the runs named, or all, or the failure test
set -uo pipefail
cd "$(dirname "$0")/../.."

all_runs="drop_lines stray_beats records fits frames"
out=build/counters
rtl=rtl
jobs=4
run_timeout=${COUNTER_TIMEOUT:-600}
runs=()

# The bench's own last line; Verilator adds one of its own at $finish
last_line() {
  grep -v '^- ' "$1" 2>/dev/null | tail -n 1
}

give_up() {
  echo "COUNTERS FAIL: $*"
  exit 2
}

while [[ $# -gt 0 ]]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --rtl) rtl=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    -*) give_up "unknown option $1" ;;
    *) runs+=("$1"); shift ;;
  esac
done

# Failure test: DROP_LINES allowed to wrap in a copy of the RTL. The run must
# end in COUNTERS FAIL with every failed check on DROP_LINES.
if [[ ${runs[*]:-} == test ]]; then
  out=$out/wrapping_drop_lines
  copy=$out/rtl
  rm -rf "$copy"
  mkdir -p "$copy"
  cp rtl/*.sv "$copy/"
  python3 - "$copy/lsp_lane_framing.sv" <<'EOF' || { echo "counter-sim-test FAIL: the RTL copy could not be patched"; exit 1; }
import sys
path = sys.argv[1]
text = open(path).read()
old = "end else if (drop & (drop_lines != 16'hffff)) begin"
if text.count(old) != 1:
    sys.exit(f"{path}: expected one saturating DROP_LINES increment, found {text.count(old)}")
open(path, "w").write(text.replace(old, "end else if (drop) begin"))
EOF
  "$0" --out "$out" --rtl "$copy" drop_lines
  status=$?
  log=$out/drop_lines.log
  failed=$(grep -c '^FAIL ' "$log" 2>/dev/null)
  other=$(grep '^FAIL ' "$log" 2>/dev/null | grep -vc 'DROP_LINES')
  if [[ $status -eq 1 && $(last_line "$log") == "COUNTERS FAIL" && $failed -gt 0 && $other -eq 0 ]]; then
    grep -m 1 '^FAIL ' "$log"
    echo "counter-sim-test PASS: DROP_LINES without saturation fails $failed checks, all on DROP_LINES"
    exit 0
  fi
  echo "counter-sim-test FAIL: exit $status, $failed failed checks, $other of them not on DROP_LINES (see $log)"
  exit 1
fi

[[ ${#runs[@]} -gt 0 ]] || read -r -a runs <<< "$all_runs"
for run in "${runs[@]}"; do
  [[ " $all_runs " == *" $run "* ]] || give_up "unknown run $run"
done

# Build
command -v verilator > /dev/null || give_up "verilator not found"
mkdir -p "$out"
mapfile -t files < <(python3 -c '
import json, sys
for name in json.load(open("designs/lsp_top.json"))["files"]:
    print(sys.argv[1] + name[len("rtl"):] if name.startswith("rtl/") else name)
' "$rtl") || give_up "cannot read designs/lsp_top.json"
started=$SECONDS
verilator --binary --timing -O3 -CFLAGS -O2 --build-jobs "$jobs" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  --x-assign unique --x-initial unique \
  --Mdir "$out/obj" --top-module lsp_counters_tb -o counters \
  tb/counters/clock_gate_cell.sv tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v \
  "${files[@]}" tb/counters/lsp_counters_tb.sv > "$out/build.log" 2>&1 \
  || give_up "build failed, see $out/build.log"
echo "built in $((SECONDS - started)) s"

# Runs, up to jobs at a time, each with random power-up values
run_one() {
  local run=$1
  local log=$out/$run.log
  local begun=$SECONDS
  timeout "$run_timeout" "$out/obj/counters" +run="$run" +verilator+rand+reset+2 +verilator+seed+1 +verilator+quiet > "$log" 2>&1
  local status=$?
  local verdict
  if [[ $status -eq 124 ]]; then
    verdict="FAIL (timed out after $run_timeout s)"
  elif [[ $status -ne 0 ]]; then
    verdict="FAIL (exit $status)"
  elif [[ $(last_line "$log") != "COUNTERS PASS" ]]; then
    verdict="FAIL"
  else
    verdict="PASS"
  fi
  local checks
  checks=$(grep -m 1 '^run .*checks' "$log")
  echo "$run: $verdict in $((SECONDS - begun)) s, ${checks:-no summary}" > "$log.verdict"
}

for run in "${runs[@]}"; do
  rm -f "$out/$run.log" "$out/$run.log.verdict"
  while [[ $(jobs -rp | wc -l) -ge $jobs ]]; do
    wait -n
  done
  run_one "$run" &
done
wait

failed=0
for run in "${runs[@]}"; do
  verdict=$(cat "$out/$run.log.verdict" 2>/dev/null || echo "$run: FAIL (no verdict)")
  echo "$verdict"
  grep '^FAIL ' "$out/$run.log" | head -n 5
  [[ $verdict == "$run: PASS"* ]] || failed=1
done
if [[ $failed -ne 0 ]]; then
  echo "COUNTERS FAIL"
  exit 1
fi
echo "COUNTERS PASS"
