Runs
====

One row for each run that decided something. Runs R11 to R14 belong to release 1.1, and R11 rebuilt release 1.0 beside
it. Runs R15 to R19 belong to release 1.2, and R15 rebuilt releases 1.0 and 1.1 beside it. Runs R20 to R22 belong to
release 2.0, whose slack is given at 909 ps, and R22 rebuilt and signed off releases 1.0, 1.1 and 1.2 beside it. Runs
R23 to R25 belong to release 2.1, which signs off the 2.0 layout again with the testbench's update aim corrected, and
R24 signed off releases 1.0, 1.1 and 1.2 again with that testbench. Runs R26 to R29 belong to release 2.2, which fixes
the detector by an ECO on the 2.0 layout, and R28 ran the testbench checks of releases 1.0 to 2.1 again with its
testbench. Run R30 belongs to release 2.2.1, which keeps the 2.2 layout and corrects its rate-switch check. Run R31
belongs to release 3.0, which clock gates the register banks of 2.2 on a new layout of the 2.2 floorplan. Run R32
belongs to release 3.1, which adds spare cells and a revision field in tie cells in a new layout of 3.0. Runs R33
and R34 belong to release 3.2, which holds an UPDATE behind the posted sequence writes in a new layout of 3.1. Slack is the
worst of the three modes at the slow corner (setup) and the fast corner (hold). Area is the standard-cell area, taps
included, fill and decap excluded. The sign-off figures of R09 (``cymbal_rcb``), R13 (``cymbal_rcb_1_1``), R18
(``cymbal_rcb_1_2``), R21 (``cymbal_rcb_2_0_1ghz``) and R24 (``cymbal_rcb_2_0``, renewed for the 0.909 ns bench) and R28
(``cymbal_rcb_2_2`` and ``cymbal_rcb_2_2_1ghz``) are kept in ``signoff.csv`` (written by the sign-off command with
--record). ``layout.png`` is the routed block of release 1.2 from R18, written by ``flow/picture.tcl`` (make eco12-gds)
without the supply grid and fill, and ``r20_layout.png`` that of release 2.0 (make rel20-gds), whose DEF is the same in
R20 and R21. ``r12_eco.png`` marks the cells that the 1.1 ECO added, and ``r16_scan_eco.png`` the cells and chain links
that the 1.2 ECO changed. ``r27_eco.png`` marks the cells that the 2.2 ECO's netlist stage added (make eco22-picture,
from the DEF of R27 to R29). ``r30_placement.png``, the README's picture, is the placement of 2.2 without wires, drawn
by ``flow/placement_picture.py`` (make rel22-placement-picture) from the DEF of the R30 build, which is that of R27.
``r31_placement.png`` is the placement of 3.0 with its bank gates and gated registers marked (make
rel30-placement-picture, from the DEF of R31). ``r31_power_2_2_*.rst`` and ``r31_power_3_0_*.rst`` are the power
breakdowns of 2.2 (from the sign-off folders of R30) and 3.0 (from those of R31's clean build) at each grade, written by
``scripts/power_breakdown.py`` (make rel30-power-breakdown); the 3.0 rows of ``signoff.csv`` come from R31's clean
build. ``r32_placement.png``, the README's picture, is the placement of 3.1 with its spare groups and revision ties
marked (make rel31-placement-picture, from the DEF of R32), and ``r32_power_3_1_*.rst`` are the power breakdowns of
3.1 from the sign-off folders of R32's clean build (make rel31-power-breakdown); the 3.1 rows of ``signoff.csv`` come
from that build. ``r33_placement.png``, the README's picture, is the placement of 3.2 with its spare groups and
revision ties marked (make rel32-placement-picture, from the DEF of R33), and ``r33_power_3_2_*.rst`` are the power
breakdowns of 3.2 from the sign-off folders of R33's clean build (make rel32-power-breakdown); the 3.2 rows of
``signoff.csv`` come from that build.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - R01
     - synthesis, TAPS 4 to 8
     - 
     - 
     - 
     - 
     - 
     - 3,023 to 4,601
     - r01_taps.rst
   * - R02
     - placement, TAPS 6
     - met
     - 0
     - 
     - 
     - 
     - 
     - r02_placement.rst
   * - R03
     - whole sign-off, first outline
     - +25.5
     - 0
     - +10.4
     - 0
     - 0
     - 5,471
     - r03_first_signoff.rst
   * - R04
     - partial sign-off, frozen outline
     - +37.1
     - 0
     - +11.2
     - 0
     - 0
     - 5,488
     - r04_freeze.rst
   * - R05
     - whole sign-off, frozen RTL (SIGNOFF PASS)
     - +37.9
     - 0
     - +10.0
     - 0
     - 0
     - 5,500
     - r05_signoff.rst
   * - R06
     - bench, mutants and delay raises
     - 
     - 
     - 
     - 
     - 
     - 
     - r06_mutants.rst
   * - R07
     - bench, races and seed sweep
     - 
     - 
     - 
     - 
     - 
     - 
     - r07_bench_races.rst
   * - R08
     - rate switch with routed delays, SS and FF
     - 
     - 
     - 
     - 
     - 
     - 
     - r08_rate_switch_annotated.rst
   * - R09
     - whole sign-off from a clean checkout (SIGNOFF PASS)
     - +37.9
     - 0
     - +10.0
     - 0
     - 0
     - 5,500
     - r09_closure.rst
   * - R10
     - release bars on the R09 layout (SIGNOFF PASS)
     - +37.9
     - 0
     - +10.0
     - 0
     - 0
     - 5,500
     - r10_release.rst
   * - R11
     - 1.0 rebuilt from a clean checkout, whole sign-off (SIGNOFF PASS, DEF of R09)
     - +37.9
     - 0
     - +10.0
     - 0
     - 0
     - 5,500
     - r11_rebuild_1_0.rst
   * - R12
     - 1.1 as an ECO on the 1.0 database, whole sign-off (SIGNOFF PASS; two own checks failed)
     - +37.9
     - 0
     - +10.0
     - 0
     - 0
     - 5,515
     - r12_eco.rst
   * - R13
     - 1.1 whole sign-off from a clean checkout (SIGNOFF PASS)
     - +37.9
     - 0
     - +10.0
     - 0
     - 0
     - 5,515
     - r13_signoff_1_1.rst
   * - R14
     - release bars and own checks of 1.1 on the R13 layout
     - +37.9
     - 0
     - +10.0
     - 0
     - 0
     - 5,515
     - r14_release_1_1.rst
   * - R15
     - 1.0 and 1.1 rebuilt under the 1.2 constraints, whole sign-off of each (SIGNOFF PASS, DEFs of R09 and R13)
     - +37.9
     - 0
     - +10.0
     - 0
     - 0
     - 5,515
     - r15_rebuild_1_0_1_1.rst
   * - R16
     - 1.2 as a scan ECO on the 1.1 database (layout tool's timing)
     - +32.3
     - 0
     - +6.4
     - 0
     - 0
     - 5,516
     - r16_scan_eco.rst
   * - R17
     - review draws of mutants on the 1.2 bench
     - 
     - 
     - 
     - 
     - 
     - 
     - r17_mutants_1_2.rst
   * - R18
     - 1.2 whole sign-off and own checks from a clean checkout (SIGNOFF PASS)
     - +37.9
     - 0
     - +2.4
     - 0
     - 0
     - 5,516
     - r18_signoff_1_2.rst
   * - R19
     - release bars and own check cases of 1.2 on the R18 layout
     - +37.9
     - 0
     - +2.4
     - 0
     - 0
     - 5,516
     - r18_signoff_1_2.rst
   * - R20
     - 2.0 path families of 1.2 and three layouts of the first lever, flow's own timing at 909 ps
     - +24.6
     - 0
     - +12.1
     - 0
     - 
     - 5,547
     - r20_grade_1100mhz.rst
   * - R21
     - 2.0 whole sign-off at both grades and own checks from a clean checkout (1.0 GHz PASS, 1.1 GHz OPEN on the locked bench)
     - +30.0
     - 0
     - +12.0
     - 0
     - 0
     - 5,547
     - r21_signoff_2_0.rst
   * - R22
     - 2.0 release bars; 1.0, 1.1 and 1.2 signed off again on their rebuilt DEFs
     - +30.0
     - 0
     - +12.0
     - 0
     - 0
     - 5,547
     - r21_signoff_2_0.rst
   * - R23
     - synchronizer resolution at the routed slews and MTBF, 2.0 layout at both grades
     - 
     - 
     - 
     - 
     - 
     - 
     - r23_synchronizers.rst
   * - R24
     - 2.1 testbench aim: sweeps at four periods, mutant redraw; whole sign-off of 2.0 (both grades), 1.0, 1.1 and 1.2 with the corrected bench (all SIGNOFF PASS)
     - +30.0
     - 0
     - +12.0
     - 0
     - 0
     - 5,547
     - r24_aim_2_1.rst
   * - R25
     - 2.1 whole sign-off at both grades and own checks from a clean checkout; release bars
     - +30.0
     - 0
     - +12.0
     - 0
     - 0
     - 5,547
     - r25_signoff_2_1.rst
   * - R26
     - 2.2 start-cycle specification, traces of the 2.1 detector, testbench runs and sweeps in simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - r26_start_cycle.rst
   * - R27
     - 2.2 functional ECO on the routed 2.0 database, scan stitched, checks of 2.0 on its netlist
     - +8.9
     - 0
     - +9.3
     - 0
     - 0
     - 5,592
     - r27_eco_2_2.rst
   * - R28
     - 2.2 whole sign-off at both grades in the development tree, with the record and the release bars; earlier
       releases with the 2.2 testbench; mutant draw 1
     - +8.9
     - 0
     - +9.3
     - 0
     - 0
     - 5,592
     - r28_signoff_2_2.rst
   * - R29
     - 2.2 from a clean checkout: make signoff, SIGNOFF PASS at both grades; own checks pass but the rate switch with
       routed delays at 1.1 GHz FF (open), so make signoff exits 2
     - +8.9
     - 0
     - +9.3
     - 0
     - 0
     - 5,592
     - r28_signoff_2_2.rst
   * - R30
     - 2.2.1 from a clean checkout: make signoff, SIGNOFF PASS at both grades and every own check (the rate switch
       compared in steps of the time precision); release bars; earlier releases' rate-switch checks
     - +8.9
     - 0
     - +9.3
     - 0
     - 0
     - 5,592
     - r30_release_2_2_1.rst
   * - R31
     - 3.0: power breakdown of 2.2, 84 bank clock gates, new layout on the 2.2 floorplan, SIGNOFF PASS at both grades
       with 48.17 and 45.71 mW; make signoff from a clean checkout; release bars
     - +31.4
     - 0
     - +11.1
     - 0
     - 0
     - 5,439
     - r31_release_3_0.rst
   * - R32
     - 3.1: revision field in tie cells, 93 spare cell groups, new layout on the 2.2 floorplan, SIGNOFF PASS at both
       grades with 48.14 and 45.68 mW; make signoff from a clean checkout; release bars
     - +33.7
     - 0
     - +11.9
     - 0
     - 0
     - 5,592
     - r32_release_3_1.rst
   * - R33
     - 3.2: an UPDATE waits for the posted sequence writes, the case in the sequence run and as a planted fault, new
       layout of the 3.1 flow, SIGNOFF PASS at both grades with 48.14 and 45.69 mW; make signoff from a clean
       checkout; release bars
     - +34.2
     - 0
     - +9.6
     - 0
     - 0
     - 5,573
     - r33_release_3_2.rst
   * - R34
     - 3.2: make signoff from a clean checkout exits 0 with every own check (the same DEF and figures as R33), the
       26 own-check cases fail on their bad inputs, a time-out of 3 hours for the simulations with routed delays;
       release bars
     - +34.2
     - 0
     - +9.6
     - 0
     - 0
     - 5,573
     - r34_release_3_2.rst

In R01 the cell area is the synthesized area less the macros; WNS was not judged before placement. R02 had ideal clocks
and placement wire estimates. The layout of R09, R10 and R11 is that of R05, rebuilt from a clean checkout with the same
DEF. The 1.1 layout of R12, R13, R14 and R15 is the same in each run, byte for byte in its DEF, and so is the 1.2
layout of R16, R18 and R19. From R16 the hold column is the worst of four modes, and in 1.2 that is scan_capture, whose
worst path is the removal check of presetn at a synchronizer that capture bypasses; the three other modes keep
+10.0 ps. R20 gives the flow's own timing of the third 2.0 layout at 909 ps, and R21 and R22 the sign-off's at 909 ps.
