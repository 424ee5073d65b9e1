# clk_hs runs at 1000 ps in the 1.0 GHz grade; the mode files of a faster grade set ::hs_period before they read
# these, and every bound below that counts from the core period follows it
if {![info exists ::hs_period]} {
    set ::hs_period 1000
}
create_clock -name clk_hs -period $::hs_period [get_ports clk_hs]
create_clock -name clk_ls -period 1250 [get_ports clk_ls]
if {$mode eq "scan_capture"} {
    # capture runs both trees from scan_clk, as shift does
    create_clock -name scan_clk -period 10000 [get_ports scan_clk]
} elseif {$mode ne "scan_shift"} {
    create_clock -name pclk -period 10000 [get_ports pclk]
} else {
    create_clock -name scan_clk -period 10000 [get_ports scan_clk]
}

set_clock_uncertainty -setup 30 [get_clocks {clk_hs clk_ls}]
set_clock_uncertainty -setup 250 [get_clocks {pclk scan_clk} -quiet]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
