# CLIPS ECO netlist, placement and global route

import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flow_settings import Flow

import odb
from eco_common import base_name, centre, db_name, driver, legalize, loads, snapshot, unroute_changed, write_lines

flow = Flow()
flow_dir = flow.flow_dir
base_db = os.environ["BASE_DB"]
cones = json.load(open(f"{flow_dir}/cones.json"))
flow.tcl("source flow/common.tcl")
flow.tcl("read_corner_libraries $repair_flavours")
flow.design.readDb(base_db)
flow.tcl("set ::clock_tree_built 1")
flow.tcl("read_constraints constraints/ilvaite_hrc_flow.sdc")
block = flow.block
db = flow.design.getTech().getDB()
family = flow.value("scan_flop_family")
report = [f"start database {base_db}"]


def say(line):
    print(f"eco_netlist: {line}", flush=True)
    report.append(line)


# Set up incremental global routing on the routed base
flow.tcl("set_routing_layers -signal $bottom_routing_layer-$top_routing_layer "
         "-clock $bottom_clock_layer-$top_routing_layer")
flow.tcl("source $platform_dir/setRC.tcl")
before = snapshot(block)
flow.tcl("global_route -start_incremental")

# Load every net's guides into the router, which holds no route of an old net after -start_incremental
# on a routed database, so that the changed nets are routed around the others and not over them
if flow.tcl("grt::have_routes") != "1":
    flow.fail("the database holds no guides to load into the global router")

# Index the base's registers, macros and clock gates by register name
registers = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getName().startswith(("SDF", "DFF", "DLL", "ICG", "fake")):
        registers[base_name(inst.getName())] = inst
say(f"{len(registers)} registers, latches, clock gates and macros in the base")


# Follow a port through its input buffers to the net that the logic reads
def port_net(name):
    net = block.findBTerm(name).getNet()
    while True:
        sinks = loads(net)
        if len(sinks) != 1 or not isinstance(sinks[0], odb.dbITerm) or \
                not sinks[0].getInst().getMaster().getName().startswith("BUF"):
            return net
        net = sinks[0].getInst().findITerm("Y").getNet()


# Create the new registers as scan flops of the same size and flavour
new_flops = {}
for register in cones["new_registers"]:
    match = re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_(\w+)", register["master"])
    master = db.findMaster(f"{family}x{match.group(1)}_ASAP7_75t_{match.group(2)}")
    inst = odb.dbInst_create(block, master, db_name(register["name"]))
    new_flops[base_name(register["name"])] = (inst, register)
say(f"{len(new_flops)} new scan flops")

# Create the new flops' outputs first, since the cones read them
nets = {}
for name, (inst, register) in new_flops.items():
    net = odb.dbNet_create(block, f"clips_{register['connections']['QN'].strip('_')}")
    inst.findITerm("QN").connect(net)
    nets[register["connections"]["QN"]] = net


# Map each leaf of the cones onto the base's net
def leaf_net(leaf):
    kind = leaf[0]
    if kind == "port":
        return port_net(leaf[1])
    if kind == "register":
        if leaf[1] in new_flops:
            return new_flops[leaf[1]][0].findITerm(leaf[2]).getNet()
        inst = registers.get(leaf[1])
        if inst is None:
            flow.fail(f"no register {leaf[1]} in the base")
            return None
        net = inst.findITerm(leaf[2]).getNet()
        if net is None:
            flow.fail(f"{inst.getName()}/{leaf[2]} drives no net")
        return net
    flow.fail(f"leaf {leaf} has no place in the base")
    return None


for net_name, leaf in cones["leaves"].items():
    if net_name not in nets:
        nets[net_name] = leaf_net(leaf)
say(f"{len(cones['leaves'])} cone leaves mapped onto the base")


def net_for(name):
    if name not in nets:
        nets[name] = odb.dbNet_create(block, f"clips_{name.strip('_').replace('.', '_')}")
    return nets[name]


# Build the cones of the new and changed register inputs
new_cells = []
for cell in cones["cells"]:
    master = db.findMaster(cell["master"])
    inst = odb.dbInst_create(block, master, f"clips_{cell['name'].strip('_').replace('.', '_')}")
    for pin, net_name in cell["connections"].items():
        inst.findITerm(pin).connect(net_for(net_name))
    new_cells.append(inst)
say(f"{len(new_cells)} cone cells added")

# Feed each new or changed register input from its new cone, and note the nets that lost a load
orphaned = []
changed = 0
for endpoint in cones["endpoints"]:
    if endpoint["pin"] == "CLK":
        continue
    if endpoint["new"]:
        inst = new_flops[endpoint["register"]][0]
    else:
        inst = registers[endpoint["register"]]
        changed += 1
    iterm = inst.findITerm(endpoint["pin"])
    old = iterm.getNet()
    if old is not None:
        iterm.disconnect()
        orphaned.append(old)
    iterm.connect(net_for(endpoint["net"]))
