#!/bin/bash
set -euo pipefail

name=$1
log=$2
shift 2

outputs=()
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  if [ "$1" = "--out" ]; then
    outputs+=("$2")
    shift 2
  else
    inputs+=("$1")
    shift
  fi
done
if [ $# -eq 0 ]; then
  echo "$name: no command given" >&2
  exit 2
fi
shift

for input in "${inputs[@]}"; do
  if [ ! -e "$input" ]; then
    echo "$name: input $input is missing" >&2
    exit 1
  fi
done

# content of every input and the command line, never file dates
digest=$(
  {
    printf '%s\n' "$*"
    for input in "${inputs[@]}"; do
      if [ -d "$input" ]; then
        find -L "$input" -type f | LC_ALL=C sort | while read -r file; do
          printf '%s %s\n' "$file" "$(sha256sum < "$file")"
        done
      else
        printf '%s %s\n' "$input" "$(sha256sum < "$input")"
      fi
    done
  } | sha256sum | cut -d' ' -f1
)

stamp=$log.sha256
current=yes
for output in "${outputs[@]}"; do
  [ -e "$output" ] || current=no
done
if [ $current = yes ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  echo "$name: up to date"
  exit 0
fi

mkdir -p "$(dirname "$log")"
rm -f "$stamp"
echo "$name: running, log in $log"
start=$(date +%s)
status=0
"$@" > "$log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
echo "stage $name: $seconds s, exit $status" >> "$log"
if [ $status -ne 0 ]; then
  tail -n 40 "$log" >&2
  echo "$name: failed after $seconds s, see $log" >&2
  exit $status
fi
for output in "${outputs[@]}"; do
  if [ ! -e "$output" ]; then
    echo "$name: $output was not written" >&2
    exit 1
  fi
done
echo "$digest" > "$stamp"
echo "$name: done in $seconds s"
