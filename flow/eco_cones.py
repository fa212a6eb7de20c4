#!/usr/bin/env python3
"""Edit list of a functional ECO: the changed registers' fan-in cones from a new netlist, as Tcl."""

import argparse
import gzip
import itertools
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


def read_functions(lib_files, masters):
    """Output function of each named master, from its Liberty, as a Python expression"""
    functions = {}
    for path in lib_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)", line)
                if match:
                    cell = match.group(1) if match.group(1) in masters else None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if match and pin:
                    expression = match.group(1).replace("!", " not ").replace("*", " and ").replace("+", " or ")
                    functions[(cell, pin)] = expression
    return functions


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
    parser.add_argument("--boundary", action="append", default=[],
                        help="net of the new netlist at which the cones stop; it is joined to the old net of the same function")
    parser.add_argument("--lib", action="append", default=[], help="Liberty files, for the functions of the boundary cones")
    parser.add_argument("--prefix", default="eco", help="first word of the names of new cells and nets")
    parser.add_argument("--reference", help="netlist whose cells may serve a boundary net that the old one lacks")
    parser.add_argument("--case", action="append", default=[], help="PORT=0|1 of the functional mode")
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

    # Boundary nets: each is joined to the old net with the same support and function
    leaves = {}
    if args.boundary:
        _, reference_cells = read_netlist(args.reference) if args.reference else (None, {})
        masters = {master for master, _ in cells.values()} | {master for master, _ in old_cells.values()} \
            | {master for master, _ in reference_cells.values()}
        functions = read_functions(args.lib, masters)
        case = dict(setting.split("=", 1) for setting in args.case)
        case = {port: value == "1" for port, value in case.items()}
        for net in args.boundary:
            if net not in drivers:
                sys.exit(f"boundary net {net} has no driver in {args.new}")
            leaf = join_boundary(net, cells, drivers, inputs, old_cells, reference_cells, outputs, sequential,
                                 functions, case)
            if leaf:
                leaves[net] = leaf

    # Cones back to registers, ports and macro pins
    cone = []
    in_cone = set()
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
    net_names = {net: f"{args.prefix}_net_{index}" for index, net in enumerate(sorted(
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
            out.write(f"  {tcl_list([f'{args.prefix}_cell_{index}', master, ' '.join(tcl_word(pin) for pin in pins)])}\n")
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


def cone_of(start, cell_map, driver_map, outputs, sequential, stop=frozenset()):
    """Combinational cells behind a net, outputs first, and the nets where the cone ends"""
    cone, support, pending, seen = [], [], [start], set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in stop or current not in driver_map:
            support.append(current)
            continue
        name, pin = driver_map[current]
        master, connections = cell_map[name]
        if sequential(master, connections):
            support.append(current)
            continue
        cone.append((name, pin))
        pending += [n for p, n in connections.items() if p not in outputs[master]]
    return cone, sorted(support)


def evaluate(start, cone, cell_map, values, functions, outputs):
    """Value of a net from values of its cone's inputs; None stands for unknown"""
    known = dict(values)
    while start not in known:
        progress = False
        for name, pin in reversed(cone):
            master, connections = cell_map[name]
            if connections[pin] in known:
                continue
            pins = {p: n for p, n in connections.items() if p not in outputs[master]}
            if not all(n in known for n in pins.values()):
                continue
            unknown = [p for p, n in pins.items() if known[n] is None]
            results = set()
            for values_unknown in itertools.product([False, True], repeat=len(unknown)):
                scope = {p: known[n] for p, n in pins.items()}
                scope.update(zip(unknown, values_unknown))
                results.add(bool(eval(functions[(master, pin)], {}, scope)))
            known[connections[pin]] = results.pop() if len(results) == 1 else None
            progress = True
        if not progress:
            sys.exit(f"cone of {start} cannot be evaluated")
    return known


def find_equal_net(net, new_table, keys, cell_map, outputs, sequential, functions, case, ports):
    """A net of another netlist with the same inputs and truth table as a boundary net.

    Under the case values the net must depend on no port, as static timing sees it: a
    path stops only at a cell whose output the constants fix. Of several, the one with
    the smallest cone wins.
    """
    drivers, loads, by_key = {}, {}, {}
    for name, (master, connections) in cell_map.items():
        for pin, cell_net in connections.items():
            if pin in outputs[master]:
                drivers[cell_net] = (name, pin)
            else:
                loads.setdefault(cell_net, []).append(name)
    for cell_net, (name, pin) in drivers.items():
        master, connections = cell_map[name]
        if sequential(master, connections):
            by_key[("register", register_base(name), pin)] = cell_net
    support = []
    for key in keys:
        if key[0] == "port":
            support.append(key[1])
        elif key in by_key:
            support.append(by_key[key])
        else:
            return None
    stop = set(support)

    candidates, frontier = set(), set(support)
    for _ in range(4):
        following = set()
        for cell_net in frontier:
            for name in loads.get(cell_net, []):
                master, connections = cell_map[name]
                if not sequential(master, connections):
                    following |= {n for p, n in connections.items() if p in outputs[master]}
        candidates |= following
        frontier = following

    assignments = list(itertools.product([False, True], repeat=len(support)))
    found = []
    for candidate in sorted(candidates):
        cone, cone_support = cone_of(candidate, cell_map, drivers, outputs, sequential, stop)
        if set(cone_support) != stop:
            continue
        table = [evaluate(candidate, cone, cell_map, dict(zip(support, values)), functions, outputs)[candidate]
                 for values in assignments]
        if table != new_table:
            continue
        constants = {n: (case[n] if n in case else None) for n in support}
        known = evaluate(candidate, cone, cell_map, constants, functions, outputs)
        live, pending, seen = [], [candidate], set()
        while pending:
            current = pending.pop()
            if current in seen or known.get(current) is not None:
                continue
            seen.add(current)
            if current in stop:
                if current in ports:
                    live.append(current)
                continue
            name, _ = drivers[current]
            master, connections = cell_map[name]
            pending += [n for p, n in connections.items() if p not in outputs[master]]
        if live:
            print(f"boundary net {net}: {candidate} has its function, but {', '.join(sorted(live))} reach it under the case values")
            continue
        found.append((len(cone), candidate, cone))
    if not found:
        return None
    found.sort(key=lambda item: (item[0], item[1]))
    return found[0][1], found[0][2], support


def join_boundary(net, cells, drivers, inputs, old_cells, reference_cells, outputs, sequential, functions, case):
    """Leaf for a boundary net: the start's own net of its function, or release cells copied in.

    The boundary net's cone is traced back to ports and register outputs, and its truth
    table taken. The old netlist is searched first. Where it has no net of that function
    that the case values free of ports, the reference netlist is searched, and that net's
    cone replaces the new synthesis's driver of the boundary net, so that the new cells
    copy it.
    """
    new_cone, new_support = cone_of(net, cells, drivers, outputs, sequential)
    if len(new_support) > 8:
        sys.exit(f"boundary net {net} reads {len(new_support)} nets, too many to compare")
    keys = []
    for support_net in new_support:
        if support_net in inputs:
            keys.append(("port", support_net))
        else:
            name, pin = drivers[support_net]
            keys.append(("register", register_base(name), pin))
    assignments = list(itertools.product([False, True], repeat=len(new_support)))
    new_table = [evaluate(net, new_cone, cells, dict(zip(new_support, values)), functions, outputs)[net]
                 for values in assignments]
    ports = {key[1] for key in keys if key[0] == "port"}

    match = find_equal_net(net, new_table, keys, old_cells, outputs, sequential, functions, case, ports)
    if match:
        print(f"boundary net {net} joins {match[0]} of the old netlist ({len(match[1])} cells)")
        return ("net", match[0])
    match = reference_cells and find_equal_net(net, new_table, keys, reference_cells, outputs, sequential,
                                               functions, case, ports)
    if not match:
        sys.exit(f"boundary net {net}: no net of the old or reference netlist has its function free of ports")
    reference_net, cone, support = match
    renamed = {reference: new for reference, new in zip(support, new_support)}
    for name, pin in cone:
        master, connections = reference_cells[name]
        mapped = {}
        for cell_pin, cell_net in connections.items():
            if cell_net in renamed:
                mapped[cell_pin] = renamed[cell_net]
            elif cell_net == reference_net:
                mapped[cell_pin] = net
            else:
                mapped[cell_pin] = f"reference_{cell_net}"
        cells[f"reference_{name}"] = (master, mapped)
        for cell_pin, cell_net in mapped.items():
            if cell_pin in outputs[master]:
                drivers[cell_net] = (f"reference_{name}", cell_pin)
    print(f"boundary net {net} copies {reference_net} of the reference netlist ({len(cone)} cells)")
    return None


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
        if leaf[0] == "net":
            return leaf[1]
        if leaf[0] == "register":
            if leaf[1] not in old_registers:
                return register_nets.setdefault(net, f"{args.prefix}_register_net_{len(register_nets)}")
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
        instances.append(f"  {master} {args.prefix}_cell_{index} ({pins});\n")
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
