R18 Release 1.2 signed off from a clean checkout
================================================

Commit 1e2db8f was cloned into an empty folder with an empty build folder and HOME, and ``make signoff
SIGNOFF_FLAGS=--record`` ran every stage: the 1.0 flow to its routed database, the 1.1 ECO on it, the 1.2 scan ECO on
that, the 1.2 GDS, views of four modes, SDF and marked picture, then the whole sign-off of
``signoff/cymbal_rcb_1_2.toml`` and the thirteen own checks of 1.2. Run R19 followed in the same folder: ``make
release`` and the own checks' bad-input cases. The three routed DEFs were those of R09, R13 and R16::

    05c5e05288bfef0108865506d107cac4645e5752f3d727104e3b2d828dc5e517  build/flow/final.def
    0e718dfb103a9aa23d1bd628e7ee7ccf5ff8626b3379f84d4f82cd9c0c82ab4f  build/eco/flow/final.def
    31a611bde2c48802ca63fb8562b1ce5e6f75b0a598229a1d5af023d0a5ba5172  build/eco_1_2/flow/final.def

Sign-off
--------

::

    PASS  frozen       7 of 7 items passed
    PASS  slack        90 of 90 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    14 of 14 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        18 of 18 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        6 of 6 items passed
    SIGNOFF PASS cymbal_rcb_1_2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check had no earlier figures of this configuration to compare, so it was not applicable; the run wrote
the rows of ``cymbal_rcb_1_2`` into ``runs/signoff.csv``.

.. list-table:: Worst slack at sign-off, ps
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func_hs
     - +37.9
     - +212.7
     - +265.8
     - +27.1
     - +15.8
     - +10.0
   * - func_ls
     - +228.7
     - +325.2
     - +378.3
     - +27.1
     - +15.8
     - +10.0
   * - scan_shift
     - +763.4
     - +846.5
     - +892.7
     - +27.1
     - +15.8
     - +10.0
   * - scan_capture
     - +763.4
     - +846.5
     - +892.7
     - +17.0
     - +6.4
     - +2.4

The worst capture hold is the removal check of presetn at ``u_apb_reset_sync/u_stage1``, a synchronizer that scan_mode
bypasses, so its state is not observed in capture. The sign-off read it 4 ps tighter than the layout tool's timing
(6.4 ps in R16). The next is RESTART clearing ``u_core_reset_sync/u_stage2`` at +11.5 ps, which the 1.2 configuration
lists as a reset crossing of scan_capture for the same reason. Equivalence was proved against the 1.1 RTL with
scan_en and scan_mode held at 0, and [frozen] passed against the 1.1 DEF with the thirteen moved flops under except
(the fourteenth kept its site). The goals measured 7 cells added against at most 60 and 115 nets rerouted against at
most 300. Coverage was 99.19% of lines and 98.49% of branches, and the sign-off draw of mutants caught 30 of 30 and
20 of 20.

Own checks
----------

Every own check passed (make signoff exit 0)::

    PASS  func_hs insertion delay 233.9 ps from clk_hs within 350 ps
    PASS  func_hs core skew 29.7 ps within 80 ps
    PASS  func_ls insertion delay 232.1 ps from clk_ls within 350 ps
    PASS  utilization 56.33% within 55.0 to 57.0%
    PASS  SLVT share 7.81% of 36280 cells within 28%
    SCAN SHIFT PASS                          (8 chains, 5,911 flops)
    PASS  chain lengths 738 to 739, within one register
    PASS  14 of 14 listed registers in the chains
    PASS  pointer latency 4 cycles within 4
    RATE SWITCH PASS                         (1.1 RTL and the 1.2 netlist, zero delay)
    RATE SWITCH PASS                         (slow: raw root phases 527 / 471 ps; fast: 509 / 489 ps)
    XCHECK PASS
    PASS  scan_capture 557 commands read, 0 lines printed, 0 for objects not found
    LOST CLOCK PASS                          (15 cases on the RTL and 15 on the 1.2 netlist)
    CAPTURE PASS                             (10 patterns, 58,837 register bits compared, 273 unknown, 0 errors)
    SCAN ENTRY PASS                          (RTL and 1.2 netlist; 4 runts at entry, clocks combined twice in the
                                              reversed exit on the netlist, 7,069 beats checked after exit)
    PASS  scan_en meets setup at every scan enable pin   (+4,940.9 ps at SS)
    PASS  scan_en meets hold at every scan enable pin    (+12.9 ps at FF)

The capture test's 273 unknown register bits are those whose RTL next state stayed unknown after the load, mostly
lane and coefficient registers fed by memory words that the random shifts never wrote; the test lists each with its
reason in ``build/eco_1_2/own/capture/test/unknown.txt``. Its case with ``u_regs.u_command_src.req`` loaded at 1 gave
the destination's busy as the RTL does, both with the request already synchronized (1) and without (0).

R19: release bars and bad inputs
--------------------------------

``make release`` ran ``signoff run signoff/cymbal_rcb_1_2.toml --release`` on the same layout::

    SIGNOFF PASS cymbal_rcb_1_2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each new own check failed on its bad input, which its case target requires::

    ERROR: chain 6: 63 of 128 bits wrong after 739 shifts          (eco12-scan-shift-case)
    FAIL  chain lengths 736 to 741 differ by 5                     (eco12-chain-balance-case)
    CAPTURE FAIL 8 errors                                          (eco12-capture-test-case)
    SCAN ENTRY FAIL 40, stopped at the limit                       (eco12-scan-entry-exit-case, both edits)
    FAIL  scan_en misses setup ... by 1009.1 ps                    (eco12-scan-enable-case)

``make eco12-capture-paths`` gave the capture hold of the register paths at FF by trees, as in R16.

Not run here
------------

The same targets had run once before at commit c1eb40e, which differs only in the recipe of
eco12-rate-switch-annotated (it then overrode the 1.1 views folder and made make warn of duplicate recipes) and in
documents. Every figure above was the same in that run.

The bench sweep over 50 seeds and the review draws of mutants ran on the development tree with the same bench (R17).
The own checks of 1.0 and 1.1 did not run again (R15 rebuilt and signed off both).
