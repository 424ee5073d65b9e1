/\\u_core\/u_sequencer\/lo_hop\$_DFF_PP0_ /,/);/ s/\.RESETN([^)]*)/.RESETN(1'b1)/
