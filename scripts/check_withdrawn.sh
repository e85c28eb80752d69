#!/usr/bin/env bash
# Fails if any netlist, LEF, DEF, GDS, Liberty or database under the build names fakeram_256x128
set -uo pipefail

build_dir="${1:-build}"
withdrawn="fakeram_256x128"

if [ ! -d "$build_dir" ]; then
  echo "check_withdrawn: FAIL, no build directory $build_dir" >&2
  exit 1
fi

# Views that a layout or netlist can carry the shape in
mapfile -d '' files < <(find -L "$build_dir" -type f \( \
  -name "*.v" -o -name "*.sv" -o -name "*.lef" -o -name "*.def" -o -name "*.gds" \
  -o -name "*.gds.gz" -o -name "*.oas" -o -name "*.lib" -o -name "*.odb" \) -print0)

if [ "${#files[@]}" -eq 0 ]; then
  echo "check_withdrawn: FAIL, no netlist or layout found under $build_dir" >&2
  exit 1
fi

found=0
for file in "${files[@]}"; do
  case "$file" in
    *.gz) zgrep -qaF "$withdrawn" "$file" ;;
    *) grep -qaF "$withdrawn" "$file" ;;
  esac
  status=$?
  if [ "$status" -eq 0 ]; then
    echo "check_withdrawn: $file names $withdrawn" >&2
    found=$((found + 1))
  elif [ "$status" -gt 1 ]; then
    echo "check_withdrawn: FAIL, could not read $file" >&2
    exit 1
  fi
done

if [ "$found" -gt 0 ]; then
  echo "check_withdrawn: FAIL, $found of ${#files[@]} files name $withdrawn"
  exit 1
fi
echo "check_withdrawn: PASS, ${#files[@]} files checked, none names $withdrawn"
