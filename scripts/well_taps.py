"""Well taps in a GDS, through every level of its hierarchy.

Every n-well polygon of the layout (layer 1/0, merged flat over the whole
hierarchy, hardened blocks included) must overlap the outline of a tap cell
(TAPCELL_ASAP7_75t_*) placed anywhere in the hierarchy. This stands in for
signoff's lvs item 'wells' at the top, which counts the n-wells inside the
banks' GDS but not the tap cells there.

    $PYTHON_EXE scripts/well_taps.py GDS [--drop-taps-in CELL]

--drop-taps-in removes the tap cells of one cell (the bad input of
'make well-taps-bad'). Prints PASS or FAIL lines and exits 1 on a failure.
"""
import argparse
import sys

import klayout.db as db

NWELL = (1, 0)
TAP_PREFIX = "TAPCELL_ASAP7_75t_"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--drop-taps-in", default=None)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    well_layer = layout.find_layer(*NWELL)
    if well_layer is None:
        print(f"FAIL no n-well layer {NWELL[0]}/{NWELL[1]} in {args.gds}")
        return 1

    tap_cells = [c for c in layout.each_cell() if c.name.startswith(TAP_PREFIX)]
    if not tap_cells:
        print(f"FAIL no tap cell ({TAP_PREFIX}*) in {args.gds}")
        return 1

    if args.drop_taps_in:
        parent = layout.cell(args.drop_taps_in)
        if parent is None:
            print(f"FAIL no cell {args.drop_taps_in} in {args.gds}")
            return 1
        tap_indexes = {c.cell_index() for c in tap_cells}
        dropped = [inst for inst in parent.each_inst() if inst.cell_index in tap_indexes]
        for inst in dropped:
            inst.delete()
        print(f"bad input: {len(dropped)} tap cells removed from {args.drop_taps_in}")

    # Outlines of every placed tap cell, in the top's coordinates
    taps = db.Region()
    for cell in tap_cells:
        box = cell.bbox()
        iterator = top.begin_instances_rec()
        iterator.targets = [cell.cell_index()]
        while not iterator.at_end():
            transform = iterator.trans() * iterator.inst_trans()
            taps.insert(box.transformed(transform))
            iterator.next()
    if taps.is_empty():
        print(f"FAIL no tap cell is placed in {top.name}")
        return 1

    wells = db.Region(top.begin_shapes_rec(well_layer))
    wells.merge()
    untapped = wells.not_overlapping(taps)
    total = wells.count()
    missing = untapped.count()
    print(f"n-well polygons {total}, placed tap cells {taps.count()}, n-wells reaching no tap {missing}")
    if missing:
        where = []
        for polygon in untapped.each():
            box = polygon.bbox()
            where.append(f"({box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f})")
            if len(where) == 5:
                break
        print(f"FAIL {missing} of {total} n-wells of {top.name} reach no tap cell, first at " + ", ".join(where))
        return 1
    print(f"PASS every one of the {total} n-wells of {top.name} reaches a tap cell")
    return 0


if __name__ == "__main__":
    sys.exit(main())
