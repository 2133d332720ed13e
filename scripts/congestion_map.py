#!/usr/bin/env python3
"""Congestion map from the grid of scripts/route_overflow.tcl: congestion_map.py GRID PNG"""
import struct
import sys
import zlib

# Fewest free tracks of a gcell's wired edges, and the colour it gets
SCALE = [
    (-999, (200, 0, 200), "<0"),
    (0, (215, 25, 28), "0"),
    (1, (253, 141, 60), "1"),
    (2, (254, 217, 90), "2"),
    (3, (166, 217, 106), "3-4"),
    (5, (200, 225, 240), "5+"),
]
NO_WIRE = (250, 250, 250)
MACRO = (70, 70, 70)
INK = (20, 20, 20)
PAPER = (255, 255, 255)

FONT = {
    "A": "01110 10001 10001 11111 10001 10001 10001",
    "C": "01110 10001 10000 10000 10000 10001 01110",
    "E": "11111 10000 10000 11110 10000 10000 11111",
    "F": "11111 10000 10000 11110 10000 10000 10000",
    "H": "10001 10001 10001 11111 10001 10001 10001",
    "I": "01110 00100 00100 00100 00100 00100 01110",
    "K": "10001 10010 10100 11000 10100 10010 10001",
    "L": "10000 10000 10000 10000 10000 10000 11111",
    "N": "10001 11001 10101 10011 10001 10001 10001",
    "O": "01110 10001 10001 10001 10001 10001 01110",
    "P": "11110 10001 10001 11110 10000 10000 10000",
    "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110",
    "T": "11111 00100 00100 00100 00100 00100 00100",
    "U": "10001 10001 10001 10001 10001 10001 01110",
    "W": "10001 10001 10001 10101 10101 10101 01010",
    "Y": "10001 10001 01010 00100 00100 00100 00100",
    "0": "01110 10001 10011 10101 11001 10001 01110",
    "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111",
    "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010",
    "5": "11111 10000 11110 00001 00001 10001 01110",
    "<": "00010 00100 01000 10000 01000 00100 00010",
    "-": "00000 00000 00000 11111 00000 00000 00000",
    "+": "00000 00100 00100 11111 00100 00100 00000",
    " ": "00000 00000 00000 00000 00000 00000 00000",
}
GLYPH = 2


def fail(message):
    print(f"congestion_map: FAIL, {message}")
    sys.exit(1)


def read_grid(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or not lines[0].startswith("gcells "):
        fail(f"{path} does not start with the gcell count")
    columns, rows = (int(word) for word in lines[0].split()[1:3])
    macros = []
    fewest = {"cut": [None] * rows, "real": [None] * rows}
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if words[0] == "macro" and len(words) == 5:
            macros.append([float(word) for word in words[1:]])
        elif words[0] in fewest and len(words) == columns + 2:
            row = int(words[1])
            if not 0 <= row < rows or fewest[words[0]][row] is not None:
                fail(f"{path} line {number}: row {row} out of range or repeated")
            fewest[words[0]][row] = [None if word == "." else int(word) for word in words[2:]]
        else:
            fail(f"{path} line {number} not understood: {line[:60]}")
    for state, table in fewest.items():
        missing = [row for row, values in enumerate(table) if values is None]
        if missing:
            fail(f"{path} lacks {len(missing)} rows of the {state} grid")
        if all(value is None for values in table for value in values):
            fail(f"{path} has no wired gcell in the {state} grid")
    if not macros:
        fail(f"{path} names no macro")
    return columns, rows, macros, fewest


def colour(free):
    if free is None:
        return NO_WIRE
    chosen = SCALE[0][1]
    for lowest, rgb, _ in SCALE:
        if free >= lowest:
            chosen = rgb
    return chosen


def text(canvas, x, y, words):
    for char in words:
        for row, bits in enumerate(FONT[char].split()):
            for column, bit in enumerate(bits):
                if bit == "1":
                    for dy in range(GLYPH):
                        for dx in range(GLYPH):
                            canvas[y + row * GLYPH + dy][x + column * GLYPH + dx] = INK
        x += 6 * GLYPH
    return x


def box(canvas, x0, y0, x1, y1, rgb):
    for x in range(x0, x1 + 1):
        canvas[y0][x] = canvas[y1][x] = rgb
    for y in range(y0, y1 + 1):
        canvas[y][x0] = canvas[y][x1] = rgb


def write_png(path, canvas):
    height = len(canvas)
    width = len(canvas[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in canvas)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 3:
        fail("usage: congestion_map.py GRID PNG")
    columns, rows, macros, fewest = read_grid(sys.argv[1])

    # Two panels side by side, titles above, the scale below
    margin, gap, title, legend = 12, 24, 30, 34
    width = 2 * margin + 2 * columns + gap
    height = 2 * margin + title + rows + legend
    canvas = [[PAPER] * width for _ in range(height)]
    top = margin + title
    for panel, (state, words) in enumerate([("cut", "AT THE CUT CAPACITY"), ("real", "AT THE REAL CAPACITY")]):
        left = margin + panel * (columns + gap)
        text(canvas, left, margin + 4, words)
        for row in range(rows):
            values = fewest[state][row]
            line = canvas[top + rows - 1 - row]
            for column in range(columns):
                line[left + column] = colour(values[column])
        for x0, y0, x1, y1 in macros:
            box(canvas, left + int(x0), top + rows - 1 - min(int(y1), rows - 1),
                left + min(int(x1), columns - 1), top + rows - 1 - int(y0), MACRO)
        box(canvas, left - 1, top - 1, left + columns, top + rows, INK)

    # Scale
    x = margin
    y = top + rows + 12
    x = text(canvas, x, y, "FREE TRACKS ")
    for _, rgb, label in SCALE:
        for dy in range(14):
            for dx in range(20):
                canvas[y + dy][x + dx] = rgb
        box(canvas, x, y, x + 19, y + 13, INK)
        x = text(canvas, x + 26, y, label + "  ")
    for dy in range(14):
        for dx in range(20):
            canvas[y + dy][x + dx] = NO_WIRE
    box(canvas, x, y, x + 19, y + 13, INK)
    text(canvas, x + 26, y, "NO WIRE")

    write_png(sys.argv[2], canvas)


if __name__ == "__main__":
    main()
