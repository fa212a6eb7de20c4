"""Read a design for a formal proof with its clock gates as enables (run by yosys -y)."""
import os
import sys

from pyosys import libyosys as ys

GATE = "\\ICGx1_ASAP7_75t_L"


def port(cell, name):
    return cell.getPort(ys.IdString(name))


def bits(signal):
    return [ys.log_signal(signal.extract(index, 1)) for index in range(signal.size())]


# GATES_READ is a yosys script that reads the design, GATES_OUT the RTLIL to write
design = ys.Design()
ys.run_pass("script " + os.environ["GATES_READ"], design)
ys.run_pass("hierarchy -check", design)
ys.run_pass("opt_clean", design)

module = design.top_module()
gates = [cell for cell in list(module.cells_.values()) if cell.type.str() == GATE]
gate_of_clock = {ys.log_signal(port(gate, "\\GCLK")): gate for gate in gates}

# Every flip-flop on a gated clock moves to the gate's clock with its enable
moved = 0
for cell in list(module.cells_.values()):
    if cell.type.str() != "$dff":
        continue
    gate = gate_of_clock.get(ys.log_signal(port(cell, "\\CLK")))
    if gate is None:
        continue
    enable = module.addWire(ys.IdString("$gate_enable$%d" % moved), 1)
    module.addOr(ys.IdString("$gate_or$%d" % moved), port(gate, "\\ENA"), port(gate, "\\SE"), ys.SigSpec(enable))
    cell.type = ys.IdString("$dffe")
    cell.setParam(ys.IdString("\\EN_POLARITY"), ys.Const(1, 1))
    cell.setPort(ys.IdString("\\EN"), ys.SigSpec(enable))
    cell.setPort(ys.IdString("\\CLK"), port(gate, "\\CLK"))
    moved += 1

# The reading holds only where a gated clock reaches flip-flops alone, so any
# other reader of it, or of a net joined to it, stops the script.
gated = set(gate_of_clock)
joined = True
while joined:
    joined = False
    for left, right in module.connections_:
        for pair in zip(bits(left), bits(right)):
            if (pair[0] in gated) != (pair[1] in gated):
                gated.update(pair)
                joined = True
for cell in module.cells_.values():
    for name, signal in cell.connections_.items():
        if cell.type.str() == GATE and name.str() == "\\GCLK":
            continue
        if any(bit in gated for bit in bits(signal)):
            sys.exit("gates_as_enables: %s reads a gated clock on %s" % (cell.name.str(), name.str()))

for gate in gates:
    module.remove(gate)
ys.run_pass("opt_clean", design)
ys.run_pass("write_rtlil " + os.environ["GATES_OUT"], design)
print("gates_as_enables: %d flip-flops moved onto the enables of %d clock gates" % (moved, len(gates)))
