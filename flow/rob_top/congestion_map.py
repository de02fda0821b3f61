"""Draws the global route's overflow markers over the die and the bank outlines."""

import argparse
import re
import struct
import zlib

SCALE = 2  # pixels per um
BACKGROUND = (24, 24, 24)
BANK = (70, 90, 130)
OUTLINE = (200, 200, 200)
LEVELS = [(250, 200, 40), (250, 120, 20), (220, 30, 30)]


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    banks = [(float(x) / units, float(y) / units)
             for x, y in re.findall(r"- \S+ rob_bank .*?(?:PLACED|FIXED) \( (\S+) (\S+) \)", text)]
    return die, banks


def read_lef_size(path, macro):
    text = open(path).read()
    block = text[text.index("MACRO %s" % macro):]
    width, height = re.search(r"SIZE (\S+) BY (\S+)", block).groups()
    return float(width), float(height)


def read_overflow(path):
    cells = []
    for overflow, box in re.findall(r"overflow:(\d+)\s*\n\s*bbox = \((.*?)\) on", open(path).read()):
        x0, y0, x1, y1 = [float(v) for v in re.findall(r"-?\d+(?:\.\d+)?", box)]
        cells.append((x0, y0, x1, y1, int(overflow)))
    return cells


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(c for pixel in pixels[y * width:(y + 1) * width] for c in pixel)
                    for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    die, banks = read_def(args.def_file)
    bank_width, bank_height = read_lef_size(args.lef, "rob_bank")
    width = int((die[2] - die[0]) * SCALE) + 1
    height = int((die[3] - die[1]) * SCALE) + 1
    pixels = [BACKGROUND] * (width * height)

    def fill(x0, y0, x1, y1, colour, border=False):
        left, right = int(x0 * SCALE), min(int(x1 * SCALE), width - 1)
        bottom, top = int(y0 * SCALE), min(int(y1 * SCALE), height - 1)
        for y in range(bottom, top + 1):
            for x in range(left, right + 1):
                if not border or x in (left, right) or y in (bottom, top):
                    pixels[(height - 1 - y) * width + x] = colour

    for x, y in banks:
        fill(x, y, x + bank_width, y + bank_height, BANK)
        fill(x, y, x + bank_width, y + bank_height, OUTLINE, border=True)

    # Gcells are about 0.57 um, so each marker is drawn 2 um wide to stay visible.
    for x0, y0, x1, y1, overflow in read_overflow(args.report):
        colour = LEVELS[min(overflow, len(LEVELS)) - 1]
        centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
        fill(centre_x - 1, centre_y - 1, centre_x + 1, centre_y + 1, colour)

    fill(die[0], die[1], die[2], die[3], OUTLINE, border=True)
    write_png(args.png, pixels, width, height)


if __name__ == "__main__":
    main()
