#!/usr/bin/env python3
"""Congestion picture of a global route."""

import argparse
import struct
import sys
import zlib

import numpy as np

# Panel order: horizontal layers on top, vertical ones below
PANELS = [["M2", "M4", "M6"], ["M3", "M5", "M7"]]

# 3x5 glyphs for the panel titles
GLYPHS = {
    "M": ["101", "111", "111", "101", "101"],
    "2": ["111", "001", "111", "100", "111"],
    "3": ["111", "001", "111", "001", "111"],
    "4": ["101", "101", "111", "001", "001"],
    "5": ["111", "100", "111", "001", "111"],
    "6": ["111", "100", "111", "101", "111"],
    "7": ["111", "001", "001", "001", "001"],
}

BACKGROUND = (255, 255, 255)
OVERFLOW = (220, 0, 0)
FULL = (255, 190, 0)
MACRO_EDGE = (0, 90, 200)


def read_map(path):
    """Read the map that flow/congestion_map.tcl writes."""
    layers = {}
    macros = []
    columns = rows = step_x = step_y = dbu = None
    current = None
    with open(path) as source:
        for line in source:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            kind = fields[0]
            if kind == "grid":
                columns, rows, step_x, step_y, dbu = (int(value) for value in fields[1:6])
            elif kind == "macro":
                macros.append((fields[1], *(int(value) for value in fields[2:6])))
            elif kind == "layer":
                current = fields[1]
                layers[current] = (np.zeros((rows, columns), int), np.zeros((rows, columns), int))
            elif kind in ("capacity", "usage"):
                row = int(fields[1])
                index = 0 if kind == "capacity" else 1
                layers[current][index][row] = [int(value) for value in fields[2:]]
    if columns is None:
        sys.exit(f"congestion picture: {path} has no grid line")
    return layers, macros, (columns, rows, step_x, step_y, dbu)


def draw_text(image, text, x, y, scale):
    """Draw a panel title in black."""
    for glyph in text:
        for row, bits in enumerate(GLYPHS[glyph]):
            for column, bit in enumerate(bits):
                if bit == "1":
                    top = y + row * scale
                    left = x + column * scale
                    image[top:top + scale, left:left + scale] = 0
        x += 4 * scale


def draw_panel(capacity, usage, macros, grid, scale):
    """Shade each gcell by its share of capacity in use: grey up to full, amber at full, red beyond."""
    columns, rows, step_x, step_y, _ = grid
    share = np.where(capacity > 0, usage / np.maximum(capacity, 1), 1.0)
    level = (245 - np.clip(share, 0.0, 1.0) * 200).astype(np.uint8)
    panel = np.repeat(level[:, :, None], 3, axis=2)
    panel[usage == capacity] = FULL
    panel[usage > capacity] = OVERFLOW
    panel = np.repeat(np.repeat(panel, scale, axis=0), scale, axis=1)

    # Outline the macros
    for _, left, bottom, right, top in macros:
        x0 = int(left / step_x * scale)
        x1 = min(int(right / step_x * scale), columns * scale - 1)
        y0 = int(bottom / step_y * scale)
        y1 = min(int(top / step_y * scale), rows * scale - 1)
        panel[y0:y1 + 1, x0] = MACRO_EDGE
        panel[y0:y1 + 1, x1] = MACRO_EDGE
        panel[y0, x0:x1 + 1] = MACRO_EDGE
        panel[y1, x0:x1 + 1] = MACRO_EDGE

    # North up
    return panel[::-1]


def write_png(path, image, note):
    """Write an RGB image as PNG, with a text chunk that names its source."""
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", header))
        out.write(chunk(b"tEXt", b"Comment\x00" + note.encode()))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("map", help="congestion map written by flow/congestion_map.tcl")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--scale", type=int, default=1, help="pixels per gcell")
    parser.add_argument("--title", default="", help="run name for the picture's text chunk")
    args = parser.parse_args()

    layers, macros, grid = read_map(args.map)
    print(f"congestion picture: {grid[0]} x {grid[1]} gcells, {len(layers)} layers, {len(macros)} macros")

    # Report the overflow by layer
    total = 0
    for name, (capacity, usage) in layers.items():
        overflow = int(np.maximum(usage - capacity, 0).sum())
        cells = int((usage > capacity).sum())
        total += overflow
        print(f"congestion picture: {name} {overflow} tracks over capacity in {cells} gcells")
    print(f"congestion picture: {total} tracks over capacity in all")

    # Lay out the panels with a title strip above each
    scale = args.scale
    margin = 4
    title = 5 * 2 + 2 * margin
    blocks = []
    for names in PANELS:
        row = []
        for name in names:
            capacity, usage = layers[name]
            panel = draw_panel(capacity, usage, macros, grid, scale)
            height, width, _ = panel.shape
            block = np.full((height + title + margin, width + 2 * margin, 3), BACKGROUND, np.uint8)
            block[title:title + height, margin:margin + width] = panel
            draw_text(block, name, margin, margin, 2)
            row.append(block)
        blocks.append(np.concatenate(row, axis=1))
    image = np.ascontiguousarray(np.concatenate(blocks, axis=0))

    note = f"Generated by scripts/congestion_picture.py from {args.map}"
    if args.title:
        note += f" ({args.title})"
    write_png(args.png, image, note)
    print(f"congestion picture: wrote {args.png}")


if __name__ == "__main__":
    main()
