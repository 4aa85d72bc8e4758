#!/usr/bin/env python3
# Worst paths before and after the CLIPS ECO

import argparse
import sys
from pathlib import Path

WORST = 20


def read_paths(path):
    paths = {}
    for line in path.read_text().splitlines():
        mode, check, corner, slack, start, end, nets = line.split("\t")
        paths[(mode, check, end)] = (float(slack), start, set(nets.split()))
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, type=Path)
    parser.add_argument("--output", required=True, type=Path)
    parser.add_argument("--tolerance", type=float, default=0.5,
                        help="ps that a path of the base may lose without a net of the ECO on it")
    options = parser.parse_args()

    # Nets whose pins the ECO changed, in the netlist step and in the repair
    changed = set()
    for name in ("clips_3_grt_nets.txt", "clips_5_repair_grt_nets.txt"):
        changed |= set((options.reports / name).read_text().split())

    lines = [f"nets with pins changed by the ECO: {len(changed)}", ""]
    losses = []
    for mode in ("func", "shift"):
        before = read_paths(options.reports / f"paths_base_{mode}.txt")
        after = read_paths(options.reports / f"paths_clips_{mode}.txt")
        for check, corner in (("setup", "SS"), ("hold", "FF")):
            worst_before = sorted((value[0], end) for (m, c, end), value in before.items() if c == check)[:WORST]
            worst_after = sorted((value[0], end) for (m, c, end), value in after.items() if c == check)[:WORST]
            lines.append(f"{mode} {check} at {corner}, {WORST} worst endpoints before and after")
            lines.append(f"{'before ps':>9}  {'endpoint':60s} {'after ps':>9}  endpoint")
            for (slack_before, end_before), (slack_after, end_after) in zip(worst_before, worst_after):
                lines.append(f"{slack_before:9.1f}  {end_before[:60]:60s} {slack_after:9.1f}  {end_after[:60]}")
            lines.append("")

            # Compare every endpoint of the base, and tell paths through the ECO's nets from the rest
            for key, (slack, start, nets) in before.items():
                if key[1] != check or key not in after:
                    continue
                new_slack, new_start, new_nets = after[key]
                touched = bool((nets | new_nets) & changed)
                if new_slack < slack - 0.05:
                    losses.append((new_slack - slack, mode, check, corner, key[2], slack, new_slack, touched))
            new_ends = [key for key in after if key[1] == check and key not in before]
            lines.append(f"{mode} {check}: {len(new_ends)} endpoints that only the ECO has")
            lines.append("")

    untouched = [loss for loss in losses if not loss[7]]
    lines.append(f"endpoints of the base that lost slack: {len(losses)}, "
                 f"{len(losses) - len(untouched)} through a net of the ECO, {len(untouched)} through none")
    lines.append(f"{'loss ps':>8} {'mode':5s} {'check':5s} {'corner':6s} {'before':>8} {'after':>8}  touched  endpoint")
    for loss, mode, check, corner, end, slack, new_slack, touched in sorted(losses)[:60]:
        lines.append(f"{loss:8.1f} {mode:5s} {check:5s} {corner:6s} {slack:8.1f} {new_slack:8.1f}  "
                     f"{'yes' if touched else 'no':7s}  {end}")
    worst_untouched = min((loss[0] for loss in untouched), default=0.0)
    passed = worst_untouched >= -options.tolerance
    lines.append("")
    lines.append(f"{'PASS' if passed else 'FAIL'} paths: the largest loss on a path without an ECO net is "
                 f"{max(0.0, -worst_untouched):.1f} ps (tolerance {options.tolerance:.1f} ps)")
    options.output.write_text("\n".join(lines) + "\n")
    for line in lines[-3:]:
        print(f"paths_compare: {line}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
