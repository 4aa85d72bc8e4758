#!/usr/bin/env python3
# Netlist comparison for the CLIPS ECO

import argparse
import itertools
import json
import random
import re
import subprocess
import sys
import tempfile
from pathlib import Path

WIDTH = 1 << 14
MASK = (1 << WIDTH) - 1
BOUNDARY_PREFIXES = ("DFF", "SDF", "DLL", "DHL", "ICG", "fake")


# Read each cell's pins, directions and output functions from Liberty
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"\n  cell \((\w+)\) \{", text):
            start = match.end()
            end = text.find("\n  cell (", start)
            body = text[start:end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"\n    (?:pin|bus) \((\w+)\) \{(.*?)\n    \}", body, re.S):
                direction = re.search(r"direction : (\w+);", pin.group(2))
                function = re.search(r'\bfunction : "([^"]*)";', pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            cells[match.group(1)] = {"pins": pins, "sequential": bool(re.search(r"\n    (ff|latch) ?\(", body))}
    return cells


# Turn a Liberty function into Python on integers, with the operators' Liberty precedence
def compile_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[()!*+^&|']|\d", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(~{primary()})"
        if token == "(":
            inner = sum_of()
            take()
            result = inner
        elif token in ("0", "1"):
            result = "MASK" if token == "1" else "0"
        else:
            result = f"v['{token}']"
        while peek() == "'":
            take()
            result = f"(~{result})"
        return result

    def xor_of():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def product():
        result = xor_of()
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|")):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {xor_of()})"
        return result

    def sum_of():
        result = product()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {product()})"
        return result

    code = sum_of()
    return eval(f"lambda v: ({code}) & MASK", {"MASK": MASK})


def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


# Read the instances and ports of a flat structural netlist
def read_netlist(path):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", Path(path).read_text(), flags=re.S)
    inputs, outputs = [], []
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        bits = [""]
        if width:
            high, low = map(int, width[1:-1].split(":"))
            bits = [f"[{bit}]" for bit in range(low, high + 1)]
        for name in names.split(","):
            (inputs if direction == "input" else outputs).extend(clean(name) + bit for bit in bits)
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body):
            if net.startswith("{"):
                bits = [clean(bit) for bit in net.strip("{} ").split(",")]
                connections.update((f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits))
            elif net:
                connections[pin] = clean(net)
        instances[clean(name)] = (master, connections)
    return inputs, outputs, instances


def direction(cells, master, pin):
    return cells.get(master, {}).get("pins", {}).get(re.sub(r"\[\d+\]$", "", pin), (None, None))[0]


