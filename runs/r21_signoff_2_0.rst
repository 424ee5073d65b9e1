R21 Release 2.0 signed off from a clean checkout at both grades
================================================================

Commit d09e6b9 was cloned into an empty folder with an empty build folder and HOME, and ``make signoff
SIGNOFF_FLAGS=--record`` ran every stage: the 1.0 flow to its routed database, the 1.1 ECO on it, the 1.2 scan ECO on
that, then the 2.0 layout (the 1.1 RTL synthesized at 909 ps, floorplan with the 1.2 pins and fixed clock roots,
placement, tree, routing), its GDS, the views of both grades and the SDF, the whole sign-off of
``signoff/cymbal_rcb_2_0.toml`` and of ``signoff/cymbal_rcb_2_0_1ghz.toml``, one after the other, and the own checks of
2.0. Run R22 followed in the same folder. The routed DEFs of 1.0, 1.1 and 1.2 were those of R09, R13 and R16, and the
2.0 DEF was that of the last layout of R20::

    05c5e05288bfef0108865506d107cac4645e5752f3d727104e3b2d828dc5e517  build/flow/final.def
    0e718dfb103a9aa23d1bd628e7ee7ccf5ff8626b3379f84d4f82cd9c0c82ab4f  build/eco/flow/final.def
    31a611bde2c48802ca63fb8562b1ce5e6f75b0a598229a1d5af023d0a5ba5172  build/eco_1_2/flow/final.def
    e9082854dea8bd03c5595c433866594a65ec697b9d8de0a43af108899db2c167  build/rel_2_0/flow/final.def

Sign-off
--------

At the 1.1 GHz grade every check of the layout passed, and the locked bench's delay run kept the bench, gatesim,
coverage and mutant checks open, as ``tb/pending`` lists::

    PASS  frozen       4 of 4 items passed
    PASS  slack        90 of 90 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  crossings    14 of 14 items passed
    OPEN  bench        17 of 18 items passed
    OPEN  gatesim      22 of 24 items passed
    OPEN  coverage     1 of 2 items passed
    OPEN  mutants      0 of 1 items passed
    PASS  goals        5 of 5 items passed
    SIGNOFF OPEN cymbal_rcb_2_0 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults, record

At the 1.0 GHz grade::

    PASS  frozen       4 of 4 items passed
    PASS  slack        90 of 90 items passed
    PASS  bench        18 of 18 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF PASS cymbal_rcb_2_0_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The open runs all fail in the same place: the delay run stops at ``bench setup: delay change of 1 on band 0 reached
the dwell phases 011111111 up and 011111111 down``, on the RTL, the synthesized and the routed netlist, before any
data mismatch. The goals of 2.0 include the period goal: the run's clk_hs period figure is 0.909 ns against at most
0.909. The record check had no earlier figures of either configuration, so it was not applicable; the run wrote their
rows into ``runs/signoff.csv``.

.. list-table:: Worst slack at sign-off, ps (1.1 GHz grade; the 1.0 GHz grade in parentheses where it differs)
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func_hs
     - +30.0 (+121.0)
     - +224.1 (+265.1)
     - +261.4 (+302.3)
     - +32.9
     - +21.0
     - +12.0
   * - func_ls
     - +314.1
     - +377.6
     - +414.8
     - +32.9
     - +21.0
     - +12.0
   * - scan_shift
     - +614.4 (+705.4)
     - +714.1 (+805.1)
     - +770.8 (+861.8)
     - +38.0
     - +21.0
     - +12.0
   * - scan_capture
     - +614.4 (+705.4)
     - +714.1 (+805.1)
     - +770.8 (+861.8)
     - +38.0
     - +21.0
     - +12.0

The worst setup path at SS is the first multiplier stage (``u_branch_hi1/coef_q[3][9]`` to ``part_high_q[3][14]``,
+30.0 ps), then ``coef_q[5][2]`` to ``part_low_q[5][20]`` (+32.8 ps) and the sum of four products
(``u_branch_lo0/product_q[6][0]`` to ``sum_b_q[29]``, +34.5 ps). The worst hold at FF, +12.0 ps in every mode, is a
synchronizer's first stage into its second (``u_status_sync/g_bit[1]``). Capture hold, +2.4 ps in 1.2, is now
+12.0 ps, since the flow repairs hold in all four modes. The scan modes lose 91 ps of setup at 1.1 GHz because the
crossing bounds between scan_clk and clk_hs are one clk_hs period. At 1.0 GHz coverage was 99.19% of lines and 98.49%
of branches, and the sign-off draw of mutants caught 30 of 30 and 20 of 20, as for 1.2 on the same RTL and bench.

.. list-table:: Other sign-off figures
   :header-rows: 1

   * - figure
     - 1.1 GHz grade
     - 1.0 GHz grade
     - 1.2 (R18)
   * - power, func_hs workload at TT
     - 50.82 mW
     - 48.14 mW
     - 47.75 mW
   * - leakage
     - 1.07 mW
     - 1.07 mW
     - 1.07 mW
   * - static IR drop, worst rail
     - 2.40%
     - 2.27%
     - 2.28%
   * - utilization
     - 56.46%
     - 56.46%
     - 56.33%
   * - mean clk_hs register arrival, SS / FF
     - 203.1 / 125.4 ps
     - 203.1 / 125.4 ps
     - 196.7 / 120.6 ps
   * - cells after synthesis
     - 33,201
     - 33,201
     - 32,863

Own checks
----------

