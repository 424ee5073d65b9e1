/\\u_pclk_mux\/u_root /,/;/s/\.A2([^)]*)/.A2(1'b1)/
