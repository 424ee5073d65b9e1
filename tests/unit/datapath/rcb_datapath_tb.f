rtl/rcb_pkg.sv
models/asap7_cells.v
models/fakeregfile_64x64.v
rtl/rcb_clock_gate.sv
rtl/rcb_ram_2p64x64.sv
rtl/rcb_delay_line.sv
rtl/rcb_sign_stage.sv
rtl/rcb_branch.sv
rtl/rcb_detector.sv
rtl/rcb_datapath.sv
tests/unit/datapath/rcb_datapath_tb.sv
