R02 First placement
===================

The first full-size netlist (TAPS 6, 26,992 cells) was placed on the first-estimate core of 193.0 x 129.1 um, with the
macros after the plan: delay lines at the south-west facing east, coefficient tables along the north edge, sequence
buffers at the north-west. Scan swapped 5,151 flops and stitched eight chains of 643 to 644 flops with one lockup latch.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after placement (without taps)
     - 28,570
   * - taps
     - 4,912
   * - utilization after placement
     - 48.6%
   * - SLVT share
     - 7.4%
   * - worst setup slack, each mode, SS, ideal clocks
     - met (no failing endpoint)
   * - equivalence of the placed netlist with the RTL (scan held off)
     - proved
   * - early sign-off (lock, placement, constrained, sdc, exceptions)
     - passed

Synthesis alone reported the sample counter of the datapath as the worst path (-353 ps in its own estimate, a ripple
chain behind a fanout of 27 on an unbuffered net). Placement repair buffered it and no endpoint failed, so the RTL was
not changed for it. The picture showed the logic spread evenly under the tables and between the macros, with no empty
channel and no crowding at the macro pins. The figures are optimistic: no clock tree, placement wire estimates, and
repair in func_hs only.

Two constraint problems were found at this stage and fixed before the run was recorded. A stop of the unused clock on
its mux leg removed the clock-gating check of that leg, so the unused clock is stopped at the root output instead. The
clk_hs and clk_ls crossing into the enable synchronizers was unbounded under clock groups, so it is bounded by
set_max_delay like the pclk crossings.
