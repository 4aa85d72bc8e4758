#!/usr/bin/env python3
# Scan shift through every chain

import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from check_common import finish

CHECK = "scan_shift"
CHAINS = 12
BENCH = Path(__file__).with_name("scan_shift_tb.sv")
FLAVOURS = ("L", "R", "SL")
EXTRA_CYCLES = 100


class ChainError(Exception):
    pass


# Copy the kit's RVT models, and its empty models of tap, fill and decap cells, for every flavour the
# netlist uses. The models have no delays, so every flop and latch output is delayed by 10 ps. A flop
# deeper in the zero-delay clock tree would otherwise capture its neighbour's new value at the same edge.
def build_models(kit_dir, model_dir):
    model_dir.mkdir(parents=True, exist_ok=True)
    files = []
    outputs = {}
    for source in sorted(kit_dir.glob("asap7sc7p5t_*_RVT_*.v")) + [kit_dir / "empty.v"]:
        text = source.read_text()
        if "_SEQ_" in source.name:
            text = re.sub(r"^(\s*)buf \((QN?), (int_fwire_\w+)\);", r"\1buf #0.01 (\2, \3);", text, flags=re.M)
        for flavour in FLAVOURS:
            copy = model_dir / f"{source.stem}_{flavour}.v"
            flavoured = text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}")
            copy.write_text(flavoured)
            files.append(copy)
            for name, body in re.findall(r"^module (\w+)\s*(?:\(.*?\))?\s*;(.*?)^endmodule", flavoured, re.M | re.S):
                outputs[name] = {pin.strip() for line in re.findall(r"^\s*output\s+([^;]+);", body, re.M)
                                 for pin in line.split(",")}
    return files, outputs


def macro_outputs(path):
    text = path.read_text()
    name = re.search(r"^module (\w+)", text, re.M).group(1)
    return name, set(re.findall(r"output\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*(\w+)", text))


# Read every instance and assign of the top module in a flat netlist
def read_netlist(path, top):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
    match = re.search(rf"^module {top}\b(.*?)^endmodule", text, re.M | re.S)
    if not match:
        raise ChainError(f"{path} holds no module {top}")
    instances = []
    aliases = {}
    for statement in match.group(1).split(";"):
        statement = statement.strip()
        assign = re.fullmatch(r"assign\s+(\S+)\s*=\s*(\S+)", statement)
        if assign:
            aliases[assign.group(1)] = assign.group(2)
            continue
        instance = re.fullmatch(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)", statement, re.S)
        if not instance or instance.group(1) in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", instance.group(3))}
        instances.append((instance.group(1), instance.group(2), pins))
    return instances, aliases


