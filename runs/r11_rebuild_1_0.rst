R11 Release 1.0 rebuilt beside the 1.1 work
===========================================

Release 1.1 is an ECO on the routed database of 1.0, so 1.0 must still rebuild from committed files to the same layout
and sign off. Commit 359df9a (the 1.1 interface and the first RTL patch already in, neither read by the 1.0 flow) was
cloned into an empty folder with an empty build folder, and ``make signoff`` ran from synthesis to GDS, the hand-off
views, the whole sign-off and the own checks. It ended with exit 0 after about 51 minutes, of which the two annotated
rate-switch runs took most of the last 25.

The routed DEF has sha256 05c5e05288bfef0108865506d107cac4645e5752f3d727104e3b2d828dc5e517, the same byte for byte as
that of R09 and R05. An earlier rebuild in the working tree gave the same sum.

Sign-off lines::

    PASS  slack        66 of 66 items passed, 151 s
    PASS  bench        16 of 16 items passed, 140 s
    PASS  gatesim      20 of 20 items passed, 486 s
    PASS  drc          3 of 3 items passed, 553 s
    PASS  mutants      2 of 2 items passed, 568 s
    PASS  rtl          7 of 7 items passed, 682 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cymbal_rcb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check was not applicable in this run only because the clone stood outside the project's usual folder, where
the locked files are not found beside it. Every figure equals R09's within the record's 2%, which the record check
confirmed. The own checks gave the R09 figures again: insertion 233.9 and 232.1 ps, skew 29.8 ps, utilization 56.26%,
SLVT 7.84%, scan shift through all eight chains, pointer latency 4, the rate switch on the RTL, the routed netlist and
with routed delays at SS and FF, the four-state check and the read-back of the views.
