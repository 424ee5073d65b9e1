/^set "::so::activity(u_core\.coef_addr\\\[0\\\]\\\$_DFFE_PP_\.CLK)" /s/ [^ ]*}$//
