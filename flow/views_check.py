# Hand-off views check

import glob
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flow_settings import Flow, natural_key

view_dir, report = sys.argv[1:3]
flow = Flow()
lines = []


def check(passed, message):
    lines.append(f"{'pass' if passed else 'FAIL'}  {message}")
    print(f"views_check: {lines[-1]}", flush=True)
    if not passed:
        flow.failures += 1


def note(message):
    lines.append(f"      {message}")
    print(f"views_check:       {message}", flush=True)


# Read the abstract's pins and obstructions
def read_lef(path):
    size = None
    pins = {}
    obstructions = {}
    shapes = None
    layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pins[words[1]] = {"use": "SIGNAL", "direction": None, "shapes": []}
            shapes = pins[words[1]]["shapes"]
        elif words[0] == "USE" and shapes is not None and len(words) > 1:
            pins[list(pins)[-1]]["use"] = words[1]
        elif words[0] == "DIRECTION" and shapes is not None:
            pins[list(pins)[-1]]["direction"] = words[1]
        elif words[0] == "OBS":
            shapes = None
            layer = "OBS"
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(float(word) for word in words[1:5])
            if shapes is not None:
                shapes.append((layer, box))
            else:
                obstructions.setdefault(layer, []).append(box)
        elif words[0] == "END" and len(words) > 1 and words[1] in pins:
            shapes = None
    return size, pins, obstructions


# Read the pins, clocks and insertion delays of a timing model
def read_liberty(path):
    text = open(path).read()
    library = re.search(r"^library\s*\((\S+?)\)", text, re.M).group(1)
    pins = {}
    for match in re.finditer(r'^    pin\("([^"]+)"\)\s*\{(.*?)^    \}', text, re.M | re.S):
        body = match.group(2)
        insertion = {}
        for kind, values in re.findall(r"timing_type : (min|max)_clock_tree_path;.*?cell_rise\(scalar\) \{\s*values\(\"([^\"]+)\"\)", body, re.S):
            insertion[kind] = float(values)
        pins[match.group(1)] = insertion
    supplies = dict(re.findall(r'pg_pin\("(\w+)"\)\s*\{[^}]*pg_type : (\w+);', text))
    dated = bool(re.search(r"^\s*date\s*:", text, re.M))
    return library, pins, supplies, dated


def edge_of(box, width, height):
    x1, y1, x2, y2 = box
    edges = [name for name, touches in (("west", x1 == 0), ("east", x2 == width), ("south", y1 == 0), ("north", y2 == height)) if touches]
    return edges[0] if len(edges) == 1 else None


# Abstract
horizontal = flow.value("pin_layer_horizontal")
vertical = flow.value("pin_layer_vertical")
top_layer = flow.value("top_routing_layer")
lef_path = os.path.join(view_dir, "ilvaite_hrc.lef")
print(f"views_check: reading {lef_path}", flush=True)
(width, height), pins, obstructions = read_lef(lef_path)
check((width, height) == (263.52, 69.12), f"abstract of {width} x {height} um")

signals = {name: pin for name, pin in pins.items() if pin["use"] == "SIGNAL"}
sides = Counter()
misplaced = []
for name, pin in signals.items():
    layers = {layer for layer, _ in pin["shapes"]}
    edges = {edge_of(box, width, height) for _, box in pin["shapes"]}
    edge = edges.pop() if len(edges) == 1 else None
    layer = layers.pop() if len(layers) == 1 else None
    expected = horizontal if edge in ("west", "east") else vertical
    if edge is None or layer != expected:
        misplaced.append(name)
    sides[(edge, layer)] += 1
check(not misplaced, f"every signal pin on one edge, on {horizontal} at west and east and {vertical} at north and south" + (f" ({len(misplaced)} are not: {' '.join(misplaced[:5])})" if misplaced else ""))
for (edge, layer), count in sorted(sides.items(), key=lambda item: str(item[0])):
    note(f"{edge or 'no edge'} on {layer}: {count} pins")

for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
    pin = pins.get(name)
    layers = {layer for layer, _ in pin["shapes"]} if pin else set()
    straps = len(pin["shapes"]) if pin else 0
    check(pin is not None and pin["use"] == use and layers == {top_layer}, f"{name} is a {use.lower()} pin on {top_layer}: {straps} straps on {' '.join(sorted(layers)) or 'nothing'}")

routing = [f"M{index}" for index in range(1, int(top_layer[1:]) + 1)]
whole = (0.0, 0.0, width, height)
uncovered = [layer for layer in routing if whole not in obstructions.get(layer, [])]
check(not uncovered, f"obstruction over the whole block on {routing[0]} to {routing[-1]}" + (f" (missing on {' '.join(uncovered)})" if uncovered else ""))
note(f"obstructed layers: {' '.join(sorted(obstructions, key=natural_key))}")

# Port constraints of each grade and their clocks
mode_clocks = {}
port_sdcs = [path for path in sorted(glob.glob(os.path.join(view_dir, "ilvaite_hrc_*.sdc"))) if not path.endswith("_flat.sdc")]
check(len(port_sdcs) == 2 * 2, f"{len(port_sdcs)} port constraint files (func and shift in the 1000 and 1100 grades)")
for path in port_sdcs:
    grade, mode = re.fullmatch(r"ilvaite_hrc_(\d+)_(\w+)\.sdc", os.path.basename(path)).groups()
    text = open(path).read()
    clocks = re.findall(r"^create_clock .*\[get_ports \{?([^\]\}]+)\}?\]", text, re.M)
    mode_clocks.setdefault(mode, clocks)
    check(clocks == mode_clocks[mode], f"{os.path.basename(path)}: the clocks of {mode} in every grade")
    core_period = re.search(r"^create_clock -name clk_core -period ([0-9.]+)", text, re.M)
    if core_period:
        check(abs(float(core_period.group(1)) - 1e6 / float(grade)) < 1.0, f"{os.path.basename(path)}: clk_core period {core_period.group(1)} ps")
    internal = re.findall(r"get_pins|get_cells|get_nets", text)
    check(not internal, f"{os.path.basename(path)} names ports and clocks alone, clocks {' '.join(clocks)}")

# Timing models
libraries = sorted(glob.glob(os.path.join(view_dir, "ilvaite_hrc_*_*.lib")))
check(len(libraries) == 2 * 3 * 2, f"{len(libraries)} timing models (func and shift at SS, TT and FF, early and late)")
for path in libraries:
    stem = os.path.basename(path)[:-4]
    mode, corner, timing = stem.split("_")[-3:]
    print(f"views_check: reading {path}", flush=True)
    library, model_pins, supplies, dated = read_liberty(path)
    check(library == stem and not dated, f"{stem}: library {library}, {'a date' if dated else 'no date'}")
    check(set(model_pins) == set(signals), f"{stem}: the same {len(model_pins)} pins as the abstract")
    check(supplies == {"VDD": "primary_power", "VSS": "primary_ground"}, f"{stem}: supplies {' '.join(f'{name} {kind}' for name, kind in sorted(supplies.items())) or 'none'}")
    for clock in mode_clocks.get(mode, []):
        insertion = model_pins.get(clock, {})
        check(set(insertion) == {"min", "max"}, f"{stem}: {clock} insertion {insertion.get('min', 0):.1f} to {insertion.get('max', 0):.1f} ps")

with open(report, "w") as output:
    output.write(f"Hand-off views in {view_dir}\n\n" + "\n".join(lines) + "\n")
flow.finish("views_check")
