#!/usr/bin/env bash
# Flow stage by content
# Usage: stage.sh STAMP_DIR NAME OUTPUT INPUT... -- COMMAND...
set -euo pipefail

stamp_dir=$1
name=$2
output=$3
shift 3

inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift

# Hash the inputs and the tools
hash=$(
  {
    for input in "${inputs[@]}"; do
      if [ ! -f "$input" ]; then
        echo "stage $name: missing input $input" >&2
        exit 1
      fi
      printf '%s %s\n' "$(basename "$input")" "$(sha256sum < "$input" | cut -d' ' -f1)"
    done
    yosys -V
    openroad -version
  } | sha256sum | cut -d' ' -f1
)

# Skip a stage whose inputs are unchanged
stamp=$stamp_dir/$name.sha256
if [ -f "$stamp" ] && [ -f "$output" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "stage $name: up to date ($hash)"
  exit 0
fi

echo "stage $name: running"
rm -f "$stamp"
"$@"
mkdir -p "$stamp_dir"
echo "$hash" > "$stamp"
echo "stage $name: done ($hash)"
