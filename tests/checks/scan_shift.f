scripts/scan_shift_tb.sv
build/checks/cells/asap7sc7p5t_L.v
build/checks/cells/asap7sc7p5t_SL.v
build/checks/cells/asap7sc7p5t_R.v
tb/cells/fakeram_256x64.sv
