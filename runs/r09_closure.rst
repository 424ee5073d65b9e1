R09 Closure sign-off from a clean checkout
==========================================

The locked limits now carry the outline goal (die area 24,700 to 24,712 um2) and a planned size of 66,000 cells, and
the project's own outline goal was dropped in their favour. Commit 4500d1e was cloned into an empty folder, with an
empty build folder, and ``make signoff SIGNOFF_FLAGS=--record`` rebuilt every stage from synthesis to GDS and the
hand-off views, ran the whole sign-off and then the project's own checks. It ended with exit 0 after 30 min 44 s. The
routed DEF is the same, byte for byte, as that of R05 (sha256 05c5e05288bfef01...), because every stage runs with a
pinned thread count. The RTL is that of the freeze (20e05b7). The testbench is that of R07, and the own checks now
include the rate switch with routed delays (R08) and the read-back of the hand-off views.

Sign-off lines::

    signoff 1.6d: cymbal_rcb (block, asap7)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 24 s
            note: the design has 32530 of the 66000 cells planned
    PASS  slack        66 of 66 items passed, 103 s
    PASS  bench        16 of 16 items passed, 218 s
    PASS  gatesim      20 of 20 items passed, 322 s
    PASS  drc          3 of 3 items passed, 343 s
    PASS  mutants      2 of 2 items passed, 356 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cymbal_rcb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The renewed ``signoff.csv`` equals the committed one, since the figures that it keeps did not move. Own checks on the
same layout::

    PASS  func_hs insertion delay 233.9 ps from clk_hs within 350 ps
    PASS  func_hs core skew 29.8 ps within 80 ps
    PASS  func_ls insertion delay 232.1 ps from clk_ls within 350 ps
    PASS  utilization 56.26% within 55.0 to 57.0%
    PASS  SLVT share 7.84% of 36135 cells within 28%
    SCAN SHIFT PASS
    PASS  pointer latency 4 cycles within 4
    RATE SWITCH PASS                      (RTL and routed netlist, zero delay)
    FIGURE min_root_phase_ps 500          (slow and fast, routed delays)
    RATE SWITCH PASS
    XCHECK PASS
    PASS  func_hs 534 commands read, 0 lines printed, 0 for objects not found
    PASS  cymbal_rcb_func_hs_slow.lib, cymbal_rcb_func_hs_fast.lib: fast clock-to-output at most 0.56 of slow
    PASS  cymbal_rcb_pins.txt has 177 lines, a header and each of 176 ports once

``make views-check`` read each written SDC back into a fresh session of the layout tool with the LEFs, the written
netlist and one corner's cell Liberty, at both corners. In func_hs, func_ls and scan_shift every command matched its
objects (534, 534 and 416 commands, no message), all 176 ports were constrained as the project's constraints constrain
them, and the clocks matched in name, period and source (clk_hs 1000 ps, clk_ls 1250 ps, and pclk 10000 ps in the
functional modes or scan_clk 10000 ps in scan_shift). No written SDC sources a file or names a tool or path.

.. list-table::
   :header-rows: 1

   * - figure
     - R05
     - R09
   * - setup slack, func_hs / func_ls / scan_shift, SS
     - +37.9 / +229 / +763 ps
     - +37.9 / +229 / +763 ps
   * - hold slack, FF
     - +10.0 ps
     - +10.0 ps
   * - cells after synthesis, planned
     - 32,540, 100,000
     - 32,540, 66,000
   * - mutants caught, all / control
     - 27 of 30 / 18 of 20
     - 30 of 30 / 20 of 20
   * - branch coverage
     - 97.6%
     - 97.9%
   * - bench runs
     - 9
     - 10

Worst paths
-----------

``make worst-paths`` lists the five worst endpoints of func_hs from the routed database and the flow's own parasitics.
The slacks below are those of the sign-off timer (``sta.tsv`` of the sign-off run); the flow reads the same five
endpoints 4 to 7 ps worse at SS and 0.2 to 0.3 ps better at FF.

.. list-table:: Setup, func_hs, SS
   :header-rows: 1

   * - slack (ps)
     - startpoint
     - endpoint
   * - 37.9
     - u_branch_hi0/coef_q[7][1]
     - u_branch_hi0/part_low_q[7][20]
   * - 38.0
     - u_branch_hi0/product_q[1][0]
     - u_branch_hi0/sum_a_q[29]
   * - 38.3
     - u_branch_hi1/coef_q[4][11]
     - u_branch_hi1/part_high_q[4][19]
   * - 39.5
     - u_branch_lo0/coef_q[3][10]
     - u_branch_lo0/part_high_q[3][19]
   * - 40.2
     - u_branch_hi1/coef_q[4][1]
     - u_branch_hi1/part_low_q[4][20]

Four of the five are the first multiplier stage of a branch, a coefficient register into a 13 by 8 bit partial product,
and the fifth is the adder that sums the products. Each runs through 22 to 25 cells, six of them FAx1 full adders in a
row of the carry-save array followed by the carry tree of the final adder, about 790 ps of logic at SS. The rest of the
cycle goes to the coefficient register's clock-to-output (111 ps in RVT, fanout 5), 31 ps of setup and 30 ps of
uncertainty. The clock works against these paths: the launch register's leaf arrives at 217 ps and the capture
register's at 185 ps, of which 26 ps come back as reconvergence pessimism.

.. list-table:: Hold, func_hs, FF
   :header-rows: 1

   * - slack (ps)
     - startpoint
     - endpoint
   * - 10.0
     - u_command_dst/ack_data[2]
     - u_command_dst/ack_data[11] (SI)
   * - 10.2
     - u_command_dst/ack_data[17]
     - u_command_dst/ack_data[2] (SI)
   * - 10.3
     - u_command_dst/ack_data[31]
     - u_branch_lo0/coef_q[3][3] (SI)
   * - 10.4
     - u_command_dst/ack_data[3]
     - u_core/det_threshold[5] (SI)
   * - 10.4
     - u_command_dst/ack_data[16]
     - u_command_dst/ack_data[19] (SI)

All five are scan connections, the output of one flop wired straight to the scan input of the next, which are timed in
the functional modes as well. Both flops hang on the same leaf buffer, so the margin is the SLVT flop's clock-to-output
(26 ps at FF) less its hold time (8 ps) and the hold uncertainty (8 ps). Hold repair left them alone because they meet
its 8 ps margin.

If the margin had to grow, the first change would be at the multipliers: set the capture registers of the partial
products later by useful skew (their leaf arrives 32 ps before the coefficient registers' leaf) and give the
coefficient registers an SLVT flavour. Both leave the RTL alone, and their gain (at most the 32 ps of skew and part of
the 111 ps clock-to-output) was not measured. The next would be a faster final adder in the multiplier. For hold,
raising the repair margin to 15 ps would put a delay cell on every scan connection that sits under it, at a cost in
area that was not measured either.

Not checked
-----------

DRC ran on the sign-off command's sample of 52 of the 260 windows. Runs of ``signoff run --only drc`` with seeds 2 to
20 on the same layout (in a clean checkout of 5aea28b, whose DEF is the same) all passed, and with seed 1 covered 172
distinct windows. The other 88 windows were never drawn. Memory timing, power and drop are estimates from typical-only
views.
