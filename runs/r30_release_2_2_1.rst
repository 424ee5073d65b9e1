R30 Release 2.2.1: the rate-switch compare in steps of the time precision, and the clean build
================================================================================================

Run R30 built every release from a clean checkout with ``make signoff`` and applied the release bars to both grades
of 2.2.1. It also ran every earlier release's rate-switch checks on its own netlist in the same clean build, the new
case of the compare, and the layout report on a database with failing setup paths.

The compare
-----------

In R29 the rate switch with routed delays failed at the 1.1 GHz grade at FF on a high phase of the core clock root
that, referred back to the clock pins, was exactly the rule of 454.5 ps. Every full clk_hs phase referred to its pin
is exactly half the period, so every one ties with the rule, and the test compared two real times with ``<``, whose
subtraction can round either way. The test now rounds each phase and the rule to whole steps of its time precision
(``TIME_STEP_PS``) before the compare, for the raw phases of the runs without delays and for the referred phases of the
runs with them, so a phase fails only when it is at least one step short. The step is 1 ps in the 1.0 test and the 1.1
copy, which 1.2 runs, and 1 fs in the 2.0 copy, which 2.2 runs. A guard stops the run if the ``timescale`` precision is
not ``TIME_STEP_PS``. It was seen to stop both ways on the 2.2 RTL, with the step set to 1 ps under a 1 fs precision
("the time precision is finer than TIME_STEP_PS") and to 0.1 fs ("the time precision is not TIME_STEP_PS"). The 2.0
copy prints times and phases to 1 fs.

The case ``make eco22-rate-switch-step-case`` (``rel20-rate-switch-step-case`` on the 2.2 netlist) gives the sound 2.2
RTL and the routed netlist with the FF delays a rule one step over half the period. Each run must fail, on a full
phase of exactly half the period. In the clean build it did at both grades on 2.2, and the same case on the 2.0 RTL
and netlist (``rel20-rate-switch-step-case``) failed on the same phases. On 2.2::

    1100mhz, rtl: ERROR: .../rate_switch_tb.sv:95: 35958.000 root high phase of 454.500 ps
    1000mhz, rtl: ERROR: .../rate_switch_tb.sv:95: 35770.000 root high phase of 500.000 ps
    1100mhz, netlist at FF: ERROR: .../rate_switch_tb.sv:95: 35999.000 root high phase of 454.500 ps at the ports (464.505 ps at the root)
    FIGURE min_phase_rule_ps 454.501
    1000mhz, netlist at FF: ERROR: .../rate_switch_tb.sv:95: 35811.000 root high phase of 500.000 ps at the ports (510.005 ps at the root)
    FIGURE min_phase_rule_ps 500.001

The earlier cases still fail with their own messages, among them the 1.1 GHz RTL held to the 1.0 GHz rule of 500 ps
(``rule_1000mhz: ... root high phase of 454.500 ps``), the rising-edge synchronizer and the short flush window.

Rate switch on each netlist
---------------------------

All runs are from the clean build, seed 1, 41 switches each. Phases are in ps. The referred phase is the shortest root
phase with each edge referred back to its clock pin, which the rule judges; the raw phases are those at the root
itself.

