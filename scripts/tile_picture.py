# ============================================================================
# tile_picture.py : PNG of the tile with its bit-slice columns
# ============================================================================

"""Draws the placed or routed tile from its DEF: standard cells in grey, the
bit-slice registers coloured by unit, and the M6 band kept for the top.

Usage: python3 tile_picture.py DEF SITES_TSV PNG CELL_LEF...
"""

import re
import struct
import sys
import zlib

import numpy as np

SCALE = 6                      # pixels per um
BAND_SHARE = 0.333             # share of the height kept free on M6
COLOURS = {
    "rsqrt": (230, 80, 60),
    "lane": (60, 140, 230),
    "lane0": (60, 140, 230),
    "lane1": (150, 90, 220),
    "store": (240, 200, 40),
}


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        text = open(path).read()
        for name, width, height in re.findall(
                r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in
           re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = []
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", section):
        cells.append((name, master, float(x) / units, float(y) / units))
    return die, cells


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    def_path, sites_path, png_path = sys.argv[1:4]
    sizes = macro_sizes(sys.argv[4:])
    die, cells = read_def(def_path)

    sliced = {}
    for line in open(sites_path).read().splitlines()[1:]:
        stage, _, _, name = line.split("\t")[:4]
        sliced[name] = stage.split("_")[0]

    width_px = int(die[2] * SCALE)
    height_px = int(die[3] * SCALE)
    pixels = np.full((height_px, width_px, 3), 20, dtype=np.uint8)

    # Reserved M6 band
    band_low = int(die[3] * (1 - BAND_SHARE) * SCALE)
    pixels[height_px - int(die[3] * SCALE):height_px - band_low] = (40, 40, 70)

    def fill(x, y, size, colour):
        left, bottom = int(x * SCALE), int(y * SCALE)
        right = max(left + 1, int((x + size[0]) * SCALE))
        top = max(bottom + 1, int((y + size[1]) * SCALE))
        pixels[height_px - top:height_px - bottom, left:right] = colour

    for name, master, x, y in cells:
        if master.startswith(("FILLER", "TAPCELL", "DECAP")) or master not in sizes:
            continue
        if name in sliced:
            continue
        fill(x, y, sizes[master], (110, 110, 110))
    for name, master, x, y in cells:
        if name in sliced and master in sizes:
            fill(x, y, sizes[master], COLOURS[sliced[name]])

    write_png(png_path, pixels)
    print(f"{png_path}: {len(cells)} cells, {len(sliced)} sliced registers, "
          f"{width_px} x {height_px} pixels")


if __name__ == "__main__":
    main()
