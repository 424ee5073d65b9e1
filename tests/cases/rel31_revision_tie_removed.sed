/g_revision\[0\]\.u_bit\/u_tie_high /,/);/d
