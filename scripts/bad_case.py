#!/usr/bin/env python3
"""Bad inputs for the project's own checks: derive one from a case, or judge a check's answer to it."""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_netlist  # noqa: E402
from check_scan_shift import Chains  # noqa: E402


def read_case(path):
    case = {}
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, value = line.partition(":")
        case[key.strip()] = value.strip()
    for key in ("check", "edit", "expect"):
        if key not in case:
            raise SystemExit(f"{path}: no '{key}:' line")
    return case


def instance_span(text, name):
    """Start and end of an instance statement in netlist text."""
    for written in ("\\" + name + " ", name + " "):
        match = re.search(r"(?<=\s)" + re.escape(written) + r"\s*\(", text)
        if match:
            return match.start(), text.index(";", match.end()) + 1
    raise SystemExit(f"instance {name} not found in the netlist text")


def pin_span(text, span, pin):
    match = re.compile(r"\." + pin + r"\(([^()]*)\)").search(text, span[0], span[1])
    if not match:
        raise SystemExit(f"pin {pin} not found at {text[span[0]:span[0] + 80]}")
    return match.start(1), match.end(1)


def chain_flops(netlist_path, lef, index):
    netlist = gate_netlist.Netlist(netlist_path)
    chains = Chains(netlist, gate_netlist.read_lef(lef)[0])
    flops, _, problem = chains.trace(index)
    if problem:
        raise SystemExit(f"chain {index} of the good netlist already {problem}")
    return flops


def cut_scan_in(text, arguments, words):
    first = chain_flops(arguments.input, arguments.lef, int(words[0]))[0]
    start, end = pin_span(text, instance_span(text, first), "SI")
    print(f"cut the scan input of {first}, first flop of chain {words[0]}")
    return text[:start] + text[end:]


def swap_scan_inputs(text, arguments, words):
    flops = chain_flops(arguments.input, arguments.lef, int(words[0]))
    first, second = flops[int(words[1])], flops[int(words[2])]
    first_pin = pin_span(text, instance_span(text, first), "SI")
    second_pin = pin_span(text, instance_span(text, second), "SI")
    first_net = text[first_pin[0]:first_pin[1]]
    second_net = text[second_pin[0]:second_pin[1]]
    print(f"swapped the scan inputs of {first} and {second}, flops {words[1]} and {words[2]} of chain {words[0]}")
    edits = sorted([(first_pin, second_net), (second_pin, first_net)], reverse=True)
    for (start, end), net in edits:
        text = text[:start] + net + text[end:]
    return text


def tie_pin(text, arguments, words):
    chain, position, pin, value = words
    flop = chain_flops(arguments.input, arguments.lef, int(chain))[int(position)]
    start, end = pin_span(text, instance_span(text, flop), pin)
    print(f"tied {pin} of {flop}, flop {position} of chain {chain}, to {value}")
    return text[:start] + value + text[end:]


def clock_from_port(arguments, words):
    """Writes a layout script that hangs one port register's clock pin on the clock port."""
    from check_clock_skew import Design

    port, clock = words
    netlist = gate_netlist.Netlist(arguments.input)
    design = Design(netlist, *gate_netlist.read_lef(arguments.lef))
    registers = sorted(design.forward_registers([netlist.net(port)]))
    if not registers:
        raise SystemExit(f"{port} reaches no register")
    register = registers[0]
    output = Path(arguments.output)
    output.mkdir(parents=True, exist_ok=True)
    database = Path(arguments.database)
    script = [
        f"read_db {database}",
        "set block [ord::get_db_block]",
        f"set register [$block findInst {{{register}}}]",
        "set pin [$register findITerm CLK]",
        "$pin disconnect",
        f"$pin connect [[$block findBTerm {clock}] getNet]",
        f"write_db {output / database.name}",
        f"write_verilog {output / database.with_suffix('.v').name}",
    ]
    (output / "edit.tcl").write_text("\n".join(script) + "\n")
    print(f"{register}, which {port} reaches, will be clocked straight from the {clock} port")


def flavour(text, arguments, words):
    old, new = words
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    pattern = re.compile(r"^(\s*-\s+\S+\s+\S+?)_ASAP7_75t_" + old + r"\b", re.M)
    section, count = pattern.subn(r"\1_ASAP7_75t_" + new, text[start:end])
    print(f"renamed {count} cells from _{old} to _{new}")
    return text[:start] + section + text[end:]


def remove_line(arguments, words):
    """Copies the RTL with one line removed, and lists it in place of the original."""
    target, wanted = words
    files = json.loads(Path(arguments.input).read_text())["files"]
    if target not in files:
        raise SystemExit(f"{target} is not an RTL file of {arguments.input}")
    output = Path(arguments.output)
    output.mkdir(parents=True, exist_ok=True)
    lines = Path(target).read_text().splitlines(keepends=True)
    kept = [line for line in lines if line.strip() != wanted]
    if len(kept) != len(lines) - 1:
        raise SystemExit(f"'{wanted}' stands {len(lines) - len(kept)} times in {target}, not once")
    copy = output / Path(target).name
    copy.write_text("".join(kept))
    listed = [str(copy) if name == target else name for name in files]
    (output / "rtl.f").write_text("\n".join(listed) + "\n")
    print(f"removed '{wanted}' from a copy of {target} in {output}")


def make(arguments):
    case = read_case(arguments.case)
    kind, *words = case["edit"].split(None, 2 if case["edit"].startswith("remove_line") else -1)
    if kind == "none":
        print(f"{arguments.input} is the bad input as it stands")
        return
    if kind == "remove_line":
        remove_line(arguments, words)
        return
    if kind == "clock_from_port":
        clock_from_port(arguments, words)
        return
    edits = {
        "cut_scan_in": cut_scan_in,
        "swap_scan_inputs": swap_scan_inputs,
        "tie_pin": tie_pin,
        "flavour": flavour,
    }
    if kind not in edits:
        raise SystemExit(f"{arguments.case}: unknown edit {kind}")
    text = Path(arguments.input).read_text()
    edited = edits[kind](text, arguments, words)
    if edited == text:
        raise SystemExit(f"{arguments.case}: the edit changed nothing")
    Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.output).write_text(edited)


def judge(arguments):
    """Passes only if the check failed, with the reason that the case expects."""
    case = read_case(arguments.case)
    lines = [line for line in Path(arguments.log).read_text(errors="replace").splitlines() if line.strip()]
    last = lines[-1] if lines else ""
    print(f"{Path(arguments.case).stem}: exit {arguments.status}, {last}")
    prefix = f"FAIL {case['check']}: "
    if arguments.status != 0 and last.startswith(prefix) and case["expect"] in last:
        print(f"PASS selftest {Path(arguments.case).stem}")
        return 0
    print(f"FAIL selftest {Path(arguments.case).stem}: the check did not fail with '{case['expect']}'")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    maker = commands.add_parser("make", help="write the bad input of a case")
    maker.add_argument("case")
    maker.add_argument("input", help="the good input: a netlist, a DEF or design.json")
    maker.add_argument("output", help="the bad copy, or a folder for RTL copies")
    maker.add_argument("--lef", nargs="*", default=[])
    maker.add_argument("--database", help="the layout database that a layout edit starts from")
    judge_parser = commands.add_parser("judge", help="judge the check's answer to a bad input")
    judge_parser.add_argument("case")
    judge_parser.add_argument("log")
    judge_parser.add_argument("status", type=int)
    arguments = parser.parse_args()
    if arguments.command == "make":
        make(arguments)
    else:
        sys.exit(judge(arguments))


if __name__ == "__main__":
    main()
