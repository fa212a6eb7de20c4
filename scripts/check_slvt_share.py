#!/usr/bin/env python3
"""Share of SLVT cells in a placed or routed DEF, or in a netlist."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

NAME = "slvt_share"
LIMIT = 0.35
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
# Taps, fillers and decaps carry no logic and are not counted as cells.
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP", "FILL")


def fail(reason):
    print(f"FAIL {NAME}: {reason}")
    sys.exit(1)


def def_masters(text):
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        return None
    declared = int(text[start:].split()[1])
    masters = [match.group(1) for match in re.finditer(r"^\s*-\s+\S+\s+(\S+)", text[start:end], re.M)]
    if len(masters) != declared:
        fail(f"COMPONENTS declares {declared} cells, {len(masters)} were read")
    return masters


def netlist_masters(path):
    sys.path.insert(0, str(Path(__file__).resolve().parent))
    import gate_netlist

    return [master for master, _ in gate_netlist.Netlist(path).instances.values()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="a DEF, or a Verilog netlist")
    arguments = parser.parse_args()

    path = Path(arguments.layout)
    if not path.is_file():
        fail(f"missing input {path}")
    masters = def_masters(path.read_text()) if path.suffix == ".def" else netlist_masters(path)
    if masters is None:
        fail(f"{path} has no COMPONENTS section")
    print(f"{path}: {len(masters)} instances")

    flavours = Counter()
    physical = Counter()
    others = Counter()
    for master in masters:
        match = FLAVOUR.search(master)
        if match is None:
            others[master] += 1
        elif master.startswith(PHYSICAL_ONLY):
            physical[match.group(1)] += 1
        else:
            flavours[match.group(1)] += 1
    cells = sum(flavours.values())
    if cells == 0:
        fail(f"{path} holds no standard cell")

    print(f"{'flavour':<8} {'cells':>7} {'share':>7}")
    for flavour in ("L", "SL", "R", "SRAM"):
        if flavours[flavour]:
            print(f"{flavour:<8} {flavours[flavour]:>7} {100.0 * flavours[flavour] / cells:>6.2f}%")
    print(f"{'total':<8} {cells:>7}")
    print(f"not counted: {sum(physical.values())} taps and fillers, "
          + ", ".join(f"{count} {master}" for master, count in sorted(others.items())))

    share = flavours["SL"] / cells
    if share > LIMIT:
        fail(f"SLVT is {100.0 * share:.2f}% of {cells} cells, over {100.0 * LIMIT:.0f}%")
    print(f"SLVT {100.0 * share:.2f}% of {cells} cells, limit {100.0 * LIMIT:.0f}%")
    print(f"PASS {NAME}")


if __name__ == "__main__":
    main()
