# Layout picture

import os
import struct
import sys
import zlib

import numpy
import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flow_settings import Flow

database, picture = sys.argv[1], sys.argv[2]
flow = Flow()
flow.design.readDb(database)
block = flow.block
die = block.getDieArea()
micron = block.getDbUnitsPerMicron()
scale = 6.0 / micron
width = int(die.dx() * scale) + 1
height = int(die.dy() * scale) + 1
image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

colours = {
    "core": (236, 236, 236),
    "blockage": (250, 220, 140),
    "macro": (60, 80, 150),
    "pin_edge": (220, 40, 40),
    "tap": (170, 170, 170),
    "flop": (40, 150, 60),
    "buffer": (240, 140, 30),
    "logic": (110, 160, 220),
    "port": (200, 0, 0),
    "zone": (120, 120, 120),
}


def fill(box, colour):
    x0, x1 = int((box[0] - die.xMin()) * scale), int((box[2] - die.xMin()) * scale)
    y0, y1 = int((box[1] - die.yMin()) * scale), int((box[3] - die.yMin()) * scale)
    image[height - 1 - max(y1, y0 + 1) + 1:height - y0, x0:max(x1, x0 + 1)] = colour


def rect(bbox):
    return (bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax())


# Draw the core, the soft blockages and the zone borders
core = block.getCoreArea()
fill(rect(core), colours["core"])
for blockage in block.getBlockages():
    fill(rect(blockage.getBBox()), colours["blockage"])
for zone in flow.keys("zones"):
    start = float(flow.words(f"dict get $zones {zone}")[0])
    x = core.xMin() + int(start * core.dx())
    fill((x, core.yMin(), x + int(0.3 * micron), core.yMax()), colours["zone"])

# Draw the cells by kind, and each macro with its pin edge
for inst in block.getInsts():
    master = inst.getMaster().getName()
    box = rect(inst.getBBox())
    if inst.getMaster().isBlock():
        fill(box, colours["macro"])
        edge = box[2] - int(0.6 * micron) if inst.getOrient() == "MY" else box[0]
        fill((edge, box[1], edge + int(0.6 * micron), box[3]), colours["pin_edge"])
    elif master.startswith("TAPCELL"):
        fill(box, colours["tap"])
    elif master.startswith(("SDF", "DFF")):
        fill(box, colours["flop"])
    elif master.startswith(("BUF", "INV")) and not inst.getName().startswith("_"):
        fill(box, colours["buffer"])
    else:
        fill(box, colours["logic"])

# Draw the signal and clock wires of a routed design over the cells, upper layers last
layer_colours = {
    "M2": (150, 200, 150),
    "M3": (120, 170, 220),
    "M4": (230, 190, 90),
    "M5": (200, 120, 200),
    "M6": (230, 80, 60),
    "M7": (60, 60, 60),
}
segments = {name: [] for name in layer_colours}
for net in block.getNets():
    wire = net.getWire()
    if wire is None or net.getSigType() in ("POWER", "GROUND"):
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    previous = None
    operation = decoder.next()
    while operation != odb.dbWireDecoder.END_DECODE:
        if operation in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layer = decoder.getLayer().getName()
            previous = None
        elif operation in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            layer = decoder.getLayer().getName()
        elif operation in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()[:2]
            if previous is not None and layer in segments:
                segments[layer].append((previous, point))
            previous = point
        operation = decoder.next()
routed = sum(len(found) for found in segments.values())
for name, colour in layer_colours.items():
    for (x0, y0), (x1, y1) in segments[name]:
        fill((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)), colour)
if routed:
    print(f"picture: {routed} wire segments drawn")

# Draw the pins, clamped to the die
half = int(1.0 * micron)
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        box = pin.getBBox()
        centre_x, centre_y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
        fill((max(die.xMin(), centre_x - half), max(die.yMin(), centre_y - half),
              min(die.xMax(), centre_x + half), min(die.yMax(), centre_y + half)), colours["port"])


# Write the PNG
def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
with open(picture, "wb") as output:
    output.write(b"\x89PNG\r\n\x1a\n")
    output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    output.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    output.write(chunk(b"IEND", b""))
print(f"picture: {picture}, {width} x {height} pixels at 6 pixels per um")
