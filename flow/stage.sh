#!/bin/sh
set -eu

name=$1
output=$2
shift 2

inputs=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs="$inputs $1"
  shift
done
if [ $# -eq 0 ]; then
  echo "stage $name: no command given" >&2
  exit 2
fi
shift

for input in $inputs; do
  if [ ! -f "$input" ]; then
    echo "stage $name: input $input is missing" >&2
    exit 1
  fi
done

# tools
# The stamp also covers the tool binaries and the flow's own scripts and
# platform files, so that a build folder carried to a machine with other tools
# runs every stage again instead of reusing results those tools did not make.
tools=$(
  for tool in openroad.bin yosys.bin yosys-abc klayout; do
    path=$(command -v "$tool") || { echo "stage $name: $tool is not on PATH" >&2; exit 1; }
    sha256sum "$(readlink -f "$path")"
  done
  find "$FLOW_HOME/Makefile" "$FLOW_HOME/scripts" "$FLOW_HOME/util" "$FLOW_HOME/platforms/asap7" -type f -print0 |
    sort -z | xargs -0 sha256sum
) || exit 1

stamp_dir=build/flow/stamps
mkdir -p "$stamp_dir"
stamp="$stamp_dir/$name.sha256"
# A stage is skipped when its inputs' content and its command hash to the stamp
# of its last good run, whatever the files' dates.
hash=$( { sha256sum $inputs; printf '%s\n' "$*"; printf '%s\n' "$tools"; } | sha256sum | cut -d' ' -f1)

if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "stage $name: up to date"
  exit 0
fi

rm -f "$stamp"
echo "stage $name: running"
"$@"
if [ ! -f "$output" ]; then
  echo "stage $name: $output was not written" >&2
  exit 1
fi
echo "$hash" > "$stamp"
