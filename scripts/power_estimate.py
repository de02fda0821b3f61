#!/usr/bin/env python3
"""Power of both levels with each SRAM at the requirements' 1.2 mW.

signoff counts each SRAM at its Liberty power plus 1.2 mW, and each bank at
the top at its own level's power. This takes the SRAMs' share out of one
signoff run of each level (report.json, power/instances.tsv) and puts
1.2 mW back for each SRAM. Fails when a figure or the SRAM rows are missing,
or when the top's macro power is not the banks' power.
"""

import csv
import json
import sys

SRAM_CELL = "fakeregfile_32x46"
SRAM_MW = 1.2
BANKS = 8


def figures(folder):
    with open(f"{folder}/report.json") as stream:
        report = json.load(stream)
    values = report["figures"]
    for name in ("power_mw", "macro_power_mw"):
        if not isinstance(values.get(name), (int, float)):
            raise ValueError(f"{folder}/report.json has no figure {name}")
    return values


def sram_rows(folder):
    with open(f"{folder}/power/instances.tsv") as stream:
        rows = [row for row in csv.DictReader(stream, delimiter="\t") if row["cell"] == SRAM_CELL]
    if not rows:
        raise ValueError(f"{folder}/power/instances.tsv lists no {SRAM_CELL}")
    return rows


def main():
    if len(sys.argv) != 3:
        print("usage: power_estimate.py BANK_SIGNOFF_FOLDER TOP_SIGNOFF_FOLDER")
        return 2
    bank_folder, top_folder = sys.argv[1:]
    try:
        bank = figures(bank_folder)
        top = figures(top_folder)
        srams = sram_rows(bank_folder)
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    liberty_mw = sum(float(row["total_w"]) for row in srams) * 1e3
    counted_mw = bank["macro_power_mw"]
    bank_estimate = bank["power_mw"] - counted_mw + SRAM_MW * len(srams)
    if abs(top["macro_power_mw"] - BANKS * bank["power_mw"]) > 0.01 * top["macro_power_mw"]:
        print(f"FAIL the top's macro power {top['macro_power_mw']:.1f} mW is not {BANKS} banks "
              f"at {bank['power_mw']:.1f} mW")
        return 1
    top_own = top["power_mw"] - top["macro_power_mw"]
    top_estimate = top_own + BANKS * bank_estimate

    print(f"SRAMs per bank: {len(srams)}, Liberty {liberty_mw / len(srams):.2f} mW each, "
          f"counted by signoff at {counted_mw / len(srams):.2f} mW each")
    print("| level | signoff | each SRAM at 1.2 mW |")
    print("|---|---|---|")
    print(f"| rob_bank | {bank['power_mw']:.1f} mW | {bank_estimate:.1f} mW |")
    print(f"| rob_top (own cells {top_own:.1f} mW) | {top['power_mw']:.1f} mW | {top_estimate:.1f} mW |")
    return 0


if __name__ == "__main__":
    sys.exit(main())
