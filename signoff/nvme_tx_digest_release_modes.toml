# Modes, scan insertion, macro and clock-domain crossings of release 1.4's function, which
# releases 1.5 and 2.1 keep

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
