R01 Filter size
===============

TAPS is the one parameter that sets the size of the block, since the four polyphase branches hold 4 x TAPS multipliers.
The whole RTL was synthesized at the slow corner (SS, 0.63 V, 100 C) at every allowed value, with the registers kept, at
commit e12550b (the TAPS 6 count from the flow's synthesis of the same commit).

.. list-table::
   :header-rows: 1

   * - TAPS
     - cells
     - area (um2, macros 7,491 included)
   * - 4
     - 21,710
     - 10,514
   * - 5
     - 24,285
     - 10,908
   * - 6
     - 26,992
     - 11,315
   * - 7
     - 29,893
     - 11,715
   * - 8
     - 32,540
     - 12,092

Each tap adds about 2,700 cells. The planned 50,000 cells were an estimate for the whole placed block, mostly multipliers,
and no allowed value reaches it: the multipliers split into two stages of 13 x 8 bits map to fewer cells than planned.
TAPS 8 comes nearest and was chosen. It also gives the filters the most freedom in crossover shape and fractional delay,
and keeps throughput and the 13-cycle latency unchanged, because the adder tree stays two stages deep.

The cell count stays far below the sign-off size limit (1.5 times the 100,000 in the limits). The outline, first
estimated at 193 x 129 um from a 5,500 um2 cell area, is fixed at RTL freeze from the routed area.
