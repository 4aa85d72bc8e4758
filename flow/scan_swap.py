# Scan flop swap

import itertools
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flow_settings import Flow

import odb

flow = Flow()
flow.design.readDb(f"{flow.flow_dir}/2_5_pdn.odb")
block = flow.block
db = flow.design.getTech().getDB()
scan_family = flow.value("scan_flop_family")
report = []


# Read a flop's state function and output function from its Liberty text
def liberty_functions(library, cell):
    text = open(library).read()
    start = text.index(f"cell ({cell})")
    end = text.find("\n  cell (", start + 1)
    body = text[start:end]
    state = re.search(r"ff\s*\((\w+),\s*(\w+)\)", body)
    next_state = re.search(r'next_state\s*:\s*"([^"]+)"', body).group(1)
    output = re.search(r'pin\s*\(QN\)\s*\{.*?\bfunction\s*:\s*"([^"]+)"', body, re.S).group(1)
    return state.group(1), next_state, output


def evaluate(expression, values):
    python = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    return bool(eval(python, {}, dict(values)))


# Prove with the Liberty functions that the scan flop with SE low is the plain flop
for flavour, suffix in (("LVT", "L"), ("RVT", "R")):
    library = os.path.join(flow.flow_dir, "lib", f"asap7sc7p5t_SEQ_{flavour}_SS.lib")
    plain_state, plain_next, plain_output = liberty_functions(library, f"DFFHQNx1_ASAP7_75t_{suffix}")
    scan_state, scan_next, scan_output = liberty_functions(library, f"{scan_family}x1_ASAP7_75t_{suffix}")
    report.append(f"DFFHQNx1_ASAP7_75t_{suffix}: state {plain_state}, next_state \"{plain_next}\", QN \"{plain_output}\"")
    report.append(f"{scan_family}x1_ASAP7_75t_{suffix}: state {scan_state}, next_state \"{scan_next}\", QN \"{scan_output}\"")
    if plain_output.replace(plain_state, "S") != scan_output.replace(scan_state, "S"):
        flow.fail(f"QN functions differ: {plain_output} and {scan_output}")
    for d, si in itertools.product((False, True), repeat=2):
        plain = evaluate(plain_next, {"D": d})
        scan = evaluate(scan_next, {"D": d, "SE": False, "SI": si})
        shift = evaluate(scan_next, {"D": d, "SE": True, "SI": si})
        report.append(f"  D {int(d)} SI {int(si)}: plain next {int(plain)}, scan next with SE 0 {int(scan)}, "
                      f"with SE 1 {int(shift)} (expected {int(not si)})")
        if plain != scan:
            flow.fail(f"{scan_family}x1_ASAP7_75t_{suffix} with SE low differs from DFFHQNx1 at D {int(d)} SI {int(si)}")
        if shift != (not si):
            flow.fail(f"{scan_family}x1_ASAP7_75t_{suffix} with SE high does not load SI")
for line in report:
    print(f"scan: {line}")

# Swap every functional flop for the scan flop of its size and flavour
scan_enable = block.findBTerm(flow.value("scan_enable_port")).getNet()
swapped = {}
for inst in list(block.getInsts()):
    match = re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_(\w+)", inst.getMaster().getName())
    if not match:
        continue
    scan_master = db.findMaster(f"{scan_family}x{match.group(1)}_ASAP7_75t_{match.group(2)}")
    if scan_master is None:
        flow.fail(f"{inst.getName()}: no scan twin for {inst.getMaster().getName()}")
        continue
    name = inst.getName()
    nets = {pin: inst.findITerm(pin).getNet() for pin in ("CLK", "D", "QN")}
    odb.dbInst_destroy(inst)
    scan_inst = odb.dbInst_create(block, scan_master, name)
    for pin, net in nets.items():
        if net is not None:
            scan_inst.findITerm(pin).connect(net)
    scan_inst.findITerm("SE").connect(scan_enable)

    # Hold SI on the flop's own output until the chains are stitched, so that no tie cells are added
    # that stitching would remove again.
    scan_inst.findITerm("SI").connect(nets["QN"])
    swapped[scan_master.getName()] = swapped.get(scan_master.getName(), 0) + 1

flow.tcl("global_connect")

# Only the asynchronous reset stages may stay without scan
plain_flops = [inst.getName() for inst in block.getInsts()
               if re.match(r"(DFF|DHL|DLL|SDFL)", inst.getMaster().getName())
               and not inst.getMaster().getName().startswith("DFFASRHQN")]
for name in plain_flops:
    flow.fail(f"{name} is a register without scan")
async_stages = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFFASRHQN")]

summary = [f"swapped to {master}: {count}" for master, count in sorted(swapped.items())]
summary.append(f"asynchronous reset stages left without scan: {len(async_stages)}")
summary.extend(f"  {name}" for name in sorted(async_stages))
for line in summary:
    print(f"scan: {line}")
report += [""] + summary
if not swapped:
    flow.fail("no flop was swapped")

os.makedirs(f"{flow.flow_dir}/reports", exist_ok=True)
with open(f"{flow.flow_dir}/reports/scan_swap.txt", "w") as output:
    output.write("\n".join(report) + "\n")

flow.finish("scan")
flow.design.writeDb(f"{flow.flow_dir}/2_6_scan.odb")
