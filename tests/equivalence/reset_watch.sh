#!/usr/bin/env bash
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
bench=${1:?usage: reset_watch.sh BENCH OUTPUT_FOLDER [PLUSARG...]}
out=${2:?usage: reset_watch.sh BENCH OUTPUT_FOLDER [PLUSARG...]}
shift 2
extra=("$@")
seconds=${RESET_WATCH_TIMEOUT:-300}

[[ -x $bench ]] || { echo "FAIL no bench binary $bench"; exit 1; }
rm -rf "$out"
mkdir -p "$out"

# RUNS
# Every bench run of the top's design file, or the one named by
# RESET_WATCH_ONLY (its plusargs exactly as listed).
if ! python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['plusargs']))" \
    "$root/designs/rob_top.json" > "$out/runs"; then
  echo "FAIL no bench runs read from $root/designs/rob_top.json"
  exit 1
fi
if [[ -n ${RESET_WATCH_ONLY:-} ]]; then
  grep -x -F -- "$RESET_WATCH_ONLY" "$out/runs" > "$out/runs.only"
  mv "$out/runs.only" "$out/runs"
fi
runs=$(grep -c . "$out/runs")
if ((runs == 0)); then
  echo "FAIL no bench run to watch"
  exit 1
fi

# The runs go two at a time (RESET_WATCH_JOBS), each into its own log.
parallel=${RESET_WATCH_JOBS:-2}
log_name() {
  echo "$out/$(sed 's/^+//; s/ +/_/g; s/=/_/g' <<< "$1").log"
}

while read -r args; do
  while (($(jobs -r -p | wc -l) >= parallel)); do
    wait -n
  done
  read -r -a words <<< "$args"
  log=$(log_name "$args")
  (
    cd "$root" && timeout "$seconds" "$bench" "${words[@]}" "${extra[@]}" > "$log" 2>&1 < /dev/null
    echo $? > "$log.exit"
  ) < /dev/null &
done < "$out/runs"
wait

# RESULTS
status=0
total_seen=0
total_busy=0
while read -r args; do
  log=$(log_name "$args")
  code=$(cat "$log.exit" 2>/dev/null)
  verdict=$(grep -E -m 1 "^BENCH (PASS|FAIL)$" "$log")
  watch=$(grep -m 1 "^RESET WATCH " "$log")
  seen=$(sed -n 's/^RESET WATCH cycle [0-9]* after release: seen \([0-9][0-9]*\), with a request or a queue entry \([0-9][0-9]*\)$/\1/p' <<< "$watch")
  busy=$(sed -n 's/^RESET WATCH cycle [0-9]* after release: seen \([0-9][0-9]*\), with a request or a queue entry \([0-9][0-9]*\)$/\2/p' <<< "$watch")
  grep -m 5 "^FAIL reset watch" "$log"

  if [[ $code != 0 || $verdict != "BENCH PASS" || -z $seen || -z $busy ]]; then
    echo "FAIL $args: exit ${code:-none}, ${verdict:-no bench verdict}, ${watch:-no watch line} (log $log)"
    status=1
    continue
  fi
  echo "$args: $verdict, seen $seen, with a request or a queue entry $busy"
  total_seen=$((total_seen + seen))
  total_busy=$((total_busy + busy))
done < "$out/runs"

# VERDICT
if ((status != 0)); then
  echo "FAIL reset watch: a bench run did not complete (logs $out)"
  exit 1
fi
if ((total_seen == 0)); then
  echo "FAIL reset watch: no cycle after an arbiter reset release was seen over $runs runs"
  exit 1
fi
if ((total_busy != 0)); then
  echo "FAIL reset watch: $total_busy of $total_seen watched cycles over $runs runs have a request or a queue entry"
  exit 1
fi
echo "RESET WATCH PASS: $total_seen watched cycles over $runs runs, none with a request or a queue entry"
