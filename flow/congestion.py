import os
import struct
import sys
import zlib

import odb
from openroad import Design, Tech

# GUIDE DEMAND
# A global-route guide takes one track on its layer in every tile that it covers.
# The map counts the guides over each tile on Metal2 and Metal3, where the
# router's markers sat, and divides by the tile's tracks.
tech = Tech()
design = Design(tech)
design.readDb(os.environ["CONGESTION_DB"])
block = design.getBlock()
dbu = block.getDefUnits()
die = block.getDieArea()
tile = int(float(os.environ.get("CONGESTION_TILE_UM", "20")) * dbu)
columns = die.xMax() // tile + 1
rows = die.yMax() // tile + 1
layers = {"Metal2": 0.48, "Metal3": 0.42}
demand = {name: [[0.0] * columns for _ in range(rows)] for name in layers}

for net in block.getNets():
    for guide in net.getGuides():
        layer = guide.getLayer().getName()
        if layer not in layers:
            continue
        box = guide.getBox()
        for row in range(box.yMin() // tile, min(box.yMax() // tile + 1, rows)):
            for column in range(box.xMin() // tile, min(box.xMax() // tile + 1, columns)):
                demand[layer][row][column] += 1.0

# USAGE
tracks = {name: tile / dbu / pitch for name, pitch in layers.items()}
scale = float(os.environ.get("CONGESTION_FULL", "1.0"))
zoom = 6
pixels = []
hot = 0
for row in reversed(range(rows)):
    line = bytearray([0])
    for column in range(columns):
        usage = max(demand[name][row][column] / tracks[name] for name in layers)
        level = min(usage / scale, 1.0)
        if usage >= scale:
            hot += 1
        line += bytes([int(255 * level), int(255 * (1 - abs(2 * level - 1))), int(255 * (1 - level))]) * zoom
    pixels += [bytes(line)] * zoom

# PNG
def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

with open(os.environ["CONGESTION_PNG"], "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns * zoom, rows * zoom, 8, 2, 0, 0, 0)))
    image.write(chunk(b"IDAT", zlib.compress(b"".join(pixels), 9)))
    image.write(chunk(b"IEND", b""))
print(f"congestion map {columns} x {rows} tiles of {tile / dbu:.0f} um, {hot} at or above {scale:.2f}")
sys.exit(0)
