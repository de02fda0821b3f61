#!/usr/bin/env bash
# One step of `make signoff` (scripts/signoff_all.mk).
#   signoff_step.sh OUT NAME CPUS NEEDS COMMAND...
# Runs COMMAND on the CPUs listed (taskset), with its output in OUT/NAME.log,
# and writes OUT/NAME.status: "pass", "fail" or "skipped", with the start,
# the end and the wall time. NEEDS is a comma-separated list of steps that
# must have passed first, or '-'; a step whose needs did not pass is skipped
# and counts as a failure. The step itself always exits 0, so that make -k
# goes on with the steps that don't need it; the summary step judges them.
set -uo pipefail
out=$1 name=$2 cpus=$3 needs=$4
shift 4
mkdir -p "$out"
status_file=$out/$name.status
log=$out/$name.log
rm -f "$status_file"

if [ "$needs" != "-" ]; then
    IFS=, read -r -a needed <<< "$needs"
    for need in "${needed[@]}"; do
        if ! grep -q '^pass' "$out/$need.status" 2>/dev/null; then
            echo "skipped: needs $need" > "$status_file"
            echo "--- $name: skipped, $need did not pass"
            exit 0
        fi
    done
fi

start=$(date -u +%FT%TZ)
begin=$SECONDS
echo "=== $name on CPUs $cpus from $start: $*"
if taskset -c "$cpus" "$@" > "$log" 2>&1; then
    verdict=pass
else
    verdict="fail (exit $?)"
fi
end=$(date -u +%FT%TZ)
minutes=$(( (SECONDS - begin + 30) / 60 ))
echo "$verdict start $start end $end minutes $minutes" > "$status_file"
echo "--- $name: $verdict after $minutes min"
grep -E "^(SIGNOFF|FAIL|ERROR|PASS)" "$log" | tail -n 20
exit 0
