#!/usr/bin/env bash
# Unbounded proofs (SymbiYosys, abc pdr) of the fit engine's window wait.
#   run.sh backend   the back end is busy exactly 91 cycles after a start and
#                    gives res_valid in the 92nd (backend_miter.sv)
#   run.sh backend_bad  the same against a model busy for 90 cycles: must
#                    end in a counterexample
#   run.sh expire    no slot of the scheduler reaches expire
#   run.sh bound     a waiting slot starts by age WAIT_BOUND
#   run.sh bad       expire with a lane free to offer again at its own start
#                    and every window 512 pixels long, searched to DEPTH
#                    cycles (abc bmc3): must end in a counterexample
#   run.sh search    a counterexample to age WAIT_BOUND within DEPTH cycles
#                    of reset (abc bmc3); no counterexample is no proof
# The lane spacing (cycles from a lane's window start to its next fit offer)
# is WAIT_SPACING. Prints PROOF PASS or PROOF FAIL with sby's status. Exit 0
# on a proof, 1 on a counterexample, 3 on anything else (a time-out, an
# unknown status or an error) and 2 on a bad argument.
set -euo pipefail
cd "$(dirname "$0")/../.."
case=${1:?usage: run.sh backend|expire|bound|bad|search}
spacing=${WAIT_SPACING:-126}
bound=479
full=0
mode=prove
engine=pdr
params_backend=""
top=wait_check
files="rtl/lsp_pkg.sv rtl/lsp_clock_gate.sv rtl/lsp_fit_scheduler.sv rtl/lsp_fit_window.sv rtl/lsp_fit_unpack.sv rtl/lsp_fit_array.sv rtl/lsp_fit_bank.sv rtl/lsp_fit_square.sv"
case $case in
  backend|backend_bad)
    top=backend_miter
    [[ $case == backend_bad ]] && params_backend="-G LAST=90"
    files="rtl/lsp_pkg.sv rtl/lsp_clock_gate.sv rtl/lsp_fit_backend.sv rtl/lsp_fit_backend_multiplier.sv rtl/lsp_fit_cordic.sv rtl/lsp_fit_divider.sv rtl/lsp_fit_tables.sv rtl/lsp_sram_256x64.sv tb/models/fakeram_256x64.v" ;;
  expire) ;;
  bound) bound=${WAIT_BOUND:?WAIT_BOUND must be set for run.sh bound} ;;
  # A slot expires no earlier than 479 cycles after reset, out of pdr's reach
  # in an hour, so the counterexample is searched by bmc3 instead.
  bad) spacing=0; full=1; mode=bmc; engine=bmc3 ;;
  search) bound=${WAIT_BOUND:?WAIT_BOUND must be set for run.sh search}; mode=bmc; engine=bmc3 ;;
  *) echo "wait-proof: unknown case $case"; exit 2 ;;
esac
files="$files scripts/wait_proof/clock_gate_model.sv scripts/wait_proof/backend_control.sv scripts/wait_proof/$top.sv"
params=${params_backend:-}
lemmas=1
[[ $mode == bmc ]] && lemmas=0
[[ $top == wait_check ]] && params="-G SPACING=$spacing -G BOUND=$bound -G LEMMAS=$lemmas -G FULL_WINDOWS=$full"

out=${BUILD:-build}/wait-proof/$case
rm -rf "$out"
mkdir -p "$out"

# The clock gates carry only data registers here, so they are modelled as
# buffers and every register steps on the one clock.
{
  echo "[options]"
  echo "mode $mode"
  [[ $mode == bmc ]] && echo "depth ${DEPTH:-500}"
  echo "multiclock off"
  echo "aigsmt z3"
  echo "timeout ${PROOF_TIMEOUT:-900}"
  echo
  echo "[engines]"
  echo "abc $engine"
  echo
  echo "[script]"
  echo "read_slang $(for f in $files; do printf '%s ' "$(basename "$f")"; done)--top $top $params"
  echo "prep -top $top"
  echo "flatten"
  echo "opt_clean"
  echo "memory_map"
  echo "opt_clean"
  echo "async2sync"
  echo
  echo "[files]"
  for f in $files; do echo "$f"; done
} > "$out/proof.sby"

start=$(date +%s)
set +e
sby -f -d "$out/sby" "$out/proof.sby" > "$out/sby.log" 2>&1
rc=$?
set -e
seconds=$(( $(date +%s) - start ))
status=$(cat "$out/sby/status" 2>/dev/null || echo "no status")
echo "wait-proof $case: sby exit $rc, status: $status, ${seconds} s (log $out/sby.log)"
if [[ $mode == prove && $rc -eq 0 && $status == PASS* ]]; then
  echo "PROOF PASS $case"
  exit 0
fi
if [[ $status == FAIL* ]] && ls "$out"/sby/engine_0/trace.vcd > /dev/null 2>&1; then
  echo "PROOF FAIL $case: counterexample $out/sby/engine_0/trace.vcd"
  exit 1
fi
if [[ $mode == bmc && $status == PASS* ]]; then
  echo "PROOF FAIL $case: no counterexample within ${DEPTH:-500} cycles, which proves nothing"
  exit 3
fi
echo "PROOF FAIL $case: no verdict"
exit 3
