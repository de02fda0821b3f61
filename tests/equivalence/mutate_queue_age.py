#!/usr/bin/env python3
import sys

# MUTATION
# Mutant 28 of the top clears bit 0 of the age that slot 2 takes from the slot
# above. The mask also covers the incoming term, which changes nothing because
# the incoming age 2 has bit 0 clear.
AGE_LINE = (
    "slot_age[k] <= ({8{take_incoming[k]}} & 8'd2) | ({8{take_above[k]}} & above_age[k])"
    " | ({8{take_own[k]}} & age_next[k]);"
)
MUTATED_AGE_LINE = (
    "slot_age[k] <= ((({8{take_incoming[k]}} & 8'd2) | ({8{take_above[k]}} & above_age[k]))"
    " & ((k == SLOT) ? 8'hfe : 8'hff)) | ({8{take_own[k]}} & age_next[k]);"
)
MODULE_LINE = "module rob_bank_queue #("
MUTATED_MODULE_LINE = "module rob_bank_queue_mutated #("


def replace_once(lines, old, new, source):
    found = [number for number, line in enumerate(lines) if old in line]
    matches = sum(line.count(old) for line in lines)
    if matches != 1:
        sys.exit(f"FAIL '{old}' matches {matches} times in {source}, expected exactly once")
    number = found[0]
    lines[number] = lines[number].replace(old, new)
    return number + 1


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: mutate_queue_age.py RTL_FILE OUTPUT_FILE SLOT")
    source, target, slot = sys.argv[1], sys.argv[2], sys.argv[3]
    if slot not in ("0", "1", "2"):
        sys.exit(f"FAIL slot {slot} is not one of the queue's three slots")

    with open(source) as handle:
        lines = handle.read().split("\n")
    replace_once(lines, MODULE_LINE, MUTATED_MODULE_LINE, source)
    number = replace_once(lines, AGE_LINE, MUTATED_AGE_LINE.replace("SLOT", slot), source)

    with open(target, "w") as handle:
        handle.write("\n".join(lines))
    print(f"mutated {source}:{number} for slot {slot} into {target}")


main()
