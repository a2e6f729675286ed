#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-4}
mkdir -p build
passed=0
failed=0

step() {
    local name=$1
    shift
    echo "::: $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "::: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        echo "::: $name FAILED after $((SECONDS - start)) s"
    fi
}

finish() {
    local pid=$1
    local log=$2
    wait "$pid"
    local status=$?
    cat "$log"
    return $status
}

units() {
    python3 tests/unit/run_units.py && python3 tests/unit/run_memory_units.py \
        && python3 tests/unit/run_periphery_units.py && python3 tests/unit/run_core_units.py
}

# MODEL
step model python3 -m pytest tests/model -q

# SIGN-OFF FRONT END
# Beside the flow, on its own threads
function_log=build/signoff-ci-function.log
signoff run signoff/tfe.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci-function \
    -j "$THREADS" > "$function_log" 2>&1 &
front_end=$!

# RESET AND UNIT TESTS
reset_log=build/ci-reset-x.log
python3 scripts/check_reset_x.py > "$reset_log" 2>&1 &
reset=$!
units_log=build/ci-units.log
units > "$units_log" 2>&1 &
unit_tests=$!

# FLOW TO PLACEMENT
step flow make place THREADS="$THREADS"
step early signoff run signoff/tfe.toml --early build/flow/placed.odb --out build/signoff-ci-early -j "$THREADS"
step floorplan python3 scripts/check_floorplan.py build/flow/placed.odb
step bitslice python3 scripts/check_bitslice.py build/flow/placed.odb build/flow/bitslice_sites.tsv
step vt python3 scripts/check_vt.py build/flow/placed.odb

step reset finish "$reset" "$reset_log"
step units finish "$unit_tests" "$units_log"
step function finish "$front_end" "$function_log"

echo "$passed passed, $failed failed"
((failed == 0))
