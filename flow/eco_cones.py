#!/usr/bin/env python3
"""Edit list of a functional ECO: the changed registers' fan-in cones from a new netlist, as Tcl."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;", re.M)


def plain(name):
    """Name without the escape of a Verilog identifier"""
    return name[1:].strip() if name.startswith("\\") else name.strip()


def register_base(name):
    """Register name without the suffix that synthesis gives its flop type"""
    return name.split("$", 1)[0]


def read_lef_pins(lef_files):
    """Output pins and class of each master in the LEF files"""
    outputs = {}
    classes = {}
    for path in lef_files:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    outputs.setdefault(master, set())
                elif words[0] == "CLASS" and master and master not in classes:
                    classes[master] = words[1]
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin and words[1] == "OUTPUT":
                    outputs[master].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return outputs, classes


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");") + 2:]
    inputs = set()
    for high, low, name in PORT.findall(body):
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                inputs.add(f"{name}[{bit}]")
        else:
            inputs.add(name)
    cells = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire"):
            continue
        cells[plain(name)] = (master, {pin: plain(net) for pin, net in CONNECTION.findall(pins)})
    return inputs, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--old", required=True, help="netlist that the database was built from")
    parser.add_argument("--scope", action="append", required=True, help="register name prefix whose cones are replaced")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--patched-netlist", help="write the old netlist with the new cones here")
    args = parser.parse_args()

    outputs, classes = read_lef_pins(args.lef)
    inputs, cells = read_netlist(args.new)
    _, old_cells = read_netlist(args.old)

    def sequential(master, connections):
        return classes.get(master) == "BLOCK" or "CLK" in connections

    old_registers = {}
    for name, (master, connections) in old_cells.items():
        if sequential(master, connections) and classes.get(master) != "BLOCK" and not master.startswith("ICG"):
            old_registers[register_base(name)] = name

    # Drivers of every net of the new netlist
    drivers = {}
    registers = {}
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            if pin in outputs[master]:
                drivers[net] = (name, pin)
        if sequential(master, connections) and classes.get(master) != "BLOCK" and not master.startswith("ICG"):
            registers[register_base(name)] = name

    # Registers whose cones are replaced: every one in scope, and every new one
    changed = sorted(base for base in registers
                     if any(base.startswith(prefix) for prefix in args.scope) or base not in old_registers)
    added = [base for base in changed if base not in old_registers]
    removed = sorted(base for base in old_registers
                     if base not in registers and any(base.startswith(prefix) for prefix in args.scope))

    # Cones back to registers, ports and macro pins
    cone = []
    in_cone = set()
    leaves = {}
    pending = [cells[registers[base]][1]["D"] for base in changed]
    while pending:
        net = pending.pop()
        if net in leaves or net in drivers and drivers[net][0] in in_cone:
            continue
        if net in inputs:
            leaves[net] = ("port", net)
            continue
        if net not in drivers:
            sys.exit(f"net {net} has no driver in {args.new}")
        name, pin = drivers[net]
        master, connections = cells[name]
        if sequential(master, connections):
            if classes.get(master) == "BLOCK":
                leaves[net] = ("macro", name, pin)
            elif master.startswith("ICG"):
                sys.exit(f"cone reaches the clock gate {name}")
            else:
                leaves[net] = ("register", register_base(name), pin)
            continue
        in_cone.add(name)
        cone.append(name)
        for input_pin, input_net in connections.items():
            if input_pin not in outputs[master]:
                pending.append(input_net)

    # A new register read by logic outside the cones would change registers
    # that keep their old cones.
    changed_cells = {registers[base] for base in changed}
    for base in added:
        output = cells[registers[base]][1].get("QN")
        for name, (master, connections) in cells.items():
            if name in in_cone or name in changed_cells:
                continue
            if any(net == output for pin, net in connections.items() if pin not in outputs[master]):
                sys.exit(f"{name} reads the new register {base} outside the changed cones")

    # Names in the database: old registers keep theirs, new cells and nets are numbered
    net_names = {net: f"eco_net_{index}" for index, net in enumerate(sorted(
        {net for name in cone for net in cells[name][1].values()} - set(leaves)))}

    def net_name(net):
        return net_names.get(net, net)

    def tcl_list(items):
        return "{" + " ".join(tcl_word(item) for item in items) + "}"

    def tcl_word(text):
        return "{" + text + "}"

    with open(args.output, "w") as out:
        out.write(f"# Edit list from {args.new}\n\n")
        out.write("set eco_registers {\n")
        for base in changed:
            db_name = old_registers.get(base, registers[base])
            master, connections = cells[registers[base]]
            out.write(f"  {tcl_list([db_name, master, net_name(connections['D']), connections.get('QN', '')])}\n")
        out.write("}\n\n")
        out.write("set eco_added_registers " + tcl_list(old_registers.get(base, registers[base]) for base in added) + "\n")
        out.write("set eco_added_clocks " + tcl_list(
            f"{registers[base]} {cells[registers[base]][1]['CLK']}" for base in added) + "\n")
        out.write("set eco_removed_registers " + tcl_list(old_registers[base] for base in removed) + "\n\n")
        out.write("set eco_cells {\n")
        for index, name in enumerate(sorted(cone, key=lambda item: (len(item), item))):
            master, connections = cells[name]
            pins = []
            for pin, net in sorted(connections.items()):
                pins += [pin, net_name(net)]
            out.write(f"  {tcl_list([f'eco_cell_{index}', master, ' '.join(tcl_word(pin) for pin in pins)])}\n")
        out.write("}\n\n")
        out.write("set eco_leaves {\n")
        for net, leaf in sorted(leaves.items()):
            if leaf[0] == "register":
                leaf = ("register", old_registers.get(leaf[1], registers[leaf[1]]), leaf[2])
            out.write(f"  {tcl_list([net, *leaf])}\n")
        out.write("}\n")

    print(f"{len(changed)} registers ({len(added)} new, {len(removed)} removed), "
          f"{len(cone)} cone cells, {len(leaves)} leaves")

    if args.patched_netlist:
        patch_netlist(args, cells, old_cells, registers, old_registers, changed, added, cone, leaves,
                      net_names, outputs, classes)


def verilog_name(name):
    """A name as Verilog writes it, escaped where it needs to be"""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*\[\d+\]", name):
        return name
    return "\\" + name + " "


def patch_netlist(args, cells, old_cells, registers, old_registers, changed, added, cone, leaves,
                  net_names, outputs, classes):
    """The old netlist with the changed registers fed by the new cones and the old cones swept.

    It is what synthesis of the changed RTL gives for those registers, on top of the old
    synthesis for the rest, so the routed ECO can be compared with it register by register.
    """
    with open(args.old) as handle:
        text = handle.read()
    header_end = text.index(");") + 2
    body = text[header_end:]

    # Outputs of new registers get names of their own
    register_nets = {}

    def old_net(net):
        leaf = leaves[net]
        if leaf[0] == "port":
            return net
        if leaf[0] == "register":
            if leaf[1] not in old_registers:
                return register_nets.setdefault(net, f"eco_register_net_{len(register_nets)}")
            return old_cells[old_registers[leaf[1]]][1][leaf[2]]
        return old_cells[leaf[1]][1][leaf[2]]

    def mapped(net):
        if net in leaves:
            return old_net(net)
        if net in net_names:
            return net_names[net]
        sys.exit(f"net {net} of the new cones has no name in the patched netlist")

    # Loads of every old net, to sweep what the old cones leave without one
    loads = {}
    drivers = {}
    for name, (master, connections) in old_cells.items():
        for pin, net in connections.items():
            if pin in outputs[master]:
                drivers.setdefault(net, []).append(name)
            else:
                loads[net] = loads.get(net, 0) + 1
    port_outputs = set()
    for high, low, name in re.findall(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;", body, re.M):
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                port_outputs.add(f"{name}[{bit}]")
        else:
            port_outputs.add(name)

    new_inputs = {}
    removed = set()
    pending = []
    for base in changed:
        if base not in old_registers:
            continue
        name = old_registers[base]
        old_input = old_cells[name][1]["D"]
        new_inputs[name] = mapped(cells[registers[base]][1]["D"])
        loads[old_input] -= 1
        pending.append(old_input)
    while pending:
        net = pending.pop()
        if loads.get(net, 0) > 0 or net in port_outputs:
            continue
        for name in drivers.get(net, []):
            master, connections = old_cells[name]
            if name in removed or classes.get(master) == "BLOCK" or "CLK" in connections:
                continue
            if any(loads.get(output, 0) > 0 or output in port_outputs
                   for pin, output in connections.items() if pin in outputs[master]):
                continue
            removed.add(name)
            for pin, input_net in connections.items():
                if pin not in outputs[master]:
                    loads[input_net] -= 1
                    pending.append(input_net)

    # The body again, instance by instance
    pieces = []
    position = 0
    for match in INSTANCE.finditer(body):
        master, name = match.group(1), plain(match.group(2))
        if master in ("module", "input", "output", "wire"):
            continue
        pieces.append(body[position:match.start()])
        position = match.end()
        if name in removed:
            continue
        instance = match.group(0)
        if name in new_inputs:
            instance = re.sub(r"\.D\(\s*[^()]*?\s*\)", lambda _: f".D({verilog_name(new_inputs[name])})", instance)
        pieces.append(instance)
    tail = body[position:]
    end = tail.rindex("endmodule")

    instances = []
    for index, name in enumerate(sorted(cone, key=lambda item: (len(item), item))):
        master, connections = cells[name]
        pins = ", ".join(f".{pin}({verilog_name(mapped(net))})" for pin, net in sorted(connections.items()))
        instances.append(f"  {master} eco_cell_{index} ({pins});\n")
    for base in added:
        master, connections = cells[registers[base]]
        pins = ", ".join(f".{pin}({verilog_name(mapped(net) if pin != 'CLK' else net)})"
                         for pin, net in sorted(connections.items()))
        instances.append(f"  {master} {verilog_name(registers[base])} ({pins});\n")
    # The new wires are declared ahead of the first instance, which may already use them.
    wires = [f"  wire {net};\n" for net in sorted(set(net_names.values()) | set(register_nets.values()))]

    with open(args.patched_netlist, "w") as out:
        out.write(text[:header_end])
        out.write(pieces[0])
        out.write("".join(wires))
        out.write("".join(pieces[1:]))
        out.write(tail[:end])
        out.write("".join(instances))
        out.write(tail[end:])
    print(f"patched netlist: {len(removed)} cells swept, {len(cone)} cone cells and {len(added)} registers added")


if __name__ == "__main__":
    main()
