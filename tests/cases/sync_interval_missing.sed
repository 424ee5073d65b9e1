/^enable\tclk_ls\t/d