def base_name(instance):
    return re.sub(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$", "", instance)


def is_boundary(master, cells):
    return master.startswith(BOUNDARY_PREFIXES) or cells.get(master, {}).get("sequential", False)


class Netlist:
    def __init__(self, path, cells):
        self.inputs, self.outputs, self.instances = read_netlist(path)
        self.cells = cells
        self.driver = {}
        for name, (master, connections) in self.instances.items():
            for pin, net in connections.items():
                if direction(cells, master, pin) == "output":
                    self.driver[net] = (name, pin)
        self.values = {}

    # Name the leaf that drives a net, the same way in both netlists
    def leaf(self, net):
        if net in self.inputs:
            return ("port", net)
        source = self.driver.get(net)
        if source is None:
            return ("undriven", net)
        name, pin = source
        master = self.instances[name][0]
        if is_boundary(master, self.cells):
            return ("register", base_name(name), pin)
        if master.startswith("TIE"):
            return ("constant", "1" if master.startswith("TIEHI") else "0")
        return None

    def value(self, net, leaf_values, functions):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                if leaf[0] == "constant":
                    self.values[current] = MASK if leaf[1] == "1" else 0
                else:
                    self.values[current] = leaf_values(leaf)
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, connections = self.instances[name]
            pending = [connections[input_pin] for input_pin, (direction, _) in self.cells[master]["pins"].items()
                       if direction == "input" and connections.get(input_pin) not in self.values]
            pending = [item for item in pending if item is not None]
            if pending:
                stack.extend(pending)
                continue
            inputs = {input_pin: self.values[connections[input_pin]]
                      for input_pin, (direction, _) in self.cells[master]["pins"].items()
                      if direction == "input" and input_pin in connections}
            self.values[current] = functions(master, pin)(inputs)
            stack.pop()
        return self.values[net]

    # Every pin that ends a path: inputs of registers, gates and macros, and output ports
    def endpoints(self):
        found = {}
        for name, (master, connections) in self.instances.items():
            if not is_boundary(master, self.cells):
                continue
            for pin, net in connections.items():
                if direction(self.cells, master, pin) == "input":
                    found[(base_name(name), pin)] = net
        for port in self.outputs:
            found[("port", port)] = port
        return found

    # Combinational cells from a net back to registers, macros, ports and tie cells
    def cone(self, nets):
        cells = set()
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.leaf(net) is not None:
                continue
            name, _ = self.driver[net]
            if name in cells:
                continue
            cells.add(name)
            master, connections = self.instances[name]
            for pin, (direction, _) in self.cells[master]["pins"].items():
                if direction == "input" and pin in connections:
                    stack.append(connections[pin])
        return cells


# Prove two cones equal with a SAT solver on their miter, leaves shared by name
def prove_equal(first, first_net, second, second_net, functions):
    variables = {}
    clauses = []

    def variable(key):
        if key not in variables:
            variables[key] = len(variables) + 1
        return variables[key]

    def encode(netlist, net, side):
        stack = [net]
        done = set()
        while stack:
            current = stack.pop()
            if (side, current) in done:
                continue
            done.add((side, current))
            leaf = netlist.leaf(current)
            if leaf is not None:
                if leaf[0] == "constant":
                    output = variable(("net", side, current))
                    clauses.append([output if leaf[1] == "1" else -output])
                continue
            name, pin = netlist.driver[current]
            master, connections = netlist.instances[name]
            inputs = [input_pin for input_pin, (direction_, _) in netlist.cells[master]["pins"].items()
                      if direction_ == "input" and input_pin in connections]
            output = node(netlist, current, side)
            literals = [node(netlist, connections[input_pin], side) for input_pin in inputs]
            function = functions(master, pin)
            for row in itertools.product((0, 1), repeat=len(inputs)):
                value = function({input_pin: MASK if bit else 0 for input_pin, bit in zip(inputs, row)}) != 0
                clauses.append([-literal if bit else literal for literal, bit in zip(literals, row)] +
                               [output if value else -output])
            stack.extend(connections[input_pin] for input_pin in inputs)

    def node(netlist, net, side):
        leaf = netlist.leaf(net)
        if leaf is not None and leaf[0] != "constant":
            return variable(("leaf",) + leaf)
        return variable(("net", side, net))

    encode(first, first_net, "first")
    encode(second, second_net, "second")
    left = node(first, first_net, "first")
    right = node(second, second_net, "second")
    clauses += [[left, right], [-left, -right]]
    with tempfile.NamedTemporaryFile("w", suffix=".cnf", delete=False) as cnf:
        cnf.write(f"p cnf {len(variables)} {len(clauses)}\n")
        cnf.writelines(" ".join(map(str, clause)) + " 0\n" for clause in clauses)
    verdict = subprocess.run(["z3", "-dimacs", cnf.name], capture_output=True, text=True).stdout.split("\n")[0]
    Path(cnf.name).unlink()
    if verdict not in ("s SATISFIABLE", "s UNSATISFIABLE"):
        raise RuntimeError(f"no verdict from z3: {verdict!r}")
    return verdict == "s UNSATISFIABLE"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--scope", nargs="+", required=True,
                        help="instance prefixes of the modules that the patch changes; '.' stands for the top")
    options = parser.parse_args()

    cells = read_liberty(options.liberty)
    compiled = {}

    def functions(master, pin):
        key = (master, pin)
        if key not in compiled:
            compiled[key] = compile_function(cells[master]["pins"][pin][1])
        return compiled[key]

    generator = random.Random(1)
    leaf_words = {}

    def leaf_values(leaf):
        if leaf not in leaf_words:
            leaf_words[leaf] = generator.getrandbits(WIDTH)
        return leaf_words[leaf]

    print("compare: reading netlists", flush=True)
    base = Netlist(options.base, cells)
    patched = Netlist(options.patched, cells)
    lines = [f"base netlist    {options.base}: {len(base.instances)} cells",
             f"patched netlist {options.patched}: {len(patched.instances)} cells"]

    # Compare every endpoint under the same random leaf values
    base_ends = base.endpoints()
    patched_ends = patched.endpoints()
    removed = sorted(set(base_ends) - set(patched_ends))
    added = sorted(set(patched_ends) - set(base_ends))
    changed = []
    for key in sorted(set(base_ends) & set(patched_ends)):
        if key[1] == "CLK" or key[1] in ("clk", "clk_in"):
            same = base.leaf(base_ends[key]) == patched.leaf(patched_ends[key]) or \
                   base.driver.get(base_ends[key], ("", ""))[0] == patched.driver.get(patched_ends[key], ("", ""))[0]
        else:
            same = base.value(base_ends[key], leaf_values, functions) == \
                   patched.value(patched_ends[key], leaf_values, functions)
        if not same:
            changed.append(key)
    print(f"compare: random patterns found {len(changed)} changed endpoints", flush=True)

    # Prove the rest of the scope unchanged, since a rare condition can hide from random patterns
    def in_scope(name):
        return any(name.startswith(prefix) if prefix != "." else "." not in name for prefix in options.scope)

    proved = 0
    unproved = []
    for key in sorted(set(base_ends) & set(patched_ends)):
        if key in changed or not in_scope(key[0]) or key[1] == "CLK":
            continue
        if prove_equal(base, base_ends[key], patched, patched_ends[key], functions):
            proved += 1
        else:
            unproved.append(key)
    print(f"compare: {proved} endpoints in scope proved equal, {len(unproved)} differ under a rare condition", flush=True)
    changed += unproved
    outside = [key for key in changed if not in_scope(key[0])]
    print(f"compare: {len(changed)} changed, {len(added)} added and {len(removed)} removed endpoints", flush=True)
    if removed:
        lines.append("endpoints of the base that the patched netlist lacks:")
        lines += [f"  {name}/{pin}" for name, pin in removed]

    # Collect the cones of the new and changed register inputs in the patched netlist
    targets = [key for key in added + changed if key[0] != "port"]
    ports_changed = [key for key in added + changed if key[0] == "port"]
    cone = patched.cone([patched_ends[key] for key in targets if key[1] not in ("CLK",)])
    leaves = {}
    for name in cone:
        master, connections = patched.instances[name]
        for pin, net in connections.items():
            leaf = patched.leaf(net)
            if leaf is not None and direction(cells, master, pin) == "input":
                leaves[net] = list(leaf)
    base_registers = {base_name(name) for name, (master, _) in base.instances.items() if is_boundary(master, cells)}
    new_registers = sorted(name for name, (master, _) in patched.instances.items()
                           if is_boundary(master, cells) and base_name(name) not in base_registers)
    for key in targets:
        net = patched_ends[key]
        leaf = patched.leaf(net)
        if leaf is not None:
            leaves[net] = list(leaf)

    result = {
        "endpoints": [{"register": name, "pin": pin, "net": patched_ends[(name, pin)],
                       "new": (name, pin) in added} for name, pin in targets],
        "new_registers": [{"name": name, "master": patched.instances[name][0],
                           "connections": patched.instances[name][1]} for name in new_registers],
        "cells": [{"name": name, "master": patched.instances[name][0],
                   "connections": patched.instances[name][1]} for name in sorted(cone)],
        "leaves": dict(sorted(leaves.items())),
        "removed_endpoints": [list(key) for key in removed],
        "changed_ports": [list(key) for key in ports_changed],
    }
    Path(options.output).write_text(json.dumps(result, indent=1) + "\n")

    lines.append(f"random patterns per leaf: {WIDTH}")
    lines.append(f"scope of the patch: {' '.join(options.scope)}")
    lines.append(f"endpoints in scope proved equal by SAT: {proved}; found different by SAT alone: {len(unproved)}")
    lines += [f"  {name}/{pin}" for name, pin in unproved]
    lines.append(f"endpoints outside the scope that random patterns found changed: {len(outside)}")
    lines += [f"  {name}/{pin}" for name, pin in outside]
    lines.append(f"changed endpoints: {len(changed)}, added: {len(added)}, removed: {len(removed)}, "
                 f"output ports changed: {len(ports_changed)}")
    lines.append(f"new registers: {len(new_registers)}")
    lines += [f"  {name} ({patched.instances[name][0]})" for name in new_registers]
    lines.append("new and changed register inputs:")
    lines += [f"  {name}/{pin}{' (new)' if (name, pin) in added else ''}" for name, pin in targets]
    masters = {}
    for name in cone:
        masters[patched.instances[name][0]] = masters.get(patched.instances[name][0], 0) + 1
    lines.append(f"cone cells in the patched netlist: {len(cone)}")
    lines += [f"  {master:24s} {count:5d}" for master, count in sorted(masters.items())]
    lines.append(f"cone leaves: {len(leaves)}")
    kinds = {}
    for leaf in leaves.values():
        kinds[leaf[0]] = kinds.get(leaf[0], 0) + 1
    lines += [f"  {kind:10s} {count:5d}" for kind, count in sorted(kinds.items())]
    Path(options.report).write_text("\n".join(lines) + "\n")
    for line in lines[:40]:
        print(f"compare: {line}")
    if removed or ports_changed or outside or kinds.get("undriven"):
        print("compare: FAIL the patch removes endpoints, changes output ports or logic outside its scope, "
              "or reads undriven nets")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