say(f"{changed} base register inputs fed from the new cones")

# Remove the gates of the old cones that no longer drive anything, back from the nets that lost a load
removed = []
work = list(orphaned)
while work:
    net = work.pop()
    if net is None or loads(net):
        continue
    source = driver(net)
    if source is None:
        if not net.getBTerms():
            odb.dbNet_destroy(net)
        continue
    inst = source.getInst()
    if inst.getMaster().getName().startswith(("SDF", "DFF", "DLL", "ICG", "fake")):
        continue
    if any(loads(iterm.getNet()) for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()):
        continue
    inputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet()]
    removed.append((inst.getName(), inst.getMaster().getName()))
    odb.dbInst_destroy(inst)
    if not net.getITerms() and not net.getBTerms():
        odb.dbNet_destroy(net)
    work.extend(inputs)
say(f"{len(removed)} cells of the old cones removed")


# Estimate a place for each new cell. A gate sits at the mean of the centres of its nets (each net the
# mean of its other pins, nets of a few pins only), and a new flop sits at the driver of its D pin, so
# that the deep cones keep their wires short and a flop drives the long wire from its output.
def nets_of(inst):
    found = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.isSpecial() or net.getSigType() in ("CLOCK", "POWER", "GROUND"):
            continue
        others = [other.getInst() for other in net.getITerms() if other.getInst() != inst]
        if others and len(others) <= 24:
            found.append(others)
    return found


placed_new = {inst.getName(): inst for inst in new_cells + [flop for flop, _ in new_flops.values()]}
flop_names = {flop.getName() for flop, _ in new_flops.values()}
core = block.getCoreArea()
estimate = {name: (core.xCenter(), core.yCenter()) for name in placed_new}


def where(inst):
    return estimate[inst.getName()] if inst.getName() in placed_new else centre(inst)


for _ in range(60):
    for name, inst in placed_new.items():
        source = driver(inst.findITerm("D").getNet()) if name in flop_names else None
        if source is not None:
            estimate[name] = where(source.getInst())
            continue
        centres = [(sum(where(other)[0] for other in others) / len(others),
                    sum(where(other)[1] for other in others) / len(others)) for others in nets_of(inst)]
        if centres:
            estimate[name] = (sum(x for x, _ in centres) / len(centres), sum(y for _, y in centres) / len(centres))


# Trace a clock net back through buffers, and through clock gates where asked, to its domain root
roots = flow.words("set clock_roots")
root_domains = dict(zip(roots[1::2], roots[0::2]))


def clock_domain(net, through_gates):
    while net is not None:
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        master = inst.getMaster().getName()
        if inst.getName() in root_domains:
            return root_domains[inst.getName()]
        if master.startswith("ICG") and through_gates:
            net = inst.findITerm("CLK").getNet()
        elif master.startswith(("BUF", "CKINV", "INV", "CLKBUF")):
            net = next(iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal())
        else:
            return None
    return None


# Find each new flop's clock domain from a register of the base on the same clock net of the patched
# synthesis. The first ECO hung regs.read_kind[1], a clk_cfg register, on a clk_core leaf.
synth_clocks = {}
instance = None
with open(f"{flow_dir}/1_synth.v") as netlist:
    for line in netlist:
        header = re.match(r"\s*\w+\s+(\\?\S+)\s*\($", line)
        if header:
            instance = base_name(header.group(1))
        pin = re.search(r"\.CLK\((\\?[^ )]+)\s*\)", line)
        if pin and instance is not None:
            synth_clocks[instance] = pin.group(1).replace("\\", "")
domains_of_new = {}
for name, (inst, register) in sorted(new_flops.items()):
    clock = register["connections"]["CLK"].replace("\\", "")
    partners = sorted(other for other, net in synth_clocks.items()
                      if net == clock and other in registers and other not in new_flops)
    domain = None
    if partners:
        domain = clock_domain(registers[partners[0]].findITerm("CLK").getNet(), False)
    if domain is None:
        flow.fail(f"{name}: no ungated register of the base shares its clock {clock}")
    domains_of_new[name] = domain
    say(f"{name}: {domain}, as {partners[0]} on {clock}")

# Collect the ungated leaves of each domain, each at the mean of its register clock pins
leaves = []
for net in block.getNets():
    if net.getSigType() != "CLOCK":
        continue
    sinks = [iterm.getInst() for iterm in net.getITerms()
             if iterm.isInputSignal() and iterm.getInst().getMaster().getName().startswith(family)]
    domain = clock_domain(net, False) if sinks else None
    if domain not in set(domains_of_new.values()):
        continue
    leaves.append((net, sum(centre(inst)[0] for inst in sinks) / len(sinks),
                   sum(centre(inst)[1] for inst in sinks) / len(sinks), len(sinks), domain))
