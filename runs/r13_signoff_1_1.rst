R13 Whole sign-off of release 1.1
=================================

Commit e26b3c2 carries the 1.1 bench with the two cases that R12's coverage asked for. It was cloned into an empty
folder with an empty build folder, and ``make eco-signoff SIGNOFF_FLAGS=--record`` rebuilt the 1.0 layout (the same DEF
as R09), made the ECO on it (the same DEF as R12, sha256 0e718dfb...), wrote the 1.1 GDS and views, ran the whole
sign-off of ``signoff/cymbal_rcb_1_1.toml`` and then the own checks of 1.1. The sign-off took 11 min 16 s.

Sign-off lines::

    signoff 1.6d: cymbal_rcb_1_1 (block, asap7)
    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 140 s
    PASS  slack        66 of 66 items passed, 162 s
    PASS  equiv        6 of 6 items passed, 180 s
    PASS  bench        18 of 18 items passed, 189 s
    PASS  crossings    11 of 11 items passed, 198 s
    PASS  coverage     3 of 3 items passed, 220 s
    PASS  gatesim      24 of 24 items passed, 497 s
    PASS  drc          3 of 3 items passed, 537 s
    PASS  mutants      2 of 2 items passed, 550 s
    PASS  rtl          7 of 7 items passed, 609 s
    PASS  ir           2 of 2 items passed, 676 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cymbal_rcb_1_1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (R09)
     - 1.1 (R13)
   * - setup slack, func_hs / func_ls / scan_shift, SS
     - +37.9 / +229 / +763 ps
     - +37.9 / +229 / +763 ps
   * - hold slack, FF
     - +10.0 ps
     - +10.0 ps
   * - cells after synthesis
     - 32,540
     - 32,863
   * - standard-cell area
     - 5,500 um2
     - 5,515 um2
   * - power (TT, workload), worst static drop
     - 47.7 mW, 2.28%
     - 47.7 mW, 2.28%
   * - bench runs, coverage of lines / branches
     - 10, 98.6% / 97.9%
     - 12, 99.2% / 98.5%
   * - mutants caught, all / control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - cells added, removed, moved, resized; nets rerouted (frozen)
     - 
     - 177, 39, 0, 0; 375

The goals on the ECO held: 177 cells added against at most 400, 375 nets rerouted against at most 1,000. Of the 50
mutants drawn, 21 fell in the changed modules (rcb_rate_switch, rcb_regs with rcb_apb_read, and the top's output
clear), and 20 were caught while one was proved to change no output. Six of the eight items that 1.0 left uncovered
remain, and the other two (a SWITCH timeout on clk_hs and a posted write waiting through rst_n) are now reached. The
one left in the changed modules is a branch of the wait after presetn that needs the enable of clk_ls to fall while
the state machine waits for it, which no input sequence was found to give. ``runs/signoff.csv`` now holds the figures of this run
under ``cymbal_rcb_1_1``, beside those of 1.0.

Own checks
----------

The own checks of this run reached the rate switch with routed delays and were then stopped, because R12 had shown that
the four-state check and the run with routed delays needed the testbench fixes of commit 3a24898. Up to there they
passed as in R12: insertion 233.9 and 232.1 ps, skew 29.7 ps, utilization 56.32%, SLVT 7.81% of 36,273 cells, scan
shift through all eight chains, pointer latency 4, and the rate switch on the 1.1 RTL and the routed netlist without
delays. R14 ran every own check on this layout with the fixed testbenches.

Not checked: the lock check of this run compared the project with the locked limits beside the clone, as every run
does. DRC ran on 52 of the 260 windows, and LVS is the metal trace of the kit. The rate switch with routed delays ran
with one seed.
