/^SYNC .* u_core\/u_drain_sync\/g_bit\[0\] /s/ [0-9][0-9]*\.[0-9][0-9]* / nan /
