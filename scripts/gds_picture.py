#!/usr/bin/env python3
"""PNG of the assembled rob_top from its final GDS.

The kit's SRAM GDS is empty, so each SRAM is drawn as its LEF outline on a
marker layer, and each top-level pin as a 4 um marker, since the pins are too
small to see at this scale. Bank outlines are drawn on a marker layer too.
Fails when the GDS lacks rob_bank or the SRAM cell.
"""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

SRAM = "fakeregfile_32x46"
BANK = "rob_bank"
MARKER_SRAM = (1000, 0)
MARKER_BANK = (1001, 0)
MARKER_PIN = (1002, 0)
PIN_MARK = 4.0

# layer, datatype, fill colour, frame colour, dither pattern
STYLE = [
    ((19, 0), 0x8a8a8a, 0x8a8a8a, 1),   # M1, the cell rows
    ((30, 0), 0x5b8fd9, 0x5b8fd9, 5),   # M3
    ((40, 0), 0x3fb27f, 0x3fb27f, 5),   # M4
    ((50, 0), 0xd9a53f, 0xd9a53f, 5),   # M5
    ((60, 0), 0xb0569c, 0xb0569c, 5),   # M6
    (MARKER_BANK, 0xffffff, 0x000000, 1),
    (MARKER_SRAM, 0xe8562a, 0x7a1f05, 0),
    (MARKER_PIN, 0xd01010, 0xd01010, 0),
]


def lef_size(path, macro):
    text = open(path).read()
    block = re.search(rf"MACRO\s+{macro}\b(.*?)END\s+{macro}\b", text, re.S)
    size = block and re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block.group(1))
    if not size:
        raise ValueError(f"no SIZE of {macro} in {path}")
    return float(size.group(1)), float(size.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("sram_lef")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    bank = layout.cell(BANK)
    sram = layout.cell(SRAM)
    if bank is None or sram is None:
        print(f"FAIL {args.gds} has no {BANK if bank is None else SRAM} cell")
        return 1
    width, height = lef_size(args.sram_lef, SRAM)

    # MARKERS
    sram_layer = layout.layer(*MARKER_SRAM)
    bank_layer = layout.layer(*MARKER_BANK)
    pin_layer = layout.layer(*MARKER_PIN)
    srams = 0
    banks = 0
    for instance in top.each_inst():
        if instance.cell.name != BANK:
            continue
        banks += 1
        box = instance.dbbox()
        top.shapes(bank_layer).insert(box)
        for inner in bank.each_inst():
            if inner.cell.name != SRAM:
                continue
            outline = db.DBox(0, 0, width, height).transformed(inner.dcplx_trans)
            top.shapes(sram_layer).insert(outline.transformed(instance.dcplx_trans))
            srams += 1
    pins = 0
    for index in layout.layer_indexes():
        if layout.get_info(index).datatype != 2:
            continue
        for shape in top.shapes(index).each():
            centre = shape.dbbox().center()
            top.shapes(pin_layer).insert(db.DBox(centre.x - PIN_MARK / 2, centre.y - PIN_MARK / 2,
                                                 centre.x + PIN_MARK / 2, centre.y + PIN_MARK / 2))
            pins += 1
    if banks == 0 or srams == 0 or pins == 0:
        print(f"FAIL found {banks} banks, {srams} SRAMs and {pins} pin shapes")
        return 1

    # VIEW
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    cell_view = view.cellview(view.create_layout(False))
    cell_view.layout().assign(layout)
    cell_view.cell = cell_view.layout().top_cell()
    for (layer, datatype), fill, frame, dither in STYLE:
        props = lay.LayerPropertiesNode()
        props.source = f"{layer}/{datatype}@1"
        props.fill_color = fill
        props.frame_color = frame
        props.dither_pattern = dither
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    extent = top.dbbox()
    pixels_high = int(args.width * extent.height() / extent.width()) + 1
    view.save_image(args.png, args.width, pixels_high)
    print(f"{args.png}: {banks} banks, {srams} SRAM outlines, {pins} pin shapes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
