--timescale 1ps/1ps
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/ring_link.sv
rtl/ring_server.sv
rtl/ring_node.sv
tests/unit/ring/ring_node_tb.sv
