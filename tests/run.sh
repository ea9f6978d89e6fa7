#!/usr/bin/env bash
# Runs every check that a landing must pass. Each step is counted, a failed
# step does not stop the rest, and the last line gives the totals.
set -uo pipefail
cd "$(dirname "$0")/.."

build=${CI_BUILD:-build/ci}
threads=${NUM_THREADS:-8}
mkdir -p "$build/logs"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log="$build/logs/$name.log"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), log $log"
    tail -20 "$log" | sed 's/^/      /'
  fi
}

# specification's limits and the reference model
step lock signoff lock
step model python3 -m pytest -q -p no:cacheprovider tests/model

# function: bench on the RTL, coverage, mutants
step function signoff run signoff/docdec.toml --only lock,design,bench,coverage,mutants -j "$threads" --out "$build/signoff_function"

# four-state reset check on the RTL, and that it fails on a lost reset
step reset_xcheck python3 scripts/reset_xcheck/run.py
step reset_xcheck_negative python3 tests/checks/break_reset.py

# flow through global placement, with its stage checks
step flow make ci-place FLOW_BUILD="$build/flow" NUM_THREADS="$threads"
placed="$build/flow/ci_place.odb"

# constraints and taps on the placed database
step early signoff run signoff/docdec.toml -D flow="$build/flow" --early "$placed" -j "$threads" --out "$build/signoff_early"

# floorplan and scan targets, and that the check fails on a broken database
step floorplan python3 scripts/check_floorplan.py "$placed"
step floorplan_negative python3 tests/check_floorplan/break_floorplan.py "$placed"

# abstract check on doctored abstracts of the placed database
step abstract_negative python3 tests/checks/break_abstract.py "$placed"

# shift-mode copy of the sequential libraries
step shift_liberty python3 tests/checks/shift_liberty_cases.py

# GDS layer check on its own bad inputs
step gds_layers_negative python3 tests/checks/break_gds_layers.py

echo "checks: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
  exit 1
fi
