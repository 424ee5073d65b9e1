R23 Synchronizer resolution at the routed slews
===============================================

The synchronizer table of the interface document was computed for 2.0 from the kit's slow Liberty at an assumed slew of
20 ps on CLK and D and the smallest load of the tables, on the cells of the synthesized netlist. This run reads the
routed 2.0 layout instead. ``scripts/sync_slews.tcl`` opens ``build/rel_2_0/flow/final.odb`` with the slow-corner
parasitics of each grade's views (``build/rel_2_0/flow/views`` through ``flow/grade.tcl`` at 1.1 GHz,
``build/rel_2_0/grade_1000/views`` through ``flow/with_modes.tcl`` at 1.0 GHz), in func_hs and in func_ls. It finds
every synchronizer pair by name, checks that the first stage's QN reaches the second stage's D (through buffers at
most) and that both stages see the same clock, and writes the rising slew at both clock pins, both slews at the second
stage's D, the load on the first stage's output and each buffer between the stages. ``scripts/sync_resolution.py``
then reads the clock-to-output, buffer delay and setup time from the slow Liberty of each cell by bilinear interpolation
and gives the resolution time. The two grades' reads were the same pair for pair, as their parasitics are.

Three things differ from the synthesized netlist. Repair swapped three second stages to other cells (an LVT
DFFHQNx1 in u_core/u_config_dst, an SLVT DFFASRHQNx1 in u_core_reset_sync, an LVT DFFASRHQNx1 in
u_clock_mux/u_sync2_hs) and sized three data stages to DFFHQNx2. Hold repair placed BUFx2_ASAP7_75t_R hold4226 between
the stages of u_status_sync bit 4, which costs 39.1 ps. And u_core/u_config_dst/u_req_sync drives 2.03 fF between its
stages, which raises its clock-to-output from 74.4 ps to 91.7 ps. The D slews of the second stages are 11.1 to 47.9 ps,
and the clock pins see 22.7 to 32.7 ps.

::

    SYNC   func_hs  u_core/u_config_dst/u_req_sync/g_bit[0]        DFFHQNx1_ASAP7_75t_R     DFFHQNx1_ASAP7_75t_L       30.53   26.03   47.87   47.34  2.0349 clk_hs  data   0
    SYNC   func_hs  u_status_sync/g_bit[4]                         DFFHQNx1_ASAP7_75t_R     DFFHQNx1_ASAP7_75t_R       31.87   32.18   11.40   11.14  1.2589 pclk    data   1
    HOP    func_hs  u_status_sync/g_bit[4]                         BUFx2_ASAP7_75t_R          35.93   37.44  0.5798 hold4226

Resolution
----------

Every resolution time is well over half of its receiving period, the bound of the check. On clk_hs the worst is the
mux enable pair at 770.9 ps in the 1.1 GHz grade. Against the earlier table the data synchronizers lose 15.2 ps on the
core clock and 46.3 ps on pclk, where the hold buffer sits. The reset and mux enable synchronizers move by less than
6 ps either way: the swapped second stages set up faster than DFFASRHQNx1_ASAP7_75t_R, and the routed slews cost the
others a few ps.

.. list-table:: worst synchronizer of each group, SS, ps
   :header-rows: 1

   * - synchronizers
     - receiving clock
     - 2.0 table, 1.1 GHz
     - routed, 1.1 GHz
     - 2.0 table, 1.0 GHz
     - routed, 1.0 GHz
   * - data
     - clk_hs
     - 788.4
     - 773.2
     - 879.4
     - 864.2
   * - data
     - clk_ls
     - 1,129.4
     - 1,114.2
     - 1,129.4
     - 1,114.2
   * - data
     - pclk
     - 9,659.4
     - 9,613.1
     - 9,659.4
     - 9,613.1
   * - reset
     - clk_hs
     - 767.8
     - 773.1
     - 858.8
     - 864.1
   * - reset
     - clk_ls
     - 1,108.8
     - 1,114.1
     - 1,108.8
     - 1,114.1
   * - reset
     - pclk
     - 9,638.8
     - 9,635.9
     - 9,638.8
     - 9,635.9
   * - mux enable
     - clk_hs
     - 767.8
     - 770.9
     - 858.8
     - 861.9
   * - mux enable
     - clk_ls
     - 1,108.8
     - 1,105.5
     - 1,108.8
     - 1,105.5

Metastability
-------------

ngspice on the design machine runs the kit's FinFET models once the kit's BSIM-CMG Verilog-A is compiled with
openvaf, and the transistors of the kit's netlist are given as OSDI instances without their W parameter.
``scripts/sync_metastability.py`` writes these decks under ``build/rel_2_1/sync/characterisation``. For each cell and
data direction it finds the capture boundary by bisection to 1e-17 s, then sweeps the offset past it from 1e-11 s
down, a quarter decade a step. The initial operating point does not converge at a relative tolerance under 1e-4, so the
runs start from zero node voltages (uic) at a relative tolerance of 1e-6, and the first clock edge sets the flop before
the measured one. Closer to the boundary than about 1e-14 s the simulator's own error takes over: the delay jumps by
up to 15 ps a step, and one earlier sweep found no capture at 1.8e-16 s past the boundary. tau is therefore fitted
between 1e-14 and 1e-13 s.

