# The two-lane derivative: release 1.5's function with FOLD_LANES 2, laid out from its own
# synthesis on its own outline (flow/two_lane.mk). The limits are the specification's.
include = "signoff/nvme_tx_digest_two_lane.limits.toml"
design = "build/two_lane/source/eco_design.json"

[files]
synth = "build/two_lane/synth/nvme_tx_digest.v"
def = "build/two_lane/recovery/final.def"
gds = "build/two_lane/recovery/final.gds"

# Against the derivative's routed database before the power recovery, as make
# rebuilds it. The recovery changes sizes and threshold voltages and removes hold
# cells, so logic, ports, pins, the outline and the clock tree hold.
[frozen]
start = "build/two_lane/flow/final.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]

# Targets of the recovery, set from sign-off's reading of the start before the
# recovery ran (run record header-length): 0.45 mW of the start's 112.37 mW, as
# release 2.0's recovery aimed at, at least 1,200 hold cells removed, no cell added
# to the start's 96,485, setup at SS at least +15 ps, and hold at FF at least the
# start's worst, +8.8 ps in each mode.
[[goal]]
figure = "power_mw"
max = 111.9

[[goal]]
figure = "placed_cells"
max = 96485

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
min = 0.0088

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.0088

# Drop is measured from the block's M9 supply pins, in the main mode
[power]
mode = "func"

# The chains are stitched in the layout, which rewires scan_in and scan_out
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

[[macro]]
name = "fakeram_256x64"

# Functional mode first: it is the main mode
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Clock-domain crossings of the ring node. Every control bit crosses through
# a two-flop synchronizer; the request and answer words are held until the
# other side has captured them.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_link.main_echo", "u_ring.u_link.request_toggle", "u_ring.u_link.ring_down", "u_ring.u_link.ring_dropped", "u_ring.u_server.acknowledge_toggle", "u_ring.u_server.dropped_echo", "u_ring.u_server.main_down", "u_ring.u_server.ring_echo", "u_reset_main.u_sync.second_stage", "u_reset_ring.u_sync.second_stage"]
reason = "request and acknowledge toggles, the reset handshake levels of each side and their echoes, and each side's synchronized reset, each into a sync_2ff; ring_down and main_down rise only while the other side's echo is seen low, and an echo falls only when the handshake level is seen low or in a reset of both sides, so every echo seen while a handshake level is up answers that handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_link.request_word"]
to = ["u_ring.u_server.load_queue", "u_ring.u_server.load_seq", "u_ring.u_server.load_valid", "u_ring.u_server.read_valid", "u_ring.u_server.dropped_increment"]
reason = "ring_link writes the request word only while request_toggle equals the synchronized acknowledge, so the word holds from the toggle until the acknowledge returns at any clock ratio and under either reset; ring_server captures it when it sees the synchronized toggle, and reads its kind bit for RING_DROPPED only while that phase is open"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_server.answer_value"]
to = ["u_ring.u_link.answer_word", "u_ring.u_link.ring_out_data"]
reason = "the answer value is held from the acknowledge toggle until the next request, and is taken when the synchronized acknowledge is seen"

[[crossing]]
scheme = "static"
from = ["ring_node_id"]
reason = "the node address is strapped at the chip level and never changes while the ring runs"

# Reset ports. The shift mode only shifts the chains, and sign-off searches
# it for no crossing.
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_reset_main.u_sync.first_stage"]
reason = "rst_n is asynchronous and reaches only the clk reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_reset_ring.u_sync.first_stage"]
reason = "ring_rst_n is asynchronous and reaches only the ring_clk reset synchronizer"
