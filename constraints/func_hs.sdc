set mode func_hs
set core_clock clk_hs
set stopped_clock clk_ls

source constraints/clocks.sdc
set core_period $::hs_period
source constraints/test.sdc
source constraints/clock_root.sdc
source constraints/ports.sdc
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival $core_clock]
source constraints/converter.sdc
source constraints/capture.sdc
source constraints/lo_control.sdc
source constraints/apb.sdc
source constraints/resets.sdc
source constraints/crossings.sdc
source constraints/derates.sdc
