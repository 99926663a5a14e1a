#!/usr/bin/env bash
# Unbounded proof (SymbiYosys, abc pdr) that one change to the fit scheduler
# changes none of its outputs under any inputs, from a start of zeros.
#   run.sh survivor10   the reset value of the pair count 'left' at 8 for 0
#                       (bit 3 of the value after 'left <= 7'd0;' inverted)
#   run.sh bad          the pair count stepping down by 2: must fail
#   run.sh survivor104  the lane's ring node loading write-data bank 7
#                       (acc_wdata[127:112]) on every data beat ('next_index
#                       == 4'(i + 1)' stuck at 1 for i = 7); outputs equal but
#                       that bank, which must be equal while a table write or
#                       fill is presented (node_miter.sv)
#   run.sh bad104       the same node loading bank 6 on every beat: must fail
# Prints PROOF PASS or PROOF FAIL with sby's status. Exit 0 on a proof, 1 on
# a counterexample, and 3 (or 1 and 2 from a stop before sby) on anything
# else: a time-out, an unknown status, an error or an unchanged copy.
set -euo pipefail
cd "$(dirname "$0")/../.."
case=${1:?usage: run.sh survivor10|bad}
load="      if (next_in && (frame_write || frame_fill) && !frame_busy && next_index == 4'(i + 1)) begin"
unit=lsp_fit_scheduler; prefix=scheduler; miter=scheduler_miter; clocks=off
read="read_slang lsp_pkg.sv lsp_sync.sv gold.sv changed.sv scheduler_miter.sv --top scheduler_miter"
case $case in
  survivor10) from="      left <= 7'd0;"; to="      left <= 7'd8;" ;;
  bad)        from="      left <= left - 7'd1;"; to="      left <= left - 7'd2;" ;;
  survivor104|bad104)
    unit=lsp_ring_node; prefix=node; miter=node_miter; clocks=on
    # the node's miter uses \$global_clock, which read_verilog -formal reads
    read="read_slang lsp_pkg.sv lsp_sync.sv gold.sv changed.sv"$'\n'"read_verilog -formal -sv node_miter.sv"
    bank=7; [[ $case == bad104 ]] && bank=6
    from=$load
    to="      if (next_in && (frame_write || frame_fill) && !frame_busy && (next_index == 4'(i + 1) || i == $bank)) begin" ;;
  *) echo "mutant-proof: unknown case $case"; exit 2 ;;
esac
out=${BUILD:-build}/mutant-proof/$case
rm -rf "$out"
mkdir -p "$out"
src=rtl/$unit.sv
sed "s/^module $unit\$/module ${prefix}_gold/" $src > "$out/gold.sv"
sed "s/^module $unit\$/module ${prefix}_changed/" $src > "$out/changed.sv"
# replace: FILE OLD NEW, where OLD is one whole line that occurs exactly once
replace() {
  python3 - "$@" <<'PY'
import sys
path, old, new = sys.argv[1:]
lines = open(path).read().split('\n')
hits = [i for i, line in enumerate(lines) if line == old]
if len(hits) != 1:
    sys.exit(f"mutant-proof: '{old.strip()}' found {len(hits)} times, not once")
lines[hits[0]] = new
open(path, 'w').write('\n'.join(lines))
PY
}
if [[ $unit == lsp_ring_node ]]; then
  # the lane's parameters (lsp_lane.sv) as the copies' defaults
  for f in gold changed; do
    replace "$out/$f.sv" "  parameter logic [6:1] TABLE_SPACES = 6'b0," "  parameter logic [6:1] TABLE_SPACES = 6'b000011,"
  done
fi
replace "$out/changed.sv" "$from" "$to"
for f in gold changed; do
  if ! grep -q "^module ${prefix}_$f\$" "$out/$f.sv"; then
    echo "mutant-proof: module name not found in $src"; exit 1
  fi
done
if cmp -s <(sed 1,20d "$out/gold.sv" | grep -v '^module') <(sed 1,20d "$out/changed.sv" | grep -v '^module'); then
  echo "mutant-proof: the changed copy equals the original"; exit 1
fi
cat > "$out/proof.sby" <<SBY
[options]
mode prove
multiclock $clocks
aigsmt z3
timeout ${PROOF_TIMEOUT:-900}

[engines]
abc pdr

[script]
$read
prep -top $miter
memory_map
opt_clean
setundef -zero -init
async2sync

[files]
rtl/lsp_pkg.sv
$out/gold.sv
$out/changed.sv
rtl/lsp_sync.sv
scripts/mutant_proof/$miter.sv
SBY
set +e
sby -f -d "$out/sby" "$out/proof.sby" > "$out/sby.log" 2>&1
rc=$?
set -e
status=$(cat "$out/sby/status" 2>/dev/null || echo "no status")
echo "mutant-proof $case: sby exit $rc, status: $status (log $out/sby.log)"
if [[ $rc -eq 0 && $status == PASS* ]]; then
  echo "PROOF PASS $case"
  exit 0
fi
if [[ $status == FAIL* ]] && ls "$out"/sby/engine_0/trace.vcd > /dev/null 2>&1; then
  echo "PROOF FAIL $case: counterexample $out/sby/engine_0/trace.vcd"
  exit 1
fi
echo "PROOF FAIL $case: no verdict"
exit 3
