#!/usr/bin/env python3
"""Bad copies of hand-off views, on which the hand-off checks must fail."""

import argparse
import re
import sys


def move_lef_pin(arguments):
    """Mirrors one pin to the opposite edge of the block, on the same layer."""
    text = open(arguments.input).read()
    width = float(re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M).group(1))
    start = text.index(f"  PIN {arguments.pin}\n")
    end = text.index(f"  END {arguments.pin}\n", start)

    def mirror(match):
        left, bottom, right, top = (float(value) for value in match.group(1).split())
        return f"RECT  {width - right:.3f} {bottom:.3f} {width - left:.3f} {top:.3f} ;"

    pin, count = re.subn(r"RECT\s+([\d.\s]+?)\s*;", mirror, text[start:end])
    if count == 0:
        sys.exit(f"{arguments.pin} has no shape in {arguments.input}")
    open(arguments.output, "w").write(text[:start] + pin + text[end:])
    print(f"moved {count} shapes of {arguments.pin} to the opposite edge")


def obstruction_lines(text, layer):
    """Start and end offsets of the rectangles under one layer of the macro's obstructions."""
    section = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    if not section:
        return []
    found = []
    current = None
    for line in re.finditer(r"^.*$\n?", section.group(1), re.M):
        words = line.group(0).split()
        if words[:1] == ["LAYER"]:
            current = words[1]
        elif words[:1] == ["RECT"] and current == layer:
            found.append((section.start(1) + line.start(), section.start(1) + line.end()))
    return found


def cover_supply_pins(arguments):
    """Puts back one obstruction over the whole block on a layer, over its supply pins too."""
    text = open(arguments.input).read()
    width, height = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M).groups()
    lines = obstruction_lines(text, arguments.layer)
    if not lines:
        sys.exit(f"no obstruction on {arguments.layer} in {arguments.input}")
    indent = re.match(r"\s*", text[lines[0][0]:]).group(0)
    whole = f"{indent}RECT  0 0 {width} {height} ;\n"
    text = text[:lines[0][0]] + whole + text[lines[-1][1]:]
    open(arguments.output, "w").write(text)
    print(f"{len(lines)} obstructions on {arguments.layer} replaced by one over the whole block")


def drop_obstruction(arguments):
    """Leaves out the first obstruction rectangle of a layer."""
    text = open(arguments.input).read()
    lines = obstruction_lines(text, arguments.layer)
    if not lines:
        sys.exit(f"no obstruction on {arguments.layer} in {arguments.input}")
    start, end = lines[0]
    open(arguments.output, "w").write(text[:start] + text[end:])
    print(f"left out the obstruction {text[start:end].strip()} on {arguments.layer}")


def drop_spef_net(arguments):
    """Leaves out the parasitics of the first net that has a driver and a load."""
    dropped = None
    with open(arguments.input) as source, open(arguments.output, "w") as target:
        section = []
        for line in source:
            if section:
                section.append(line)
                if line.startswith("*END"):
                    connections = sum(1 for entry in section if re.match(r"\*[IP] ", entry))
                    if dropped is None and connections >= 2:
                        dropped = section[0].split()[1]
                    else:
                        target.writelines(section)
                    section = []
            elif line.startswith("*D_NET"):
                section = [line]
            else:
                target.write(line)
    if dropped is None:
        sys.exit(f"no net with a driver and a load in {arguments.input}")
    print(f"left out the parasitics of net {dropped}")


def change_sdc_period(arguments):
    """Gives one clock another period."""
    text = open(arguments.input).read()
    pattern = rf"(create_clock -name {arguments.clock} -period )([\d.]+)"
    match = re.search(pattern, text)
    if not match:
        sys.exit(f"no create_clock of {arguments.clock} in {arguments.input}")
    text = re.sub(pattern, rf"\g<1>{arguments.period}", text, count=1)
    open(arguments.output, "w").write(text)
    print(f"period of {arguments.clock} changed from {match.group(2)} to {arguments.period}")