Every own check of 2.0 passed except the locked bench's sweep, a listed miss, for which alone ``make signoff`` ended
with exit 2::

    PASS  func_hs insertion delay 230.0 ps from clk_hs within 350 ps        (at each grade)
    PASS  func_hs core skew 18.4 ps within 80 ps
    PASS  func_ls insertion delay 228.4 ps from clk_ls within 350 ps
    PASS  utilization 56.46% within 55.0 to 57.0%
    PASS  SLVT share 7.71% of 36420 cells within 28%
    SCAN SHIFT PASS                                                        (8 chains traced)
    PASS  chain lengths 738 to 739, within one register
    PASS  14 of 14 listed registers in the chains
    PASS  5911 of 5955 flops in the chains, 44 unscanned
    PASS  pointer latency 4 cycles within 4
    XCHECK PASS                                                            (1.1 RTL and the 2.0 netlist)
    PASS  func_hs clocks clk_hs 909, clk_ls 1250, pclk 10000, in the source clk_hs 909, ...     (1.1 GHz views)
    PASS  func_hs clocks clk_hs 1000, clk_ls 1250, pclk 10000, in the source clk_hs 1000, ...   (1.0 GHz views)
    CAPTURE PASS                   (10 patterns, 58,832 register bits compared, 278 unknown, 0 errors)
    SCAN ENTRY PASS                (RTL and the 2.0 netlist)
    PASS  scan_en meets setup at every scan enable pin                     (+4,432.4 ps at SS)
    PASS  scan_en meets hold at every scan enable pin                      (+9.9 ps at FF)
    rel20-bench-sweep        550 of 600: every run of the 50 seeds passes except test=delay, 0 of 50,
                             each stopped by "bench setup: delay change ... reached the dwell phases ..."
    rel20-bench-probe        12 of 12 runs passed at 0.909 ns (delay run with the try limit at 200)
    rel20-bench-sweep-probe  600 of 600
    RATE SWITCH PASS         1.1 GHz: 41 switches, minimum root phase 454.5 ps, rule 454.5 ps (RTL, netlist)
    RATE SWITCH PASS         1.0 GHz: minimum root phase 500.0 ps, rule 500.0 ps (RTL, netlist)
    RATE SWITCH PASS         routed delays, 1.1 GHz: 454.5 ps referred at SS and FF; raw at the root
                             483.5 / 425.5 ps at SS, 464.5 / 444.5 ps at FF
    RATE SWITCH PASS         routed delays, 1.0 GHz: 500.0 ps referred; raw 529.0 / 471.0 ps at SS, 510.0 / 490.0 at FF
    LOST CLOCK PASS          15 of 15 cases on the RTL and 15 on the 2.0 netlist, at 1.1 GHz (at 1.0 GHz too,
                             below)
    UNIT PASS                reload of 256 entries 17,780 ns within 22,339.6 ns (1.1 GHz) and 24,576 ns (1.0 GHz)

Each rate-switch, lost-clock and control run must also report the period it was given and half of it as its rule, or
it fails. The four runs with routed delays took about 38 minutes each, side by side. The raw low phase at the root,
425.5 ps at SS in the 1.1 GHz grade, is shorter than the rule for the reason given in the interface: the root cell
delays a fall 29 ps more than a rise, so the rule holds with each root edge referred to its clock pin, as in 1.x.

R22: release bars and the released configurations
-------------------------------------------------

``make release`` ran the release bars of both grades on the same layout, one after the other::

    SIGNOFF FAIL cymbal_rcb_2_0 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS cymbal_rcb_2_0_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults

Under the release bars nothing may be open, so the four open checks of the 1.1 GHz grade fail there; every other check
passed. The configurations of 1.2, 1.1 and 1.0 then ran on the DEFs that this clone had rebuilt, which are byte for byte
the released ones, under the constraints of 2.0 (the clk_hs period from ``::hs_period``, 1000 ps by default) and the
locked limits::

    SIGNOFF PASS cymbal_rcb_1_2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS cymbal_rcb_1_1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS cymbal_rcb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Their figures were compared with their rows in ``runs/signoff.csv`` by the record check, and [frozen] of 1.1 and 1.2
passed against the DEFs of 1.0 and 1.1. The own checks of 1.0, 1.1 and 1.2 did not run again.

Bad inputs
----------

The own checks' bad-input cases ran on the development tree on a layout with the same DEF (sha256 e9082854...):
``make rel20-own-check-cases`` at commit e572069, and ``rel20-bench-probe-case`` and ``rel20-rtl-equiv-case`` before
they were committed. Each failed on its bad input as its target requires: the clock check at a 10 ps skew limit,
utilization and SLVT on edited DEFs, a broken chain and chains of 741 and 736 flops, three edited written SDCs and the
1.0 GHz views read at 1.1 GHz, a planted handshake fault in capture, two edits at scan entry, a 9,950 ps scan_en
window, the inverted and verdict-less benches, three broken rate switches (one of them the sound RTL held to the 500 ps
rule at 1.1 GHz), a late root enable in the slow SDF, two lost-clock faults and the 1.0 GHz rule, a reload bound below
the measured reload, the locked bench and a planted delay fault in the probe, and a turned result bit in the RTL proof.
The same cases then ran in this clone after R22 (00:21, every target exit 0) and gave the same lines, as did
``make rel20-bench-probe`` (12 of 12), ``rel20-rtl-equiv`` (exit 0, 59 s), ``rel20-worst-paths`` and
``rel20-path-families``.

Not run here
------------

The lost-clock cases ran at 1.1 GHz only in this clone, since the target's default then named that grade alone. On the
development tree with the same layout they also passed at 1.0 GHz (15 of 15 on the RTL and on the 2.0 netlist, 43 s
for both grades), and the default now names both grades (commit 9e30ab5).
