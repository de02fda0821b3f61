#!/usr/bin/env bash
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
rtl=${1:-$root/rtl}
out=${2:-$root/build/checks/four_state}
mkdir -p "$out"

sources=("$rtl"/*.sv "$root/sim/fakeregfile_32x46.v" "$here/ICGx1_ASAP7_75t_R.v" "$here/rob_four_state_tb.sv")
for file in "${sources[@]}"; do
  [[ -r $file ]] || { echo "FAIL missing source $file"; exit 1; }
done

# COMPILE
# Icarus warns at every loop over a packed array in an always_comb. Those
# warnings stay in the log, and only the rest is printed on a failure.
if ! iverilog -g2012 -o "$out/four_state.vvp" -s rob_four_state_tb "${sources[@]}" > "$out/compile.log" 2>&1; then
  grep -v "sorry: constant selects" "$out/compile.log"
  echo "FAIL iverilog could not build the bench (log $out/compile.log)"
  exit 1
fi

# RUN
timeout 600 vvp -n "$out/four_state.vvp" > "$out/run.log" 2>&1
status=$?
grep -E "^(PASS|FAIL|FOUR STATE)" "$out/run.log"
if ((status != 0)); then
  echo "FAIL vvp exited with status $status (log $out/run.log)"
  exit 1
fi
if ! grep -q "^FOUR STATE PASS$" "$out/run.log" || grep -q "^FAIL" "$out/run.log"; then
  echo "four-state check failed (log $out/run.log)"
  exit 1
fi
