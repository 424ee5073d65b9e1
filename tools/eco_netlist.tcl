# the new netlist into the routed database: registers, macros and ports take the signals of the netlist, the cells
# that still serve stay, and new cells are put near their logic, not yet legally; returns the nets with other pins
proc eco_take_netlist {netlist} {
    return [update_netlist $netlist]
}
