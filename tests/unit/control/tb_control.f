-f rtl/files.f
-f models/files.f
tests/unit/control/tb_control.sv
