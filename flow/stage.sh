#!/bin/sh
# Runs a flow stage unless the content of its inputs is unchanged.
# Usage: stage.sh DIR INPUT... -- COMMAND...
set -eu

dir=$1
shift
inputs=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs="$inputs $1"
  shift
done
if [ $# -lt 2 ]; then
  echo "stage.sh: no command for $dir" >&2
  exit 2
fi
shift

for input in $inputs; do
  if [ ! -f "$input" ]; then
    echo "$dir: missing input $input" >&2
    exit 1
  fi
done

# The stamp hashes every input file, the value of each environment variable
# that an input script reads as env(NAME), and the command line, in order.
# Settings that a stage does not read can change without redoing it.
names=$(for input in $inputs; do
  case $input in
    *.tcl) grep -o 'env([A-Z_0-9]*)' "$input" | sed 's/^env(\(.*\))$/\1/' || true ;;
    *.sh) grep -o '\$[A-Z_][A-Z_0-9]*' "$input" | sed 's/^\$//' || true ;;
  esac
done | sort -u)
stamp="$dir/stamp"
current=$( (for input in $inputs; do sha256sum "$input"; done
  for name in $names; do printf '%s=%s\n' "$name" "$(printenv "$name" || true)"; done
  echo "$*") | sha256sum | cut -d' ' -f1)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$current" ]; then
  echo "$dir: up to date"
  exit 0
fi

rm -rf "$dir"
mkdir -p "$dir"
log="$dir/stage.log"
start=$(date +%s)
echo "$dir: running, log in $log"
if ! STAGE_DIR="$dir" "$@" >"$log" 2>&1; then
  tail -n 30 "$log" >&2
  echo "$dir: failed, see $log" >&2
  exit 1
fi
end=$(date +%s)
echo "$((end - start))" >"$dir/seconds"
echo "$current" >"$stamp"
echo "$dir: done in $((end - start)) s"
