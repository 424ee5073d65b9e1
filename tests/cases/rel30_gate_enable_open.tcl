# one bank gate of the ring with its enable left open
read_db $::env(CASE_START_DB)
set gate [[ord::get_db_block] findInst {u_core/u_datapath/u_sign/g_ring[31].u_bank_gate/u_icg}]
if {$gate eq "NULL"} {
    error "no gate g_ring\[31\] in $::env(CASE_START_DB)"
}
[$gate findITerm ENA] disconnect
write_db $::env(CASE_DB)