# Follow one scan_out back through buffers, inverters, lockup latches and scan flops to its scan_in
def trace(net, drivers, aliases):
    flops = 0
    inversions = 0
    latches = 0
    seen = set()
    while True:
        start = re.fullmatch(r"scan_in\[(\d+)\]", net)
        if start:
            return int(start.group(1)), flops, inversions % 2, latches
        if net in aliases:
            net = aliases[net]
            continue
        if net not in drivers:
            raise ChainError(f"net {net} has no driver")
        master, name, pin, pins = drivers[net]
        if name in seen:
            raise ChainError(f"the chain loops at {name}")
        seen.add(name)
        if master.startswith(("BUF", "HB")):
            net = pins["A"]
        elif master.startswith("INV"):
            net = pins["A"]
            inversions += 1
        elif "SI" in pins and "SE" in pins:
            net = pins["SI"]
            flops += 1
            inversions += pin == "QN"
        elif master.startswith(("DLL", "DHL")):
            net = pins["D"]
            latches += 1
        else:
            raise ChainError(f"{name} ({master}) drives it and is no chain element")


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("--netlist", default="build/flow/6_final.v", type=Path)
    parser.add_argument("--top", default="ilvaite_hrc")
    parser.add_argument("--models", default="tb/models", type=Path)
    parser.add_argument("--macros", default="fakeram7_128x64,fakeregfile_128x64,fakeregfile_32x46")
    parser.add_argument("--check-dir", default="build/checks", type=Path)
    parser.add_argument("--seed", default=1, type=int)
    options = parser.parse_args()
    work_dir = options.check_dir / CHECK
    kit_dir = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"

    # Build the cell models
    print(f"{CHECK}: reading {options.netlist}", flush=True)
    if not options.netlist.is_file():
        finish(CHECK, options.check_dir, False, "none", f"{options.netlist} is missing")
    macro_files = [options.models / f"{macro}.sv" for macro in options.macros.split(",")]
    missing = [str(path) for path in macro_files if not path.is_file()]
    if missing:
        finish(CHECK, options.check_dir, False, "none", f"missing macro models: {' '.join(missing)}")
    try:
        model_files, outputs = build_models(kit_dir, work_dir / "models")
    except OSError as error:
        finish(CHECK, options.check_dir, False, "none", f"kit models can't be read: {error}")
    outputs.update(macro_outputs(path) for path in macro_files)

    # Map every net to its driver
    try:
        instances, aliases = read_netlist(options.netlist, options.top)
    except (OSError, UnicodeDecodeError, ChainError) as error:
        finish(CHECK, options.check_dir, False, "none", f"{options.netlist} can't be read: {error}")
    unknown = sorted({master for master, _, _ in instances if master not in outputs})
    if unknown:
        finish(CHECK, options.check_dir, False, "none", f"no model for {len(unknown)} cells, among them {' '.join(unknown[:5])}")
    drivers = {}
    for master, name, pins in instances:
        for pin, net in pins.items():
            if pin in outputs[master] and net:
                drivers[net] = (master, name, pin, pins)
    scan_flops = sum(1 for _, _, pins in instances if "SI" in pins and "SE" in pins)
    print(f"{CHECK}: {len(instances)} instances, {scan_flops} scan flops", flush=True)

    # Trace the chains
    chains = []
    failures = []
    for index in range(CHAINS):
        try:
            start, length, inverted, latches = trace(f"scan_out[{index}]", drivers, aliases)
        except ChainError as error:
            failures.append(f"scan_out[{index}]: {error}")
            print(f"{CHECK}: scan_out[{index}] traces to no chain: {error}", flush=True)
            continue
        chains.append((index, start, length, inverted))
        print(f"{CHECK}: scan_out[{index}] from scan_in[{start}], {length} flops, {latches} lockup latches, "
              f"{'inverting' if inverted else 'not inverting'}", flush=True)
    if failures:
        finish(CHECK, options.check_dir, False, f"0/{CHAINS}", f"{len(failures)} chains not stitched, first {failures[0]}")
    starts = [start for _, start, _, _ in chains]
    if len(set(starts)) != CHAINS:
        finish(CHECK, options.check_dir, False, f"0/{CHAINS}", f"chains share scan inputs: {starts}")

    # Require chain k to run from scan_in[k] to scan_out[k], within one flop of the others' length
    crossed = [f"scan_out[{index}] from scan_in[{start}]" for index, start, _, _ in chains if start != index]
    if crossed:
        finish(CHECK, options.check_dir, False, f"0/{CHAINS}", f"chains cross their ports: {', '.join(crossed)}")
    lengths = [length for _, _, length, _ in chains]
    if max(lengths) - min(lengths) > 1:
        finish(CHECK, options.check_dir, False, f"0/{CHAINS}", f"chain lengths {min(lengths)} to {max(lengths)} differ by more than one flop")
    on_chains = sum(length for _, _, length, _ in chains)
    if on_chains != scan_flops:
        finish(CHECK, options.check_dir, False, f"0/{CHAINS}", f"the chains hold {on_chains} of {scan_flops} scan flops")

    # Write a random pattern long enough to fill and flush the longest chain
    cycles = max(length for _, _, length, _ in chains) + EXTRA_CYCLES
    generator = random.Random(options.seed)
    pattern = [[generator.randint(0, 1) for _ in range(CHAINS)] for _ in range(cycles)]
    pattern_file = work_dir / "pattern.txt"
    pattern_file.write_text("".join("".join(str(bits[chain]) for chain in reversed(range(CHAINS))) + "\n"
                                    for bits in pattern))

    # Compile and shift
    image = work_dir / "sim.vvp"
    command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(image), str(BENCH), str(options.netlist)]
    command += [str(path) for path in macro_files + model_files]
    print(f"{CHECK}: compiling with Icarus", flush=True)
    compiled = subprocess.run(command, capture_output=True, text=True)
    (work_dir / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        errors = [line for line in compiled.stderr.splitlines() if ": error:" in line]
        first = (errors or compiled.stderr.strip().splitlines() or ["no message"])[0]
        finish(CHECK, options.check_dir, False, "none", f"Icarus can't compile the netlist ({len(errors)} errors, the first at {first})")
    record_file = work_dir / "scan_out.txt"
    record_file.unlink(missing_ok=True)
    log = []
    with subprocess.Popen(["vvp", "-n", str(image), f"+pattern={pattern_file}", f"+output={record_file}",
                           f"+cycles={cycles}"], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True) as run:
        for line in run.stdout:
            log.append(line)
            if line.startswith(f"{CHECK}:"):
                print(line.rstrip(), flush=True)
    (work_dir / "sim.log").write_text("".join(log))
    if run.returncode != 0 or "RESULT done\n" not in log or not record_file.is_file():
        finish(CHECK, options.check_dir, False, "none", "the shift simulation ended early")

    # Compare each scan_out with its scan_in, delayed by the chain length and inverted by its parity
    records = record_file.read_text().split()
    if len(records) != cycles + 1:
        finish(CHECK, options.check_dir, False, "none", f"{len(records)} scan_out records for {cycles + 1} cycles")
    passed = 0
    for index, start, length, inverted in chains:
        seen = [records[cycle][CHAINS - 1 - index] for cycle in range(cycles + 1)]
        first_known = next((cycle for cycle, value in enumerate(seen) if value in "01"), None)
        wrong = sum(1 for cycle in range(length, cycles + 1)
                    if seen[cycle] != str(pattern[cycle - length][start] ^ inverted))
        good = wrong == 0 and first_known == length
        passed += good
        print(f"{CHECK}: chain {index}: {length} flops, first known bit after {first_known} edges, "
              f"{wrong} of {cycles + 1 - length} bits wrong, {'pass' if good else 'FAIL'}", flush=True)
    figure = f"{passed}/{CHAINS}"
    if passed != CHAINS:
        finish(CHECK, options.check_dir, False, figure, "chains shifted the pattern wrongly")
    finish(CHECK, options.check_dir, True, figure)


if __name__ == "__main__":
    main()
