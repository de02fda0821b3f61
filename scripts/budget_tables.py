#!/usr/bin/env python3

import argparse
import os
import re
import sys
import tempfile

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
RUNS = [("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF")]
CHECKS = ("setup", "hold")

HEADING = re.compile(r"^Flat timing by interface class, (\w+) mode, (\w+) corner, slack in ps$")
REFERENCE = re.compile(r"^bank registers' mean clock arrival: alone (-?[\d.]+), flat (-?[\d.]+) to (-?[\d.]+)$")
SUMMARY = re.compile(r"^(\d+) class checks, (\d+) failed, (\d+) flagged$")
COLUMNS = re.compile(r"^class\s+check\s+flat\s+alone\s+boundary\s+margin\s+residual\s+flag\s+startpoint -> endpoint$")
CLASS = re.compile(r"\{(\w+)\s+(top|bank)\s+(in|out)\s+\{")


class ReportError(Exception):
    pass


def read_classes(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise ReportError(f"class table {path}: {error.strerror}")
    classes = [(name, level) for name, level, _ in CLASS.findall(text)]
    if not classes:
        raise ReportError(f"class table {path}: no class found")
    return classes


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{where}: '{text}' is not a number")


# REPORT SECTIONS
# One section per mode and corner, as flat_interfaces.tcl writes it: a heading,
# the views, the clock reference, three legend lines, a blank line, the column
# line, one row per class and check, a blank line and the summary.
def parse_section(lines, name, first_line, classes):
    where = f"{name} line {first_line}"
    heading = HEADING.match(lines[0]) if lines else None
    if not heading:
        raise ReportError(f"{where}: no section heading")
    mode, corner = heading.groups()
    if (mode, corner) not in RUNS:
        raise ReportError(f"{where}: unknown mode and corner {mode} {corner}")

    if len(lines) < 2 or not lines[1].startswith("views: "):
        raise ReportError(f"{name} line {first_line + 1}: no views line")
    reference = REFERENCE.match(lines[2]) if len(lines) > 2 else None
    if not reference:
        raise ReportError(f"{name} line {first_line + 2}: no clock reference line")
    alone_reference, flat_low, flat_high = (number(value, f"{name} line {first_line + 2}") for value in reference.groups())
    tolerance = (0.1 * (flat_low - alone_reference), 0.1 * (flat_high - alone_reference))

    if len(lines) < 8 or not COLUMNS.match(lines[7]):
        raise ReportError(f"{name} line {first_line + 7}: no column line")

    levels = dict(classes)
    rows = {}
    index = 8
    while index < len(lines) and lines[index].strip():
        line_name = f"{name} line {first_line + index}"
        fields = lines[index].split()
        flagged = len(fields) == 11 and fields[7] == "yes"
        if len(fields) != (11 if flagged else 10) or fields[-2] != "->" or fields[1] not in CHECKS:
            raise ReportError(f"{line_name}: cannot parse '{lines[index]}'")
        name_of_class, check = fields[0], fields[1]
        if name_of_class not in levels:
            raise ReportError(f"{line_name}: class {name_of_class} is not in the class table")
        if (name_of_class, check) in rows:
            raise ReportError(f"{line_name}: {name_of_class} {check} appears twice")
        row = {"flat": number(fields[2], line_name), "flag": flagged,
               "startpoint": fields[-3], "endpoint": fields[-1]}
        if levels[name_of_class] == "bank":
            for key, text in zip(("alone", "boundary", "margin", "residual"), fields[3:7]):
                row[key] = number(text, line_name)
            # Signs are read from the text because the report prints a small
            # negative margin as -0.0, which the check flags.
            row["margin_negative"] = fields[5].startswith("-")
            row["alone_negative"] = fields[3].startswith("-")
        elif fields[3:7] != ["-"] * 4 or flagged:
            raise ReportError(f"{line_name}: top class {name_of_class} has bank figures")
        rows[(name_of_class, check)] = row
        index += 1

    if index + 1 >= len(lines):
        raise ReportError(f"{name}: section {mode} {corner} ends after line {first_line + index - 1} without its summary line")
    summary = SUMMARY.match(lines[index + 1])
    if not summary:
        raise ReportError(f"{name} line {first_line + index + 1}: no summary line")
    count, failed, flags = (int(value) for value in summary.groups())
    if count != len(rows):
        raise ReportError(f"{name}: {mode} {corner} counts {count} class checks but holds {len(rows)} rows")

    missing = [f"{class_name} {check}" for class_name, _ in classes for check in CHECKS
               if (class_name, check) not in rows]
    if missing:
        raise ReportError(f"{name}: {mode} {corner} has no row for {', '.join(missing)}")

    return (mode, corner), {"rows": rows, "failed": failed, "flags": flags, "tolerance": tolerance,
                            "end": first_line + index + 1}


def read_reports(source, classes):
    if os.path.isdir(source):
        sections = {}
        for mode, corner in RUNS:
            path = os.path.join(source, f"{mode}_{corner}.txt")
            lines = read_lines(path)
            key, section = parse_section(lines, path, 1, classes)
            if key != (mode, corner):
                raise ReportError(f"{path}: holds {key[0]} {key[1]}, not {mode} {corner}")
            section["log"] = os.path.join(source, f"{mode}_{corner}.log")
            sections[key] = section
        return sections

    lines = read_lines(source)
    sections = {}
    start = 0
    while start < len(lines):
        if not lines[start].strip():
            start += 1
            continue
        key, section = parse_section(lines[start:], source, start + 1, classes)
        if key in sections:
            raise ReportError(f"{source} line {start + 1}: {key[0]} {key[1]} appears twice")
        section["log"] = os.path.join(os.path.dirname(source), f"{key[0]}_{key[1]}.log")
        sections[key] = section
        start = section["end"]
    missing = [f"{mode} {corner}" for mode, corner in RUNS if (mode, corner) not in sections]
    if missing:
        raise ReportError(f"{source}: no section for {', '.join(missing)}")
    return sections


def read_lines(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    if not text.endswith("\n"):
        raise ReportError(f"{path}: ends in the middle of a line")
    return text.splitlines()


# RESIDUAL FLAGS
# The report flags a row for a negative margin, a negative bank-alone slack or
# a residual beyond 10% of the top's part of the clock tree, and prints only
# the range of that part over the instances. A flagged row with a negative
# margin whose residual falls inside that range is settled from the log.
def residual_flagged(section, key, mode, corner):
    row = section["rows"][key]
    if not row["flag"]:
        return False
    if not row["margin_negative"] and not row["alone_negative"]:
        return True
    low, high = section["tolerance"]
    size = abs(row["residual"])
    if size > high + 0.05:
        return True
    if size < low - 0.05:
        return False
    pattern = f"FLAG {key[0]} {key[1]} {mode} {corner}: flat and bank alone differ"
    try:
        with open(section["log"]) as stream:
            return any(line.startswith(pattern) for line in stream)
    except OSError:
        raise ReportError(f"{key[0]} {key[1]} {mode} {corner}: residual {row['residual']:.1f} ps lies within the "
                          f"flag limits of the instances, and {section['log']} is missing to settle it")


# RESTRUCTUREDTEXT
def ps(value):
    return f"{value:,.1f}"


def literal(text):
    return f"``{text}``"


def table(caption, header, rows):
    lines = [f".. list-table:: {caption}".rstrip(), "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}".rstrip())
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    lines.append("")
    return lines


def class_list(items, order):
    items = sorted(items, key=lambda item: order.index(item[0]))
    if not items:
        return "none"
    by_class = {}
    for class_name, where in items:
        by_class.setdefault(class_name, []).append(where)
    return ", ".join(f"{literal(class_name)} ({', '.join(wheres)})" for class_name, wheres in by_class.items())


def write_tables(sections, classes, run):
    bank = [name for name, level in classes if level == "bank"]
    top = [name for name, level in classes if level == "top"]
    func_ss = sections[("func", "SS")]["rows"]
    func_ff = sections[("func", "FF")]["rows"]
    shift_ss = sections[("shift", "SS")]["rows"]
    shift_ff = sections[("shift", "FF")]["rows"]

    # Negative margins and flagged residuals
    negative = {}
    residual = {}
    for mode, corner in RUNS:
        section = sections[(mode, corner)]
        for name in bank:
            for check in CHECKS:
                where = f"{check} at {corner}"
                if section["rows"][(name, check)]["margin_negative"]:
                    negative.setdefault(mode, []).append((name, where))
                if residual_flagged(section, (name, check), mode, corner):
                    residual.setdefault(mode, []).append((name, where))

    lines = [f".. Generated by scripts/budget_tables.py from the reports of make flat-interfaces, {run}.", ""]
    lines.append(f"The figures below are the {run}'s, from ``make flat-interfaces``, and every slack and margin is "
                 "in ps. The bank classes give the flat slack, the bank alone's worst slack at the class's ports, "
                 "the top's margin and the residual on the worst flat path.")
    lines.append("")

    lines += table(f"Class checks, {run}", ["mode", "corner", "class checks", "failed", "flagged"],
                   [[literal(mode), corner, str(len(sections[(mode, corner)]["rows"])),
                     str(sections[(mode, corner)]["failed"]), str(sections[(mode, corner)]["flags"])]
                    for mode, corner in RUNS])

    header = ["class", "flat", "bank alone", "top's margin", "residual", "residual flagged"]
    for check, corner, rows in (("setup", "SS", func_ss), ("hold", "FF", func_ff)):
        section = sections[("func", corner)]
        lines += table(f"Bank classes, ``func``, {check} at {corner}, {run}", header,
                       [[literal(name), ps(rows[(name, check)]["flat"]), ps(rows[(name, check)]["alone"]),
                         ps(rows[(name, check)]["margin"]), ps(rows[(name, check)]["residual"]),
                         "yes" if residual_flagged(section, (name, check), "func", corner) else ""]
                        for name in bank])

    lines += table(f"Top classes, ``func``, {run}", ["class", "flat setup at SS", "flat hold at FF"],
                   [[literal(name), ps(func_ss[(name, "setup")]["flat"]), ps(func_ff[(name, "hold")]["flat"])]
                    for name in top])

    lines += table(f"Bank classes, ``shift``, {run}",
                   ["class", "flat setup at SS", "top's margin", "flat hold at FF", "top's margin"],
                   [[literal(name), ps(shift_ss[(name, "setup")]["flat"]), ps(shift_ss[(name, "setup")]["margin"]),
                     ps(shift_ff[(name, "hold")]["flat"]), ps(shift_ff[(name, "hold")]["margin"])]
                    for name in bank])

    lines += table(f"Top classes, ``shift``, {run}", ["class", "flat setup at SS", "flat hold at FF"],
                   [[literal(name), ps(shift_ss[(name, "setup")]["flat"]), ps(shift_ff[(name, "hold")]["flat"])]
                    for name in top])

    for check, corner, rows in (("setup", "SS", func_ss), ("hold", "FF", func_ff)):
        lines += table(f"Worst flat path of each class, ``func``, {check} at {corner}, {run}",
                       ["class", "slack", "startpoint", "endpoint"],
                       [[literal(name), ps(rows[(name, check)]["flat"]), literal(rows[(name, check)]["startpoint"]),
                         literal(rows[(name, check)]["endpoint"])]
                        for name, _ in classes])

    lines.append("Classes where the top needs more than its budget:")
    lines.append("")
    for mode in ("func", "shift"):
        lines.append(f"- {literal(mode)}: {class_list(negative.get(mode, []), bank)}")
    lines.append("")
    lines.append("Classes with a flagged residual:")
    lines.append("")
    for mode in ("func", "shift"):
        lines.append(f"- {literal(mode)}: {class_list(residual.get(mode, []), bank)}")
    lines.append("")

    # Final run
    worst_setup = min(((func_ss[(name, "setup")]["flat"], name) for name, _ in classes))
    worst_hold = min(((func_ff[(name, "hold")]["flat"], name) for name, _ in classes))
    lines += ["Final run", "~~~~~~~~~", ""]
    lines += table("", ["figure", run],
                   [["worst flat setup, ``func`` at SS", f"{ps(worst_setup[0])} ps, {literal(worst_setup[1])}"],
                    ["worst flat hold, ``func`` at FF", f"{ps(worst_hold[0])} ps, {literal(worst_hold[1])}"],
                    ["classes where the top needs more than its budget, ``func``", class_list(negative.get("func", []), bank)],
                    ["classes with a flagged residual, ``func``", class_list(residual.get("func", []), bank)]])
    return "\n".join(lines).rstrip("\n") + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="the run that made the reports, for example 'eighth run'")
    parser.add_argument("--classes", default=os.path.join(ROOT, "scripts", "flat_interfaces_classes.tcl"))
    parser.add_argument("--output", default=os.path.join(ROOT, "runs", "flat_interfaces.rst"))
    parser.add_argument("reports", nargs="?", default=os.path.join(ROOT, "build", "checks", "flat_interfaces"),
                        help="the folder of {func,shift}_{SS,FF}.txt, or report.txt")
    args = parser.parse_args()

    if not args.run.strip():
        print("FAIL the run name is empty")
        return 1
    try:
        classes = read_classes(args.classes)
        sections = read_reports(args.reports, classes)
        text = write_tables(sections, classes, args.run.strip())
    except ReportError as error:
        print(f"FAIL {error}")
        return 1

    # Written beside the target and renamed, so that a failure leaves no partial file
    folder = os.path.dirname(os.path.abspath(args.output))
    handle, temporary = tempfile.mkstemp(dir=folder, prefix=".budget_tables.")
    try:
        with os.fdopen(handle, "w") as stream:
            stream.write(text)
        os.chmod(temporary, 0o644)
        os.replace(temporary, args.output)
    except OSError as error:
        if os.path.exists(temporary):
            os.remove(temporary)
        print(f"FAIL {args.output}: {error.strerror}")
        return 1
    print(f"budget tables: {args.output} from {args.reports}, {args.run.strip()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
