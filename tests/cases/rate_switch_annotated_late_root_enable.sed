s#^\( *(INTERCONNECT [^ ]* u_clock_mux\\/u_root/A2\) .*#\1 (600.000::600.000) (600.000::600.000))#
