#!/usr/bin/env bash
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
slot=${1:?usage: queue_age_proof.sh SLOT OUTPUT_FOLDER}
out=${2:?usage: queue_age_proof.sh SLOT OUTPUT_FOLDER}
seconds=${QUEUE_AGE_TIMEOUT:-600}
export TMPDIR=/tmp

for tool in python3 yosys yosys-abc sby; do
  command -v "$tool" > /dev/null || { echo "FAIL $tool is not on PATH"; exit 1; }
done
for file in "$root/rtl/rob_bank_queue.sv" "$root/rtl/rob_top.sv" "$here/queue_age_miter.sv" "$here/mutate_queue_age.py"; do
  [[ -r $file ]] || { echo "FAIL missing source $file"; exit 1; }
done

rm -rf "$out"
mkdir -p "$out"

# MUTATED COPY
python3 "$here/mutate_queue_age.py" "$root/rtl/rob_bank_queue.sv" "$out/rob_bank_queue_mutated.sv" "$slot" || exit 1

# The queue is proved at the bank size that the top instantiates.
entries=$(sed -n 's/^ *localparam int ENTRIES = \([0-9][0-9]*\);.*/\1/p' "$root/rtl/rob_top.sv")
if [[ $(wc -w <<< "$entries") -ne 1 ]]; then
  echo "FAIL no single ENTRIES localparam in $root/rtl/rob_top.sv"
  exit 1
fi

# PROOF
# Both copies start from the same all-zero state and reset stays a free
# input, because the payload and age registers have no reset and two
# independent initial values would differ before any mutated logic acts.
cat > "$out/queue_age.sby" <<SBY
[options]
mode prove
timeout $seconds

[engines]
abc pdr

[script]
read_verilog -sv rob_bank_queue.sv
read_verilog -sv rob_bank_queue_mutated.sv
read_verilog -sv -formal queue_age_miter.sv
chparam -set ENTRIES $entries queue_age_miter
prep -top queue_age_miter
setundef -zero -init

[files]
$root/rtl/rob_bank_queue.sv
$out/rob_bank_queue_mutated.sv
$here/queue_age_miter.sv
SBY

start=$SECONDS
sby -f -d "$out/work" "$out/queue_age.sby" > "$out/sby.log" 2>&1
code=$?
status=$(cat "$out/work/status" 2>/dev/null | awk '{print $1}')
echo "queue age, slot $slot, ENTRIES $entries: sby status ${status:-none}, exit $code, $((SECONDS - start)) s (log $out/sby.log)"

case "$status:$code" in
  PASS:0)
    echo "PASS queue age slot $slot: outputs proved equal, head_age on a non-empty queue"
    exit 0
    ;;
  FAIL:*)
    grep -h -E "summary: +(failed assertion|counterexample trace)" "$out/sby.log" | sed 's/^.*summary: *//'
    echo "FAIL queue age slot $slot: counterexample"
    exit 1
    ;;
  *)
    grep -h -E "ERROR|summary" "$out/sby.log" | tail -n 5
    echo "FAIL queue age slot $slot: no proof (status ${status:-none})"
    exit 1
    ;;
esac
