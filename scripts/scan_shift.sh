#!/usr/bin/env bash
# Scan shift simulation of the chip and of each partition alone (Verilator)
set -uo pipefail
cd "$(dirname "$0")/.."

usage="usage: $0 --top-netlist F --lane-netlist F --fit-netlist F --top-report F --lane-report F --fit-report F --out DIR"
while (($# > 0)); do
  case $1 in
    --top-netlist) top_netlist=$2 ;;
    --lane-netlist) lane_netlist=$2 ;;
    --fit-netlist) fit_netlist=$2 ;;
    --top-report) top_report=$2 ;;
    --lane-report) lane_report=$2 ;;
    --fit-report) fit_report=$2 ;;
    --out) out=$2 ;;
    *) echo "$usage"; exit 2 ;;
  esac
  shift 2 || { echo "$usage"; exit 2; }
done

fail() {
  echo "ERROR $*"
  exit 2
}

for name in top_netlist lane_netlist fit_netlist top_report lane_report fit_report out; do
  [[ -n ${!name:-} ]] || fail "--${name/_/-} is not given"
done
for file in "$top_netlist" "$lane_netlist" "$fit_netlist" "$top_report" "$lane_report" "$fit_report"; do
  [[ -s $file ]] || fail "$file is missing or empty"
done
for tool in yosys verilator python3 timeout; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
[[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME is not set"

python=${SCAN_PYTHON:-python3}
chains=tb/scan/scan_chains.py
bench=tb/scan/scan_shift_tb.sv
rams="tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v"
started=$SECONDS
mkdir -p "$out"

# Copy the inputs first, because a flow run going on can rewrite a chain
# report between the chip run and a partition run
inputs=$out/inputs
rm -rf "$inputs"
mkdir -p "$inputs"
cp "$top_netlist" "$inputs/lsp_top.v" && cp "$lane_netlist" "$inputs/lsp_lane.v" && cp "$fit_netlist" "$inputs/lsp_fit.v" \
  && cp "$top_report" "$inputs/lsp_top.scan_chains.txt" && cp "$lane_report" "$inputs/lsp_lane.scan_chains.txt" \
  && cp "$fit_report" "$inputs/lsp_fit.scan_chains.txt" || fail "cannot copy the inputs to $inputs"
top_netlist=$inputs/lsp_top.v
lane_netlist=$inputs/lsp_lane.v
fit_netlist=$inputs/lsp_fit.v
top_report=$inputs/lsp_top.scan_chains.txt
lane_report=$inputs/lsp_lane.scan_chains.txt
fit_report=$inputs/lsp_fit.scan_chains.txt

# Cell models from the LVT and SLVT Liberty files. The clock gates have no
# function there, so the generator writes their latch model.
libraries=$FLOW_HOME/platforms/asap7/lib/NLDM
reads=""
for vt in LVT SLVT; do
  for group in AO INVBUF OA SEQ SIMPLE; do
    for file in "$libraries"/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib*; do
      [[ -f $file ]] || fail "no $group $vt Liberty file in $libraries"
      reads+="read_liberty -ignore_miss_func $file; "
    done
  done
done
TMPDIR=/tmp timeout 600 yosys -q -l "$out/cells.log" -p "$reads write_verilog -noattr $out/cells.v" > /dev/null \
  || fail "yosys could not write the cell models, see $out/cells.log"
$python $chains models --cells "$out/cells.v" --cells tb/models/fakeram_256x128.v --cells tb/models/fakeram_256x64.v \
  --netlist "$top_netlist" --netlist "$lane_netlist" --netlist "$fit_netlist" --out "$out/cells_extra.v" \
  || fail "no model for every cell"
cells="$out/cells.v $out/cells_extra.v $rams"
cell_options="--cells $out/cells.v --cells $out/cells_extra.v --cells tb/models/fakeram_256x128.v --cells tb/models/fakeram_256x64.v"

# Chip and partitions: trace, build, shift
run() {
  local name=$1 top=$2
  shift 2
  local folder=$out/$name
  local netlists=() reports=() item
  for item in "$@"; do
    case $item in
      *=*) reports+=(--report "$item") ;;
      *) netlists+=(--netlist "$item") ;;
    esac
  done
  rm -rf "$folder"
  mkdir -p "$folder"

  echo "== $name: trace"
  $python $chains trace $cell_options "${netlists[@]}" "${reports[@]}" --top $top --out "$folder" \
    > "$folder/trace.log" || { cat "$folder/trace.log"; fail "$name: trace failed"; }

  # Twice the longest chain, so every chain fills with the pattern and empties again
  local count longest
  count=$(grep -c '^chain ' "$folder/chains.txt")
  longest=$(awk '/^chain / && $5 != "-" {if ($5 + 0 > m) m = $5 + 0} END {print m + 0}' "$folder/chains.txt")
  ((count > 0)) || fail "$name: no chains traced"
  local cycles=$((2 * longest + 64))

  echo "== $name: build ($count chains, $cycles cycles)"
  local sources=()
  for item in "$@"; do
    [[ $item == *=* ]] || sources+=("$item")
  done
  # Clock tree load cells leave their outputs open, hence PINMISSING
  timeout 1800 verilator --binary --timing -O3 -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-PINMISSING \
    --top-module scan_shift_tb -GCHAINS=$count -GCYCLES=$cycles --Mdir "$folder/obj" -o sim \
    $cells "${sources[@]}" "$folder/scan_dut.sv" $bench > "$folder/build.log" 2>&1 \
    || { tail -n 20 "$folder/build.log"; fail "$name: verilator build failed, see $folder/build.log"; }

  echo "== $name: shift"
  timeout 600 "$folder/obj/sim" > "$folder/sim.log" 2>&1 \
    || { tail -n 20 "$folder/sim.log"; fail "$name: simulation failed, see $folder/sim.log"; }
}

run chip lsp_top "$top_netlist" "$lane_netlist" "$fit_netlist" \
  lsp_top="$top_report" lsp_lane="$lane_report" lsp_fit="$fit_report"
run lane lsp_lane "$lane_netlist" lsp_lane="$lane_report"
run fit lsp_fit "$fit_netlist" lsp_fit="$fit_report"

echo "== check"
$python $chains check chip="$out/chip" lane="$out/lane" fit="$out/fit" | tee "$out/check.log"
status=${PIPESTATUS[0]}
echo "scan shift: $((SECONDS - started)) s"
exit $status
