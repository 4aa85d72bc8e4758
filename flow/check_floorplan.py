# Floorplan and scan check

import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flow_settings import Flow, natural_key

import odb

database = sys.argv[1]
flow = Flow()
flow.design.readDb(database)
block = flow.block
core = block.getCoreArea()
lines = []


def check(passed, message):
    lines.append(f"{'pass' if passed else 'FAIL'}  {message}")
    print(f"check_floorplan: {lines[-1]}")
    if not passed:
        flow.failures += 1


def to_rect(box):
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def area(box):
    return flow.microns(box.xMax() - box.xMin()) * flow.microns(box.yMax() - box.yMin())


def overlap_area(first, second):
    width = min(first.xMax(), second.xMax()) - max(first.xMin(), second.xMin())
    height = min(first.yMax(), second.yMax()) - max(first.yMin(), second.yMin())
    return max(width, 0) * max(height, 0)


def zone_span(zone):
    start, end = (float(share) for share in flow.words(f"dict get $zones {zone}"))
    return core.xMin() + int(start * core.dx()), core.xMin() + int(end * core.dx())


insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]
cells = [inst for inst in insts if not inst.getMaster().isBlock()]

# Utilization of cells, taps and macros over the core, before and after placement repair. The
# outline is frozen from a placed design, so the placed figure sits on the target, and the scan
# netlist lies below it by the repair growth (1 to 2 points). Two points either way hold both and
# still catch an outline off by one row pair of height (3% of the core).
target = flow.number("utilization")
tolerance = flow.number("utilization_tolerance")


def utilization(chosen_block):
    used = sum(area(inst.getBBox()) for inst in chosen_block.getInsts())
    return used / area(chosen_block.getCoreArea())


scan_database = os.path.join(os.path.dirname(database), "2_6_scan.odb")
if os.path.exists(scan_database):
    before = odb.dbDatabase.create()
    odb.read_db(before, scan_database)
    before_repair = utilization(before.getChip().getBlock())
    check(abs(before_repair - target) <= tolerance + 1e-9,
          f"utilization before repair {100 * before_repair:.2f}% against {100 * target:.0f}% +/- {100 * tolerance:.0f} points")
placed = utilization(block)
check(abs(placed - target) <= tolerance + 1e-9,
      f"utilization placed {100 * placed:.2f}% against {100 * target:.0f}% +/- {100 * tolerance:.0f} points")

# Macro rows: count, orientation, edge, zone, halo and channel
channel = flow.dbu(flow.number("macro_channel"))
halo = flow.dbu(flow.number("macro_halo"))
for row in flow.keys("macro_rows"):
    master_name = flow.field("macro_rows", row, "master")
    members = sorted((inst for inst in macros if inst.getMaster().getName() == master_name),
                     key=lambda inst: natural_key(inst.getName()))
    expected = int(flow.field("macro_rows", row, "count"))
    check(len(members) == expected, f"row {row}: {len(members)} of {expected} {master_name}")
    zone_start, zone_end = zone_span(flow.field("macro_rows", row, "zone"))
    edge = flow.field("macro_rows", row, "edge")
    for inst in members:
        box = to_rect(inst.getBBox())
        name = inst.getName()
        check(inst.getOrient() in ("R0", "MY"), f"{name}: orientation {inst.getOrient()} is R0 or MY")
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{name}: fixed ({inst.getPlacementStatus()})")
        flush = box.yMin() == core.yMin() if edge == "south" else box.yMax() == core.yMax()
        check(flush, f"{name}: flush with the {edge} edge of the core")
        check(zone_start <= box.xMin() and box.xMax() <= zone_end, f"{name}: inside zone {flow.field('macro_rows', row, 'zone')}")
        inst_halo = inst.getHalo()
        check(inst_halo is not None and min(inst_halo.xMin(), inst_halo.yMin(), inst_halo.xMax(), inst_halo.yMax()) >= halo,
              f"{name}: halo of at least {flow.microns(halo)} um")
        keep_out = (box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)
        intruders = [cell.getName() for cell in cells
                     if overlap_area(cell.getBBox(), odb.Rect(*keep_out)) > 0]
        check(not intruders, f"{name}: no standard cell inside the halo ({len(intruders)} found)")
        if inst.getOrient() == "MY":
            channel_box = odb.Rect(box.xMax(), box.yMin(), box.xMax() + channel, box.yMax())
        else:
            channel_box = odb.Rect(box.xMin() - channel, box.yMin(), box.xMin(), box.yMax())
        blocked = [other.getName() for other in macros if other is not inst and overlap_area(channel_box, other.getBBox())]
        inside = core.xMin() <= channel_box.xMin() and channel_box.xMax() <= core.xMax()
        check(inside and not blocked, f"{name}: {flow.microns(channel)} um channel on its pin edge is free")
        channel_area = channel_box.dx() * channel_box.dy()
        soft = [blockage for blockage in block.getBlockages()
                if blockage.isSoft() and overlap_area(blockage.getBBox(), channel_box) == channel_area]
        check(bool(soft), f"{name}: soft blockage over its channel")
for first in macros:
    for second in macros:
        if first.getId() < second.getId() and overlap_area(first.getBBox(), second.getBBox()):
            check(False, f"{first.getName()} overlaps {second.getName()}")

