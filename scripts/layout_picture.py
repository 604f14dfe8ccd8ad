import os
import struct
import zlib

rectangles = [line.split() for line in open(os.environ["RECTS"])]
die = [int(value) for value in rectangles[0][1:]]
scale = float(os.environ.get("SCALE", "3.5"))
width = int(die[2] / 1000 * scale) + 1
height = int(die[3] / 1000 * scale) + 1
image = [bytearray(b"\xff\xff\xff" * width) for _ in range(height)]

colors = {
    "tap": (170, 170, 170),
    "cell": (90, 170, 90),
    "flop": (40, 100, 200),
    "macro": (200, 60, 60),
    "pin": (0, 0, 0),
}


def paint(x, y, color):
    if 0 <= x < width and 0 <= y < height:
        row = image[height - 1 - y]
        row[3 * x:3 * x + 3] = bytes(color)


# later kinds are drawn over earlier ones
for kind in ["tap", "cell", "flop", "macro", "pin"]:
    for rectangle in rectangles:
        if rectangle[0] != kind:
            continue
        x0, y0, x1, y1 = [int(int(value) / 1000 * scale) for value in rectangle[1:]]
        for y in range(y0, max(y1, y0 + 1)):
            for x in range(x0, max(x1, x0 + 1)):
                paint(x, y, colors[kind])
        if kind == "macro":
            for x in range(x0, x1 + 1):
                paint(x, y0, (0, 0, 0))
                paint(x, y1, (0, 0, 0))
            for y in range(y0, y1 + 1):
                paint(x0, y, (0, 0, 0))
                paint(x1, y, (0, 0, 0))

for x in range(width):
    paint(x, 0, (0, 0, 0))
    paint(x, height - 1, (0, 0, 0))
for y in range(height):
    paint(0, y, (0, 0, 0))
    paint(width - 1, y, (0, 0, 0))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + bytes(row) for row in image)
header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
picture = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
open(os.environ["PNG"], "wb").write(picture)
