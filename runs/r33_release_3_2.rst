R33 Release 3.2: an UPDATE held behind posted sequence writes
==============================================================

Run R33 mended the order of an UPDATE and the sequence writes posted before it, added the failing case to the
sequence run of the sign-off testbench, laid the block out anew on the 3.1 flow and signed it off at both grades. It
then built every release that 3.2 reads from a clean checkout of commit d621300 with ``make signoff``, which now
builds 3.2, and applied the release bars to both 3.2 grades.

The fault
---------

On the 3.1 RTL the case runs as follows. After power-up the core has loaded CTRL = 0 and runs buffer A with SEQ_EN 0.
Entries 0 to 3 of buffer A hold 0x80180018 0x80180018. New words for entries 0 to 2 (0x90109010 0x10301030), CTRL =
1 and UPDATE follow back to back on APB, and every access ends with OKAY. In the trace of one run (seed 13, 1.0 ns)
the commits end at core cycles 1522, 1562 and 1602, CTRL at 1622, and the UPDATE ends at 1682 after 4 wait states.
The start cycle is 1652, before the write of entry 2 has reached the core. The core loads SEQ_EN = 1 with buffer A
running, finds the write illegal when it arrives and drops it. The sequence run of the 3.2 testbench, which begins
with this case, fails on the 3.1 RTL for seeds 1 to 40 at 1.0 and 0.909 ns. Seed 7 at 1.0 ns gives::

    [19081130] lo_phase 0 at hop 1908, descriptor 9010 of buffer 0 word 2
    [19251130] no lo_hop at edge 1924
    [20182170] SEQ_WRITE_DROPPED set after an UPDATE behind posted sequence writes
    [20782170] sequence buffer 0 entry 2 word 0 read 80180018, expected 90109010
    too many mismatches, stopping
    BENCH FAIL

At 0.909 ns the error limit ends the run before the read-back, after the hop and SEQ_WRITE_DROPPED lines. Entry 2
was lost in every run. Entry 1 never was, so the timing in which two entries are lost did not come up with three
entries.

The cause is in ``rcb_regs.sv``. ``config_update`` started the configuration crossing for an UPDATE as soon as that
crossing was ready, while posted writes could still stand in the two-entry queue or in the command crossing. A SWAP
goes through the command crossing behind the queue and so already kept the order. Every release from 1.0 has the same
start condition.

The mend
--------

