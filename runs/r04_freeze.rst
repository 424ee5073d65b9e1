R04 Outline at RTL freeze, and the static drop
==============================================

The first routed pass (R03) gave 13,105 um2 of standard cells (5,471), taps (143) and macros (7,491). At 56% that needs
a core of 23,402 um2, which as a 3:2 rectangle is 187.4 x 124.9 um. Snapped to 3,465 sites and 462 rows the core is
187.110 x 124.740 um, in a die of 191.430 x 129.060 um (die_area_um2 24,705.9, held as a goal in the sign-off
configuration). The next row up would give 55.9%.

The drop map of R03 showed two causes. Each bump fed one 1.6 um point on M9, which is thin (0.4 ohm a square), so the
median cell already lost 15 mV on VDD, and VSS had one row of bumps for the whole block. Each delay line draws about
6 mW, and only one M5 pair crossed it, so each of its M4 supply bars hung on one via, which lost another 13 mV. The
fixes went into one run: a 43.2 um checkerboard of VDD and VSS bumps, each 20 um pad feeding its rail's M9 straps at
seven points; the M8 and M9 mesh at 10.8 um instead of 21.6 um; four M5 pairs of its own over each delay line.

.. list-table::
   :header-rows: 1

   * - figure
     - R03
     - R04
   * - core (um)
     - 192.996 x 129.060
     - 187.110 x 124.740
   * - routed utilization
     - 52.6%
     - 56.2%
   * - power (workload, TT)
     - 47.8 mW
     - 47.9 mW
   * - static drop, VDD
     - 5.37%
     - 1.91%
   * - static drop, VSS
     - 8.84%
     - 2.26%
   * - setup slack, func_hs, SS
     - +25.5 ps
     - +37.1 ps
   * - hold slack, FF
     - +10.4 ps
     - +11.2 ps
   * - router markers
     - 0
     - 0

Figures from the sign-off command with --only placement, grid, power, ir, slack, clocks, electrical and routing. DRC was
run on its own as well and passed, on 52 of the 260 windows that the deck samples. LVS, equivalence and crossings were
not run on this layout; the whole sign-off follows in R05.
