-f tests/unit/ring/rtl_late.f
tests/unit/ring/ring_node_stale_echo_tb.sv
