#!/usr/bin/env bash
# Run-time copy of the ASAP7 platform without the withdrawn fakeram_256x128
set -euo pipefail

source_dir="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7"
target_dir="${1:-build/platform/asap7}"
withdrawn="fakeram_256x128"

rm -rf "$target_dir.tmp"
mkdir -p "$(dirname "$target_dir")"
rsync -a --exclude="*${withdrawn}*" "$source_dir/" "$target_dir.tmp/"
chmod -R u+w "$target_dir.tmp"

# Drop every line that still names the shape (lists, configs, LEF includes)
for file in $(grep -rlI "$withdrawn" "$target_dir.tmp" || true); do
  sed -i "/$withdrawn/d" "$file"
done

if grep -rl "$withdrawn" "$target_dir.tmp" >/dev/null; then
  echo "make_platform: $withdrawn is still named in:" >&2
  grep -rl "$withdrawn" "$target_dir.tmp" >&2
  exit 1
fi
if [ -n "$(find "$target_dir.tmp" -name "*${withdrawn}*")" ]; then
  echo "make_platform: a file named after $withdrawn is left" >&2
  exit 1
fi

rm -rf "$target_dir"
mv "$target_dir.tmp" "$target_dir"
echo "make_platform: $target_dir written without $withdrawn"
