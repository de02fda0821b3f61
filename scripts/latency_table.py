#!/usr/bin/env python3
"""Per-bank release-to-return latency table from the sustained workload runs.

Reads the FIGURE lines that the testbench prints at the end of +test=workload
(release_to_return_bankN_mean, _max and _count, from the MON_* registers) in
one or more simulation logs, and prints one table row per log and bank, in
Markdown or reStructuredText. Fails when a log is missing, holds no passing
run, or lacks a figure of any bank.
"""

import argparse
import re
import sys

BANKS = 8
FIGURE = re.compile(r"^FIGURE release_to_return_bank(\d+)_(mean|max|count) (\S+)$")


def read_log(path):
    figures = {}
    passed = False
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            match = FIGURE.match(line)
            if match:
                figures[(int(match.group(1)), match.group(2))] = match.group(3)
            if "BENCH PASS" in line:
                passed = True
    if not passed:
        raise ValueError(f"{path}: no BENCH PASS line")
    missing = [f"bank{bank}_{kind}" for bank in range(BANKS) for kind in ("mean", "max", "count")
               if (bank, kind) not in figures]
    if missing:
        raise ValueError(f"{path}: missing {', '.join(missing)}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--format", choices=("md", "rst"), default="md")
    parser.add_argument("run", nargs="+", help="LABEL=LOG, one per simulation")
    args = parser.parse_args()

    rows = []
    for run in args.run:
        label, _, path = run.partition("=")
        if not path:
            print(f"FAIL {run}: expected LABEL=LOG")
            return 1
        try:
            figures = read_log(path)
        except (OSError, ValueError) as error:
            print(f"FAIL {error}")
            return 1
        for kind, name in (("mean", "mean, cycles"), ("max", "maximum, cycles"), ("count", "returns measured")):
            rows.append([label, name] + [figures[(bank, kind)] for bank in range(BANKS)])

    header = ["run", "figure"] + [str(bank) for bank in range(BANKS)]
    if args.format == "md":
        print("| run | figure | " + " | ".join(f"bank {bank}" for bank in range(BANKS)) + " |")
        print("|" + "---|" * len(header))
        for row in rows:
            print("| " + " | ".join(row) + " |")
    else:
        print(".. list-table::")
        print("   :header-rows: 1")
        print()
        for row in [["run", "figure"] + [f"bank {bank}" for bank in range(BANKS)]] + rows:
            print("   * - " + row[0])
            for cell in row[1:]:
                print("     - " + cell)
    return 0


if __name__ == "__main__":
    sys.exit(main())
