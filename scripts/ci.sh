#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Landing checks from model to placed database
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

PYTHON="${PYTHON:-python3}"
passed=0
failed=0
failures=()

step() {
    local name="$1"
    shift
    echo "==== $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "==== $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "==== $name FAILED in $((SECONDS - start)) s"
    fi
}

# Model, bench, coverage and mutants, beside the flow
mkdir -p build/ci
signoff run signoff/nakusp_tfm.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci \
    >build/ci/function.log 2>&1 &
function_job=$!

step model    "$PYTHON" model/test_model.py

# Flow to the placed database
step place     make place
step floorplan make check-floorplan
step timing    scripts/check_place_timing.sh build/nakusp_tfm/reports/place.txt
step early     make early

step function wait "$function_job"
cat build/ci/function.log

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "CI: $passed passed, $failed failed"
test "$failed" -eq 0
