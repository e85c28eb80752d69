#!/usr/bin/env bash
# Every CI step in order; each one is counted, and a failed step fails the run at the end
set -u
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-4}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# A sign-off run passes here when nothing failed outside the pending list
signoff_partial() {
  local log=$1
  shift
  signoff "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && tail -n 1 "$log" | grep -Eq "SIGNOFF (PARTIAL|OPEN)"
}

mkdir -p build/ci

# Function: lock, design, bench and mutants at both levels
step "top: lock, design, bench, mutants" signoff_partial build/ci/top_function.log \
  run signoff/dbc_top.toml --only lock,design,bench,mutants,coverage -j "$jobs" --out build/ci/top_function
step "partition: lock, design, bench, mutants" signoff_partial build/ci/die_port_function.log \
  run signoff/dbc_die_port.toml --only lock,design,bench,mutants,coverage -j "$jobs" --out build/ci/die_port_function

# Partition flow through global placement, and its checks
step "partition flow through global placement" make ci-flow
step "partition early sign-off" signoff_partial build/ci/die_port_early.log \
  run signoff/dbc_die_port.toml --early "$(make -s ci-flow-odb)" -j "$jobs" --out build/ci/die_port_early
step "top early sign-off" signoff_partial build/ci/top_early.log \
  run signoff/dbc_top.toml --early "$(make -s ci-top-netlist)" -j "$jobs" --out build/ci/top_early
step "floorplan and scan targets" make check-floorplan-ci
step "floorplan check fails on a bad input" make check-floorplan-selftest
step "withdrawn shape" make check-withdrawn
step "withdrawn-shape check fails on a planted file" make check-withdrawn-selftest

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
