#!/usr/bin/env python3
"""The nets of each hand-off SPEF against the routed DEF: the same nets, each with the same pins."""

import argparse
import re
import sys


def plain(name):
    """A name without the escapes that DEF and SPEF put in front of brackets, dots and dollars."""
    return name.replace("\\", "")


def def_nets(def_file):
    """Pins of each net in the NETS section, as {net: set of (instance, pin)}, and the nets with wires.

    A port is the instance PIN. Special nets (the supplies) are left out.
    """
    nets = {}
    routed = set()
    name = None
    connecting = False
    inside = False
    with open(def_file) as text:
        for line in text:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            rest = line.strip()
            if rest.startswith("- "):
                words = rest.split()
                name = plain(words[1])
                nets[name] = set()
                connecting = True
                rest = " ".join(words[2:])
            if name is None:
                continue
            if connecting:
                head, plus, _ = rest.partition("+")
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    nets[name].add((plain(instance), plain(pin)))
                connecting = not plus and not head.rstrip().endswith(";")
            if re.search(r"\+ (ROUTED|FIXED|COVER)\b", rest):
                routed.add(name)
    return nets, routed


def spef_nets(spef_file):
    """Pins of each D_NET, as {net: set of (instance, pin)}, with ports as the instance PIN."""
    names = {}
    nets = {}
    section = None
    net = None
    with open(spef_file) as text:
        for line in text:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and not line.startswith("*PORTS") and not line.startswith("*D_NET"):
                    key, _, value = line.rstrip("\n").partition(" ")
                    names[key] = plain(value)
                    continue
                if line.strip() == "":
                    continue
                section = None
            if line.startswith("*D_NET"):
                net = plain(names.get(line.split()[1], line.split()[1]))
                nets[net] = set()
                section = "conn"
            elif line.startswith("*CAP") or line.startswith("*END"):
                section = None
            elif section == "conn" and line.startswith("*I "):
                reference = line.split()[1]
                instance, _, pin = reference.rpartition(":")
                nets[net].add((plain(names.get(instance, instance)), plain(pin)))
            elif section == "conn" and line.startswith("*P "):
                port = line.split()[1]
                nets[net].add(("PIN", plain(names.get(port, port))))
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF")
    parser.add_argument("--spef", nargs="+", required=True, help="one SPEF a corner, as CORNER=FILE")
    arguments = parser.parse_args()

    nets, routed = def_nets(arguments.def_file)
    if not nets:
        print(f"FAIL  def          no nets in {arguments.def_file}")
        return 1
    unwired = sorted(name for name in nets if name not in routed)
    unwired_loaded = [name for name in unwired if len(nets[name]) > 1]
    print(f"{'FAIL' if unwired_loaded else 'PASS'}  def          {len(nets)} nets in {arguments.def_file}, {len(routed)} with wires; "
          f"{len(unwired)} without, {len(unwired) - len(unwired_loaded)} of them on one pin or none"
          + (f"; without wires but with {len(unwired_loaded)} pins or more: {', '.join(unwired_loaded[:5])}" if unwired_loaded else ""))
    failed = bool(unwired_loaded)

    for entry in arguments.spef:
        corner, _, spef_file = entry.rpartition("=")
        extracted = spef_nets(spef_file)
        missing = sorted(routed - set(extracted))
        extra = sorted(set(extracted) - set(nets))
        differ = sorted(name for name in extracted if name in nets and extracted[name] != nets[name])
        faults = []
        if missing:
            faults.append(f"{len(missing)} nets with wires in the DEF only: {', '.join(missing[:5])}")
        if extra:
            faults.append(f"{len(extra)} nets in the SPEF only: {', '.join(extra[:5])}")
        for name in differ[:5]:
            only_def = sorted(nets[name] - extracted[name])
            only_spef = sorted(extracted[name] - nets[name])
            faults.append(f"net {name} differs, DEF only {only_def[:3]}, SPEF only {only_spef[:3]}")
        if len(differ) > 5:
            faults.append(f"{len(differ) - 5} more nets with other pins")
        label = f"spef {corner}" if corner else "spef"
        if faults or not extracted:
            failed = True
            print(f"FAIL  {label:12} {spef_file}: {len(extracted)} nets; " + "; ".join(faults or ["no nets"]))
        else:
            print(f"PASS  {label:12} {spef_file}: {len(extracted)} nets, every DEF net with wires, each with the DEF's "
                  f"{sum(len(pins) for pins in extracted.values())} pins in all")

    print(f"parasitics check: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
