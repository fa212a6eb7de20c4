# Release 1.5: release 1.4's function with the header length patches, laid out anew from
# its own synthesis on release 1.0's outline (flow/header_length.mk), then its power
# recovery. The limits are the specification's.
include = ["signoff/nvme_tx_digest.limits.toml", "signoff/nvme_tx_digest_release_modes.toml"]
design = "build/header_length/source/eco_design.json"

[files]
synth = "build/header_length/synth/nvme_tx_digest.v"
def = "build/header_length/recovery/final.def"
gds = "build/header_length/recovery/final.gds"

# Against the routed database before the power recovery, as make rebuilds it. The
# recovery changes sizes and threshold voltages and removes hold cells, so logic, ports,
# pins, the outline and the clock tree hold.
[frozen]
start = "build/header_length/flow/final.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]

# Targets of the recovery, set from sign-off's reading of the start before the recovery
# ran (run record header-length), by the derivative's rules: 0.45 mW of the start's
# 109.77 mW, at least 1,200 hold cells removed, no cell added to the start's 85,957,
# setup at SS at least +15 ps, and hold at FF at least the start's worst, +9.0 ps in each
# mode.
[[goal]]
figure = "power_mw"
max = 109.3

[[goal]]
figure = "placed_cells"
max = 85957

[[goal]]
figure = "cells_removed"
min = 1200

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.015

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0090

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.0090
