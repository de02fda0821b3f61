#!/usr/bin/env bash
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
usage="usage: credit_reset_proof.sh ARBITER_RESET_DELAY DEPTH OUTPUT_FOLDER [leave-out-idle]"
delay=${1:?$usage}
depth=${2:?$usage}
out=${3:?$usage}
variant=${4:-}
seconds=${CREDIT_RESET_TIMEOUT:-600}
export TMPDIR=/tmp

for tool in python3 yosys yosys-smtbmc yices-smt2 sby; do
  command -v "$tool" > /dev/null || { echo "FAIL $tool is not on PATH"; exit 1; }
done
if [[ -n $variant && $variant != leave-out-idle ]]; then
  echo "FAIL unknown variant $variant"
  exit 1
fi

# SOURCES
# The top's own file list, with the arbiter replaced by its two renamed
# copies. The library models are parsed only, because the modules that use
# them are cut.
mapfile -t sources < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" \
  "$root/designs/rob_top.json" 2> /dev/null)
if ((${#sources[@]} < 2)); then
  echo "FAIL no sources read from $root/designs/rob_top.json"
  exit 1
fi
if ! printf '%s\n' "${sources[@]}" | grep -q -x "rtl/rob_return_arbiter.sv"; then
  echo "FAIL rtl/rob_return_arbiter.sv is not in the top's file list"
  exit 1
fi
libraries=(sim/fakeregfile_32x46.v scripts/four_state/ICGx1_ASAP7_75t_R.v)
for file in "${sources[@]}" "${libraries[@]}"; do
  [[ -r $root/$file ]] || { echo "FAIL missing source $root/$file"; exit 1; }
done
for file in credit_reset_pair.sv credit_reset_miter.sv mutate_credit_reset.py; do
  [[ -r $here/$file ]] || { echo "FAIL missing source $here/$file"; exit 1; }
done

rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)

# MUTATED COPY
python3 "$here/mutate_credit_reset.py" "$root/rtl/rob_return_arbiter.sv" \
  "$out/rob_return_arbiter_original.sv" "$out/rob_return_arbiter_mutated.sv" || exit 1

design_files=()
file_list=()
for file in "${sources[@]}"; do
  [[ $file == rtl/rob_return_arbiter.sv ]] && continue
  design_files+=("$(basename "$file")")
  file_list+=("$root/$file")
done
design_files+=(rob_return_arbiter_original.sv rob_return_arbiter_mutated.sv credit_reset_pair.sv)
file_list+=("$out/rob_return_arbiter_original.sv" "$out/rob_return_arbiter_mutated.sv" "$here/credit_reset_pair.sv")
for file in "${libraries[@]}"; do
  file_list+=("$root/$file")
done
file_list+=("$here/credit_reset_miter.sv")

defines="-DARBITER_RESET_DELAY=$delay"
if [[ $variant == leave-out-idle ]]; then
  defines="$defines -DLEAVE_OUT_IDLE"
fi

# PROOF
# The bank's entries, dependency matrix, picker and sector storage are cut.
# Their outputs (pick, release, entry fields, read data, parity) take any
# value in every step, which covers whatever the real modules drive. Under
# multiclock both clocks and both resets are free inputs, so a reset may
# assert or release between any two clock edges.
cut_modules=(rob_bank_entries rob_bank_dependency rob_bank_picker rob_bank_storage)
cut_options=""
for module in "${cut_modules[@]}"; do
  cut_options="$cut_options --blackboxed-module $module"
done

cat > "$out/credit_reset.sby" <<SBY
[options]
mode prove
multiclock on
depth $depth
timeout $seconds

[engines]
smtbmc yices

[script]
read_slang --top rob_top $defines$cut_options $(printf -- '-v %s ' "${libraries[@]##*/}")${design_files[*]}
read_verilog -sv -formal credit_reset_miter.sv
hierarchy -top credit_reset_miter
cutpoint -blackbox
flatten
prep -top credit_reset_miter

[files]
$(printf '%s\n' "${file_list[@]}")
SBY

start=$SECONDS
sby -f -d "$out/work" "$out/credit_reset.sby" > "$out/sby.log" 2>&1
code=$?
status=$(cat "$out/work/status" 2>/dev/null | awk '{print $1}')
echo "credit reset, arbiter reset delay $delay, depth $depth${variant:+, $variant}: sby status ${status:-none}, exit $code, $((SECONDS - start)) s (log $out/sby.log)"

# Every bank must be cut, or the model is not the one described above.
cuts=$(grep -c "making all cell outputs cutpoints" "$out/work/model/design.log" 2>/dev/null)
if [[ ${cuts:-0} -ne $((8 * ${#cut_modules[@]})) ]]; then
  echo "FAIL credit reset: ${cuts:-no} cut cells, expected $((8 * ${#cut_modules[@]}))"
  exit 1
fi

case "$status:$code" in
  PASS:0)
    if ! grep -q "summary: successful proof by k-induction" "$out/sby.log"; then
      echo "FAIL credit reset: sby passed without a k-induction proof"
      exit 1
    fi
    echo "PASS credit reset: outputs and state of both copies proved equal, no queue entry in the first cycle"
    exit 0
    ;;
  FAIL:*)
    grep -h -E "summary: +(failed assertion|counterexample trace)" "$out/sby.log" | sed 's/^.*summary: *//'
    echo "FAIL credit reset: counterexample"
    exit 1
    ;;
  *)
    grep -h -E "ERROR|summary" "$out/sby.log" | tail -n 5
    echo "FAIL credit reset: no proof (status ${status:-none})"
    exit 1
    ;;
esac
