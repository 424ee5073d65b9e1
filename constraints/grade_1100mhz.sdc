# the 1.1 GHz grade of release 2.0: clk_hs at 909 ps. The project's constraints read this period wherever a bound
# counts from the core period (the port budgets of func_hs, the core reset and the crossing bounds); clk_ls,
# pclk and scan_clk keep their periods. The grade's mode files, *_1100mhz.sdc, read this file first
set ::hs_period 909
