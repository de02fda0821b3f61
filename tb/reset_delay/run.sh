#!/usr/bin/env bash
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
bank=${1:-$root/rtl/rob_bank.sv}
out=${2:-$root/build/checks/reset_delay/run}
delays=(0 350 600)
run_limit=300

fail() {
  echo "FAIL $*"
  echo "RESET DELAY FAIL"
  exit 1
}

for tool in iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
mkdir -p "$out" || fail "cannot make $out"
rm -f "$out"/*.log "$out"/*.vvp "$out"/rob_bank_logic.sv

# BANK UNDER ANOTHER NAME
# The bank is built as rob_bank_logic, behind a rob_bank that delays its
# rst_n.
[[ -r $bank ]] || fail "missing bank source $bank"
sed 's/^module rob_bank #(/module rob_bank_logic #(/' "$bank" > "$out/rob_bank_logic.sv"
grep -q "^module rob_bank_logic #(" "$out/rob_bank_logic.sv" || fail "no module rob_bank in $bank"

sources=()
for file in "$root"/rtl/*.sv; do
  [[ $(basename "$file") == rob_bank.sv ]] || sources+=("$file")
done
sources+=("$out/rob_bank_logic.sv" "$here/rob_bank_reset_delay.sv" "$here/rob_bank_reset_check.sv"
          "$root/sim/fakeregfile_32x46.v" "$root/scripts/four_state/ICGx1_ASAP7_75t_R.v" "$here/rob_reset_delay_tb.sv")
for file in "${sources[@]}"; do
  [[ -r $file ]] || fail "missing source $file"
done

# COMPILE
if ! iverilog -g2012 -o "$out/reset_delay.vvp" -s rob_reset_delay_tb "${sources[@]}" > "$out/compile.log" 2>&1; then
  grep -v "sorry: constant selects" "$out/compile.log"
  fail "iverilog could not build the bench (log $out/compile.log)"
fi

# RUNS
pids=()
for delay in "${delays[@]}"; do
  timeout "$run_limit" vvp -n "$out/reset_delay.vvp" "+bank_reset_delay_ps=$delay" > "$out/delay_$delay.log" 2>&1 &
  pids+=($!)
done

status=0
for index in "${!delays[@]}"; do
  delay=${delays[$index]}
  log=$out/delay_$delay.log
  wait "${pids[$index]}"
  code=$?
  verdict=$(grep -E "^RESET DELAY (PASS|FAIL)" "$log" | tail -n 1)
  if ((code == 0)) && [[ $verdict == "RESET DELAY PASS"* ]] && ! grep -q -E "^(FAIL|ERROR)" "$log"; then
    echo "PASS delay $delay ps: ${verdict#RESET DELAY PASS: }"
    continue
  fi
  status=1
  if ((code == 124)); then
    echo "FAIL delay $delay ps: no verdict within $run_limit s (log $log)"
  elif [[ -z $verdict ]]; then
    echo "FAIL delay $delay ps: no verdict, vvp exited with status $code (log $log)"
  else
    echo "FAIL delay $delay ps: ${verdict#RESET DELAY FAIL: } (log $log)"
  fi
done

if ((status != 0)); then
  echo "RESET DELAY FAIL"
  exit 1
fi
echo "RESET DELAY PASS"