# Pins: side and layer for every port
die = block.getDieArea()
horizontal = flow.value("pin_layer_horizontal")
vertical = flow.value("pin_layer_vertical")
fifo = next((inst.getBBox() for inst in macros if inst.getMaster().getName() == "fakeregfile_32x46"), None)
basis_start, basis_end = zone_span("basis")
mid_height = (core.yMin() + core.yMax()) // 2
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    pins = list(bterm.getBPins())
    if not pins:
        check(False, f"{name}: has a pin")
        continue
    box = to_rect(pins[0].getBBox())
    layer = pins[0].getBoxes()[0].getTechLayer().getName()
    centre_x, centre_y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
    side = ("west" if box.xMin() == die.xMin() else "east" if box.xMax() == die.xMax()
            else "south" if box.yMin() == die.yMin() else "north" if box.yMax() == die.yMax() else "inside")
    if name.startswith("tx_"):
        wanted, placed_well = "north", basis_start <= centre_x <= basis_end
    elif name.startswith("obs_"):
        wanted, placed_well = "south", fifo is None or fifo.xMin() - channel <= centre_x <= fifo.xMax() + channel
    elif name.startswith("dac_"):
        wanted, placed_well = "east", abs(centre_y - mid_height) <= core.dy() // 6
    else:
        wanted, placed_well = "west", True
    wanted_layer = horizontal if wanted in ("west", "east") else vertical
    if side != wanted or layer != wanted_layer or not placed_well:
        check(False, f"{name}: on the {side} edge in {layer}, wanted the {wanted} edge in {wanted_layer}")
check(True, f"pins: {sum(1 for _ in block.getBTerms())} ports checked for edge, layer and place")

# Routing layers: the flow's top layer is the specification's, and nothing lies above it
with open("signoff/ilvaite_hrc.limits.toml", "rb") as limits:
    top_layer = tomllib.load(limits)["routing"]["top_layer"]
check(flow.value("top_routing_layer") == top_layer,
      f"flow top routing layer {flow.value('top_routing_layer')} is the specification's {top_layer}")
tech = flow.design.getTech().getDB().getTech()
top_level = tech.findLayer(top_layer).getRoutingLevel()
high = set()
for net in block.getNets():
    for wire in net.getSWires():
        for shape in wire.getWires():
            layer = shape.getTechLayer() if not shape.isVia() else None
            if layer is not None and layer.getRoutingLevel() > top_level:
                high.add(layer.getName())
for bterm in block.getBTerms():
    for pin in bterm.getBPins():
        for shape in pin.getBoxes():
            if shape.getTechLayer().getRoutingLevel() > top_level:
                high.add(shape.getTechLayer().getName())
check(not high, f"no supply strap or pin above {top_layer} ({', '.join(sorted(high)) or 'none'})")

# Scan: every register but the asynchronous reset stages is a scan flop with SE from scan_en
family = flow.value("scan_flop_family")
registers = [inst for inst in cells if re.match(r"(DFF|SDF|DHL|DLL)", inst.getMaster().getName())]
scan_flops = [inst for inst in registers if inst.getMaster().getName().startswith(family)]
plain = [inst.getName() for inst in registers
         if not inst.getMaster().getName().startswith((family, "DFFASRHQN", flow.value("lockup_latch")))]
check(not plain, f"{len(scan_flops)} scan flops, {len(plain)} other registers without scan")
scan_enable = block.findBTerm(flow.value("scan_enable_port")).getNet()


def source_net(net):
    """Follow buffers and inverter pairs back to the net that drives them, with the inversion count."""
    inversions = 0
    while True:
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return net, inversions
        master = drivers[0].getInst().getMaster().getName()
        if not master.startswith(("BUF", "INV")):
            return net, inversions
        inversions += master.startswith("INV")
        net = next(iterm.getNet() for iterm in drivers[0].getInst().getITerms() if iterm.isInputSignal())


wrong_enable = [inst.getName() for inst in scan_flops
                if source_net(inst.findITerm("SE").getNet()) != (scan_enable, 0)]
check(not wrong_enable, f"SE of every scan flop comes from {flow.value('scan_enable_port')} ({len(wrong_enable)} do not)")

# Chains, once stitched: every scan flop on exactly one chain from scan_in to scan_out
outputs = sorted((bterm for bterm in block.getBTerms() if bterm.getName().startswith("scan_out")),
                 key=lambda bterm: natural_key(bterm.getName()))
stitched = False
for bterm in outputs:
    net, _ = source_net(bterm.getNet())
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    stitched |= bool(drivers) and not drivers[0].getInst().getMaster().getName().startswith("TIE")
if not stitched:
    check(True, "scan chains not stitched yet, every scan_out is tied")
else:
    on_chain = {}
    lengths = []
    latches = 0
    for bterm in outputs:
        length = 0
        net, _ = source_net(bterm.getNet())
        while True:
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            if not drivers:
                break
            inst = drivers[0].getInst()
            lockup = inst.getMaster().getName().startswith("DLL")
            if inst.getName() in on_chain or (inst.findITerm("SI") is None and not lockup):
                break
            on_chain[inst.getName()] = bterm.getName()
            length += inst.getMaster().getName().startswith(family)
            latches += lockup
            net, _ = source_net(inst.findITerm("D" if lockup else "SI").getNet())
        starts = [b.getName() for b in net.getBTerms()]
        check(bool(starts) and starts[0].startswith("scan_in"), f"{bterm.getName()}: chain of {length} flops from {starts[0] if starts else 'nothing'}")
        lengths.append(length)
    missing = [inst.getName() for inst in scan_flops if inst.getName() not in on_chain]
    check(not missing, f"every scan flop on a chain ({len(missing)} are not)")
    check(len(lengths) == 12 and max(lengths) - min(lengths) <= 1, f"12 chains within one flop: {lengths}")
    check(True, f"{latches} lockup latches on the chains")

if len(sys.argv) > 2:
    with open(sys.argv[2], "w") as output:
        output.write(f"Floorplan and scan check of {database}\n\n" + "\n".join(lines) + "\n")
flow.finish("check_floorplan")
