--timescale 1ps/1ps
tests/unit/ring/sync_2ff_late.sv
rtl/reset_sync.sv
rtl/ring_link.sv
rtl/ring_server.sv
rtl/ring_node.sv
