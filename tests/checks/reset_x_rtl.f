scripts/reset_x_tb.sv
tb/cells/ICGx1_ASAP7_75t_L.sv
tb/cells/fakeram_256x64.sv
