# release 3.0 names of the gated banks, back to those of 2.2
s/g_coef\[\([0-9]*\)\]\.tap_coef_q\[/coef_q[\1][/g
s/g_ring\[\([0-9]*\)\]\.entry_q\[/ring_q[\1][/g