.. list-table::
   :header-rows: 1

   * - release, grade
     - without delays, RTL and routed netlist
     - SS: referred; raw high / low
     - FF: referred; raw high / low
     - make target
   * - 2.2.1, 1.1 GHz
     - pass, 454.500
     - 454.500; 483.500 / 425.500
     - 454.500; 464.505 / 444.495
     - ``eco22-rate-switch``, ``eco22-rate-switch-annotated``
   * - 2.2.1, 1.0 GHz
     - pass, 500.000
     - 500.000; 529.000 / 471.000
     - 500.000; 510.005 / 489.995
     - the same
   * - 2.0 and 2.1, 1.1 GHz
     - pass, 454.500
     - 454.500; 483.500 / 425.500
     - 454.500; 464.505 / 444.495
     - ``rel20-rate-switch``, ``rel20-rate-switch-annotated``
   * - 2.0 and 2.1, 1.0 GHz
     - pass, 500.000
     - 500.000; 529.000 / 471.000
     - 500.000; 510.005 / 489.995
     - the same
   * - 1.2
     - pass
     - 500; 527 / 471
     - 500; 509 / 489
     - ``eco12-rate-switch``, ``eco12-rate-switch-annotated``
   * - 1.1
     - pass
     - 500; 527 / 471
     - 500; 509 / 489
     - ``eco-rate-switch``, ``eco-rate-switch-annotated``
   * - 1.0
     - pass
     - 500; 529 / 471
     - 500; 510 / 490
     - ``rate-switch``, ``rate-switch-annotated``

The 1.0 to 1.2 tests count in whole ps, as they did before. The 1.0, 1.1 and 1.2 SDF were written for this run with
``make views sdf``, ``eco-views eco-sdf`` and ``eco12-views eco12-sdf``, which ``make signoff`` does not build.

Layout report
-------------

``flow/report.tcl`` stopped on the first failing setup path: its table of failing stages asked each path end for a
method that neither the layout tool nor OpenROAD has. The path's start is now taken through ``path_startpoint``, the
layout steps' procedure for that method. The wns and tns lines printed the timer's seconds with one decimal, so they
read 0.0 whatever the slack, and now print ``worst_slack`` and ``total_negative_slack`` in ps. The report ran on a
scratch copy of the routed 1.0 database with clk_hs cut to 600 ps (a mode file of its own under a scratch copy of the
constraints); before the fix the session stopped at the table, after it the report reads::

    route func_hs
    slow   wns     -367.1 ps  tns    -515663.1 ps
    fast   wns       10.2 ps  tns          0.0 ps

    failing setup paths by stage (worst slack ps, endpoints)
        -367.1    115  u_core/u_datapath/u_branch_hi1/coef_q$_DFFE_PP_ -> u_core/u_datapath/u_branch_hi1/part_high_q$_DFF_P_
        -367.0    111  u_core/u_datapath/u_branch_hi0/coef_q$_DFFE_PP_ -> u_core/u_datapath/u_branch_hi0/part_low_q$_DFF_P_

with 3,207 failing endpoints in 121 stages. At the real period the same database reads +32.9 ps at the slow corner.
No DEF depends on the report.

Clean build
-----------

The repository was cloned at commit 1aed30b and ``make signoff`` run in the clone, with the build folder empty and
HOME set to an empty folder of its own. It built every layout from scratch, gave SIGNOFF PASS at both grades and ran
every own check, and exited 2 after 6,639 s on one of them: the lost-clock check of 2.2 failed all 60 runs on its
grade line. The grade check compared the rule that a run prints as text, and the rate-switch test of this release
prints it to 1 fs (454.500) where the lost-clock test prints it to 0.1 ps (454.5); every run had passed its own
verdict. The check now compares the rule with half the period as a number (45c0218). The clone was fast-forwarded and
``make signoff`` run again: no layout stage ran again, since no input of one had changed, and the sources were patched
afresh. Every DEF equals the released one::

    05c5e05288bfef0108865506d107cac4645e5752f3d727104e3b2d828dc5e517  build/flow/final.def         (1.0)
    0e718dfb103a9aa23d1bd628e7ee7ccf5ff8626b3379f84d4f82cd9c0c82ab4f  build/eco/flow/final.def     (1.1)
    31a611bde2c48802ca63fb8562b1ce5e6f75b0a598229a1d5af023d0a5ba5172  build/eco_1_2/flow/final.def (1.2)
    e9082854dea8bd03c5595c433866594a65ec697b9d8de0a43af108899db2c167  build/rel_2_0/flow/final.def (2.0, 2.1)
    9f86dd57e38bfcfe1745775fd4540913a2f6233b8def4a363172e48bc4483c9f  build/eco_2_2/flow/final.def (2.2, 2.2.1)

