#!/usr/bin/env bash
# Every level from a clean checkout to GDS, then signoff and the project's own
# checks. A failing step doesn't stop the ones after it that can still run.
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
JOBS=${JOBS:-8}
OUT=build/signoff_all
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
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name: FAIL ($((SECONDS - start)) s)"
    fi
    grep -E "^(SIGNOFF|FAIL|ERROR|OPEN|PASS)" "$OUT/$name.log" | tail -n 40
}

# BANK
step bank_views make -f flow/flow.mk bank-views
step bank_signoff signoff run signoff/rob_bank.toml -j "$JOBS" --out build/signoff/rob_bank

# TOP
step top_flow make top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-eco2 top-final
step top_signoff signoff run signoff/rob_top.toml -j "$JOBS" --out build/signoff/rob_top

# OWN CHECKS
step checks make -k checks
step checks_bad make -k checks-bad
step mutant_proofs make mutant-proofs
step mutant_proofs_bad make mutant-proofs-bad

echo
if ((failed > 0)); then
    echo "failed steps: ${failures[*]}"
fi
echo "signoff: $passed passed, $failed failed"
((failed == 0))
