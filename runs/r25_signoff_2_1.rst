R25 Release 2.1 signed off from a clean checkout at both grades
================================================================

Commit 9f555a4 was cloned into an empty folder with an empty build folder and HOME, and ``make signoff`` ran every
stage: the 1.0 flow to its routed database, the 1.1 ECO on it, the 1.2 scan ECO on that, then the 2.0 layout, its GDS,
the views of both grades and the SDF, the whole sign-off of ``signoff/cymbal_rcb_2_0.toml`` and of
``signoff/cymbal_rcb_2_0_1ghz.toml`` with the corrected testbench, one after the other, and the own checks of 2.0 and
2.1. ``make release`` and ``make rel20-own-check-cases`` followed in the same folder. ``make signoff`` took 85 minutes
and ended with exit 0; its whole sign-off of the 1.1 GHz grade was held for four minutes while another whole sign-off
finished on the machine.

The routed DEFs are those of the releases, and the 2.0 DEF is that of R20 and R21::

    05c5e05288bfef0108865506d107cac4645e5752f3d727104e3b2d828dc5e517  build/flow/final.def
    0e718dfb103a9aa23d1bd628e7ee7ccf5ff8626b3379f84d4f82cd9c0c82ab4f  build/eco/flow/final.def
    31a611bde2c48802ca63fb8562b1ce5e6f75b0a598229a1d5af023d0a5ba5172  build/eco_1_2/flow/final.def
    e9082854dea8bd03c5595c433866594a65ec697b9d8de0a43af108899db2c167  build/rel_2_0/flow/final.def

Every file of the hand-off views (abstract, netlist, constraints, timing models, parasitics, pin order and SDF, with
the written constraint folders: 68 files in ``build/rel_2_0/flow/views`` and 64 in ``build/rel_2_0/grade_1000/views``)
is byte for byte that of the R21 build that R24 signed off, except the two logs of the parasitic extraction in each
folder, which hold run times. The GDS stream stores the time at
which it was written in the header of the library and of each of its 238 structures, so its sha256 differs from build
to build (40cee06b... here, a8cb1f7d... in the R21 build). With the payload of those header records set to zero, both
streams give the same sha256 (baa37953a5e59ca71b9562d772f9265c9276b78ba0eed0da32ef22b62c300f19); that comparison was
made with a few lines of Python outside the project.

Sign-off
--------

Both grades give SIGNOFF PASS. At the 1.1 GHz grade::

    PASS  frozen       4 of 4 items passed
    PASS  slack        90 of 90 items passed
    PASS  bench        18 of 18 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS cymbal_rcb_2_0: 30 passed; not applicable: antenna, rebuilt, levels, faults

At the 1.0 GHz grade::

    SIGNOFF PASS cymbal_rcb_2_0_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults

The figures are those of R24 in the development tree, and the record check of each grade passed against
``runs/signoff.csv`` as committed (the 1.1 GHz row renewed in R24). Setup at SS is +30.0 ps at 1.1 GHz and +121.0 ps at
1.0 GHz, hold at FF +12.0 ps in every mode, coverage 99.65 / 99.25% and 99.19 / 98.49%, and the sign-off draw of mutants
catches 30 of 30 and 20 of 20 at each grade.

Own checks
----------

Every own check of 2.0 and 2.1 passed in the same run, among them::

    PASS  utilization 56.46% within 55.0 to 57.0%
    PASS  SLVT share 7.71% of 36420 cells within 28%
    PASS  5911 of 5955 flops in the chains, 44 unscanned
    PASS  scan_en meets hold at every scan enable pin
    all               600    600        (make rel20-bench-sweep, 0.909 ns)
    all               600    600        (make rel20-bench-sweep, 1.0 ns)
    all                    200    200   (make rel21-aim-sweep, four periods)
    all                     50     50   (make rel21-window-sweep, both grades)
    PASS  every synchronizer resolves in at least 0.5 of its receiving period

The rate switch with routed delays, the lost-clock cases and the control test passed at both grades, with the reload of
256 entries in 17,780 ns against 22,339.6 ns at 0.909 ns and 24,576 ns at 1.0 ns.

Release bars and cases
----------------------

``make release`` ran ``signoff run --release`` on both configurations in the same folder and ended with exit 0; with the
release bars nothing may be open, and each grade gave::

    SIGNOFF PASS cymbal_rcb_2_0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS cymbal_rcb_2_0_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make rel20-own-check-cases`` then ran the case of every own check of 2.0 and 2.1 in the same folder, and each check
failed on its bad input as required (exit 0 in 27 minutes, most of it the rate switch with routed delays): the clock,
utilization, SLVT, scan shift, chain balance, views, capture, scan entry and exit, scan_en, bench sweep, rate switch,
annotated rate switch, lost-clock and control reload cases of 2.0, and ``rel21-aim-sweep-case``,
``rel21-delay-fault-case``, ``rel21-window-sweep-case`` and ``rel21-sync-resolution-case`` of 2.1.

CI
--

``.ci/run`` ran ``make ci`` in another clean clone with an empty HOME, at commit 9f555a4 (967 s, beside this run) and
again at 7a3741d (794 s), and passed both times, with the 2.1 aim sweep, its cases and the window sweep's case.

Not run here
------------

``make rel21-sync-mtbf`` is not one of the own checks of ``make signoff``; it fails its bound of 100 years at the
1.1 GHz grade (R23) and stays a listed miss. Releases 1.0, 1.1 and 1.2 were signed off again in R24 on the same DEFs,
not in this folder.
