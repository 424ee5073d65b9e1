/^SYNC .* u_core\/u_drain_sync\/g_bit\[0\] /s/ 26\.49 / nan /
