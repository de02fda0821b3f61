#!/usr/bin/env python3
import sys

# MUTATION
# Mutant 29 of the top inverts the reset value of bit 1 of the credit flags.
RESET_LINE = "available <= {2{RET_CREDITS != 0}};"
MUTATED_RESET_LINE = "available <= {RET_CREDITS == 0, RET_CREDITS != 0};"
MODULE_LINE = "module rob_return_arbiter #("


def replace_once(lines, old, new, source):
    found = [number for number, line in enumerate(lines) if old in line]
    matches = sum(line.count(old) for line in lines)
    if matches != 1:
        sys.exit(f"FAIL '{old}' matches {matches} times in {source}, expected exactly once")
    number = found[0]
    lines[number] = lines[number].replace(old, new)
    return number + 1


def write(lines, target):
    with open(target, "w") as handle:
        handle.write("\n".join(lines))


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: mutate_credit_reset.py RTL_FILE ORIGINAL_OUTPUT MUTATED_OUTPUT")
    source, original_target, mutated_target = sys.argv[1], sys.argv[2], sys.argv[3]

    with open(source) as handle:
        text = handle.read()

    # The miter takes the arbiter's own name, so both copies are renamed.
    original = text.split("\n")
    replace_once(original, MODULE_LINE, "module rob_return_arbiter_original #(", source)
    write(original, original_target)

    mutated = text.split("\n")
    replace_once(mutated, MODULE_LINE, "module rob_return_arbiter_mutated #(", source)
    number = replace_once(mutated, RESET_LINE, MUTATED_RESET_LINE, source)
    write(mutated, mutated_target)
    print(f"renamed {source} into {original_target}, mutated line {number} into {mutated_target}")


main()
