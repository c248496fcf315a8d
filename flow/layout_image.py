#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
import floorplan as plan  # noqa: E402
import check_floorplan as placed  # noqa: E402

# COLOURS
BACKGROUND = (24, 24, 28)
CORE = (44, 44, 50)
NOTCH = (96, 52, 110)
LOGIC = (200, 200, 200)
PIPES = [(86, 180, 233), (230, 159, 0), (0, 170, 120), (204, 121, 167)]
MACRO = (196, 232, 150)
PIN_EDGE = (70, 110, 40)
SPARE = (255, 255, 255)
SPARE_USED = (230, 20, 20)
BAND_LINE = (255, 255, 255)
PORTS = {"pipe": (240, 228, 66), "axi": (86, 180, 233), "reg": (230, 159, 0), "scan": (204, 121, 167),
         "clk": (255, 255, 255), "rst": (255, 255, 255)}


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                           + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draws a placed or routed svu from its DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=1000, help="picture width in pixels")
    parser.add_argument("--spares", action="store_true", help="mark the spare-cell groups")
    parser.add_argument("--used", help="file of the spare cells that an ECO uses, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    library = plan.Library()
    plan.read_lef(args.tech_lef, library)
    for lef in args.lef:
        plan.read_lef(lef, library)
    layout = placed.read_def(args.def_file)
    if layout.die is None:
        sys.exit("layout_image: the DEF has no die area")
    dbu = layout.dbu
    x0, y0, x1, y1 = layout.die
    die_width, die_height = (x1 - x0) / dbu, (y1 - y0) / dbu

    # A margin of 2 um keeps the pins visible outside the die edge.
    margin = 2.0
    scale = args.width / (die_width + 2 * margin)
    height = round((die_height + 2 * margin) * scale)
    pixels = np.zeros((height, args.width, 3), dtype=np.float32)
    pixels[:] = BACKGROUND

    def to_pixels(box):
        left = int((box[0] / dbu - x0 / dbu + margin) * scale)
        right = max(left + 1, int((box[2] / dbu - x0 / dbu + margin) * scale))
        top = int((y1 / dbu - box[3] / dbu + margin) * scale)
        bottom = max(top + 1, int((y1 / dbu - box[1] / dbu + margin) * scale))
        return left, right, top, bottom

    def fill(box, colour):
        left, right, top, bottom = to_pixels(box)
        pixels[top:bottom, left:right] = colour

    # OUTLINE AND NOTCH
    core = (min(r[0] for r in layout.rows), min(r[1] for r in layout.rows),
            max(r[2] for r in layout.rows), max(r[1] for r in layout.rows) + round(library.site[1] * dbu))
    notch = (round(x0 + die_width * (1 - plan.NOTCH_WIDTH) * dbu), round(y0 + die_height * (1 - plan.NOTCH_HEIGHT) * dbu),
             x1, y1)
    fill(core, CORE)
    fill(notch, NOTCH)

    # CELLS
    # Each pixel takes the share of its area that cells cover, in the colour
    # of the pipe that owns most of that area, else grey.
    cover = np.zeros((height, args.width, len(PIPES) + 1), dtype=np.float32)
    pixel_area = (1 / scale) ** 2
    macros = []
    for name, (master_name, x, y, orient) in layout.components.items():
        master = library.macros[master_name]
        if x is None or master_name.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        if master.cls == "BLOCK":
            macros.append(name)
            continue
        pipe = re.search(r"g_pipe\\?\[(\d)\\?\]", name)
        group = int(pipe.group(1)) if pipe else len(PIPES)
        left, right, top, bottom = to_pixels(placed.cell_box(layout, library, name))
        cover[top:bottom, left:right, group] += master.width * master.height / pixel_area / ((bottom - top) * (right - left))
    share = np.clip(cover.sum(axis=2), 0.0, 1.0)[..., None]
    owner = cover.argmax(axis=2)
    colours = np.array(PIPES + [LOGIC], dtype=np.float32)[owner]
    pixels = pixels * (1 - 0.8 * share) + colours * 0.8 * share

    # MACROS
    for name in macros:
        box = placed.cell_box(layout, library, name)
        fill(box, MACRO)
        master_name, x, y, orient = layout.components[name]
        west = (plan.pin_edge(library.macros[master_name]) == "west") == (orient == "N")
        edge = max(1, round(0.8 * dbu))
        fill((box[0], box[1], box[0] + edge, box[3]) if west else (box[2] - edge, box[1], box[2], box[3]), PIN_EDGE)

    # BAND EDGES
    # Dashed lines at the top of the south band and at the top of the middle band.
    south_top = plan.snap(die_height * plan.SOUTH_BAND, plan.Y_GRID)
    for level, end in ((y0 + south_top * dbu, core[2]), (notch[1], notch[0])):
        _, right, top, _ = to_pixels((core[0], level, end, level))
        left = to_pixels((core[0], level, end, level))[0]
        for start in range(left, right, 12):
            pixels[top, start:min(start + 6, right)] = BAND_LINE

    # SPARE CELLS
    # A small square at each spare cell, and a larger one at each that an
    # ECO uses.
    used = set()
    if args.used:
        with open(args.used) as file:
            used = {line.split()[0] for line in file if line.strip()}
    if args.spares or used:
        for name, (master_name, x, y, orient) in layout.components.items():
            bare_name = placed.bare(name)
            if x is None or not re.fullmatch(r"spare_g\d+_\w+", bare_name):
                continue
            box = placed.cell_box(layout, library, name)
            centre = ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)
            left, _, top, _ = to_pixels(centre + centre)
            size = 3 if bare_name in used else 1
            pixels[max(0, top - size):top + size + 1, max(0, left - size):left + size + 1] = (
                SPARE_USED if bare_name in used else SPARE)

    # PINS
    for name, (layer, x, y, _) in layout.pins.items():
        if x is None:
            continue
        bare = placed.bare(name)
        colour = next((value for prefix, value in PORTS.items() if bare.startswith(prefix)), LOGIC)
        left, _, top, _ = to_pixels((x, y, x, y))
        pixels[max(0, top - 2):top + 3, max(0, left - 2):left + 3] = colour

    write_png(args.out, np.clip(pixels, 0, 255).astype(np.uint8))


if __name__ == "__main__":
    main()
