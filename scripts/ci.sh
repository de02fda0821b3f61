#!/usr/bin/env bash
# Every step runs even when an earlier one fails, and the summary line
# counts them, so one CI log shows every miss.
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
JOBS=${JOBS:-8}
OUT=build/ci
mkdir -p "$OUT"

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@" > "$OUT/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name: pass ($((SECONDS - start)) s)"
        tail -n 4 "$OUT/$name.log"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name: FAIL ($((SECONDS - start)) s)"
        tail -n 40 "$OUT/$name.log"
    fi
}

# signoff's verdict line must be PARTIAL or OPEN; FAIL and ERROR exit non-zero.
signoff_step() {
    local name=$1
    shift
    step "$name" signoff run "$@" -j "$JOBS" --out "$OUT/$name"
}

BANK_PLACED=build/rob_bank/results/asap7/rob_bank/base/3_place.odb

# FUNCTION
signoff_step top_function signoff/rob_top.toml --only lock,design,bench,mutants,coverage
signoff_step bank_function signoff/rob_bank.toml --only lock,design,bench

# SURVIVING MUTANTS
step mutant_proofs make mutant-proofs
step mutant_proofs_bad make mutant-proofs-bad

# FOUR-STATE SIMULATION
step four_state make four-state
step four_state_bad make four-state-bad

# RESET DELAY
step reset_delay make reset-delay
step reset_delay_bad make reset-delay-bad

# BANK FLOW THROUGH PLACEMENT
step bank_place make -f flow/flow.mk bank-place
step bank_check_bad_sdc make -f flow/flow.mk bank-check-wrong-port
step bank_floorplan make check-floorplan-bank BANK_CHECK_ODB="$PWD/$BANK_PLACED"
step bank_floorplan_bad make check-floorplan-bad BANK_CHECK_ODB="$PWD/$BANK_PLACED"

# EARLY CHECKS
signoff_step bank_early signoff/rob_bank.toml --early "$BANK_PLACED"
step top_synth make top-synth-ci
signoff_step top_early signoff/rob_top.toml --early build/rob_top_ci/rob_top_early.v

echo
if ((failed > 0)); then
    echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
((failed == 0))
