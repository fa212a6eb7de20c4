#!/usr/bin/env python3
"""Boundary timing of the hand-off timing views against the routed block, port by port."""

import argparse
import sys
from pathlib import Path

# The worst figure of a group is the largest, but for the early clock to
# output, where the smallest one binds hold at the chip.
WORST = {"setup": max, "hold": max, "late": max, "early": min}
ORDER = ["stream_in", "stream_ready", "ring_in", "stream_out", "stream_accept", "ring_out"]
NAMES = {
    "stream_in": "s_axis_* inputs",
    "stream_ready": "m_axis_tready",
    "ring_in": "ring inputs",
    "stream_out": "m_axis_* outputs",
    "stream_accept": "s_axis_tready",
    "ring_out": "ring outputs",
}


def read_figures(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 4 or fields[2] not in WORST:
            raise ValueError(f"{path}:{number}: unread line {line!r}")
        group, port, check, value = fields
        figures[(group, port, check)] = float(value)
    if not figures:
        raise ValueError(f"{path}: no figures")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--figures", type=Path, required=True, help="folder of flat_CORNER.tsv and model_CORNER.tsv")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference of a port in ps")
    parser.add_argument("--table", type=Path, required=True)
    arguments = parser.parse_args()

    failures = []
    rows = []
    late_of_view = {}
    for corner in arguments.corners:
        try:
            flat = read_figures(arguments.figures / f"flat_{corner}.tsv")
            view = read_figures(arguments.figures / f"model_{corner}.tsv")
        except (OSError, ValueError) as error:
            print(f"FAIL  {corner:8} {error}")
            failures.append(corner)
            continue
        if flat.keys() != view.keys():
            only = sorted(flat.keys() ^ view.keys())
            print(f"FAIL  {corner:8} {len(only)} figures in one file only, first {only[0]}")
            failures.append(corner)
            continue

        groups = {}
        for key in flat:
            groups.setdefault((key[0], key[2]), []).append(key)
        for group in ORDER:
            for check in WORST:
                keys = groups.get((group, check))
                if not keys:
                    continue
                worst = WORST[check]
                flat_worst = worst(flat[key] for key in keys)
                view_worst = worst(view[key] for key in keys)
                port_key = max(keys, key=lambda key: abs(view[key] - flat[key]))
                spread = view[port_key] - flat[port_key]
                rows.append((corner, NAMES[group], check, len(keys), flat_worst, view_worst, view_worst - flat_worst, spread, port_key[1]))
                if check == "late":
                    late_of_view[(corner, group)] = view_worst
                if abs(spread) > arguments.tolerance:
                    failures.append(f"{corner} {group} {check}")

    header = ("corner", "ports", "check", "count", "flat", "view", "difference", "largest port difference", "at port")
    lines = ["\t".join(header)]
    for row in rows:
        corner, group, check, count, flat_worst, view_worst, difference, spread, port = row
        lines.append(f"{corner}\t{group}\t{check}\t{count}\t{flat_worst:.2f}\t{view_worst:.2f}\t{difference:+.2f}\t{spread:+.2f}\t{port}")
        status = "PASS" if abs(spread) <= arguments.tolerance else "FAIL"
        print(f"{status}  {corner:8} {group:17} {check:6} {count:4} ports: flat {flat_worst:8.2f} ps, view {view_worst:8.2f} ps, "
              f"difference {difference:+.2f}, largest at a port {spread:+.2f} ({port})")
    arguments.table.write_text("\n".join(lines) + "\n")

    # A view written with the slow corner loaded would show the slow clock to output.
    if "slow" in arguments.corners and "fast" in arguments.corners:
        for group in ("stream_out", "stream_accept", "ring_out"):
            slow = late_of_view.get(("slow", group))
            fast = late_of_view.get(("fast", group))
            if slow is None or fast is None:
                print(f"FAIL  fast view {NAMES[group]:17} no late clock to output to compare")
                failures.append(f"fast view {group}")
                continue
            status = "PASS" if fast < slow else "FAIL"
            if status == "FAIL":
                failures.append(f"fast view {group}")
            print(f"{status}  fast view {NAMES[group]:17} late clock to output {fast:.2f} ps against {slow:.2f} ps in the slow view")

    if failures:
        print(f"timing views: FAIL ({', '.join(failures)}), tolerance {arguments.tolerance} ps a port")
        return 1
    print(f"timing views: PASS, every port within {arguments.tolerance} ps of the routed block")
    return 0


if __name__ == "__main__":
    sys.exit(main())
