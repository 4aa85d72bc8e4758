#!/usr/bin/env python3
# Early and late timing models from the nominal one

import argparse
import re
import sys

DERATE = {"early": 0.95, "late": 1.05}

parser = argparse.ArgumentParser()
parser.add_argument("--model", required=True)
parser.add_argument("--arcs", required=True)
parser.add_argument("--timing", choices=sorted(DERATE), required=True)
parser.add_argument("--library-name", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

# Read the arcs measured on the block: port, clock, type, transition, side, value in ps
measured = {}
with open(args.arcs) as source:
    for line in source:
        port, clock, kind, transition, side, value = line.split()
        measured[(port, clock, kind, transition, side)] = float(value)

with open(args.model) as source:
    model = source.read()

derate = DERATE[args.timing]
side = "max" if args.timing == "late" else "min"
changed = 0


def numbers(text):
    return [float(value) for value in text.replace(" ", "").split(",")]


def values_text(values):
    return ",".join(f"{value:.5f}" for value in values)


# Rewrite one timing group of a port. An output takes its arrival on this side at the first load of
# its tables, and the load-dependent rest of each table is derated like the output stage. An input
# takes the measured setup and hold, and a clock port's tree paths are derated.
def rewrite_group(port, group):
    global changed
    clock = re.search(r'related_pin : "([^"]+)";', group)
    kind = re.search(r"timing_type : (\w+);", group).group(1)
    tables = {"rising_edge": ("cell_rise", "cell_fall"),
              "setup_rising": ("rise_constraint", "fall_constraint"),
              "hold_rising": ("rise_constraint", "fall_constraint"),
              "min_clock_tree_path": ("cell_rise", "cell_fall"),
              "max_clock_tree_path": ("cell_rise", "cell_fall")}.get(kind)
    if tables is None:
        sys.exit(f"views_derate: {port} has a {kind} arc that no rule covers")

    def replace(match):
        global changed
        table, template, body, values = match.group(1), match.group(2), match.group(3), numbers(match.group(4))
        if table not in tables:
            return match.group(0)
        transition = "rise" if table in ("cell_rise", "rise_constraint") else "fall"
        if kind == "rising_edge":
            arrival = measured[(port, clock.group(1), kind, transition, side)]
            values = [arrival + derate * (value - values[0]) for value in values]
        elif kind in ("setup_rising", "hold_rising"):
            values = [measured[(port, clock.group(1), kind, transition, "max" if kind == "setup_rising" else "min")]]
        elif kind == "min_clock_tree_path":
            values = [DERATE["early"] * value for value in values]
        else:
            values = [DERATE["late"] * value for value in values]
        changed += 1
        return f'{table}({template}) {{{body}values("{values_text(values)}");'

    return re.sub(r'(\w+)\(([\w]+)\) \{(\s*(?:index_1\("[^"]*"\);\s*)?)values\("([^"]*)"\);', replace, group)


def rewrite_pin(match):
    port, body = match.group(1), match.group(2)
    body = re.sub(r"timing\(\) \{.*?\n      \}", lambda group: rewrite_group(port, group.group(0)), body, flags=re.S)
    return f'pin("{port}") {{{body}\n    }}'


model = re.sub(r'pin\("([^"]+)"\) \{(.*?)\n    \}', rewrite_pin, model, flags=re.S)

# Name the library and its timing
model, named = re.subn(r"library\s*\(\s*[\w]+\s*\)", f"library ({args.library_name})", model, count=1)
if not named:
    sys.exit("views_derate: the model has no library name")
model = model.replace("ARCS arcs", f"{args.timing} arcs")

with open(args.output, "w") as output:
    output.write(model)
print(f"views_derate: {args.output}, {changed} tables of {args.timing} arcs")
