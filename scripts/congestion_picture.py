import re
import struct
import sys
import zlib

report, picture = sys.argv[1], sys.argv[2]
scale = 3.0
gcell = 0.57

die = None
memories = []
hot = []
for line in open(report):
    match = re.match(r"die ([\d.]+) x ([\d.]+) um", line)
    if match:
        die = (float(match.group(1)), float(match.group(2)))
    match = re.match(r"memory \S+ at \(([\d.]+), ([\d.]+)\) to \(([\d.]+), ([\d.]+)\) um", line)
    if match:
        memories.append(tuple(float(value) for value in match.groups()))
    match = re.match(r"(horizontal|vertical) gcell \(\d+, \d+\) at \(([\d.]+), ([\d.]+)\) um: .* ([\d.]+) %$", line)
    if match:
        hot.append((match.group(1), float(match.group(2)), float(match.group(3))))
if die is None or not memories:
    sys.exit(f"{report} has no die or memory lines")

width = int(die[0] * scale) + 1
height = int(die[1] * scale) + 1
pixels = [[(255, 255, 255)] * width for _ in range(height)]


def fill(x0, y0, x1, y1, colour):
    for row in range(max(0, int(y0 * scale)), min(height, int(y1 * scale) + 1)):
        line = pixels[height - 1 - row]
        for column in range(max(0, int(x0 * scale)), min(width, int(x1 * scale) + 1)):
            line[column] = colour


# memories, then the gcells above the limit, each grown to at least 3 pixels
for box in memories:
    fill(*box, (200, 200, 200))
colours = {"horizontal": (220, 30, 30), "vertical": (30, 60, 220)}
for direction, x, y in hot:
    middle_x, middle_y = x + gcell / 2, y + gcell / 2
    fill(middle_x - 0.5, middle_y - 0.5, middle_x + 0.5, middle_y + 0.5, colours[direction])
for column in range(width):
    pixels[0][column] = pixels[height - 1][column] = (0, 0, 0)
for row in range(height):
    pixels[row][0] = pixels[row][width - 1] = (0, 0, 0)

raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(picture, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))
print(f"{picture}: {len(hot)} gcells above the limit, {len(memories)} memories")
