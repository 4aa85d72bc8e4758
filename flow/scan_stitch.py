# Scan chain stitching

import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flow_settings import Flow

import odb

flow = Flow()
flow.design.readDb(f"{flow.flow_dir}/3_place.odb")
block = flow.block
db = flow.design.getTech().getDB()
family = flow.value("scan_flop_family")
chain_count = int(flow.number("scan_chains"))
column_width = flow.dbu(flow.number("scan_column_width"))
first_stage_pattern = flow.value("synchronizer_first_stage")
latch_master = db.findMaster(flow.value("lockup_latch"))
buffer_master = db.findMaster(flow.value("scan_in_buffer"))
roots = flow.words("set clock_roots")
root_domains = dict(zip(roots[1::2], roots[0::2]))
domain_order = roots[0::2]
report = []


def liberty_cell(library, cell):
    text = open(library).read()
    start = text.index(f"cell ({cell})")
    end = text.find("\n  cell (", start + 1)
    return text[start:end]


def evaluate(expression, values):
    python = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    return bool(eval(python, {}, dict(values)))


# Read the shift polarity of the scan flop and the lockup latch from Liberty
library = os.path.join(flow.flow_dir, "lib", "asap7sc7p5t_SEQ_LVT_SS.lib")
flop_text = liberty_cell(library, f"{family}x1_ASAP7_75t_L")
state, state_inverse = re.search(r"ff\s*\((\w+),\s*(\w+)\)", flop_text).groups()
next_state = re.search(r'next_state\s*:\s*"([^"]+)"', flop_text).group(1)
flop_output = re.search(r'pin\s*\(QN\)\s*\{.*?\bfunction\s*:\s*"([^"]+)"', flop_text, re.S).group(1)
flop_inverts = None
for scan_in in (False, True):
    stored = evaluate(next_state, {"D": not scan_in, "SE": True, "SI": scan_in})
    shown = evaluate(flop_output, {state: stored, state_inverse: not stored})
    inverts = shown != scan_in
    if flop_inverts not in (None, inverts):
        flow.fail(f"{family}x1 is neither inverting nor following from SI to QN")
    flop_inverts = inverts
report.append(f"{family}x1_ASAP7_75t_L: next_state \"{next_state}\", QN \"{flop_output}\", "
              f"QN after a shift edge is {'the inverse of' if flop_inverts else 'equal to'} SI")

latch_text = liberty_cell(library, latch_master.getName())
latch_state = re.search(r"latch\s*\((\w+),\s*(\w+)\)", latch_text).group(1)
latch_data = re.search(r'data_in\s*:\s*"([^"]+)"', latch_text).group(1)
latch_enable = re.search(r'enable\s*:\s*"([^"]+)"', latch_text).group(1)
latch_output = re.search(r'pin\s*\(Q\)\s*\{.*?\bfunction\s*:\s*"([^"]+)"', latch_text, re.S).group(1)
if latch_data != "D" or latch_enable != "!CLK" or latch_output != latch_state:
    flow.fail(f"{latch_master.getName()} is not a transparent-low latch from D to Q")
report.append(f"{latch_master.getName()}: data_in \"{latch_data}\", enable \"{latch_enable}\", Q \"{latch_output}\"")


def driver(net):
    found = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    return found[0] if found else None


# Follow a clock pin back through buffers and clock gates to its domain root
def clock_domain(inst):
    net = inst.findITerm("CLK").getNet()
    while net is not None:
        source = driver(net)
        if source is None:
            return None
        source_inst = source.getInst()
        if source_inst.getName() in root_domains:
            return root_domains[source_inst.getName()]
        master = source_inst.getMaster().getName()
        if master.startswith("ICG"):
            net = source_inst.findITerm("CLK").getNet()
        elif master.startswith(("BUF", "INV", "CKINV", "CLKBUF")):
            net = next(iterm.getNet() for iterm in source_inst.getITerms() if iterm.isInputSignal())
        else:
            return None
    return None


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def is_first_stage(inst):
    return fnmatch.fnmatchcase(inst.getName(), first_stage_pattern)


# Sort every scan flop into its domain
flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith(family)]
domain_of = {}
for inst in flops:
    domain = clock_domain(inst)
    if domain is None:
        flow.fail(f"{inst.getName()}: clock traces to no domain root")
    domain_of[inst.getName()] = domain
for domain in domain_order:
    count = sum(1 for inst in flops if domain_of[inst.getName()] == domain)
    report.append(f"{domain}: {count} scan flops")


# Order the flops in columns, up one column and down the next, west to east
def serpentine_key(inst):
    x, y = centre(inst)
    column = (x - block.getCoreArea().xMin()) // column_width
    return column, y if column % 2 == 0 else -y


flops.sort(key=serpentine_key)

# Cut the order into chains of equal length within one flop
base, extra = divmod(len(flops), chain_count)
chains = []
start = 0
for index in range(chain_count):
    length = base + (1 if index < extra else 0)
    chains.append(flops[start:start + length])
    start += length


# Group each chain by domain in the fixed order, keeping the column order inside a group. A group
# must not end on a synchronizer's first stage, because that flop would then feed a lockup latch or
# scan_out, which case analysis on scan_en does not hide.
def regroup(chain):
    ordered = []
    for domain in domain_order:
        group = [inst for inst in chain if domain_of[inst.getName()] == domain]
        last = len(group) - 1
        while last >= 0 and is_first_stage(group[last]):
            last -= 1
        if 0 <= last < len(group) - 1:
            group.append(group.pop(last))
        elif group and last < 0:
            flow.fail(f"a {domain} group holds only synchronizer first stages")
        ordered += group
    return ordered