``rel_3_2/update_order.patch`` adds ``(queue_count == 2'd0) && command_ready`` to ``config_update``. The core
acknowledges a command only when its engine has finished, so an idle crossing means that the last write has been
written or dropped. The other loads of the configuration were read for the same fault. The load after a reset or
RESTART (``config_auto``) runs only while the core is not loaded, when every core resource is refused and the core
reset has emptied the queue. A rate switch leaves DRAIN only on ``channels_idle``, which needs the queue and both
crossings idle. Neither can meet a posted write. ``rel_3_2/rtl.patch`` sets the revision ties to 0x05. With the mend
the UPDATE of the same run waits 14 cycles instead of 4, and the start cycle comes after the last write.

The testbench case
------------------

The sign-off command takes at most twelve bench runs, and the bench has twelve, so a thirteenth run failed the
design check (``fail bench/runs: 13 runs (at most 12)``). The case therefore runs first in the sequence run
(``rel_3_2/update_order_tb.patch``), which already covers the posted writes and their order against SWAP. It checks
OKAY on every access, that no idle cycle falls between the accesses, SEQ_WRITE_DROPPED, the three entries read back,
the first twelve dwells from the start cycle against the new descriptors and the bench's hop schedule. It then loads
SEQ_EN 0 again and clears the wrap and drop status, and ``run_sequence`` follows unchanged.

The first 1.1 GHz sign-off of 3.2 in the development tree passed the bench but drew a mutant that survived::

    survivor 22 (all): .../rel_3_2/src/rtl/rcb_regs.sv:248: 'queue_count == 2'd0' stuck at 1 in 'assign config_update
    = ...', in the logic of u_regs.config_update

With that mutant the UPDATE waits only for an idle command crossing. The queue pops into the crossing in the cycle in
which the crossing becomes idle, so the mutant differs from the mend only when entries are still queued as the
transfer in flight ends. The three-entry case never filled the queue, and with one entry queued that write is taken
with the configuration and still lands before SEQ_EN changes. The case gained a second part. With SEQ_EN 0 loaded
again it writes entries 0 to 11 of buffer A, then posts new words to all twelve back to back (the first descriptor of
each with phase 1 and a length of its own), then CTRL = 1 and UPDATE. It checks SEQ_WRITE_DROPPED, the twelve
entries and the 48 dwells from the start cycle, and fails as bench setup if no commit waited for room. With seed 7, 8
of the 12 commits wait, the longest 3 cycles, so the queue is full behind a transfer in flight when the UPDATE comes.
The sequence run now gives:

.. list-table:: The sequence run with the update-order case, simulated on RTL copies
   :header-rows: 1

   * - RTL
     - seeds
     - 1.0 ns
     - 0.909 ns
   * - 3.1
     - 1 to 20
     - 20 fail
     - 20 fail
   * - 3.2 with the empty-queue term stuck at 1
     - 1 to 20
     - 20 fail
     - 20 fail
   * - 3.2 with the idle-crossing term stuck at 1
     - 1 to 20
     - 20 pass
     - 20 pass
   * - 3.2
     - 1 to 100
     - 100 pass
     - 100 pass

The other eleven runs give the same logs as without the patch. The stuck empty-queue term fails with ``SEQ_WRITE_DROPPED
set after an UPDATE behind a full posted queue`` and ``sequence buffer 0 entry 11 word 0 read 80180018, expected
0024801b``. The idle-crossing term cannot be told apart from its absence at these clock rates. With the queue empty,
the core takes the last write 8 to 11 core cycles before the configuration and changes SEQ_EN 3 cycles after it takes
the configuration. That term keeps the order without resting on the margin. A mutation run of the development tree
on the final testbench caught every mutant of the draw (``30 of 30 caught``, control ``20 of 20``).

Both 3.2 configurations plant the 3.2 sources without the mend (``tests/faults/update_before_posted_writes.patch``
drops ``rel_3_2/update_order.patch`` from the patch list). The sign-off's fault check reports::

    update_before_posted_writes: caught by bench:run/test=sequence,seed=7: ... lo_phase 0 at hop 2073, descriptor
    9010 of buffer 0 word 2
    window_oldest_beat: caught by bench:run/test=detector,seed=8: ... beat 28397 tuser 01, expected 00

That is the 1.1 GHz grade of the clean build; the 1.0 GHz grade catches both as well. A sign-off testbench that
lacked the case would fail the fault check.

Layout and sign-off
-------------------

The layout ran the 3.1 recipes on ``build/rel_3_2`` in about 11 minutes from synthesis to GDS on 8 threads, with no
routing violation. Synthesis gave 31,015 cells (31,010 in 3.1). The spare check of the final DEF::

    FIGURE spare_groups 93
    FIGURE spare_cells 1395
    FIGURE spare_area_um2 149.15
    FIGURE spare_distance_max_um 11.66
    FIGURE spare_within_10um_pct 99.81
    PASS  1395 spares in 93 groups and both ties of all 8 revision bits in build/rel_3_2/flow/final.def

``runs/r33_placement.png`` (``make rel32-placement-picture``) shows the groups and revision ties in red, placed as in
3.1. The two sign-offs of the development tree passed every check but ``record``, which wants the rows that only the
clean build writes. The clean build then passed all of them::

    PASS  frozen       9 of 9 items passed, 419 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       2 of 2 items passed, 445 s
    SIGNOFF PASS cymbal_rcb_3_2: 30 passed; not applicable: antenna, rebuilt, levels, record
    figures: ... power_mw=48.144 period_ns=0.909 setup_slack_ns=0.034196 hold_slack_ns=0.0096 ...
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS cymbal_rcb_3_2_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, record
    figures: ... power_mw=45.685 period_ns=1 setup_slack_ns=0.1252 hold_slack_ns=0.0096 ...

The mutants at 1.1 GHz: ``30 of 30 caught (1 others proved equivalent, 2 set aside)``, control ``20 of 20``, and
the 1.0 GHz run reported no survivor either. Coverage is 99.7% of lines and 99.3% of branches.

.. list-table:: 3.2 against 3.1
   :header-rows: 1

   * - figure
     - 3.1, 1.1 GHz
     - 3.2, 1.1 GHz
     - 3.1, 1.0 GHz
     - 3.2, 1.0 GHz
   * - power (goal 48.4 / 45.8 mW)
     - 48.14
     - 48.14
     - 45.68
     - 45.69
   * - setup at SS, func_hs (ps)
     - +33.7
     - +34.2
     - +124.7
     - +125.2
   * - setup at SS, func_ls / scan modes (ps)
     - +284.4 / +607.3
     - +314.6 / +649.1
     - +284.4 / +698.3
     - +314.6 / +740.1
   * - hold at FF, every mode (ps)
     - +11.9
     - +9.6
     - +11.9
     - +9.6
   * - gate enables, setup at SS / hold at FF (ps)
     - +148.0 / +68.3
     - +191.7 / +53.0
     - +239.0 / +68.3
     - +282.7 / +53.0
   * - insertion, core skew (ps)
     - 242.8, 23.4
     - 240.3, 23.4
     - the same
     - the same
   * - routed utilization, SLVT share of cells
     - 56.65%, 9.09%
     - 56.57%, 9.06%
     - the same
     - the same
   * - static drop, worst rail (estimate)
     - 2.40%
     - 2.39%
     - 2.27%
     - 2.25%
   * - MTBF, worst synchronizer (years)
     - 145 (core reset), mux enable 146
     - 121 (core reset), mux enable 134
     - 7,930
     - 6,620

The core reset synchronizer resolves in 764.9 ps at 1.1 GHz, as in 3.0, where 3.1 had 769.0 ps, so its MTBF is
again 121 years. The power breakdown (``make rel32-power-breakdown``, tables ``r33_power_3_2_1100mhz.rst`` and
``r33_power_3_2_1000mhz.rst``) gives the clock network 2.68 mW and the registers 8.28 mW at 1.1 GHz (2.64 and 8.31 in
3.1). The two added terms of the mend are too small to show in it.

Own checks
----------

The own checks of 3.2 (``REL32_OWN_CHECKS``: every 3.0 check on the 3.2 folders, then the spare map and the revision
ties) ran in the clean build as part of ``make signoff``. Before that, the development tree ran some of them on the
same layout (its DEF equals the clean build's byte for byte):

- the power breakdown at both grades, and the gate enables of the 94 gates in every mode at both grades (worst setup
  +191.7 ps at 1.1 GHz and +282.7 ps at 1.0 GHz, worst hold +53.0 ps in the scan modes and +70.7 ps in the functional
  ones);
- the unit proofs of the five gated units against 2.2, each equal (``unit rcb_core: equal, 320 s``);
- the rate switch on the RTL and the routed netlist at both grades (41 switches, minimum root phase 454.500 ps at
  1.1 GHz and 500.000 ps at 1.0 GHz);
- utilization 56.57% and SLVT 9.06% of 36,360 cells, insertion 240.3 ps and core skew 23.4 ps, scan shift (8 chains of
  745 or 746 flops, ``PASS  5963 of 6007 flops in the chains, 44 unscanned``);
- the synchronizers: every pair resolves in at least half its receiving period and every MTBF is over 100 years
  (worst 121 years for the core reset on clk_hs at 1.1 GHz, 134 for the clk_hs mux enable, 154 for the data
  crossings);
- the spare check in ``make rel32-gds`` and the revision ties in the synthesized netlist (``PASS  both ties of all 8
  revision bits``).

The clean build then passed the power breakdown, the gate enables, the unit proofs and the rate switch on the RTL and
the routed netlist. The rate switch with routed delays at SS and FF (``make rel32-rate-switch-annotated``, four
gate-level simulations, 1.1 and 1.0 GHz at each corner) had run 76 minutes when the run ended, with no result. In R28
the same test took 42 minutes a corner; here the machine ran the release bars and CI beside it, and every step ran
two to three times slower than in R32. The time-out of each simulation is 90 minutes. The development tree started
the same check earlier and stopped it after 40 minutes to free the machine. Its result on 3.2 is therefore open.

The rest of the own checks were run in the development tree on the identical layout while the clean build was busy
with that check, and each passed: pointer latency (4 cycles), the four-state check on the RTL and the routed netlist,
the hand-off views read back, scan_en in the tester's window, scan entry and exit, lost clock (ten cases), the control
test (reload 17.78 us against 24.58 us), the capture test (0 errors), the synchronizer intervals, the aim sweep (200
of 200 runs) and the bench over 50 seeds at 0.909 and 1.0 ns (600 of 600 runs each).

Clean build
-----------

The clean checkout of commit d621300 (empty build folder, HOME in a new empty folder) ran ``make signoff
SIGNOFF_FLAGS=--record`` from 09:06. It rebuilt every earlier layout that the 3.2 floorplan and [frozen] table read,
laid out 3.2, wrote its views and SDF, and passed both sign-offs (SIGNOFF PASS, 30 checks each, the record written)
after 144 minutes, with CI running beside it. The own checks followed, as above, and had not finished when the run
ended, so ``make signoff`` had not exited. ``make release`` was started in the same build as soon as the rows were
written, beside the own checks, and gave ``SIGNOFF PASS cymbal_rcb_3_2: 31 passed`` and ``SIGNOFF PASS
cymbal_rcb_3_2_1ghz: 31 passed``, record included, exiting 0 after 4,901 s. Every DEF came out byte for byte::

    05c5e05288bfef0108865506d107cac4645e5752f3d727104e3b2d828dc5e517  build/flow/final.def         (1.0)
    0e718dfb103a9aa23d1bd628e7ee7ccf5ff8626b3379f84d4f82cd9c0c82ab4f  build/eco/flow/final.def     (1.1)
    31a611bde2c48802ca63fb8562b1ce5e6f75b0a598229a1d5af023d0a5ba5172  build/eco_1_2/flow/final.def (1.2)
    e9082854dea8bd03c5595c433866594a65ec697b9d8de0a43af108899db2c167  build/rel_2_0/flow/final.def (2.0, 2.1)
    9f86dd57e38bfcfe1745775fd4540913a2f6233b8def4a363172e48bc4483c9f  build/eco_2_2/flow/final.def (2.2, 2.2.1)
    bbaf6ea6c2dac2c71972787f7363ac76612c6fe894d948346f4d6d533e37ccbb  build/rel_3_2/flow/final.def (3.2)

The development tree rebuilt 3.1 to ``976da5f9...`` as well, and its 3.2 DEF equals the clean build's. The commits
after d621300 hold documents, this record and the 3.2 rows of ``signoff.csv`` from this build.

CI (``.ci/run`` on a clean clone of commit d621300 with an empty HOME) ran beside the clean build and passed: ``make
ci`` exited 0 after 11,746 s on a machine shared with the clean build, the release bars and the development checks.
Run alone for 3.1, the whole of CI took 48 minutes, and ``make rel32-ci`` adds the same steps for 3.2 that ``make
rel31-ci`` runs for 3.1, but the proof against 3.0. The CI cases of 3.2 were also run in the development tree (the
unit proofs' inverted enable, the aim sweep, the window fault, the CORE_STATUS check of 2.1 and the synchronizer
intervals), each failing on its bad input.

Not run and weaknesses
----------------------

- The case stands inside the sequence run, not in a run of its own, because the sign-off command takes at most twelve
  runs. On a faulty block the testbench's limit of 12 errors ends the sequence run inside the case, so the rest of
  that run is not reached there.
- Every seed gives the same waits in the posted queue (8 of 12 commits, longest 3 cycles), so the timing around the
  UPDATE varies little; the part fails as bench setup if no commit waits. On 3.1 the three-entry case lost only entry
  2 in every run tried, never entry 1 as well.
- The mend's idle-crossing term is not reached by any run at these clock rates (above), and the mutant of that term
  passes the bench. The mutation draw did not pick it.
- The case was traced on the RTL only. The gate-level runs of the sign-off (24 of 24) include the sequence run with
  the case on the synthesized and routed netlists.
- The sequence run was not run on releases 1.0 to 3.0, which start the UPDATE on the same condition as 3.1.
- Release 3.0 was not rebuilt in this run; none of the files that its build reads changed. 3.1 was rebuilt in the
  development tree and gave its released DEF.
- The GDS of the development tree and of the clean build differ only in the timestamps of their structures.
- ``make rel32-own-check-cases`` was not run, for want of time. The cases of 3.2 are those of 3.1 on the 3.2 folders,
  which R32 ran (29 of 30 failed as they must, with ``rel31-sync-mtbf-case`` a listed miss), so whether the 5-cycle
  RESTART input fails the MTBF check again on this layout, where the core reset resolves as in 3.0, was not seen.
- The interface's Status reads places a CORE_STATUS read at the take edge of its request, but the answer holds the
  registers as they stand after that edge, one edge later than the text says. This was found in simulation while
  the hop queue level was measured, and was left as it is.
- The limits of 3.1 stand: the CORE_STATUS window of the testbench, the one-corner synchronizer characterisation,
  typical-only memory views, glitch power left out, no ATPG.