for domain in sorted(set(domains_of_new.values())):
    say(f"{sum(1 for leaf in leaves if leaf[4] == domain)} ungated {domain} leaf nets")


def distance(point, other):
    return math.hypot(point[0] - other[0], point[1] - other[1])


# Give each leaf two new flops at most, so that the registers already on it keep their clock
leaf_capacity = 2
taken = {}
for name, (inst, register) in sorted(new_flops.items()):
    free = [leaf for leaf in leaves
            if leaf[4] == domains_of_new[name] and taken.get(leaf[0].getName(), 0) < leaf_capacity]
    net, x, y, count, _ = min(free, key=lambda leaf: distance(estimate[inst.getName()], leaf[1:3]))
    taken[net.getName()] = taken.get(net.getName(), 0) + 1
    inst.findITerm("CLK").connect(net)
    say(f"{name}: clock from {net.getName()} ({count} registers, "
        f"{flow.microns(distance(estimate[inst.getName()], (x, y))):.1f} um away)")


# Read the chains from each scan_out back to its scan_in
chain_count = int(flow.number("scan_chains"))
chains = []
for index in range(chain_count):
    net = block.findBTerm(f"scan_out[{index}]").getNet()
    members = []
    while net is not None:
        source = driver(net)
        if source is None:
            break
        inst = source.getInst()
        master = inst.getMaster().getName()
        if master.startswith(family):
            members.append(inst)
            net = inst.findITerm("SI").getNet()
        elif master.startswith(("BUF", "DLL")):
            net = inst.findITerm("A" if master.startswith("BUF") else "D").getNet()
        else:
            break
    chains.append(list(reversed(members)))
lengths = [len(chain) for chain in chains]
say(f"chain lengths before: {lengths}")

# Share the new flops out so that the chains stay within one flop of each other
total = sum(lengths) + len(new_flops)
shortest, extra = divmod(total, chain_count)
domains = {inst.getName(): clock_domain(inst.findITerm("CLK").getNet(), True) for chain in chains for inst in chain}


def insertion_points(chain, domain):
    return [inst for previous, inst in zip(chain, chain[1:])
            if domains[inst.getName()] == domain and domains[previous.getName()] == domain]


points = {domain: [insertion_points(chain, domain) for chain in chains] for domain in set(domains_of_new.values())}
core_points = points.get("clk_core", [[] for _ in chains])
mean = (sum(x for x, _ in estimate.values()) / len(estimate), sum(y for _, y in estimate.values()) / len(estimate))
order = sorted(range(chain_count), key=lambda index: (-lengths[index],
               min(distance(mean, centre(inst)) for inst in core_points[index]) if core_points[index] else math.inf))
quota = {}
for rank, index in enumerate(order):
    quota[index] = shortest + (1 if rank < extra else 0) - lengths[index]
if min(quota.values()) < 0:
    flow.fail(f"chains of {lengths} cannot take {len(new_flops)} flops evenly")

pairs = sorted((min(distance(estimate[inst.getName()], centre(point)) for point in points[domains_of_new[name]][index]),
                name, index)
               for name, (inst, _) in new_flops.items() for index in range(chain_count)
               if points[domains_of_new[name]][index])
assigned = {}
for _, name, index in pairs:
    if name not in assigned and quota[index] > 0:
        assigned[name] = index
        quota[index] -= 1

# Stitch the new flops of a chain in one run ahead of the nearest flop of their domain in that chain, so
# that the chain leaves its own path once. A run far from that point reaches it through buffers
# along the way, at each end and at most 60 um apart, so that the long scan wire loads neither the
# functional nets at its ends nor one buffer alone. On the first ECO, each flop had its own detour
# with a buffer at each end only, and a 223 um wire gave 0.38 ns of slew at SS, against 0.32.
far = flow.dbu(20.0)
spacing = flow.dbu(60.0)
scan_buffer = db.findMaster("BUFx4_ASAP7_75t_R")
scan_buffers = []


def isolate(net, place, name):
    buffer = odb.dbInst_create(block, scan_buffer, name)
    output = odb.dbNet_create(block, f"{name}_y")
    buffer.findITerm("A").connect(net)
    buffer.findITerm("Y").connect(output)
    placed_new[name] = buffer
    estimate[name] = place
    scan_buffers.append(name)
    return output


def repeat(net, start, end, index):
    count = max(2, math.ceil(distance(start, end) / spacing) + 1)
    for step in range(count):
        fraction = step / (count - 1)
        place = (round(start[0] + fraction * (end[0] - start[0])), round(start[1] + fraction * (end[1] - start[1])))
        net = isolate(net, place, f"clips_scan_{index}_{len(scan_buffers)}")
    return net