The routed netlist of 2.2 and every hand-off view (28 files in ``build/eco_2_2/flow/views``, 24 in
``build/eco_2_2/grade_1000/views``) are byte for byte those of the R29 build, except the logs of the view and SDF
sessions, which hold run times. The GDS stores its write time in the header of the library and of each of its 242
structures; with those 243 records set to zero, the GDS of R29 and R30 give the same sha256 (cd08c826...), compared with
a few lines of Python outside the project.

Both sign-offs gave SIGNOFF PASS with every check, the record included, so their figures equal the committed rows of
R28::

    SIGNOFF PASS cymbal_rcb_2_2: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS cymbal_rcb_2_2_1ghz: 31 passed; not applicable: antenna, rebuilt, levels

.. list-table::
   :header-rows: 1

   * - configuration
     - setup / hold (ps)
     - power (mW)
     - period (ns)
   * - ``cymbal_rcb_2_2`` (1.1 GHz)
     - +8.9 / +9.3
     - 50.95
     - 0.909
   * - ``cymbal_rcb_2_2_1ghz`` (1.0 GHz)
     - +99.9 / +9.3
     - 48.23
     - 1.0

Every own check of 2.2 (``REL22_OWN_CHECKS``) then passed in the same run, and ``make signoff`` exited 0 after 4,608 s:
the start-cycle sweep (200 of 200), the rate switch without and with routed delays at both grades (table above), the
lost clock (15 of 15 cases on the RTL and the routed netlist at each grade), scan shift (5,963 of 6,007 flops in
chains of 745 and 746), capture, scan entry and exit, utilization (56.66%), SLVT (7.82%), the clock check (20.4 ps of
skew, 232.1 ps of insertion), the views check, scan_en, pointer latency, the four-state check, the control test, the
bench over 50 seeds (600 of 600 at each grade), and the synchronizer resolution, MTBF (141 years at worst) and interval
checks.

Release bars
------------

Both grades were run again whole under the release bars on the clean build, one run at a time while the own checks
ran, each with a report folder of its own (``signoff run CONFIG --release --out FOLDER``, which ``make release`` runs
with the default folder)::

    SIGNOFF PASS cymbal_rcb_2_2: 31 passed; not applicable: antenna, rebuilt, levels        (18 min)
    SIGNOFF PASS cymbal_rcb_2_2_1ghz: 31 passed; not applicable: antenna, rebuilt, levels   (16 min)

Nothing was open, and the record check compared each run's figures with the committed rows.

CI
--

``.ci/run`` in a fresh clone of 45c0218, with an empty HOME, passed: ``make ci`` took 607 s. It ran the lock and design
checks of every configuration, the bench, coverage and mutants of both 2.2 grades, the proof of the 2.0 RTL, the
start-cycle sweep and its cases, and the synchronizer interval check and its case. The commits after 45c0218 change
documents and records only.

Not run
-------

The lost-clock test compares root phases with its rule as real times too; its runs have no cell delays and its clocks
start on whole ps, so every time is a multiple of 0.5 ps and its differences are exact (reasoned from the test, not
traced), and it was left as it is. The 2.1 own checks that read the 2.2 testbench still fail as listed in R28. The
mutant draw was not repeated, since no RTL or bench file changed. Of the own checks' cases, the new step case, the
rate-switch cases without delays of 1.0 and 2.0 and the late-enable cases with routed delays were run again in the clean
build and failed as they must (the 2.0 late clk_hs enable at SS at 1.1 GHz on a high phase of -0.817 ps referred, 87.290
ps at the root; the 1.0 one on a root that went unknown and phases down to 126 ps); the other 2.2 cases (``make
rel22-own-check-cases``) judge checks that did not change and were not run again.