chains = [regroup(chain) for chain in chains]


def port_net(name):
    bterm = block.findBTerm(name)
    if bterm is None:
        flow.fail(f"no port {name}")
        return None
    return bterm.getNet()


def new_net(name):
    net = odb.dbNet_create(block, name)
    if net is None:
        flow.fail(f"net {name} exists already")
    return net


def place_beside(inst, anchor):
    x, y = centre(anchor)
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")


# Buffer each scan_in at its pin, since no load was there when the ports were buffered
def buffered_scan_in(index):
    net = port_net(f"scan_in[{index}]")
    buffer = odb.dbInst_create(block, buffer_master, f"scan_in_buffer_{index}")
    output = new_net(f"scan_in_buffered_{index}")
    buffer.findITerm("A").connect(net)
    buffer.findITerm("Y").connect(output)
    pin_box = block.findBTerm(f"scan_in[{index}]").getBPins()[0].getBBox()
    buffer.setLocation(block.getCoreArea().xMin(), (pin_box.yMin() + pin_box.yMax()) // 2)
    buffer.setPlacementStatus("PLACED")
    return output


# Find the port buffer ahead of each scan_out and free its input from the tie cell
removed_ties = set()


def scan_out_input(index):
    source = driver(port_net(f"scan_out[{index}]"))
    if source is None or not source.getInst().getMaster().getName().startswith("BUF"):
        flow.fail(f"scan_out[{index}] has no port buffer")
        return None
    buffer_input = source.getInst().findITerm("A")
    tie_net = buffer_input.getNet()
    buffer_input.disconnect()
    if tie_net is not None:
        tie = driver(tie_net)
        if tie is not None and tie.getInst().getMaster().getName().startswith("TIE") and \
                not [iterm for iterm in tie_net.getITerms() if iterm.isInputSignal()]:
            removed_ties.add(tie.getInst().getName())
            odb.dbInst_destroy(tie.getInst())
            odb.dbNet_destroy(tie_net)
    return buffer_input


# Stitch each chain from its scan_in through every flop to its scan_out, with a lockup latch,
# clocked by the flop ahead of it, at each change of domain
summary = []
chain_rows = []
latch_count = 0
for index, chain in enumerate(chains):
    net = buffered_scan_in(index)
    previous = None
    latches = []
    changes = []
    inversions = 0
    for inst in chain:
        domain = domain_of[inst.getName()]
        if previous is not None and domain_of[previous.getName()] != domain:
            latch = odb.dbInst_create(block, latch_master, f"scan_lockup_{index}_{len(latches)}")
            latch_output = new_net(f"scan_lockup_{index}_{len(latches)}_q")
            latch.findITerm("CLK").connect(previous.findITerm("CLK").getNet())
            latch.findITerm("D").connect(net)
            latch.findITerm("Q").connect(latch_output)
            place_beside(latch, previous)
            changes.append(f"{domain_of[previous.getName()]} to {domain}")
            latches.append(latch.getName())
            net = latch_output
        scan_pin = inst.findITerm("SI")
        scan_pin.disconnect()
        scan_pin.connect(net)
        output = inst.findITerm("QN")
        if output.getNet() is None:
            output.connect(new_net(f"scan_chain_{index}_{inst.getId()}"))
        net = output.getNet()
        inversions += flop_inverts
        previous = inst

    # End the chain on its scan_out, after a check that the last flop is no first stage
    buffer_input = scan_out_input(index)
    if buffer_input is not None:
        buffer_input.connect(net)
    if is_first_stage(chain[-1]):
        flow.fail(f"chain {index} ends on the synchronizer first stage {chain[-1].getName()}")
    latch_count += len(latches)
    xs = [centre(inst)[0] for inst in chain]
    chain_rows.append(f"{index:5d} {len(chain):6d} {len(latches):7d} {inversions % 2:6d} "
                      f"{flow.microns(min(xs)):8.1f} {flow.microns(max(xs)):8.1f}  "
                      f"{domain_of[chain[-1].getName()]:8s} {', '.join(changes) or 'none'}")
    for latch in latches:
        summary.append(f"chain {index}: {latch}")

flow.tcl("global_connect")

# Every scan flop must now take SI from its chain, never from its own QN
loops = [inst.getName() for inst in flops if inst.findITerm("SI").getNet() == inst.findITerm("QN").getNet()]
if loops:
    flow.fail(f"{len(loops)} scan flops still shift their own QN")
lengths = [len(chain) for chain in chains]
if max(lengths) - min(lengths) > 1 or sum(lengths) != len(flops):
    flow.fail(f"chains of {lengths} do not share {len(flops)} flops evenly")

# Legalize the new latches and buffers
flow.tcl("detailed_placement")
flow.tcl("check_placement")

# Report the chains
lines = report + ["", f"{len(flops)} scan flops in {chain_count} chains, {latch_count} lockup latches, "
                  f"{len(removed_ties)} tie cells removed", "",
                  "chain  flops latches invert   west um  east um  ends in  domain changes"] + chain_rows
lines += [""] + summary
lines.append("")
lines.append("invert is the parity of inversions from scan_in to scan_out in shift mode")
os.makedirs(f"{flow.flow_dir}/reports", exist_ok=True)
with open(f"{flow.flow_dir}/reports/scan_chains.txt", "w") as output:
    output.write("\n".join(lines) + "\n")
for line in lines:
    print(f"scan_stitch: {line}")

flow.finish("scan_stitch")
flow.design.writeDb(f"{flow.flow_dir}/3_3_scan.odb")
