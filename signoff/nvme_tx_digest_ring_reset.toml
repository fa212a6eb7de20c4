# Release 1.4: the ring reset ECO on release 1.3's routed database. The RTL and the bench
# are release 1.2's patched copy with the patches of eco/ring_reset, and the limits are the
# specification's.
include = ["signoff/nvme_tx_digest.limits.toml", "signoff/nvme_tx_digest_ring_reset_design.toml"]

[files]
def = "build/ring_reset/flow/final.def"
gds = "build/ring_reset/flow/final.gds"

# Against release 1.3's routed database, as make rebuilds it. The ECO replaces the cones of
# the ring node's changed registers and adds six registers, which take clock leaves of the
# existing tree. Everything else keeps its logic, place and wiring.
[frozen]
start = "build/recovery/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
except = [
  "u_ring.u_link.*",
  "u_ring.u_sync_rst.*",
  "u_ring.u_sync_ring_rst.*",
  "u_ring.u_server.main_down*",
  "u_ring.u_server.main_due*",
  "u_ring.u_server.ring_echo*",
  "u_ring.u_server.shared_history*",
  "u_ring.u_server.acknowledge_toggle*",
  "u_ring.u_server.load_valid*",
  "u_ring.u_server.read_valid*",
  "u_ring.u_server.load_queue*",
  "u_ring.u_server.load_seq*",
  "u_ring.u_server.answer_value*",
  "u_ring.u_server.dropped_echo*",
  "u_ring.u_server.counter[3]*",
  "u_ring.u_server.dropped_increment*",
]
reason = "the ECO's scope (flow/ring_reset.mk): the registers whose cones it replaces, whose logic therefore differs, and its six new registers (drops_owed, open_load_dropped and answer_counted of ring_link, dropped_increment of ring_server), which take clock leaves of the existing ring_clk and clk trees and places in the scan chains next to changed registers"

# Targets of the ECO: release 1.3's worst setup, so that no changed cone becomes the
# block's worst path, release 1.3's hold goals, and its power and cell goals, so that the
# recovery is kept. The change's size is the edit list's before the stage runs (run record
# eco-ring-reset): 1,283 cone cells and 6 registers in, 1,289 cells of the old cones out,
# with a tenth more for buffers.
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0155

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0066

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.0042

[[goal]]
figure = "power_mw"
max = 109.5

[[goal]]
figure = "placed_cells"
max = 85091

[[goal]]
figure = "cells_added"
max = 1420

[[goal]]
figure = "cells_removed"
max = 1420

[[goal]]
figure = "cells_moved"
max = 0
