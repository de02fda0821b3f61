import argparse
import sys

import klayout.db as db


def judge(ok, text, failures):
    print(f"{'PASS' if ok else 'FAIL'} {text}")
    if not ok:
        failures.append(text)


def lef_size(path, macro):
    size = None
    current = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                current = words[1]
            elif current == macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                size = (float(words[1]), float(words[3]))
    return size


def placements(top, cell):
    iterator = top.begin_instances_rec()
    iterator.targets = [cell.cell_index()]
    count = 0
    while not iterator.at_end():
        count += 1
        iterator.next()
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--cell", action="append", default=[], help="NAME=COUNT placed under the top cell")
    parser.add_argument("--external", action="append", default=[], help="cell that may be referenced without a layout")
    parser.add_argument("--drop-layout", default=None, help="bad input: remove this cell's layout and keep its references")
    args = parser.parse_args()
    failures = []

    # LAYOUT
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        judge(False, f"{args.gds} could not be read: {error}", failures)
        return 1
    if args.drop_layout:
        dropped = layout.cell(args.drop_layout)
        if dropped is None:
            judge(False, f"no cell {args.drop_layout} to remove in {args.gds}", failures)
            return 1
        dropped.prune_subcells()
        dropped.clear()
        dropped.ghost_cell = True
        print(f"bad input: the layout of {args.drop_layout} removed, its references kept")

    tops = sorted(cell.name for cell in layout.top_cells())
    judge(tops == [args.top], f"{args.gds} has the one top cell {args.top}: {', '.join(tops) or 'none'}", failures)
    top = layout.cell(args.top)
    if top is None:
        return 1

    # Cells that are referenced but not defined in the stream. The kit has no
    # layout for its SRAMs, so those are placed by name only.
    ghosts = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell())
    missing = [name for name in ghosts if name not in args.external]
    judge(not missing, f"cells referenced without layout: {' '.join(ghosts[:5]) or 'none'}, "
          f"of which not expected: {' '.join(missing[:5]) or 'none'}", failures)

    empty = sorted(cell.name for cell in layout.each_cell() if cell.bbox().empty() and not cell.is_ghost_cell())
    judge(not empty, f"every defined cell has shapes, empty: {' '.join(empty[:5]) or 'none'}", failures)

    # Outline against the abstract
    size = lef_size(args.lef, args.top)
    box = top.dbbox()
    outline = (round(box.width(), 3), round(box.height(), 3))
    if size is None:
        judge(False, f"{args.lef} gives no SIZE for {args.top}", failures)
    else:
        same = abs(outline[0] - size[0]) < 1e-3 and abs(outline[1] - size[1]) < 1e-3
        judge(same and box.left == 0 and box.bottom == 0,
              f"{args.top} spans ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}), "
              f"abstract {size[0]:.3f} by {size[1]:.3f} um", failures)

    # Hardened blocks and macros inside
    for item in args.cell:
        name, expected = item.split("=")
        cell = layout.cell(name)
        count = placements(top, cell) if cell is not None else 0
        judge(cell is not None and count == int(expected),
              f"{name} placed {count} times under {args.top}, expected {expected}", failures)

    print(f"{'FAIL' if failures else 'PASS'} GDS view {args.gds}: {len(failures)} failed, "
          f"{layout.cells()} cells, database unit {layout.dbu} um")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
