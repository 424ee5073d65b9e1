s/\$display("BENCH PASS");/$display("run ended");/
