#!/usr/bin/env python3
"""Scan shift through every chain of a placed or routed netlist."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_netlist  # noqa: E402

NAME = "scan_shift"
CLK_CHAINS = 15
RING_CHAIN = 15
# Samples compared after the first bit arrives; a random pattern of this
# length matches a wrong delay with a chance of 2^-64.
SETTLE_CYCLES = 64
SHIFT_LINE = re.compile(r"^SHIFT chain (\d+) (?:length (\d+) inverted ([01])|none)$")


def fail(reason):
    print(f"FAIL {NAME}: {reason}")
    sys.exit(1)


def is_scan_flop(master):
    return master.startswith(("SDFH", "SDFL"))


def is_register(master):
    return master.startswith(("SDF", "DFF", "DHL", "DLL", "ASYNC_DFF"))


def buffer_polarity(master):
    """0 for a buffer, 1 for an inverter, None for any other cell."""
    if master.startswith(("BUF", "HB")):
        return 0
    if master.startswith(("INV", "CKINV")):
        return 1
    return None


class Chains:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.instances = netlist.instances
        self.drivers, self.loads = netlist.connections(directions)

    def pin_net(self, instance, pin):
        bits = self.instances[instance][1].get(pin, [])
        return self.netlist.net(bits[0]) if len(bits) == 1 else None

    def clock_root(self, instance):
        """The clock port behind a register's CLK, through buffers and clock gates."""
        net = self.pin_net(instance, "CLK")
        for _ in range(64):
            if net is None:
                return "unconnected"
            sources = self.drivers.get(net, [])
            if len(sources) != 1:
                return "undriven" if not sources else "several drivers"
            source, pin = sources[0]
            if source == "":
                return pin
            master = self.instances[source][0]
            if master.startswith("ICG"):
                net = self.pin_net(source, "CLK")
            elif buffer_polarity(master) is not None:
                net = self.pin_net(source, "A")
            else:
                return f"{source} ({master})"
        return "a loop"

    def next_stops(self, net):
        """Scan inputs and scan_out bits reached from a net through buffers and inverters."""
        stops = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, parity = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.loads.get(current, []):
                if instance == "":
                    if pin.startswith("scan_out["):
                        stops.append(("", pin, parity))
                    continue
                master = self.instances[instance][0]
                polarity = buffer_polarity(master)
                if is_scan_flop(master) and pin == "SI":
                    stops.append((instance, pin, parity))
                elif polarity is not None and pin == "A":
                    output = self.pin_net(instance, "Y")
                    if output is not None:
                        pending.append((output, parity ^ polarity))
        return stops

    def trace(self, index):
        """(flops, inversions, problem) of the chain from scan_in[index]."""
        flops = []
        inversions = 0
        on_chain = set()
        net = self.netlist.net(f"scan_in[{index}]")
        while True:
            stops = self.next_stops(net)
            outputs = [stop for stop in stops if stop[0] == ""]
            inputs = [stop for stop in stops if stop[0] != ""]
            where = f"after {flops[-1]}" if flops else "at scan_in"
            if len(inputs) > 1 or (inputs and outputs):
                return flops, inversions, f"forks {where} into {len(inputs)} scan inputs and {len(outputs)} outputs"
            if outputs:
                port = outputs[0][1]
                if port != f"scan_out[{index}]":
                    return flops, inversions, f"ends on {port}"
                return flops, inversions + outputs[0][2], None
            if not inputs:
                return flops, inversions, f"is cut {where}"
            flop, _, parity = inputs[0]
            if flop in on_chain:
                return flops, inversions, f"loops back to {flop}"
            on_chain.add(flop)
            flops.append(flop)
            inversions += parity
            # The kit's scan flops have only QN, so every stage inverts.
            net = self.pin_net(flop, "QN")
            inversions += 1
            if net is None:
                return flops, inversions, f"has no output net on {flop}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--simulate", required=True, help="shell command that builds and runs the testbench")
    parser.add_argument("--log", required=True)
    arguments = parser.parse_args()

    for path in [arguments.netlist] + arguments.lef:
        if not Path(path).is_file():
            fail(f"missing input {path}")

    # Chains traced in the netlist
    try:
        netlist = gate_netlist.Netlist(arguments.netlist)
        chains = Chains(netlist, gate_netlist.read_lef(arguments.lef)[0])
    except (ValueError, KeyError) as error:
        fail(f"cannot read the netlist: {error}")
    chain_count = len(netlist.port_bits("scan_in"))
    print(f"netlist {arguments.netlist}: {len(netlist.instances)} instances, {chain_count} chains")
    if chain_count != CLK_CHAINS + 1:
        fail(f"{chain_count} scan inputs, where {CLK_CHAINS + 1} are planned")

    problems = []
    traced = {}
    owner = {}
    print(f"{'chain':>5} {'clock':>9} {'flops':>6} {'inverted':>8}  first and last flop")
    for index in range(chain_count):
        flops, inversions, problem = chains.trace(index)
        roots = sorted({chains.clock_root(flop) for flop in flops})
        clock = roots[0] if len(roots) == 1 else "+".join(roots) or "-"
        ends = f"{flops[0]} .. {flops[-1]}" if flops else "-"
        print(f"{index:>5} {clock:>9} {len(flops):>6} {inversions % 2:>8}  {ends}")
        wanted = "ring_clk" if index == RING_CHAIN else "clk"
        if problem:
            problems.append(f"chain {index} {problem}")
        elif clock != wanted:
            problems.append(f"chain {index} is clocked by {clock}, not {wanted}")
        else:
            traced[index] = (len(flops), inversions % 2)
        for flop in flops:
            owner.setdefault(flop, index)

    # Every register on exactly one chain
    registers = [name for name, (master, _) in netlist.instances.items() if is_register(master)]
    off_chain = [name for name in registers if name not in owner]
    print(f"registers {len(registers)}, on chains {len(owner)}, off chains {len(off_chain)}")
    if off_chain:
        shown = ", ".join(name for name in sorted(off_chain)[:3])
        problems.append(f"{len(off_chain)} registers are on no chain ({shown})")

    # Shift through the netlist
    cycles = max([length for length, _ in traced.values()], default=0) + SETTLE_CYCLES + 32
    print(f"shift of {cycles} cycles with scan_en and scan_mode high")
    command = f"{arguments.simulate} +shift_cycles={cycles}"
    with open(arguments.log, "w") as log:
        status = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT).returncode
    lines = Path(arguments.log).read_text(errors="replace").splitlines()
    observed = {}
    for line in lines:
        match = SHIFT_LINE.match(line.strip())
        if match:
            observed[int(match.group(1))] = (int(match.group(2)), int(match.group(3))) if match.group(2) else None
    if status != 0 or "SHIFT done" not in lines:
        fail(f"the simulation ended with code {status} and no result, see {arguments.log}")

    print(f"{'chain':>5} {'traced':>12} {'shifted':>12}")
    for index in range(chain_count):
        expected = traced.get(index)
        seen = observed.get(index)
        shown_expected = f"{expected[0]} {'inv' if expected[1] else 'true'}" if expected else "broken"
        shown_seen = f"{seen[0]} {'inv' if seen[1] else 'true'}" if seen else "no shift"
        print(f"{index:>5} {shown_expected:>12} {shown_seen:>12}")
        if expected and seen != expected:
            problems.append(f"chain {index} shifts as {shown_seen}, traced {shown_expected}")
        if not expected and seen:
            problems.append(f"chain {index} shifts as {shown_seen} though its trace failed")

    if problems:
        for problem in problems:
            print(f"problem: {problem}")
        fail("; ".join(problems[:3]) + (f" and {len(problems) - 3} more" if len(problems) > 3 else ""))
    print(f"PASS {NAME}")


if __name__ == "__main__":
    main()
