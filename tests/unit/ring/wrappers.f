--timescale 1ps/1ps
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/sram_256x64.sv
tb/cells/ICGx1_ASAP7_75t_L.sv
tb/cells/fakeram_256x64.sv
tests/unit/ring/wrappers_tb.sv