# Group the new flops by chain and by the flop that they go ahead of
runs = {}
for name, index in sorted(assigned.items()):
    inst = new_flops[name][0]
    after = min(points[domains_of_new[name]][index], key=lambda point: distance(estimate[inst.getName()], centre(point)))
    runs.setdefault((index, after.getName()), (after, []))[1].append(inst)

for (index, _), (after, members) in sorted(runs.items()):

    # Order the run from the flop nearest the insertion point onwards
    order = []
    here = centre(after)
    while members:
        inst = min(members, key=lambda member: (distance(here, estimate[member.getName()]), member.getName()))
        members.remove(inst)
        order.append(inst)
        here = estimate[inst.getName()]

    # Lead the chain out to the run, through it, and back
    buffers = len(scan_buffers)
    scan_in = after.findITerm("SI").getNet()
    after.findITerm("SI").disconnect()
    away_in = distance(centre(after), estimate[order[0].getName()])
    if away_in > far:
        scan_in = repeat(scan_in, centre(after), estimate[order[0].getName()], index)
    for inst in order:
        inst.findITerm("SI").connect(scan_in)
        inst.findITerm("SE").connect(after.findITerm("SE").getNet())
        scan_in = inst.findITerm("QN").getNet()
        chains[index].insert(chains[index].index(after), inst)
    away_out = distance(estimate[order[-1].getName()], centre(after))
    if away_out > far:
        scan_in = repeat(scan_in, estimate[order[-1].getName()], centre(after), index)
    after.findITerm("SI").connect(scan_in)
    say(f"chain {index}: {', '.join(inst.getName() for inst in order)} ahead of {after.getName()}, "
        f"{flow.microns(away_in):.1f} um out and {flow.microns(away_out):.1f} um back, "
        f"{len(scan_buffers) - buffers} scan buffers")
say(f"{len(scan_buffers)} scan buffers added")
lengths = [len(chain) for chain in chains]
say(f"chain lengths after: {lengths}")
if len(assigned) != len(new_flops) or max(lengths) - min(lengths) > 1:
    flow.fail("the new flops could not be shared out evenly")

# Check that every pin of the new cells is connected
for inst in placed_new.values():
    for iterm in inst.getITerms():
        if iterm.getSigType() == "SIGNAL" and iterm.getNet() is None and iterm.isInputSignal():
            flow.fail(f"{inst.getName()}/{iterm.getMTerm().getName()} is not connected")
flow.tcl("global_connect")
flow.design.writeDb(f"{flow_dir}/clips_1_netlist.odb")

# Take out the fill, then place the new cells alone with every other cell locked
fill = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("FILLER")]
for inst in fill:
    odb.dbInst_destroy(inst)
say(f"{len(fill)} fill cells taken out")
for name, inst in placed_new.items():
    x, y = estimate[name]
    inst.setLocation(int(x - inst.getMaster().getWidth() / 2), int(y - inst.getMaster().getHeight() / 2))
    inst.setPlacementStatus("PLACED")
moved = legalize(flow, block, set(placed_new))
say(f"start cells moved by placement: {len(moved)}")
if moved:
    flow.fail(f"placement moved {len(moved)} start cells, {moved[:5]}")
displacement = [flow.microns(distance(estimate[name], centre(inst))) for name, inst in placed_new.items()]
say(f"new cells placed: {len(placed_new)}, largest move from the estimate {max(displacement):.1f} um")
flow.design.writeDb(f"{flow_dir}/clips_2_place.odb")

# Route again every net whose pins changed
rerouted = unroute_changed(block, before)
overflow = flow.tcl(f"routed_overflow {flow_dir}/reports/clips_3_grt_congestion.rpt -end_incremental -allow_congestion")
say(f"{len(rerouted)} nets with changed pins routed again, global route overflow {overflow}")
flow.design.writeDb(f"{flow_dir}/clips_3_grt.odb")

# Report the change
lines = report + ["", "removed cells:"] + [f"  {name} {master}" for name, master in sorted(removed)]
os.makedirs(f"{flow_dir}/reports", exist_ok=True)
with open(f"{flow_dir}/reports/clips_netlist.txt", "w") as output:
    output.write("\n".join(lines) + "\n")
write_lines(f"{flow_dir}/reports/clips_removed.txt", [name for name, _ in sorted(removed)])
write_lines(f"{flow_dir}/reports/clips_new_cells.txt", sorted(placed_new))
write_lines(f"{flow_dir}/reports/clips_3_grt_nets.txt", rerouted)
flow.finish("eco_netlist")
