# Pin placement

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flow_settings import Flow, natural_key

import odb

flow = Flow()
flow.design.readDb(f"{flow.flow_dir}/2_2_macros.odb")
block = flow.block
tech = flow.design.getTech().getDB().getTech()
die = block.getDieArea()
core = block.getCoreArea()
pin_length = flow.dbu(flow.number("pin_length"))
min_pitch = flow.dbu(flow.number("pin_min_pitch"))
horizontal_layer = tech.findLayer(flow.value("pin_layer_horizontal"))
vertical_layer = tech.findLayer(flow.value("pin_layer_vertical"))


def tracks(layer, axis):
    grid = block.findTrackGrid(layer)
    origin, count, step = grid.getGridPatternY(0) if axis == "y" else grid.getGridPatternX(0)
    return origin, step


def ports(*prefixes):
    found = []
    for prefix in prefixes:
        taken = {bterm.getName() for bterm in found}
        group = [bterm for bterm in block.getBTerms() if bterm.getName().startswith(prefix) and bterm.getName() not in taken]
        found += sorted(group, key=lambda bterm: natural_key(bterm.getName()))
    return found


def zone_centre(zone):
    start, end = (float(share) for share in flow.words(f"dict get $zones {zone}"))
    return core.xMin() + int((start + end) / 2 * core.dx()), int((end - start) * core.dx())


def macro_centre(master_name):
    found = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().getName() == master_name]
    return (found[0].xMin() + found[0].xMax()) // 2 if found else None


# Place a group on one edge, centred at a point, at a pitch that fills the given span
def place(group, edge, centre, span):
    layer = horizontal_layer if edge in ("west", "east") else vertical_layer
    origin, step = tracks(layer, "y" if edge in ("west", "east") else "x")
    pitch = max(min_pitch, span // max(len(group), 1)) // step * step
    first = centre - pitch * (len(group) - 1) // 2
    half_width = layer.getWidth() // 2
    for index, bterm in enumerate(group):
        along = first + index * pitch
        along = origin + round((along - origin) / step) * step
        if edge == "west":
            box = (die.xMin(), along - half_width, die.xMin() + pin_length, along + half_width)
        elif edge == "east":
            box = (die.xMax() - pin_length, along - half_width, die.xMax(), along + half_width)
        elif edge == "north":
            box = (along - half_width, die.yMax() - pin_length, along + half_width, die.yMax())
        else:
            box = (along - half_width, die.yMin(), along + half_width, die.yMin() + pin_length)
        pin = odb.dbBPin_create(bterm)
        odb.dbBox_create(pin, layer, *box)
        pin.setPlacementStatus("FIRM")
    print(f"pins: {len(group):3d} on the {edge} edge in {layer.getName()}, pitch {flow.microns(pitch):.3f} um, "
          f"from {group[0].getName()} to {group[-1].getName()}")
    return (edge, layer.getName(), [bterm.getName() for bterm in group])


placed = []

# DFE input on the north edge above the basis zone
basis_centre, basis_width = zone_centre("basis")
placed.append(place(ports("tx_valid", "tx_i", "tx_q"), "north", basis_centre, basis_width))

# Observation input on the south edge under the FIFO
fifo_centre = macro_centre("fakeregfile_32x46")
adaptation_centre, _ = zone_centre("adaptation")
placed.append(place(ports("obs_valid", "obs_frame", "obs_i", "obs_q"), "south",
                    fifo_centre if fifo_centre else adaptation_centre, 0))

# DAC output on the east edge at mid-height
mid_height = (core.yMin() + core.yMax()) // 2
placed.append(place(list(reversed(ports("dac_valid", "dac_i", "dac_q"))), "east", mid_height, core.dy() // 3))

# AXI, resets and scan on the west edge, clocks at mid-height among them
clocks = ports("clk_core", "clk_cfg", "clk_obs", "scan_clk")
others = ports("axi_aw", "axi_w", "axi_b", "axi_ar", "axi_r", "rst_", "scan_mode", "scan_en", "scan_in", "scan_out")
others.reverse()
half = len(others) // 2
west = others[:half] + clocks + others[half:]
placed.append(place(west, "west", mid_height, core.dy()))

# Every signal port must have a pin
named = {name for _, _, names in placed for name in names}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    if bterm.getName() not in named:
        flow.fail(f"port {bterm.getName()} has no pin")

os.makedirs(f"{flow.flow_dir}/reports", exist_ok=True)
with open(f"{flow.flow_dir}/reports/pins.txt", "w") as output:
    for edge, layer, names in placed:
        output.write(f"{edge:6s} {layer:3s} {len(names):4d} {' '.join(names)}\n")

flow.finish("pins")
flow.design.writeDb(f"{flow.flow_dir}/2_3_pins.odb")
