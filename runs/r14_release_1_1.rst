R14 Release 1.1
===============

R14 took the final testbenches of 1.1 (commit 6cb0247) onto the layout that R13 had built, in the same clone. Only the
tests had changed since R13: the four-state check and the rate-switch test with routed delays (R12), and three bench
cases that review draws of mutants asked for (below). No input of the layout changed, so no stage ran again.

``make eco-release`` ran ``signoff run signoff/cymbal_rcb_1_1.toml --release`` on that layout. It compares the figures
with those of R13 in ``runs/signoff.csv`` and allows nothing open. It passed in 10 min 7 s::

    signoff 1.6d: cymbal_rcb_1_1 (block, asap7)
    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 126 s
    PASS  slack        66 of 66 items passed, 142 s
    PASS  coverage     3 of 3 items passed, 158 s
    PASS  bench        18 of 18 items passed, 161 s
    PASS  equiv        6 of 6 items passed, 164 s
    PASS  gatesim      24 of 24 items passed, 458 s
    PASS  drc          3 of 3 items passed, 482 s
    PASS  mutants      2 of 2 items passed, 495 s
    PASS  rtl          7 of 7 items passed, 607 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cymbal_rcb_1_1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The report marks the run as a release with nothing left out. ``make eco-bench-sweep`` ran the twelve tests of the final
bench over seeds 1 to 50 in the simulator: 600 of 600 passed. Coverage was 99.19% of lines and 98.49% of branches, and
30 of 30 and 20 of 20 mutants were caught, 21 of them in the changed modules.

Review draws of mutants
-----------------------

Before the release, the mutants check of 1.1 was run with two other draws (``--seed 2`` and ``--seed 3``, with the
bench of R13). Each failed the bars, and between them they left seven distinct mutants in the changed modules. Three
were in the new logic and could be reached::

    rcb_rate_switch.sv:270: u_rate_switch.core_halted_seen stuck at 0 in 'if (core_halted_seen) begin', in the logic of u_rate_switch.restart
    rcb_rate_switch.sv:242: u_rate_switch.core_ready_seen inverted in '!core_reset_seen && core_ready_seen', in the logic of u_rate_switch.clock_lost
    rcb_regs.sv:342: 'wait_kind != WAIT_NONE' inverted, in the logic of u_regs.held

The bench took presetn in SWITCH as passing whichever clock was requested first, so a restart that never came (270)
ended as a loss of the running clock that it accepted. The interface now states that clk_hs is requested first, and the
bench expects it. No case stopped the new clock after the core had left reset but before it was ready, which is where
CLOCK_LOST rests on core_ready_seen (242), and no case applied presetn while a core read still waited (342). Both are
bench cases now. With these, seed 2 passed (26 of 30 and 18 of 20), and seed 3 caught all three. Four survivors remain
in the changed modules, which no test was found to reach:

- ``rcb_regs.sv:490`` (issued cleared by a refused read): issued counts only while an access waits, and every wait
  sets it anew, so the mutant changes no port that was found.
- ``rcb_regs.sv:250`` (the crossing sources reset by rst_n alone): the sources then return one pclk cycle later after a
  core reset, which no check of the bench resolves.
- ``rcb_regs.sv:557`` (swap_sent after a SWAP) and ``rcb_apb_read.sv:54`` (one bit of the window decode): logic of 1.0
  that the bench reaches only in part, as the README lists for the second SWAP.

Seed 3 also left five mutants in modules that 1.1 does not change (the sequencer's fetch and SEQ_LAST, the detector's
reset value, the write gate of a delay line, the core's coefficient address), so it still fails the bar of 26 of 30, and
seed 2 leaves two there (a clock gate's test enable, the sequencer's swap_done) and one in a delay line's read enable. These
are weaknesses of the 1.0 bench and are listed, not mended, in this release.

Own checks
----------

Every own check of 1.1 ran on the layout of R13 and passed (exit 0 after 30 minutes)::

    PASS  func_hs insertion delay 233.9 ps from clk_hs within 350 ps
    PASS  func_hs core skew 29.7 ps within 80 ps
    PASS  func_ls insertion delay 232.1 ps from clk_ls within 350 ps
    PASS  utilization 56.32% within 55.0 to 57.0%
    PASS  SLVT share 7.81% of 36273 cells within 28%
    SCAN SHIFT PASS
    PASS  pointer latency 4 cycles within 4
    RATE SWITCH PASS                      (1.1 RTL and routed netlist, zero delay)
    RATE SWITCH PASS                      (slow and fast, routed delays)
    XCHECK PASS
    PASS  cymbal_rcb_pins.txt has 177 lines, a header and each of 176 ports once
    LOST CLOCK PASS                       (15 cases, 1.1 RTL and routed netlist)

.. list-table:: The rate switch with routed delays
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - switches, timeouts, dead old clock switches
     - 41, 1, 1 each way
     - 41, 1, 1 each way
   * - minimum phase referred to the clock pins
     - 500 ps
     - 500 ps
   * - raw root phases, high and low
     - 527 ps, 471 ps
     - 509 ps, 489 ps
   * - root leg delays, clk_hs rise and fall, clk_ls rise and fall
     - 59, 88, 57, 86 ps
     - 31, 41, 30, 40 ps

The raw high phase at the root is 2 ps under R08's at SS and 1 ps at FF. Those are the edges where a clk_ls edge came
just before a clk_hs fall, and the root took the other leg's arc, which the testbench now refers by their own delay
(R12). The largest output change after a root edge, 2.6 us, is the asynchronous clear of a lost clock, which the settle
check now leaves out. The annotated runs use one seed, no timing checks and no memory delays, as in R08.

Not checked: DRC ran on 52 of the 260 windows, LVS is the metal trace of the kit, and the macros' timing, power and
drop rest on their typical-only views.
