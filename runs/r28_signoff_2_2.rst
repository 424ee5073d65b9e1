R28, R29 Release 2.2: sign-off at both grades, earlier releases with the 2.2 testbench, and the clean build
===========================================================================================================

Run R28 signed off the 2.2 ECO of run R27 in the development tree, renewed its rows of ``runs/signoff.csv``, applied
the release bars, repeated the mutant draw 1 of run R24, and ran the testbench checks of every earlier release with the
2.2 testbench. Run R29 built every release from a clean checkout with ``make signoff``.

Sign-off in the development tree
--------------------------------

Each grade was signed off whole, one run at a time on eight cores, on the DEF of R27 (sha256 9f86dd57...). The 1.1 GHz
grade (``signoff/cymbal_rcb_2_2.toml``)::

    PASS  frozen       7 of 7 items passed
    PASS  slack        90 of 90 items passed
    PASS  bench        18 of 18 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        5 of 5 items passed
    PASS  faults       1 of 1 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for cymbal_rcb_2_2: run once with --record, and commit it

Every other check passed. The only item open was the record, since the configurations are new, so each grade was run
again whole with ``--record``:

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - bench / netlist runs
     - coverage, lines / branches
     - mutants, all / control
     - setup / hold (ps)
     - power (mW)
     - run time
   * - ``cymbal_rcb_2_2`` (1.1 GHz)
     - SIGNOFF PASS, 30 passed
     - 18 of 18 / 24 of 24
     - 99.67% / 99.27%
     - 30 of 30, 20 of 20
     - +8.9 / +9.3
     - 50.95
     - 20 min
   * - ``cymbal_rcb_2_2_1ghz`` (1.0 GHz)
     - SIGNOFF PASS, 30 passed
     - 18 of 18 / 24 of 24
     - 99.23% / 98.54%
     - 30 of 30, 20 of 20
     - +99.9 / +9.3
     - 48.23
     - 16 min

Both rows of ``runs/signoff.csv`` were written by these runs.

The planted fault, mutant 1/12 of R17 (``tests/faults/window_oldest_beat.patch``), was caught by
test=detector at both grades::

    PASS  faults       1 of 1 items passed
            window_oldest_beat: caught by bench:run/test=detector,seed=8

Mutant draw 1
-------------

Draw 1 of R24 was repeated on the 2.2 RTL (``signoff run CONFIG --only mutants --seed 1``). The patch changes the RTL
that the command draws from, so the draw is not the same set of mutants as in R24:

.. list-table::
   :header-rows: 1

   * - grade
     - all
     - control
   * - 1.1 GHz
     - 27 of 30
     - 16 of 20
   * - 1.0 GHz
     - 27 of 30
     - 16 of 20
   * - R24, 2.1 RTL, 1.1 GHz / 1.0 GHz
     - 26 / 27 of 30
     - 17 / 17 of 20

Both pass their bars. Six survivors are the ones that R17 argues: 8 (E3), 13 (E7), 19 (E1), 94 (E8), 104 and 105
(E9). Survivor 92 is new. It inverts the condition that loads the THRESH and CORR_MAX of a decision, so that they load
in every cycle but the one of a used boundary. The compare takes place in the cycle after that one, and the values
then held are those of the cycle before it, which are the same: THRESH and CORR_MAX change only at a start cycle, and
no boundary is used in a start cycle. It is argued equivalent by this reasoning, not proved.

Earlier releases with the 2.2 testbench
---------------------------------------

Releases 1.0 to 2.1 share the detector RTL, and their configurations read the current testbench. The checks that read
the testbench were run on each released DEF (``signoff run CONFIG --only bench,gatesim,coverage,mutants``, four cores):

.. list-table::
   :header-rows: 1

   * - configuration
     - bench
     - netlist runs
     - coverage, mutants
     - first failure
   * - ``cymbal_rcb`` (1.0)
     - 15 of 16
     - 18 of 20
     - not run: need every run to pass
     - test=detector: update window: last valid beat 23119, start cycle 23131 from the first valid beat 23154
   * - ``cymbal_rcb_1_1``
     - 17 of 18
     - 22 of 24
     - the same
     - the same
   * - ``cymbal_rcb_1_2``
     - 17 of 18
     - 22 of 24
     - the same
     - the same
   * - ``cymbal_rcb_2_0`` (2.0 and 2.1, 1.1 GHz)
     - 17 of 18
     - 22 of 24
     - the same
     - update window: last valid beat 23597, start cycle 23609 from the first valid beat 23631
   * - ``cymbal_rcb_2_0_1ghz``
     - 17 of 18
     - 22 of 24
     - the same
     - update window: last valid beat 23119, start cycle 23131 from the first valid beat 23154

