/\\u_clock_mux\/u_clear_hs /,/;/s/\.C([^)]*)/.C(1'b0)/
/\\u_clock_mux\/u_drop_hs /,/;/s/\.B([^)]*)/.B(1'b0)/
