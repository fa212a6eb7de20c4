#!/usr/bin/env python3
"""Clock arrival at the port registers and the macros, after the clock tree."""

import argparse
import statistics
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_netlist  # noqa: E402
from check_scan_shift import buffer_polarity, is_register  # noqa: E402

NAME = "clock_skew"
CLOCKS = {"clk": 1000.0, "ring_clk": 5000.0}
# ASAP7 bar for a port register: 5% of the period, at least 30 ps
SHARE = 0.05
LEAST_PS = 30.0
GROUPS = ("s_axis", "m_axis", "ring", "scan")
# These ports carry a bound of their own in the constraints (-ignore_clock_latency)
# or are static, so their registers are not held to the clock's mean.
UNCLOCKED_PORTS = {"rst_n", "ring_rst_n", "ring_node_id", "scan_en", "scan_mode"}
MACRO_INPUTS = ("ce_in", "we_in", "addr_in", "wd_in")
MACRO_OUTPUT = "rd_out"


def fail(reason):
    print(f"FAIL {NAME}: {reason}")
    sys.exit(1)


def bar_ps(clock):
    return max(SHARE * CLOCKS[clock], LEAST_PS)


class Design:
    def __init__(self, netlist, directions, classes):
        self.netlist = netlist
        self.instances = netlist.instances
        self.directions = directions
        self.classes = classes
        self.drivers, self.loads = netlist.connections(directions)

    def master(self, instance):
        return self.instances[instance][0]

    def is_macro(self, instance):
        return self.classes.get(self.master(instance)) == "BLOCK"

    def pins(self, instance, wanted):
        """Nets of the pins of an instance with the wanted direction."""
        master = self.master(instance)
        nets = []
        for pin, bits in self.instances[instance][1].items():
            direction = self.directions[master].get(pin) or self.directions[master].get(f"{pin}[0]")
            if direction == wanted:
                nets += [self.netlist.net(bit) for bit in bits]
        return nets

    def pin_net(self, instance, pin):
        bits = self.instances[instance][1].get(pin, [])
        return self.netlist.net(bits[0]) if len(bits) == 1 else None

    def stops_at(self, instance):
        master = self.master(instance)
        return is_register(master) or master.startswith("ICG") or self.is_macro(instance)

    def forward_registers(self, nets):
        """Registers whose data pins the nets reach through logic."""
        found = set()
        pending = list(nets)
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads.get(net, []):
                if instance == "":
                    continue
                if self.stops_at(instance):
                    if is_register(self.master(instance)) and pin in ("D", "SI"):
                        found.add(instance)
                    continue
                pending += self.pins(instance, "OUTPUT")
        return found

    def backward_registers(self, nets):
        """Registers that drive the nets through logic."""
        found = set()
        pending = list(nets)
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, _ in self.drivers.get(net, []):
                if instance == "":
                    continue
                if self.stops_at(instance):
                    if is_register(self.master(instance)):
                        found.add(instance)
                    continue
                pending += self.pins(instance, "INPUT")
        return found

    def clock_network(self, port):
        """(buffers, sinks with no buffer ahead of them, all sinks) of the network behind a clock port."""
        buffers = 0
        unbuffered = 0
        sinks = 0
        pending = [(self.netlist.net(port), True)]
        seen = set()
        while pending:
            net, bare = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads.get(net, []):
                if instance == "":
                    continue
                master = self.master(instance)
                if master.startswith("ICG") and pin == "CLK":
                    pending.append((self.pin_net(instance, "GCLK"), bare))
                elif buffer_polarity(master) is not None and pin == "A":
                    buffers += 1
                    pending.append((self.pin_net(instance, "Y"), False))
                elif is_register(master) or self.is_macro(instance):
                    sinks += 1
                    unbuffered += bare
        return buffers, unbuffered, sinks


