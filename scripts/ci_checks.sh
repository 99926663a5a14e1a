#!/usr/bin/env bash
# Landing checks, in order; each is logged under build/ci and counted.
# The closing line gives the counts in the form CI reads.
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

check() {
  local name=$1
  shift
  local started=$SECONDS
  echo "== $name: $*"
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - started)) s), last lines of $log_dir/$name.log:"
    tail -n 20 "$log_dir/$name.log"
  fi
}

check model make model-check
check view-tables make view-tables-test
check lock signoff lock
check top-function signoff run signoff/lsp_top.toml --only lock,design,bench,coverage,mutants --out build/ci/so-top-function
check lane-function signoff run signoff/lsp_lane.toml --only lock,design,bench,coverage --out build/ci/so-lane-function
check fit-function signoff run signoff/lsp_fit.toml --only lock,design,bench,coverage --out build/ci/so-fit-function
check fit-gplace make fit-gplace
check fit-early signoff run signoff/lsp_fit.toml --early build/flow/lsp_fit/results/3_3_place_gp.odb --out build/ci/so-fit-early
check lane-synth make lane-synth
check lane-early signoff run signoff/lsp_lane.toml --early build/flow/lsp_lane/results/1_synth.v --out build/ci/so-lane-early
check top-synth make top-synth-ci
check top-early signoff run signoff/lsp_top.toml --early build/flow/lsp_top/results/1_synth.v --out build/ci/so-top-early
check fit-floorplan-check make fit-check-gplace
check mutant-proof-test make mutant-proof-test
check mutant-proof-10 make mutant-proof-10
check wait-proof-test make wait-proof-test
check wait-proof-backend make wait-proof-backend
check counter-sim make counter-sim

echo
if ((failed > 0)); then
  echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
((failed == 0))
