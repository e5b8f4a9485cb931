#!/usr/bin/env python3
# Layout picture from instance boxes
#
# layout_picture.py BOXES OUT.png [WIDTH [X0 Y0 X1 Y1]]: macros in grey,
# standard cells coloured by the unit that they belong to, so the floorplan
# can be read, and hold cells (named hold*) in black, so that a band of them
# shows. A window in database units draws that part of the die alone.
import struct
import sys
import zlib

import numpy

UNIT_COLOURS = [
    ("u_issue", (230, 120, 40)),
    ("u_group_counters", (200, 40, 40)),
    ("u_completion", (160, 60, 160)),
    ("u_drain", (40, 120, 200)),
    ("u_return_buffer", (40, 160, 80)),
    ("u_descriptor_store", (120, 200, 200)),
    ("u_mbist", (200, 200, 60)),
    ("u_ingress", (230, 120, 40)),
    ("u_crossbar", (200, 40, 40)),
    ("u_xbar_final", (160, 60, 160)),
    ("u_req_merge", (40, 120, 200)),
    ("u_reg", (200, 200, 60)),
]
HOLD = (0, 0, 0)
OTHER = (90, 90, 90)
MACRO = (150, 150, 150)
BACKGROUND = (255, 255, 255)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
    chunks = [(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)),
              (b"IDAT", zlib.compress(raw, 9)),
              (b"IEND", b"")]
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        for kind, data in chunks:
            out.write(struct.pack(">I", len(data)) + kind + data)
            out.write(struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))


def colour_of(name):
    if name.startswith("hold"):
        return HOLD
    for part, colour in UNIT_COLOURS:
        if part in name:
            return colour
    return OTHER


def main():
    if len(sys.argv) not in (3, 4, 8):
        raise SystemExit("usage: layout_picture.py BOXES OUT.png [WIDTH [X0 Y0 X1 Y1]]")
    boxes_file, out_file = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 600
    window = [int(value) for value in sys.argv[4:8]] if len(sys.argv) == 8 else None

    # read the boxes
    die = None
    items = []
    with open(boxes_file) as boxes:
        for line in boxes:
            fields = line.split()
            if fields[0] == "die":
                die = [int(value) for value in fields[1:5]]
            elif fields[0] != "fill":
                items.append((fields[0], [int(value) for value in fields[1:5]], fields[5]))
    if die is None or not items:
        raise SystemExit(f"layout_picture: no die or no instances in {boxes_file}")
    if window is not None:
        if window[2] <= window[0] or window[3] <= window[1]:
            raise SystemExit(f"layout_picture: empty window {window}")
        die = window

    # draw macros first, then cells
    scale = width / (die[2] - die[0])
    height = max(1, int((die[3] - die[1]) * scale))
    image = numpy.full((height, width, 3), BACKGROUND, dtype=numpy.uint8)
    for kind in ("macro", "cell"):
        for item_kind, box, name in items:
            if item_kind != kind:
                continue
            if box[2] <= die[0] or box[0] >= die[2] or box[3] <= die[1] or box[1] >= die[3]:
                continue
            x0 = max(0, int((box[0] - die[0]) * scale))
            x1 = min(width, max(x0 + 1, int((box[2] - die[0]) * scale)))
            y0 = max(0, height - max(1, int((box[3] - die[1]) * scale)))
            y1 = min(height, max(y0 + 1, height - int((box[1] - die[1]) * scale)))
            image[y0:y1, x0:x1] = MACRO if kind == "macro" else colour_of(name)

    # frame the die
    image[0, :] = 0
    image[-1, :] = 0
    image[:, 0] = 0
    image[:, -1] = 0
    write_png(out_file, image)
    print(f"layout_picture: wrote {out_file} ({width} x {height}, {len(items)} instances)")


main()