def change_sdc_delay(arguments):
    """Adds time to the late input delay of one port."""
    text = open(arguments.input).read()
    port = re.escape(arguments.port)
    pattern = rf"^(set_input_delay )([\d.]+)( [^\n]*-max [^\n]*\[get_ports \{{{port}\}}\])$"
    match = re.search(pattern, text, flags=re.MULTILINE)
    if not match:
        sys.exit(f"no late input delay of {arguments.port} in {arguments.input}")
    delay = float(match.group(2)) + float(arguments.add)
    text = re.sub(pattern, rf"\g<1>{delay:.3f}\g<3>", text, count=1, flags=re.MULTILINE)
    open(arguments.output, "w").write(text)
    print(f"late input delay of {arguments.port} changed from {match.group(2)} to {delay:.3f}")


def change_netlist_gate(arguments):
    """Gives one gate another function of the same pins, keeping its drive and flavor."""
    text = open(arguments.input).read()
    pattern = rf"^(\s*)([A-Za-z0-9]+?)(x\w+_ASAP7_75t_\w+)(\s+{re.escape(arguments.cell)}\s*\()"
    match = re.search(pattern, text, flags=re.MULTILINE)
    if not match:
        sys.exit(f"no gate {arguments.cell} in {arguments.input}")
    text = re.sub(pattern, rf"\g<1>{arguments.function}\g<3>\g<4>", text, count=1, flags=re.MULTILINE)
    open(arguments.output, "w").write(text)
    print(f"{arguments.cell} changed from {match.group(2)}{match.group(3)} to {arguments.function}{match.group(3)}")


def drop_gds_pin(arguments):
    """Deletes the pin shape under one pin's label in the top cell."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(arguments.input)
    top = layout.top_cell()
    deleted = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for text in top.shapes(index).each(db.Shapes.STexts):
            if text.text_string != arguments.pin:
                continue
            pin_index = layout.find_layer(info.layer, arguments.pin_datatype)
            point = text.text_pos
            for shape in list(top.shapes(pin_index).each_overlapping(db.Box(point, point))):
                top.shapes(pin_index).erase(shape)
                deleted += 1
    if deleted == 0:
        sys.exit(f"no pin shape of {arguments.pin} in {arguments.input}")
    layout.write(arguments.output)
    print(f"deleted {deleted} pin shapes of {arguments.pin}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    lef = commands.add_parser("lef", help=move_lef_pin.__doc__)
    lef.add_argument("--pin", required=True)
    lef.set_defaults(run=move_lef_pin)
    cover = commands.add_parser("cover", help=cover_supply_pins.__doc__)
    cover.add_argument("--layer", required=True)
    cover.set_defaults(run=cover_supply_pins)
    gap = commands.add_parser("gap", help=drop_obstruction.__doc__)
    gap.add_argument("--layer", required=True)
    gap.set_defaults(run=drop_obstruction)
    spef = commands.add_parser("spef", help=drop_spef_net.__doc__)
    spef.set_defaults(run=drop_spef_net)
    sdc = commands.add_parser("sdc", help=change_sdc_period.__doc__)
    sdc.add_argument("--clock", required=True)
    sdc.add_argument("--period", required=True)
    sdc.set_defaults(run=change_sdc_period)
    delay = commands.add_parser("delay", help=change_sdc_delay.__doc__)
    delay.add_argument("--port", required=True)
    delay.add_argument("--add", required=True)
    delay.set_defaults(run=change_sdc_delay)
    gds = commands.add_parser("gds", help=drop_gds_pin.__doc__)
    gds.add_argument("--pin", required=True)
    gds.add_argument("--pin-datatype", type=int, default=251)
    gds.set_defaults(run=drop_gds_pin)
    netlist = commands.add_parser("netlist", help=change_netlist_gate.__doc__)
    netlist.add_argument("--cell", required=True)
    netlist.add_argument("--function", required=True)
    netlist.set_defaults(run=change_netlist_gate)
    for command in (lef, cover, gap, spef, sdc, delay, gds, netlist):
        command.add_argument("input")
        command.add_argument("output")
    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