::

    DFFHQNx1_ASAP7_75t_R data rise: nominal clock-to-output 86.50 ps, capture boundary 13.851216 ps ahead of the clock
                        1.00e-13                149.562         43.5
                        5.62e-14                160.874         45.2
                        3.16e-14                172.445         46.3
                        1.78e-14                183.918         45.9
                        1.00e-14                199.310         61.6
      fit over 5 offsets from 1e-14 to 1e-13 s: tau 21.29 ps, largest residual 1.58 ps, window Tw 3.72 ps

.. list-table:: SS, 0.63 V, 100 C, clock slew 30 ps, data slew 40 ps, load 1.0 fF
   :header-rows: 1

   * - cell
     - tau, data rise / fall
     - Tw, data rise / fall
   * - DFFHQNx1_ASAP7_75t_R
     - 21.29 / 19.90 ps
     - 3.72 / 4.09 ps
   * - DFFHQNx2_ASAP7_75t_R
     - 20.78 / 19.34 ps
     - 3.78 / 4.10 ps
   * - DFFASRHQNx1_ASAP7_75t_R
     - 18.93 / 23.30 ps
     - 12.4 / 8.01 ps

The MTBF takes the larger tau and the larger Tw of each cell, and an input from pclk that changes at most once in two
pclk cycles. At 100 years a synchronizer, the 1.1 GHz grade fails on clk_hs in the mux enable synchronizers (10.8 years)
and the core reset synchronizer (11.9 years). The data synchronizers on clk_hs reach 837 years, and every synchronizer
of the 1.0 GHz grade reaches 592 years or more. These figures are from one corner on this machine.

.. list-table:: MTBF of the worst synchronizer of each group, SS
   :header-rows: 1

   * - synchronizers
     - receiving clock
     - t_r / tau, 1.1 GHz
     - MTBF, 1.1 GHz
     - MTBF, 1.0 GHz
   * - data
     - clk_hs
     - 36.3
     - 837 years
     - 66,200 years
   * - data
     - clk_ls
     - 52.3
     - 1.0 x 10^10 years
     - 1.0 x 10^10 years
   * - data
     - pclk
     - 451.6
     - 10^183 years
     - 10^183 years
   * - reset
     - clk_hs
     - 33.2
     - 11.9 years
     - 650 years
   * - reset
     - clk_ls
     - 47.8
     - 3.7 x 10^7 years
     - 3.7 x 10^7 years
   * - reset
     - pclk
     - 413.5
     - 10^167 years
     - 10^167 years
   * - mux enable
     - clk_hs
     - 33.1
     - 10.8 years
     - 592 years
   * - mux enable
     - clk_ls
     - 47.4
     - 2.6 x 10^7 years
     - 2.6 x 10^7 years

::

    FAIL  enable on clk_hs at 1100mhz: MTBF 10^1.0 years at u_clock_mux/u_sync_hs, under 100 years
    FAIL  reset on clk_hs at 1100mhz: MTBF 10^1.1 years at u_core_reset_sync, under 100 years

Commands
--------

::

    make -f Makefile -f rel_2_1/sync.mk rel21-sync-resolution
    make -f Makefile -f rel_2_1/sync.mk rel21-sync-resolution-case
    make -f Makefile -f rel_2_1/sync.mk rel21-sync-mtbf
    make -f Makefile -f rel_2_1/sync.mk rel21-sync-mtbf-case

The resolution check passes at both grades with the bound of half the receiving period, and ``rel21-sync-mtbf`` fails
on the two synchronizers of the MTBF table above. Each case target passes because its check fails on the planted
input: a clk_hs period of 200 ps (the resolution falls to 61.9 to 64.2 ps), a slew read as nan, a tau of 45 ps, and a
delay of 1 ns planted in the fitted decade. The first line of each:

::

    FAIL  data on clk_hs at 1100mhz: resolution 64.2 ps at u_core/u_config_dst/u_req_sync/g_bit[0], under 100.0 ps (0.5 of 200.0 ps)
    FAIL  build/rel_2_1/sync/cases/unparsed_slew/reads/1100mhz_func_hs.rpt:7: unparsed line: SYNC   func_hs  u_core/u_drain_sync/g_bit[0] ...
    FAIL  data on clk_hs at 1100mhz: MTBF 10^-5.4 years at u_core/u_config_dst/u_req_sync/g_bit[0], under 100 years
    FAIL  DFFHQNx1_ASAP7_75t_R data rise: the delay is not linear in ln(offset), residual 661.27 ps against tau 21.29 ps

Not checked
-----------

The reset synchronizers go metastable on the release of RESETN, not on D, and their recovery window was not
characterised. The MTBF rests on the D window of the same cell. Only the first stage's tau enters the MTBF, and the
swapped second stages (LVT, SLVT) were not characterised. The slope of the delay still rises by a few percent across the
fitted decade, so tau may be larger than given, and each 10% on tau lowers the MTBF on clk_hs about thirtyfold. The
characterisation ran at one slew and load, not at each synchronizer's own, and the wire delay between the stages is
not counted in the resolution time. Only the slow corner was read.
