#!/usr/bin/env python3
import struct
import sys
import zlib

WIDTH = 640

# COLOURS
# Wires after the ECO by layer, vias black, the changed nets' wires before
# it pale grey; the patch's registers light blue, the spares taken orange.
COLOURS = {
    "M1": (90, 90, 90),
    "M2": (30, 80, 220),
    "M3": (20, 160, 40),
    "M4": (220, 30, 30),
}
VIA = (0, 0, 0)
BEFORE = (205, 205, 205)
OUTLINE = (150, 150, 150)
REGISTER = (170, 210, 250)
SPARE = (250, 180, 90)


def read_dump(path):
    window, cells, shapes = None, [], []
    with open(path) as dump:
        for number, line in enumerate(dump, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "window" and len(fields) == 5:
                window = [int(value) for value in fields[1:]]
            elif fields[0] == "cell" and len(fields) == 7:
                cells.append((fields[1], [int(value) for value in fields[2:6]], fields[6] == "1"))
            elif fields[0] == "shape" and len(fields) == 8:
                shapes.append((fields[1], fields[3], [int(value) for value in fields[4:8]]))
            else:
                sys.exit(f"{path}:{number}: unreadable line: {line.strip()}")
    if window is None or not cells or not any(stage == "after" for stage, _, _ in shapes):
        sys.exit(f"{path}: no window, cells or shapes after the ECO")
    return window, cells, shapes


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eco_picture.py DUMP PNG")
    window, cells, shapes = read_dump(sys.argv[1])
    x0, y0, x1, y1 = window
    scale = WIDTH / (x1 - x0)
    height = max(1, round((y1 - y0) * scale))
    pixels = [bytearray(b"\xff" * (WIDTH * 3)) for _ in range(height)]

    def fill(box, colour, outline=False):
        left = max(0, int((box[0] - x0) * scale))
        right = min(WIDTH - 1, int((box[2] - x0) * scale))
        top = max(0, int((y1 - box[3]) * scale))
        bottom = min(height - 1, int((y1 - box[1]) * scale))
        for row in range(top, bottom + 1):
            for column in range(left, right + 1):
                if outline and top < row < bottom and left < column < right:
                    continue
                pixels[row][3 * column:3 * column + 3] = bytes(colour)

    for name, box, marked in cells:
        if marked:
            fill(box, SPARE if name.startswith("spare_") else REGISTER)
        fill(box, OUTLINE, outline=True)
    for stage, layer, box in shapes:
        if stage == "before":
            fill(box, BEFORE)
    for stage, layer, box in shapes:
        if stage == "after" and layer in COLOURS:
            fill(box, COLOURS[layer])
    for stage, layer, box in shapes:
        if stage == "after" and layer not in COLOURS:
            fill(box, VIA)

    raw = b"".join(b"\x00" + bytes(row) for row in pixels)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(sys.argv[2], "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", WIDTH, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


if __name__ == "__main__":
    main()
