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
step lanes2-bench make check-lanes2 selftest-lanes2
step placement make place
step equivalence make equivalence
step early signoff run signoff/vaa.toml --early build/flow/placed.def --out build/signoff/ci-early
step floorplan make check-floorplan
step reset-fanin make check-reset-fanin
step ready-fanout make check-ready-fanout
step check-selftest make check-selftest

# The 140 MHz grade: the same RTL, so coverage and mutants are not run again
step vaa140-function signoff run signoff/vaa140.toml --only lock,design,bench --out build/signoff/ci-function-vaa140
step vaa140-placement make LEVEL=vaa140 place
step vaa140-equivalence make LEVEL=vaa140 equivalence
step vaa140-early signoff run signoff/vaa140.toml --early build/vaa140/flow/placed.def --out build/signoff/ci-early-vaa140
step vaa140-floorplan make LEVEL=vaa140 check-floorplan
step vaa140-reset-fanin make LEVEL=vaa140 check-reset-fanin
step vaa140-ready-fanout make LEVEL=vaa140 check-ready-fanout

# ECO 1: the patches applied to a copy, and the patched testbench on the patched RTL
step eco1-source make LEVEL=vaa_eco1 eco-source
step eco1-function signoff run signoff/vaa_eco1.toml --only lock,design,bench --out build/signoff/ci-function-vaa_eco1
step eco1-bench-seeds make LEVEL=vaa_eco1 check-eco-bench selftest-eco-bench

# ECO 3: its patch and bench test after ECO 1's, and the test on the RTL without it
step eco3-source make LEVEL=vaa_eco3 eco-source
step eco3-function signoff run signoff/vaa_eco3.toml --only lock,design,bench --out build/signoff/ci-function-vaa_eco3
step eco3-bench-seeds make LEVEL=vaa_eco3 check-eco-bench selftest-eco-bench

# ECO 4: its patch after those of ECO 1 and 3, the bench of ECO 3 on it, and that bench's
# test on the RTL without ECO 3 and 4
step eco4-source make LEVEL=vaa_eco4 eco-source
step eco4-function signoff run signoff/vaa_eco4.toml --only lock,design,bench --out build/signoff/ci-function-vaa_eco4
step eco4-bench-seeds make LEVEL=vaa_eco4 check-eco-bench selftest-eco-bench
step eco4-reset-sweep make LEVEL=vaa_eco4 check-reset-sweep selftest-reset-sweep

# Constraints of every ECO level on its synthesized netlist, since CI places none of them
for level in vaa_eco1 vaa140_eco1 vaa_eco2 vaa140_eco2 vaa_eco3 vaa140_eco3 vaa_eco4 vaa140_eco4; do
    step $level-synthesis make LEVEL=$level synth
    step $level-early signoff run signoff/$level.toml --early build/$level/synth/vaa_top.v --out build/signoff/ci-early-$level
done

# Reset domains of the ECO 4 netlists, and of the ECO 3 netlist, which must fail
for level in vaa_eco4 vaa140_eco4; do
    step $level-reset-domain make LEVEL=$level check-reset-domain selftest-reset-domain \
        CHECK_NETLISTS=build/$level/synth/vaa_top.v \
        RESET_DOMAIN_SELFTEST_NETLIST=build/${level/eco4/eco3}/synth/vaa_top.v
done

if ((failed)); then
    echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
((failed == 0))
