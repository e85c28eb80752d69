#!/usr/bin/env bash
# Runs a flow stage only when the content of its inputs has changed.
# Usage: stage.sh KEY_FILE INPUT... -- COMMAND...
# KEY_FILE holds the hash of the inputs and the command of the last good run.
# An input that is a directory counts with every file below it, and a stage
# that reads an earlier stage lists that stage's key file.
set -euo pipefail

key_file="$1"
shift
inputs=()
while [ "$#" -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
if [ "$#" -eq 0 ]; then
  echo "stage.sh: no command after --" >&2
  exit 2
fi
shift

digest() {
  local item
  for item in "${inputs[@]}"; do
    if [ -d "$item" ]; then
      find -L "$item" -type f -print0 | sort -z | xargs -0 sha256sum
    elif [ -f "$item" ]; then
      sha256sum "$item"
    else
      echo "stage.sh: missing input $item" >&2
      return 1
    fi
  done
  printf '%s\n' "$*"
  echo "NUM_CORES=${NUM_CORES:-}"
}

# The listing of the last good run stays beside the key, so that a rerun
# can say which input changed
listing=$(digest "$@")
key=$(printf '%s\n' "$listing" | sha256sum | cut -d' ' -f1)
stage=$(basename "$key_file" .key)
if [ -f "$key_file" ] && [ "$(cat "$key_file")" = "$key" ]; then
  echo "stage.sh: $stage is up to date"
  exit 0
fi
if [ -f "$key_file.inputs" ]; then
  changed=$(diff <(cat "$key_file.inputs") <(printf '%s\n' "$listing") | grep '^>' | cut -c3- | awk '{print $NF}' | head -n 5 | tr '\n' ' ' || true)
  echo "stage.sh: $stage changed: $changed"
fi

mkdir -p "$(dirname "$key_file")"
rm -f "$key_file"
"$@"
printf '%s\n' "$listing" > "$key_file.inputs"
echo "$key" > "$key_file"