Each fails only test=detector, on the RTL and both netlists, on the start-cycle check of the THRESH 1 run: the flushed
window ends with the correction before a step in flight (R26, first fault). Every other run passes. This is each
earlier release's listed miss; the layout checks of these releases were not run again, since their DEFs and views are
those of R24 and R25.

Clean build
-----------

Run R29 cloned the repository and ran ``make signoff`` in the clone, with the build folder empty and HOME set to a
folder of its own. The first invocation, at commit d54d28f, built every layout from scratch: the 1.0 layout, the 1.1 and
1.2 ECOs, the 2.0 layout and the 2.2 ECO with its views and SDF. It was stopped at its first sign-off, since the record
rows did not exist yet. After they were committed (8843b07) and the turned-plant-error run was changed (9f9891f), the
clone was fast-forwarded and ``make signoff`` run again: no layout stage ran again, since no input of one had changed,
and the sources were patched afresh. Every DEF of the clean build equals the released one or that of R28::

    05c5e05288bfef0108865506d107cac4645e5752f3d727104e3b2d828dc5e517  build/flow/final.def         (1.0)
    0e718dfb103a9aa23d1bd628e7ee7ccf5ff8626b3379f84d4f82cd9c0c82ab4f  build/eco/flow/final.def     (1.1)
    31a611bde2c48802ca63fb8562b1ce5e6f75b0a598229a1d5af023d0a5ba5172  build/eco_1_2/flow/final.def (1.2)
    e9082854dea8bd03c5595c433866594a65ec697b9d8de0a43af108899db2c167  build/rel_2_0/flow/final.def (2.0, 2.1)
    9f86dd57e38bfcfe1745775fd4540913a2f6233b8def4a363172e48bc4483c9f  build/eco_2_2/flow/final.def (2.2)

The first four were built after the layout tool's own commands moved into ``tools/layout_steps.tcl``, so every release
rebuilds to its released DEF byte for byte after the move. Both sign-offs gave SIGNOFF PASS with every check, the
record included::

    SIGNOFF PASS cymbal_rcb_2_2: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS cymbal_rcb_2_2_1ghz: 31 passed; not applicable: antenna, rebuilt, levels

Every own check of 2.2 then ran (``REL22_OWN_CHECKS``) and passed but one: the rate switch with routed delays
(``make eco22-rate-switch-annotated``, 42 minutes a corner) failed at the 1.1 GHz grade at FF::

    RATE SWITCH FAIL 1
    ERROR: .../rate_switch_tb.sv:91: 33554903.0 root high phase of 454.5 ps at the ports (464.5 ps at the root)
    FIGURE min_root_phase_ps 454.5
    FIGURE root_delay_ps clk_hs rise 31 fall 41, clk_ls rise 30 fall 40

It passed at SS (454.5 ps referred; 483.5 / 425.5 ps high and low at the root) and at both corners of the 1.0 GHz
grade (500 ps referred), with 41 switches each. The failing phase is a full high phase of clk_hs right after a
switch. The corner was run again alone with the testbench printing times to 0.1 fs (45 minutes)::

    ERROR: .../rate_switch_tb.sv:91: 33554903.0000 root high phase of 454.5000 ps at the ports (464.5050 ps at the root)

Referred to the clock pins the phase equals the rule of 454.5 ps to 0.1 fs, below the simulation's 1 fs time
precision, so the failure comes from the testbench's floating-point compare of two equal times: the longer DRAIN of
2.2 moves the switches against the clocks and produced this exact tie. The check was not changed, so ``make
signoff`` exited 2 after 78 minutes. It is an open item of 2.2. Every other own check passed: the start-cycle sweep (200 of 200), the rate switch without delays
and the lost clock at both grades on the RTL and netlist, scan shift, capture, scan entry and exit, the clock check,
utilization, SLVT, the views check, scan_en, pointer latency, the four-state check, the control test, the bench over
50 seeds (600 of 600 at each grade), and the synchronizer resolution, MTBF and interval checks.

Release bars
------------

Both grades were run again whole under the release bars in the development tree, on the DEF of R29, one run at a
time::

    SIGNOFF PASS cymbal_rcb_2_2: 31 passed; not applicable: antenna, rebuilt, levels        (19 min)
    SIGNOFF PASS cymbal_rcb_2_2_1ghz: 31 passed; not applicable: antenna, rebuilt, levels   (16 min)

Nothing was open, and the record check compared each run's figures with the committed rows.

CI
--

``.ci/run`` in a fresh clone of 9f9891f, with an empty HOME, passed: ``make ci`` took 552 s. It ran the lock and
design checks of every configuration, the bench, coverage and mutants of both 2.2 grades (18 of 18 runs each), the
proof of the 2.0 RTL, the start-cycle sweep (200 of 200) and its four cases, and the synchronizer interval check and
its case.

