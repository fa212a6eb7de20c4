#!/usr/bin/env python3
"""Summary of an ECO: changes of the layout against its start, slack of the ECO's endpoints and router violations."""

import argparse
import hashlib
import re
import sys

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|LOCKED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
PHYSICAL = ("FILLER", "TAPCELL")


def read_def(path):
    """Cells as name: (master, x, y, orientation) and nets as name: (pins, hash of the wiring)"""
    cells = {}
    nets = {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                match = COMPONENT.match(line)
                if match:
                    name, master, _, x, y, orientation = match.groups()
                    cells[name] = (master, int(x), int(y), orientation)
            elif section == "nets":
                stripped = line.strip()
                if net is None and stripped.startswith("- "):
                    words = stripped.split()
                    net = [words[1], [], hashlib.sha1(), False]
                    stripped = " ".join(words[2:])
                if net is None:
                    continue
                if "+ ROUTED" in stripped or "+ FIXED" in stripped:
                    net[3] = True
                if net[3]:
                    net[2].update(stripped.encode())
                else:
                    net[1] += re.findall(r"\( (\S+) (\S+) \)", stripped)
                if stripped.endswith(";"):
                    nets[net[0]] = (frozenset(net[1]), net[2].hexdigest() if net[3] else None)
                    net = None
    return cells, nets


def is_physical(master):
    return master.startswith(PHYSICAL)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF that the ECO started from")
    parser.add_argument("--final", required=True, help="DEF of the ECO")
    parser.add_argument("--timing", nargs="+", required=True, help="summary lines of the endpoint timing")
    parser.add_argument("--route", nargs="+", required=True, help="violation reports of the detailed routes")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    start_cells, start_nets = read_def(args.start)
    final_cells, final_nets = read_def(args.final)

    def logic(cells):
        return {name: cell for name, cell in cells.items() if not is_physical(cell[0])}

    start_logic = logic(start_cells)
    final_logic = logic(final_cells)
    added = sorted(set(final_logic) - set(start_logic))
    removed = sorted(set(start_logic) - set(final_logic))
    kept = set(start_logic) & set(final_logic)
    resized = sorted(name for name in kept if start_logic[name][0] != final_logic[name][0])
    moved = sorted(name for name in kept if start_logic[name][1:] != final_logic[name][1:])
    fill_start = sum(1 for cell in start_cells.values() if cell[0].startswith("FILLER"))
    fill_final = sum(1 for cell in final_cells.values() if cell[0].startswith("FILLER"))

    common = set(start_nets) & set(final_nets)
    rerouted = sorted(name for name in common if start_nets[name][1] != final_nets[name][1])
    reconnected = sorted(name for name in common if start_nets[name][0] != final_nets[name][0])
    new_nets = sorted(set(final_nets) - set(start_nets))
    gone_nets = sorted(set(start_nets) - set(final_nets))
    untouched_rerouted = [name for name in rerouted if name not in set(reconnected)]

    violations = 0
    for path in args.route:
        with open(path) as handle:
            violations += sum(1 for line in handle if "violation type" in line.lower())

    timing = []
    misses = 0
    for path in args.timing:
        with open(path) as handle:
            line = handle.read().strip()
        timing.append(line)
        match = re.search(r"(\d+) misses", line)
        misses += int(match.group(1)) if match else 1

    lines = [
        f"cells added {len(added)}, removed {len(removed)}, resized {len(resized)}, moved {len(moved)}",
        f"fill cells {fill_start} before, {fill_final} after",
        f"nets rerouted {len(rerouted)} of {len(common)} kept ({len(reconnected)} with changed pins, "
        f"{len(untouched_rerouted)} only rerouted), {len(new_nets)} new, {len(gone_nets)} removed",
        f"detailed route violations {violations}",
        *timing,
        "",
        "added: " + " ".join(added),
        "removed: " + " ".join(removed),
        "resized: " + " ".join(resized),
        "moved: " + " ".join(moved),
        "rerouted without changed pins: " + " ".join(untouched_rerouted),
    ]
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:4 + len(timing)]))

    failures = []
    if violations:
        failures.append(f"{violations} router violations")
    if misses:
        failures.append(f"{misses} timing misses on the ECO's endpoints")
    if moved:
        failures.append(f"{len(moved)} cells of the start moved")
    if failures:
        sys.exit("ECO failed: " + ", ".join(failures))


if __name__ == "__main__":
    main()
