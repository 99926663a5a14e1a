#!/usr/bin/env bash
# Repair ECO on the routed top, in rounds: each round's repair step
# (eco_top_repair.tcl) and route step (eco_top_route.tcl) run in OpenROAD
# sessions of their own. A round repeats on the previous one's extraction
# while something is left to repair. The last round's result becomes
# results/7_eco.{odb,def,v,spef}, and logs/7_eco.log collects every step's log.
# usage: eco_top.sh RESULTS_DIR LOG_DIR ROUNDS ORFS_COMMAND...
set -euo pipefail
results=$1
logs=$2
rounds=$3
shift 3
scripts=$(cd "$(dirname "$0")" && pwd)
log=$logs/7_eco.log
: > "$log"
rm -f "$results"/7_eco_r* "$results"/7_eco.odb "$results"/7_eco.def "$results"/7_eco.v "$results"/7_eco.spef

in=6_final
last=6_final
for ((round = 1; round <= rounds; round++)); do
  stem=7_eco_r${round}_repair
  status=0
  "$@" run RUN_SCRIPT="$scripts/eco_top_repair.tcl" RUN_LOG_NAME_STEM=$stem \
    LSP_ECO_IN=$in LSP_ECO_ROUND=$round > "$logs/$stem.out" 2>&1 || status=$?
  cat "$logs/$stem.log" >> "$log" 2>/dev/null || cat "$logs/$stem.out" >> "$log"
  if ((status)); then
    echo "eco_top.sh: round $round's repair step failed ($logs/$stem.log)" >&2
    exit 1
  fi
  if [[ -e $results/7_eco_r${round}_none ]]; then
    break
  fi
  if [[ ! -s $results/7_eco_r${round}_placed.odb ]]; then
    echo "eco_top.sh: round $round's repair step wrote no database" >&2
    exit 1
  fi
  stem=7_eco_r${round}_route
  status=0
  "$@" run RUN_SCRIPT="$scripts/eco_top_route.tcl" RUN_LOG_NAME_STEM=$stem \
    LSP_ECO_ROUND=$round > "$logs/$stem.out" 2>&1 || status=$?
  cat "$logs/$stem.log" >> "$log" 2>/dev/null || cat "$logs/$stem.out" >> "$log"
  if ((status)); then
    echo "eco_top.sh: round $round's route step failed ($logs/$stem.log)" >&2
    exit 1
  fi
  for ext in odb def v spef; do
    if [[ ! -s $results/7_eco_r$round.$ext ]]; then
      echo "eco_top.sh: round $round wrote no 7_eco_r$round.$ext" >&2
      exit 1
    fi
  done
  in=7_eco_r$round
  last=$in
done

if ((round > rounds)); then
  echo "eco_top.sh: $rounds rounds done; the last one's extraction was not repaired again" | tee -a "$log"
fi
for ext in odb def v spef; do
  cp "$results/$last.$ext" "$results/7_eco.$ext"
done
echo "eco_top.sh: the ECO's result is $last" | tee -a "$log"
