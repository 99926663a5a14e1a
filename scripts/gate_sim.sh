#!/usr/bin/env bash
# Gate-level simulations of lsp_top on every level's netlist
set -uo pipefail
cd "$(dirname "$0")/.."

mode=${1:-}
build=${GATE_BUILD:-build/gate}
run_timeout=${GATE_TIMEOUT:-1800}

give_up() {
  echo "GATE FAIL: $*"
  exit 1
}

# Netlist from a database
if [[ $mode == netlist ]]; then
  [[ $# -eq 3 ]] || give_up "usage: $0 netlist DB.odb OUT.v"
  [[ -f $2 ]] || give_up "no database $2"
  mkdir -p "$(dirname "$3")" "$build"
  script=$build/write_netlist.tcl
  printf 'read_db %s\nwrite_verilog %s\n' "$2" "$3" > "$script"
  openroad -no_init -threads 1 -exit "$script" > "$3.log" 2>&1 || give_up "openroad failed, see $3.log"
  [[ -s $3 ]] || give_up "openroad wrote no netlist to $3"
  echo "netlist $3 from $2"
  exit 0
fi

case $mode in
  xcheck)
    figures="xcheck_unknown_outputs"
    defines=""
    ;;
  latency)
    figures="read_latency_lane0_cycles read_latency_lane3_cycles"
    # Flip-flops power up at random values in this run. An unreset
    # register's unknown value can reach a control path through reconvergent
    # gates where silicon settles to one value, and unknowns are the
    # four-state run's job.
    defines="-DGATE_RANDOM_INIT"
    ;;
  *)
    give_up "usage: $0 xcheck|latency|netlist"
    ;;
esac

top_netlist=${GATE_TOP_NETLIST:-build/flow/lsp_top/results/6_final.v}
lane_netlist=${GATE_LANE_NETLIST:-build/flow/lsp_lane/results/6_final.v}
fit_netlist=${GATE_FIT_NETLIST:-build/flow/lsp_fit/results/7_eco.v}

# Tools and inputs
command -v yosys > /dev/null || give_up "yosys not found"
command -v vvp > /dev/null || give_up "vvp not found"
icarus_version=$(iverilog -V 2>&1 | head -n 1)
[[ $icarus_version == "Icarus Verilog version 13."* ]] || give_up "Icarus Verilog 13 is required, found: $icarus_version"
[[ -n ${FLOW_HOME:-} && -d $FLOW_HOME/platforms/asap7 ]] || give_up "FLOW_HOME does not hold the ASAP7 platform"
for file in "$top_netlist" "$lane_netlist" "$fit_netlist" tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v; do
  [[ -s $file ]] || give_up "missing $file"
done

out=$build/$mode
mkdir -p "$out"
started=$SECONDS
echo "netlists: $top_netlist $lane_netlist $fit_netlist"

# Cell models
GATE_CELLS=$out/cells.v yosys -q -c tb/gate/cell_models.tcl > "$out/cells.log" 2>&1 \
  || give_up "cell models failed, see $out/cells.log"

# Build
iverilog -g2012 $defines -s lsp_gate_tb -o "$out/sim.vvp" \
  "$out/cells.v" tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v \
  "$lane_netlist" "$fit_netlist" "$top_netlist" tb/gate/lsp_gate_tb.sv > "$out/compile.log" 2>&1 \
  || give_up "compile failed, see $out/compile.log"

# Run
timeout "$run_timeout" vvp -n "$out/sim.vvp" +mode="$mode" > "$out/sim.log" 2>&1
status=$?
[[ $status -eq 124 ]] && give_up "simulation timed out after $run_timeout s, see $out/sim.log"
[[ $status -eq 0 ]] || give_up "simulation exited with $status, see $out/sim.log"

cat "$out/sim.log"
echo "run time $((SECONDS - started)) s"

# Verdict
for figure in $figures; do
  grep -q "^FIGURE $figure [0-9-]*$" "$out/sim.log" || give_up "no figure $figure in $out/sim.log"
done
grep -q "^GATE PASS$" "$out/sim.log" || give_up "$mode run failed its check, see $out/sim.log"
echo "GATE PASS $mode"
