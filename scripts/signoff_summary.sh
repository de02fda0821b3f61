#!/usr/bin/env bash
# Summary of `make signoff` (scripts/signoff_all.mk): each step's verdict and
# wall time, each level's signoff verdict, and the routed ECO tries. Fails
# when a step did not pass, has no status, or a level's verdict is missing.
#   signoff_summary.sh OUT STEP...
set -uo pipefail
out=$1
shift
status=0
summary=$out/summary.txt
{
    echo "make signoff at commit $(git rev-parse --short HEAD 2>/dev/null || echo unknown)"
    printf '%-18s %s\n' step status
    for step in "$@"; do
        if [ -f "$out/$step.status" ]; then
            line=$(cat "$out/$step.status")
        else
            line="no status (the step did not run)"
        fi
        printf '%-18s %s\n' "$step" "$line"
        case $line in
            pass*) ;;
            *) status=1 ;;
        esac
    done
    echo
    for level in rob_bank rob_top; do
        log=$out/${level#rob_}_signoff.log
        verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log" 2>/dev/null | tail -n 1)
        if [ -z "$verdict" ]; then
            verdict="no verdict in $log"
            status=1
        fi
        echo "$level: $verdict"
    done
    echo
    echo "ECO route tries"
    found=0
    for log in "$out/bank_views.log" "$out/top_flow.log"; do
        if [ -f "$log" ]; then
            while read -r line; do
                echo "  $(basename "$log" .log): $line"
                found=1
            done < <(grep -E '^ECO (routed at try|route try|route failed)' "$log")
        fi
    done
    if [ "$found" = 0 ]; then
        echo "  none found in the flow logs"
    fi
} | tee "$summary"
exit $status
