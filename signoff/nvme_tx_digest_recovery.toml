# Release 1.3: power and area recovery on release 1.2's routed database. The function
# is release 1.2's, and the limits are the specification's.
include = ["signoff/nvme_tx_digest.limits.toml", "signoff/nvme_tx_digest_eco_design.toml"]

[files]
def = "build/recovery/flow/final.def"
gds = "build/recovery/flow/final.gds"

# Against release 1.2's routed database, as make rebuilds it. The recovery only
# removes hold cells, adds a buffer, and changes sizes and threshold voltages, so
# logic, ports, pins and the outline hold, and so does the clock tree, which it
# does not touch. Placement is not held: removed cells leave it by design.
[frozen]
start = "build/eco/flow/final.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]

# Targets of the recovery, set from release 1.2's breakdown before the first run
# (run record power-recovery): 0.5 mW of sign-off's 110.0, and at least 1,200 of
# the 3,041 hold cells that do not serve an input port. Setup at SS keeps release
# 1.2's worst.
[[goal]]
figure = "power_mw"
max = 109.5

[[goal]]
figure = "placed_cells"
max = 85091

[[goal]]
figure = "cells_removed"
min = 1200

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0095

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0066

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.0042

# No cell of release 1.2 may move
[[goal]]
figure = "cells_moved"
max = 0
