-f tests/unit/ring/rtl_late.f
tests/unit/ring/ring_node_drop_report_tb.sv
