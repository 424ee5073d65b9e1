set mode scan_capture
set core_clock scan_clk
set core_period 10000

source constraints/clocks.sdc
source constraints/test.sdc
source constraints/clock_root.sdc
source constraints/ports.sdc
source /opt/signoff/sdc.tcl
source constraints/scan_ports.sdc
source constraints/resets.sdc
source constraints/crossings.sdc
source constraints/derates.sdc
