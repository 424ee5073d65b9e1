models/asap7_cells.v
rtl/rcb_clock_mux.sv
rtl/rcb_sync.sv
tests/unit/control/tb_clock_mux.sv
