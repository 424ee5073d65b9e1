source flow/setup.tcl
source flow/checks.tcl

read_db $build_dir/route.odb
check_placement -verbose
check_macros
check_supplies

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_power.v
