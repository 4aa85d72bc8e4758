# CLIPS ECO shared steps

import re

import odb


def db_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def base_name(name):
    return re.sub(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$", "", name.replace("\\", ""))


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()] + list(net.getBTerms())


# Record each signal net's pins and each cell's master and place
def snapshot(block):
    nets = {}
    for net in block.getNets():
        if not net.isSpecial():
            nets[net.getName()] = sorted(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
                                         for iterm in net.getITerms())
    cells = {inst.getName(): (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient())
             for inst in block.getInsts()}
    return nets, cells


# Take up the wires of every net whose pins changed, or whose cells moved or were resized
def unroute_changed(block, before):
    nets_before, cells_before = before
    nets_after, cells_after = snapshot(block)
    changed = {name for name, pins in nets_after.items() if nets_before.get(name) != pins}
    for name, cell in cells_after.items():
        if cells_before.get(name) != cell:
            for iterm in block.findInst(name).getITerms():
                if iterm.getNet() is not None and not iterm.getNet().isSpecial():
                    changed.add(iterm.getNet().getName())
    for name in sorted(changed):
        wire = block.findNet(name).getWire()
        if wire is not None:
            odb.dbWire_destroy(wire)
    return sorted(changed)


# Legalize the named cells with every other placed cell locked, and return the start cells that moved
def legalize(flow, block, names):
    locked = []
    for inst in block.getInsts():
        if inst.getName() not in names and inst.getPlacementStatus() == "PLACED":
            inst.setPlacementStatus("LOCKED")
            locked.append(inst)
    places = {inst.getName(): (tuple(inst.getLocation()), inst.getOrient()) for inst in locked}
    flow.tcl("detailed_placement")
    for inst in locked:
        inst.setPlacementStatus("PLACED")
    flow.tcl("check_placement -verbose")
    return [inst.getName() for inst in locked if (tuple(inst.getLocation()), inst.getOrient()) != places[inst.getName()]]


def write_lines(path, lines):
    with open(path, "w") as output:
        output.write("".join(f"{line}\n" for line in lines))


# Move each load of a new cell from a net of the base onto the net of the same signal nearest to it,
# among the nets that the net's buffers drive. A new load on the root of a buffer tree, such as the
# core reset's, adds its wire to every path through the tree.
def rehook_loads(block, names):
    moved = []
    for name in sorted(names):
        inst = block.findInst(name)
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or not iterm.isInputSignal() or net.getSigType() != "SIGNAL":
                continue
            source = driver(net)
            if source is not None and source.getInst().getName() in names:
                continue
            tree = [net]
            for member in tree:
                for load in member.getITerms():
                    cell = load.getInst()
                    if (load.isInputSignal() and cell.getMaster().getName().startswith("BUF")
                            and not cell.getName().startswith("hold") and cell.getName() not in names):
                        output = cell.findITerm("Y").getNet()
                        if output is not None and output not in tree and len(tree) < 64:
                            tree.append(output)
            if len(tree) == 1:
                continue

            def reach(member):
                source = driver(member)
                x, y = centre(source.getInst()) if source is not None else centre(inst)
                return abs(x - centre(inst)[0]) + abs(y - centre(inst)[1])

            nearest = min(tree, key=reach)
            if nearest != net:
                iterm.disconnect()
                iterm.connect(nearest)
                moved.append((f"{name}/{iterm.getMTerm().getName()}", net.getName(), nearest.getName()))
    return moved
