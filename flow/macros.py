# Macro placement

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flow_settings import Flow, natural_key

import odb

flow = Flow()
flow.design.readDb(f"{flow.flow_dir}/2_1_floorplan.odb")
block = flow.block
core = block.getCoreArea()
site_width = block.getRows()[0].getSite().getWidth()
channel = flow.dbu(flow.number("macro_channel"))
halo = flow.dbu(flow.number("macro_halo"))
mouth = flow.dbu(flow.number("channel_mouth"))


def zone_span(zone):
    start, end = (float(share) for share in flow.words(f"dict get $zones {zone}"))
    return core.xMin() + int(start * core.dx()), core.xMin() + int(end * core.dx())


def snap_to_site(x):
    return core.xMin() - (core.xMin() - x) // site_width * site_width


def overlap_area(first, second):
    width = min(first.xMax(), second.xMax()) - max(first.xMin(), second.xMin())
    height = min(first.yMax(), second.yMax()) - max(first.yMin(), second.yMin())
    return max(width, 0) * max(height, 0)


def inside(outer, inner):
    return (outer.xMin() <= inner.xMin() and inner.xMax() <= outer.xMax()
            and outer.yMin() <= inner.yMin() and inner.yMax() <= outer.yMax())


def pin_side_box(inst, width):
    box = inst.getBBox()
    if inst.getOrient() == "MY":
        return odb.Rect(box.xMax(), box.yMin(), box.xMax() + width, box.yMax())
    return odb.Rect(box.xMin() - width, box.yMin(), box.xMin(), box.yMax())


# Measure the free width on a macro's pin edge, up to the next macro or the core edge
def free_channel(inst, placed):
    box = inst.getBBox()
    facing_east = inst.getOrient() == "MY"
    limit = core.xMax() - box.xMax() if facing_east else box.xMin() - core.xMin()
    for other in placed:
        other_box = other.getBBox()
        if other is inst or other_box.yMax() <= box.yMin() or other_box.yMin() >= box.yMax():
            continue
        gap = other_box.xMin() - box.xMax() if facing_east else box.xMin() - other_box.xMax()
        if gap >= 0:
            limit = min(limit, gap)
    return limit


# Place each row evenly over its zone, every macro followed by its channel
placed = []
for row in flow.keys("macro_rows"):
    master_name = flow.field("macro_rows", row, "master")
    zone = flow.field("macro_rows", row, "zone")
    edge = flow.field("macro_rows", row, "edge")
    orient = flow.field("macro_rows", row, "orient")
    insts = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == master_name),
                   key=lambda inst: natural_key(inst.getName()))
    if not insts:
        print(f"macros: row {row} has no {master_name} instance")
        continue

    master = insts[0].getMaster()
    zone_start, zone_end = zone_span(zone)
    slot = (zone_end - zone_start) // len(insts)
    if slot - master.getWidth() < channel:
        flow.fail(f"row {row}: {len(insts)} x {master_name} leave {flow.microns(slot - master.getWidth()):.2f} um "
                  f"of channel in zone {zone}, below {flow.microns(channel)} um")
    y = core.yMin() if edge == "south" else core.yMax() - master.getHeight()

    for index, inst in enumerate(insts):
        slot_start = zone_start + index * slot
        x = snap_to_site(slot_start if orient == "MY" else slot_start + slot - master.getWidth())
        inst.setOrient(orient)
        inst.setLocation(x, y)
        inst.setPlacementStatus("FIRM")
        inst.setHalo(halo, halo, halo, halo, False)
        placed.append(inst)

# Keep the placer out of each channel and its mouth, so that hold buffers find room later
for inst in placed:
    box = pin_side_box(inst, channel)
    if box.yMin() == core.yMin():
        blockage = odb.dbBlockage_create(block, box.xMin(), box.yMin(), box.xMax(), min(core.yMax(), box.yMax() + mouth))
    else:
        blockage = odb.dbBlockage_create(block, box.xMin(), max(core.yMin(), box.yMin() - mouth), box.xMax(), box.yMax())
    blockage.setSoft()

# Check every macro: inside the core, on the grid, apart, with a free channel on its pin edge
grid = flow.design.getTech().getDB().getTech().getManufacturingGrid()
for inst in placed:
    box = inst.getBBox()
    if not inside(core, box):
        flow.fail(f"{inst.getName()} lies outside the core")
    if box.xMin() % grid or box.yMin() % grid:
        flow.fail(f"{inst.getName()} is off the manufacturing grid")
    if inst.getOrient() not in ("R0", "MY"):
        flow.fail(f"{inst.getName()} has orientation {inst.getOrient()}")
    if free_channel(inst, placed) < channel:
        flow.fail(f"{inst.getName()} has {flow.microns(free_channel(inst, placed)):.2f} um free on its pin edge, "
                  f"below {flow.microns(channel)} um")
    for other in placed:
        if other is not inst and overlap_area(box, other.getBBox()):
            flow.fail(f"{inst.getName()} overlaps {other.getName()}")

# Report each macro with its channel
report = []
for inst in placed:
    box = inst.getBBox()
    report.append(f"{inst.getName():45s} {inst.getMaster().getName():20s} {inst.getOrient():3s} "
                  f"x {flow.microns(box.xMin()):8.3f} y {flow.microns(box.yMin()):7.3f} "
                  f"channel {flow.microns(free_channel(inst, placed)):6.2f} um")
os.makedirs(f"{flow.flow_dir}/reports", exist_ok=True)
with open(f"{flow.flow_dir}/reports/macros.txt", "w") as output:
    output.write("\n".join(report) + "\n")
for line in report:
    print(f"macros: {line}")

flow.finish("macros")
flow.design.writeDb(f"{flow.flow_dir}/2_2_macros.odb")
