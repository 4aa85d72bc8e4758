# clk_core trunk

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flow_settings import Flow

import odb

flow = Flow()
flow.design.readDb(f"{flow.flow_dir}/3_3_scan.odb")
block = flow.block
db = flow.design.getTech().getDB()
core = block.getCoreArea()
trunk_master = db.findMaster(flow.value("trunk_buffer"))
tap_master = db.findMaster(flow.value("tap_buffer"))
ungated_master = db.findMaster(flow.value("ungated_buffer"))
levels = int(flow.number("trunk_levels"))
taps = 2 ** (levels - 1)
halo = flow.dbu(flow.number("macro_halo"))
root = block.findInst(flow.words("dict get $clock_roots clk_core")[0])
root_net = root.findITerm("Y").getNet()
report = []


def centre(box):
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def sink_x(iterm):
    if iterm.getInst().getMaster().isBlock():
        found, x, y = iterm.getAvgXY()
        if found:
            return x
    return centre(iterm.getInst().getBBox())[0]


def region(x):
    return min(taps - 1, max(0, (x - core.xMin()) * taps // core.dx()))


# Find one height, nearest the middle of the core, where every trunk point is clear of the macros
positions = [core.xMin() + core.dx() * (2 * index + 1) // (2 ** (level + 1))
             for level in range(levels) for index in range(2 ** level)]
macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
row_height = block.getRows()[0].getSite().getHeight()


def clear(x, y, master):
    for box in macros:
        if (box.xMin() - halo < x + master.getWidth() and x < box.xMax() + halo
                and box.yMin() - halo < y + master.getHeight() and y < box.yMax() + halo):
            return False
    return True


middle = core.yMin() + (core.dy() // 2) // row_height * row_height
trunk_y = None
for step in range(core.dy() // row_height):
    for y in (middle - step * row_height, middle + step * row_height):
        if trunk_y is None and core.yMin() <= y <= core.yMax() - row_height and \
                all(clear(x, y, trunk_master) for x in positions):
            trunk_y = y
if trunk_y is None:
    flow.fail("no height clears the macros at every trunk point")
    trunk_y = middle
report.append(f"trunk at y {flow.microns(trunk_y):.3f} um, points at x "
              + " ".join(f"{flow.microns(x):.1f}" for x in positions))


# Name each buffer apart from the net it drives, since a netlist keeps the two
# in one name space
def add_buffer(master, name, x, y, input_net, output_name):
    inst = odb.dbInst_create(block, master, f"{name}_buffer")
    output = odb.dbNet_create(block, output_name)
    output.setSigType("CLOCK")
    inst.findITerm("A").connect(input_net)
    inst.findITerm("Y").connect(output)
    inst.setLocation(x - master.getWidth() // 2, y)
    inst.setPlacementStatus("PLACED")
    return inst, output


# Collect the sinks on the root before the trunk takes it
sinks = [iterm for iterm in root_net.getITerms() if iterm.isInputSignal()]

# Build the trunk from the root at the west pin to mid-strip, then the quarter points, then the taps
# at the eighth points
root_x, root_y = centre(root.getBBox())
_, net = add_buffer(trunk_master, "clock_trunk_root", root_x, trunk_y, root_net, "clock_trunk_root")
branches = [net]
for level in range(levels):
    next_branches = []
    for index, net in enumerate(branches):
        for side in range(1 if level == 0 else 2):
            point = index * 2 + side if level else 0
            x = core.xMin() + core.dx() * (2 * point + 1) // (2 ** (level + 1))
            name = f"clock_tap_{point}" if level == levels - 1 else f"clock_trunk_{level}_{point}"
            master = tap_master if level == levels - 1 else trunk_master
            _, output = add_buffer(master, name, x, trunk_y, net, name)
            next_branches.append(output)
    branches = next_branches
tap_nets = branches

# Give the ungated flops of each tap a net and a buffer of their own, so that the clock gates stay at
# the top of the local trees
local_nets = []
for tap, net in enumerate(tap_nets):
    x = core.xMin() + core.dx() * (2 * tap + 1) // (2 * taps)
    _, output = add_buffer(ungated_master, f"clock_ungated_{tap}", x, trunk_y + row_height, net, f"clock_local_{tap}")
    local_nets.append(output)

# Move every ungated sink to the tap of its quarter, and split each clock gate into one copy a tap
gates = []
for iterm in sinks:
    inst = iterm.getInst()
    if inst.getMaster().getName().startswith("ICG"):
        gates.append(inst)
        continue
    iterm.disconnect()
    iterm.connect(local_nets[region(sink_x(iterm))])

for gate in gates:
    gated_net = gate.findITerm("GCLK").getNet()
    gated = [iterm for iterm in gated_net.getITerms() if iterm.isInputSignal()]
    groups = {}
    for iterm in gated:
        if not iterm.getInst().getMaster().isBlock():
            groups.setdefault(region(sink_x(iterm)), []).append(iterm)
    keep = max(groups, key=lambda tap: len(groups[tap]))

    # Hang every macro on the gate that keeps its name, which has the most flops and so a tree of its
    # own. A macro clocked through a copy could not be compared with the RTL, since the comparison
    # finds no partner for the copy's latch.
    for iterm in gated:
        if iterm.getInst().getMaster().isBlock():
            groups.setdefault(keep, []).append(iterm)
    for tap, members in sorted(groups.items()):
        if tap == keep:
            copy, output = gate, gated_net
        else:
            copy = odb.dbInst_create(block, gate.getMaster(), f"{gate.getName()}_tap{tap}")
            output = odb.dbNet_create(block, f"{gated_net.getName()}_tap{tap}")
            output.setSigType("CLOCK")
            for pin in ("ENA", "SE"):
                copy.findITerm(pin).connect(gate.findITerm(pin).getNet())
            copy.findITerm("GCLK").connect(output)
            for iterm in members:
                iterm.disconnect()
                iterm.connect(output)
        copy.findITerm("CLK").disconnect()
        copy.findITerm("CLK").connect(tap_nets[tap])
        flops = [iterm for iterm in members if not iterm.getInst().getMaster().isBlock()] or members
        xs = [centre(iterm.getInst().getBBox())[0] for iterm in flops]
        ys = [centre(iterm.getInst().getBBox())[1] for iterm in flops]
        copy.setLocation(sum(xs) // len(xs), sum(ys) // len(ys))
        copy.setPlacementStatus("PLACED")
    report.append(f"{gate.getName()}: {len(gated)} sinks over taps "
                  + ", ".join(f"{tap} ({len(members)})" for tap, members in sorted(groups.items())))

# Count the sinks under each tap
for tap, net in enumerate(tap_nets):
    gate_count = sum(1 for iterm in net.getITerms() if iterm.isInputSignal()) - 1
    local = sum(1 for iterm in local_nets[tap].getITerms() if iterm.isInputSignal())
    report.append(f"tap {tap}: {local} ungated sinks, {gate_count} clock gates")
if any(iterm.isInputSignal() and iterm.getInst().getName() != "clock_trunk_root_buffer" for iterm in root_net.getITerms()):
    flow.fail("sinks are left on the root net")

# Put every domain's clock mux beside the clock pins on the west edge. scan_clk then reaches the three
# muxes over a few microns, as each functional clock reaches its own. Left to the placer and the tree
# builder, which moves a root's driver to its tree, the clk_obs mux sat 87 um east, and scan_clk came
# to the clk_core root 46 ps after clk_core did in run R4. The muxes are held FIRM with the trunk.
_, pin_ys = zip(*(centre(block.findBTerm(name).getBBox()) for name in ("clk_core", "clk_cfg", "clk_obs", "scan_clk")))
pin_y = (sum(pin_ys) // len(pin_ys)) // row_height * row_height
clock_muxes = []
for domain in ("clk_core", "clk_cfg", "clk_obs"):
    gate = block.findInst(flow.words(f"dict get $clock_roots {domain}")[0])
    gate.setLocation(core.xMin(), pin_y)
    gate.setPlacementStatus("PLACED")
    clock_muxes.append(gate.getName())
    report.append(f"{domain}: clock mux {gate.getName()} moved beside the clock pins")

# Give scan_clk one buffer at its pin, beside the muxes, since every switching port needs a buffer
# between it and the logic. Run R6 had none, and sign-off's port check failed on scan_clk.
scan_port = block.findBTerm("scan_clk")
scan_net = scan_port.getNet()
scan_loads = [iterm for iterm in scan_net.getITerms() if iterm.isInputSignal()]
scan_master = db.findMaster(flow.value("scan_clock_buffer"))
scan_buffer, scan_root = add_buffer(scan_master, "scan_clock_port", core.xMin() + scan_master.getWidth() // 2, pin_y, scan_net, "scan_clock_port")
for iterm in scan_loads:
    iterm.disconnect()
    iterm.connect(scan_root)
clock_muxes.append(scan_buffer.getName())

# Swap the clock gates and the domain muxes to their SLVT twins, as the clock buffers are. On the
# placement estimate of run R7 the RVT ICGx1 took 39 ps and the RVT AO22x2 mux 40 ps of clk_core's
# insertion at SS, and the swap brought its latest register from 324 to 291 ps.
swapped = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getName().startswith("ICG") or inst.getName() in clock_muxes[:3]:
        twin = db.findMaster(master.getName().rsplit("_", 1)[0] + "_SL")
        if twin is None:
            flow.fail(f"{master.getName()} has no SLVT twin")
        elif twin != master:
            inst.swapMaster(twin)
            swapped += 1
report.append(f"{swapped} clock gates and clock muxes swapped to SLVT")

# Legalize the new cells, then hold the trunk in place
flow.tcl("detailed_placement")
flow.tcl("check_placement")
for inst in block.getInsts():
    if inst.getName().startswith(("clock_trunk", "clock_tap")) or inst.getName() in clock_muxes:
        inst.setPlacementStatus("FIRM")

os.makedirs(f"{flow.flow_dir}/reports", exist_ok=True)
with open(f"{flow.flow_dir}/reports/clock_trunk.txt", "w") as output:
    output.write("\n".join(report) + "\n")
for line in report:
    print(f"clock_trunk: {line}")

flow.finish("clock_trunk")
flow.design.writeDb(f"{flow.flow_dir}/4_0_trunk.odb")
