#!/bin/bash
# Checks run on every landing; each step runs even when an earlier one failed
cd "$(dirname "$0")/.."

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

step model python3 -m model.test_vaa_model
step function signoff run signoff/vaa.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
step placement make place
step equivalence make equivalence
step early signoff run signoff/vaa.toml --early build/flow/placed.def --out build/signoff/ci-early
step floorplan make check-floorplan
step reset-fanin make check-reset-fanin
step ready-fanout make check-ready-fanout
step check-selftest make check-selftest

if ((failed)); then
    echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
((failed == 0))
