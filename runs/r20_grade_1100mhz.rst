R20 Path families and the first layout of the 1.1 GHz grade
============================================================

Release 2.0 runs clk_hs at 909 ps. Before any lever was chosen, every setup endpoint of func_hs with less than 91 ps of
slack at 1.0 GHz was grouped into path families on the routed database of 1.2 (run R18's layout), with
``scripts/path_families.tcl``: one family is one launching register array into one capturing array, bit indices
dropped and the four branches taken as one. The script reads the database and the flow's own SS parasitics from the
1.2 views, so its slacks are 4 to 7 ps below the sign-off timer's (run R09 compared the two). The same script timed the
1.2 database against the grade's mode file, ``constraints/func_hs_1100mhz.sdc``.

Families at 1.0 GHz
-------------------

301 endpoints lie under 91 ps, in 13 families. All of them fail at 909 ps, since the period takes 91 ps from each.

.. list-table:: func_hs, SS, 1.2 layout (flow parasitics)
   :header-rows: 1

   * - family (launch -> capture)
     - endpoints
     - worst at 1.0 GHz (ps)
     - worst at 909 ps (ps)
   * - branch coef_q -> part_high_q (first multiplier stage)
     - 82
     - +32.3
     - -58.7
   * - branch coef_q -> part_low_q (first multiplier stage)
     - 104
     - +33.0
     - -58.0
   * - branch product_q -> sum_a_q (sum of four products)
     - 11
     - +34.2
     - -56.8
   * - hi_taps_q -> branch part_high_q
     - 10
     - +37.9
     - -53.1
   * - branch part_high_q -> product_q (second multiplier stage)
     - 22
     - +40.3
     - -50.7
   * - det_threshold -> detector correction
     - 6
     - +47.3
     - -43.7
   * - lo_taps_q -> branch part_high_q
     - 6
     - +50.8
     - -40.2
   * - branch sum_b_q -> acc_q
     - 7
     - +52.4
     - -38.6
   * - branch part_low_q -> product_q
     - 36
     - +55.6
     - -35.4
   * - branch sum_a_q -> acc_q
     - 3
     - +56.0
     - -35.0
   * - branch product_q -> sum_b_q (sum of four products)
     - 9
     - +61.9
     - -29.1
   * - loop_latency -> sign stage pointer_q
     - 4
     - +62.1
     - -28.9
   * - delay_hi -> window_q
     - 1
     - +86.3
     - -4.7

The worst paths of the first three families carry 22 to 26 cells and arrive at about 1,100 ps, and most of their cells
are LVT (1 to 6 SLVT cells a path). Both families that the plan names are level at the top: the first multiplier stage
(coefficient into partial product) and the branch sum of four products.

Levers by area
--------------

1.2 routed at 56.33% utilization, so the window up to 57.0% leaves about 156 um2 of cells. The levers were ranked by
what they cost in that budget:

1. Threshold flavour and mapping at the grade's clock. Synthesis maps the multipliers and sums against the period it
   is given, and the flow's repair trades flavours on shared footprints, so this costs area only where synthesis picks
   larger gates. It is capped by the 28% SLVT share, of which 1.2 used 7.81%.
2. Useful skew at the partial-product and sum registers, within the 80 ps skew target. It costs hold buffers on the
   short paths into those registers.
3. Structure at the same register boundaries: a partial-product tree of lower depth and a carry-save sum of the four
   products into one carry-propagate adder. Cost about neutral, but an RTL change with its equivalence proof.
4. Upsizing, last.

Attempt 1: the released flow at the grade's clock
-------------------------------------------------

The 1.1 RTL, unchanged, was synthesized against the grade's func_hs mode file and taken through the released flow
stages by ``flow/grade.tcl`` with the four modes (``make rel20-gds rel20-views rel20-sdf``, 6 to 8 min on 8 threads).
Synthesis met its own estimate of 909 ps at the same register boundaries. Against the 1.1 netlist synthesized at 1.0 ns
it has 3,515 full-adder cells instead of 3,700, 7,649 LVT cells instead of 7,066 and 735 SLVT cells instead of 966, for
4,830 instead of 4,775 um2 of standard cells: it maps the carry-save arrays and final adders with fewer full adders in
a row and more LVT gates beside them. The flow's repair then chooses the flavours of the layout.

Three layouts were built on the same netlist before the floorplan was right:

1. Pins placed by the pin placer, as the released floorplan does. It met timing (+32.3 ps routed in the flow's view,
   56.53% utilization), but the pin placer assigns pins from the netlist, and 160 of 176 moved against 1.2. The
   sign-off command's [frozen] check failed on pins and pin order.
2. Pins taken from the 1.2 DEF after the pin placer (``flow/frozen_pins.tcl``). The core clock root was then reached
   from scan_clk at 393 ps instead of 75. The placer had pulled the root towards its registers, the placement repair
   had buffered the wire from the scan_clk pin to it, and those buffers stayed in the middle of the block when the tree
   stage moved the root back beside the pins. In scan_capture the core tree then arrived 180 ps after the pclk tree,
   hold repair at the tree stage inserted 4,873 buffers, and the routed utilization was 58.03%, over the window.
3. The two clock roots also fixed beside the clock pins from the taps to the end of placement
   (``flow/clock_roots.tcl``). scan_clk reaches the core root in 74.7 ps, hold repair inserts 649 buffers at the tree
   stage and 461 after routing, and the layout meets every target below. This is the 2.0 layout (DEF sha256
   e9082854...).

.. list-table:: func_hs at SS, flow figures
   :header-rows: 1

   * - figure
     - 1.2 (R18 layout) at 1.0 GHz
     - 2.0 at 909 ps
   * - placed worst setup slack, clk_hs (ideal clocks, placement parasitics)
     - 
     - +39.7 ps
   * - placed utilization
     - 
     - 56.0%
   * - routed worst setup slack (flow parasitics)
     - +32.3 ps
     - +24.6 ps
   * - routed worst hold slack, FF, all four modes
     - 
     - +12.1 ps
   * - endpoints under 0 ps / under 91 ps
     - 0 / 301
     - 0 / 352
   * - routed utilization (make rel20-utilization)
     - 56.33%
     - 56.46%
   * - SLVT share of cells (make rel20-slvt)
     - 7.81%
     - 7.71% of 36,420
   * - clk_hs register arrival at SS, mean and spread
     - 214.3 ps, 16.4 ps (1.0 layout)
     - 218.9 ps, 13.0 ps
   * - clk_hs register arrival at FF, mean and spread
     - 111.8 ps, 12.9 ps (1.0 layout)
     - 115.3 ps, 9.5 ps
   * - pclk register arrival at SS, mean and spread
     - 181.3 ps, 7.8 ps (1.0 layout)
     - 186.4 ps, 6.3 ps

The arrivals are the flow's, from the source pin to the register clock pins (``report_clock_tree`` in the route stage
log); the 1.2 layout keeps the tree of the 1.0 layout. Placement was judged before the tree was built: +39.7 ps is well
inside 5% of 909 ps, at 56.0% utilization, so routing went ahead. The routed block has no overflow and no wiring fault.
``make rel20-clock-check`` gives an insertion delay of 230.0 ps and a core skew of 18.4 ps.

