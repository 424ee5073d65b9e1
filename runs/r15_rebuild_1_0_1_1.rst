R15 Releases 1.0 and 1.1 rebuilt under the constraints and limits of 1.2
========================================================================

Release 1.2 adds a fourth mode to constraint files that 1.0 and 1.1 read, and a copy of the limits that binds the
clocks in that mode through optional entries. The design review (F3) asked for proof that neither changes what the
released builds make. Commit ff5b51e, which holds both changes, was cloned into an empty folder with an empty build
folder, and ``make gds views`` and ``make eco-sources eco-gds eco-views`` ran every stage of 1.0 and 1.1. The 1.2 stage
ran after them in the same folder (run R16), then ``make views-check``, ``make eco-views-check`` and the two sign-offs,
one after the other, from 14:25 to 14:56.

.. list-table::
   :header-rows: 1

   * - figure
     - released
     - R15
   * - routed DEF of 1.0, sha256
     - 05c5e052... (R09, R11)
     - 05c5e052...
   * - routed DEF of 1.1, sha256
     - 0e718dfb... (R13)
     - 0e718dfb...
   * - commands read back from the written SDC of func_hs, func_ls, scan_shift (make views-check, 1.0)
     - 534, 534, 416 (R09)
     - 534, 534, 416 at each corner, every port and clock matched
   * - the same for 1.1 (make eco-views-check)
     - 534, 534, 416
     - 534, 534, 416
   * - ``signoff run signoff/cymbal_rcb.toml``
     - SIGNOFF PASS (R09, R11)
     - SIGNOFF PASS
   * - ``signoff run signoff/cymbal_rcb_1_1.toml``, with [frozen] against the 1.0 DEF
     - SIGNOFF PASS (R13)
     - SIGNOFF PASS, [frozen] 7 of 7

Before the constraints were committed, each mode's constraints were read onto the 1.1 database from the committed
files and from the changed ones, and written back with ``write_sdc``. The written files of func_hs, func_ls and
scan_shift were identical line for line (582, 582 and 528 lines), and scan_capture wrote 593.

The sign-off of 1.0 ended::

    PASS  slack        66 of 66 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS cymbal_rcb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and that of 1.1::

    PASS  frozen       7 of 7 items passed
    PASS  slack        66 of 66 items passed
    SIGNOFF PASS cymbal_rcb_1_1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Neither run used --record, so ``runs/signoff.csv`` keeps the rows of R09 and R13. The own checks of 1.0 and 1.1 were not
run again here: their inputs other than the constraints are unchanged, and the constraints give the same written SDC.