def port_group(port):
    name = port.split("[")[0]
    if name in UNCLOCKED_PORTS or name in CLOCKS:
        return None
    for group in GROUPS:
        if name.startswith(group + "_"):
            return group
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--database", required=True, help="the layout database that is judged")
    parser.add_argument("--netlist", required=True, help="the netlist written from that database")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--arrivals", required=True, help="file that the timing run writes")
    parser.add_argument("--time", required=True, help="shell command of the timing run")
    parser.add_argument("--log", required=True)
    arguments = parser.parse_args()

    for path in [arguments.database, arguments.netlist] + arguments.lef:
        if not Path(path).is_file():
            fail(f"missing input {path}")

    try:
        netlist = gate_netlist.Netlist(arguments.netlist)
        design = Design(netlist, *gate_netlist.read_lef(arguments.lef))
    except (ValueError, KeyError) as error:
        fail(f"cannot read the netlist: {error}")
    print(f"database {arguments.database}, netlist {arguments.netlist}")

    # Tree
    missing = []
    for clock in CLOCKS:
        buffers, unbuffered, sinks = design.clock_network(clock)
        print(f"{clock}: {sinks} sinks, {buffers} buffers and inverters, {unbuffered} sinks with no buffer ahead")
        # A few sinks left on the root are judged by their arrival below.
        if buffers == 0 or 2 * unbuffered > sinks:
            missing.append(clock)
    if missing:
        fail(f"no clock tree in {arguments.database} ({' and '.join(missing)})")

    # Registers at the ports and around the macros
    groups = defaultdict(set)
    for port, direction in netlist.ports.items():
        for bit in netlist.port_bits(port):
            group = port_group(bit)
            if group is None:
                continue
            net = netlist.net(bit)
            if direction == "input":
                groups[group] |= design.forward_registers([net])
            else:
                groups[group] |= design.backward_registers([net])
    macros = sorted(name for name in design.instances if design.is_macro(name))
    neighbours = {}
    for macro in macros:
        inputs = [netlist.net(bit) for pin in MACRO_INPUTS for bit in design.instances[macro][1].get(pin, [])]
        outputs = [netlist.net(bit) for bit in design.instances[macro][1].get(MACRO_OUTPUT, [])]
        neighbours[macro] = (design.backward_registers(inputs), design.forward_registers(outputs))

    # Arrivals from the timer
    with open(arguments.log, "w") as log:
        status = subprocess.run(arguments.time, shell=True, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not Path(arguments.arrivals).is_file():
        fail(f"the timing run ended with code {status}, see {arguments.log}")
    arrival = defaultdict(dict)
    clock_of = {}
    parasitics = "unknown"
    for line in Path(arguments.arrivals).read_text().splitlines():
        fields = line.split()
        if fields[0] == "parasitics":
            parasitics = " ".join(fields[1:])
        elif fields[0] == "arrival":
            corner, clock, pin, early, late = fields[1:]
            instance = pin.rsplit("/", 1)[0].replace("\\", "")
            # Early and late differ by the derates alone; their middle is the arrival.
            arrival[corner][instance] = (float(early) + float(late)) / 2
            clock_of[instance] = clock
    corners = sorted(arrival)
    if corners != ["ff", "ss"]:
        fail(f"the timing run gave arrivals at {corners or 'no corner'}, not at ss and ff")
    print(f"parasitics from {parasitics}; arrivals in ps, midway between early and late")

    problems = []
    for corner in ("ss", "ff"):
        times = arrival[corner]
        means = {}
        for clock in CLOCKS:
            sinks = [time for name, time in times.items() if clock_of[name] == clock and not design.is_macro(name)]
            if not sinks:
                fail(f"no register of {clock} has an arrival at {corner}")
            means[clock] = statistics.mean(sinks)
            print(f"{corner} {clock}: {len(sinks)} registers, insertion mean {means[clock]:.1f}, "
                  f"spread {max(sinks) - min(sinks):.1f}, bar {bar_ps(clock):.0f} around the mean")

        # Port registers against the mean of their clock
        print(f"{corner} {'group':<8} {'clock':<9} {'registers':>9} {'mean':>8} {'spread':>8} {'worst off':>9} {'bar':>5}")
        for group in sorted(groups):
            by_clock = defaultdict(list)
            for register in groups[group]:
                if register not in times:
                    problems.append(f"{register} has no clock arrival at {corner}")
                    continue
                by_clock[clock_of[register]].append(register)
            for clock, registers in sorted(by_clock.items()):
                values = [times[register] for register in registers]
                offsets = [(abs(times[register] - means[clock]), register) for register in registers]
                worst, register = max(offsets)
                print(f"{corner} {group:<8} {clock:<9} {len(values):>9} {statistics.mean(values):>8.1f} "
                      f"{max(values) - min(values):>8.1f} {worst:>9.1f} {bar_ps(clock):>5.0f}")
                over = sum(offset > bar_ps(clock) for offset, _ in offsets)
                if over:
                    problems.append(f"{over} {group} registers off the {clock} mean at {corner}, "
                                    f"worst {register} by {worst:.1f} ps")

        # Macros against their own input and read registers
        print(f"{corner} {'macro':<44} {'arrival':>8} {'inputs':>8} {'reads':>8} {'early':>7}")
        for macro in macros:
            if macro not in times:
                problems.append(f"macro {macro} has no clock arrival at {corner}")
                continue
            inputs, reads = neighbours[macro]
            input_mean = statistics.mean(times[name] for name in inputs if name in times) if inputs else None
            read_mean = statistics.mean(times[name] for name in reads if name in times) if reads else None
            if input_mean is None or read_mean is None:
                problems.append(f"macro {macro} has no input or read register")
                continue
            early = input_mean - times[macro]
            print(f"{corner} {macro:<44} {times[macro]:>8.1f} {input_mean:>8.1f} {read_mean:>8.1f} {early:>7.1f}")
            # The macros are clocked early against their input registers, so a
            # macro that comes later than them by more than the bar fails.
            if -early > bar_ps(clock_of[macro]):
                problems.append(f"macro {macro} is clocked {-early:.1f} ps after its input registers at {corner}")

    if problems:
        for problem in problems:
            print(f"problem: {problem}")
        fail("; ".join(problems[:3]) + (f" and {len(problems) - 3} more" if len(problems) > 3 else ""))
    print(f"PASS {NAME}")


if __name__ == "__main__":
    main()