.. list-table:: Families of the 2.0 layout at 909 ps, under 91 ps (make rel20-path-families, flow parasitics)
   :header-rows: 1

   * - family (launch -> capture)
     - endpoints
     - worst (ps)
   * - branch coef_q -> part_high_q
     - 162
     - +24.6
   * - branch coef_q -> part_low_q
     - 117
     - +26.8
   * - branch product_q -> sum_b_q
     - 11
     - +29.8
   * - hi_taps_q -> branch part_low_q
     - 11
     - +40.5
   * - lo_taps_q -> branch part_low_q
     - 4
     - +44.6
   * - lo_taps_q -> branch part_high_q
     - 11
     - +48.9
   * - branch product_q -> sum_a_q
     - 12
     - +49.0
   * - hi_taps_q -> branch part_high_q
     - 4
     - +59.0
   * - detector correction -> sign stage pointer_q
     - 7
     - +61.6
   * - branch part_high_q -> product_q
     - 2
     - +69.5
   * - det_threshold -> detector correction
     - 2
     - +74.9
   * - detector correction -> window_q
     - 2
     - +76.5
   * - branch part_low_q -> product_q
     - 4
     - +83.1
   * - branch sum_b_q -> acc_q
     - 1
     - +84.2
   * - det_threshold -> detector acc_q
     - 1
     - +84.5
   * - halted -> sequencer seq_last
     - 1
     - +90.1

The first lever was enough: the two families that the plan names gained 83 ps (first multiplier stage, -58.7 to +24.6
ps) and 86 ps (sum of four products, -56.8 to +29.8 ps) at the same period, and every family closed. Useful skew,
restructuring and upsizing were not tried, and the RTL was not changed, so no path report calls for an RTL change. The
pointer compare and sign select keep their single cycle (+61.6 ps), and the macro read registers stay at the macro
pins. At 1.0 GHz the same layout has no endpoint under 91 ps. The macro placement, floorplan, pins and scan
architecture are those of 1.2 (eight chains of 739 x 7 + 738 flops, 5,911 scanned, 44 unscanned, one lockup latch).

``r20_layout.png`` is the routed block (``flow/picture.tcl``, make rel20-gds).

Not checked here
----------------

These are the flow's figures. The sign-off of both grades, the views and the own checks are in run R21.
