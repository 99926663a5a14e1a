#!/usr/bin/env bash
# Redo a flow stage only when the content of its inputs has changed.
# usage: stage.sh KEY_FILE PREVIOUS_KEY_FILE CONFIG SECTIONS FILE... -- COMMAND...
# The key hashes the previous stage's key, the config's common lines and named
# sections, the command line and the content of every input file.
set -euo pipefail
shopt -s inherit_errexit

key_file=$1
previous=$2
config=$3
sections=$4
shift 4
files=()
while [[ $1 != -- ]]; do
  files+=("$1")
  shift
done
shift

for file in "$config" "${files[@]}"; do
  if [[ ! -f $file ]]; then
    echo "stage.sh: no input $file" >&2
    exit 1
  fi
done
if [[ -n $previous && ! -f $previous ]]; then
  echo "stage.sh: $(basename "$previous" .key) has not run" >&2
  exit 1
fi

key=$(
  {
    if [[ -n $previous ]]; then
      cat "$previous"
    fi
    awk -v sections="$sections" '
      /^# (Synthesis|Floorplan|Placement|Clock tree|Routing)$/ { section = $2 }
      section == "" || index(" " sections " ", " " section " ") { print }
    ' "$config"
    echo "${*//$PWD/.}"
    for file in "${files[@]}"; do
      sha256sum < "$file"
    done
  } | sha256sum | cut -d' ' -f1
)

stage=$(basename "$key_file" .key)
if [[ -f $key_file && $(cat "$key_file") == "$key" ]]; then
  echo "$stage: inputs unchanged"
  exit 0
fi

mkdir -p "$(dirname "$key_file")"
rm -f "$key_file"
echo "$stage: running"
"$@"
echo "$key" > "$key_file"
