R32 Release 3.1: spare cells and a metal-programmable revision field
======================================================================

Run R32 put the revision field of the ID into tie cells, added spare cell groups to the placement stage, laid the 3.0
block out anew with them on its floorplan and signed it off at both grades. It then built every release from a clean
checkout of commit 4c4d55c with ``make signoff``, which now builds 3.1, and applied the release bars to both 3.1
grades.

Revision field
--------------

``rel_3_1/rtl.patch`` changes ``rcb_apb_read.sv`` alone. The ID's bits 31:8 stay a constant and bits 7:0 come from
eight ``rcb_revision_bit`` instances (``g_revision[0..7].u_bit``), each a TIEHIx1 and a TIELOx1 under the ``keep``
attribute with the bit's net on the tie that the bit's value names. ID reads 0x52430104. Synthesis kept both ties of
every bit and read the loaded one as a net; the netlist has 31,010 cells (31,328 in 3.0)::

    $ make rel31-revision-ties
    FIGURE revision_ties 16
    PASS  both ties of all 8 revision bits in build/rel_3_1/flow/synth/cymbal_rcb.v, one of each driving the read logic

Synthesis keeps an instantiated cell only while an output depends on it, so the unloaded tie of each bit needs the
attribute, and the stitching's sweep of unloaded ties would drop it in the layout (review L1); the placement stage now
passes over the revision ties and spares in that sweep. The case
(``make rel31-revision-ties-case``, the free tie of bit 0 cut from the netlist) fails with ``FAIL  revision bit 0: no
TIEHI u_regs/u_apb_read/g_revision[0].u_bit/u_tie_high``.

``make rel31-rtl-equiv`` proves the 3.1 RTL equal to the 3.0 RTL with its ID constant set to 0x52430104 (one line,
``rel_3_1/equiv_id.sed``), so the two differ in nothing but the form of the ID::

    PASS  registers: 13394 points proved equal, 6101 registers paired one to one, 111 s
    PASS  ports: 1452 points proved equal, 6209 registers in the reference, 6101 in the netlist, 13 s

With revision bit 0 set in a copy of the 3.1 RTL (``make rel31-rtl-equiv-case``) both proofs fail.

Spare cells
-----------

The placement stage ``flow/place_spares.tcl`` runs ``flow/place.tcl`` with two steps added: the tie sweep passes over
the revision ties, and after the incremental global placement the unloaded tie of each revision bit goes beside its
twin and the spare groups of ``flow/spares.tsv`` are created, tied and placed, to be legalized with the design by
detailed placement. The first layout put the groups on the bare 14 um grid: 70 groups, but the grid points on or at
the edge of a macro fell away, and the cells in the channels between the coefficient memories and along the core's
right edge were up to 35.6 um from a group (93.4% within 10 um). A point on a macro now moves sideways by up to 0.6
of the pitch to the nearest clear place. The layout then has 93 groups, 23 of them moved, with 99.9% of the logic
cells within 10 um of a group's centre and the farthest 11.5 um from one.

``make rel31-spare-check`` on the final DEF (it also writes ``build/rel_3_1/flow/spare_map.tsv``, of which
``r32_spare_map.tsv`` is the copy from the clean build)::

    spares TIELO    93
    spares TIEHI    93
    spares INV      186
    spares BUF      93
    spares NAND2    186
    spares NOR2     186
    spares AND2     93
    spares OR2      93
    spares XOR2     93
    spares AOI22    93
    spares OAI22    93
    spares SDFH     93
    FIGURE spare_groups 93
    FIGURE spare_cells 1395
    FIGURE spare_area_um2 149.15
    FIGURE spare_utilization_points 0.639
    FIGURE spare_distance_max_um 11.51
    FIGURE spare_distance_p99_um 9.10
    FIGURE spare_within_10um_pct 99.89
    PASS  1395 spares in 93 groups and both ties of all 8 revision bits in build/rel_3_1/flow/final.def

The case (``make rel31-spare-check-case``, the final DEF without ``spare_40_NAND2_1`` and its component count
lowered) fails with ``FAIL  no spare spare_40_NAND2_1``.

.. list-table:: Spare area and utilization (make rel31-utilization, make rel31-spare-check)
   :header-rows: 1

   * - figure
     - 3.0 (R31)
     - 3.1
   * - cell area with taps (um2)
     - 5,439
     - 5,592, of it 149.2 spares
   * - routed utilization, spares counted (55.0 to 57.0%)
     - 56.00%
     - 56.65%
   * - routed utilization without spares
     - 56.00%
     - 56.01%

The project's utilization counts cells and macros over the whole core of 23,340 um2, so 10 um2 is 0.043 point, not
the 0.1 point of the plan's estimate, which takes the cells over the rows alone. The spares need 0.64 point, and the
grid was not widened.

``runs/r32_placement.png`` (``make rel31-placement-picture``) shows the groups and the 16 revision ties in red. The
ties sit together in the middle channel, beside the APB read logic (x 84.8 to 90.5 um, y 81.3 to 91.0 um), and the
two ties of each bit lie within 2.8 um of each other, where legalization left them. Groups also stand in rows that hold few other
cells, such as those between the coefficient memories on the right.

Scan is unchanged: ``make rel31-scan-shift`` traces eight chains of 746 or 745 flops, ``PASS  5963 of 6007 flops in
the chains, 44 unscanned``, with the spares set apart by ``SPARE_NAMES``; the capture test's register map reports
``6007 registers, 5963 scanned in 8 chains, 44 unscanned, 8 memories, 93 spare flops apart``. Without the pattern the
register map stops with ``spare_0_SDFH_0: no register cell spare_0_SDFH_0 in module cymbal_rcb``, the failure of
review L2.

Layout and sign-off
-------------------

The layout took about 6 minutes from synthesis to SDF on 8 threads, with no routing violation. The first 1.1 GHz
sign-off of the development tree failed its source checks (design, bench and those after them) with missing RTL
files, because own checks started side by side had rebuilt the 3.1 source copy under it; run again alone, both
sign-offs of the development tree passed every check but ``record``, which wants the rows that only the clean build
writes. The clean build then passed all of them::

    PASS  frozen       9 of 9 items passed, 124 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       1 of 1 items passed, 165 s
    SIGNOFF PASS cymbal_rcb_3_1: 30 passed; not applicable: antenna, rebuilt, levels, record
    figures: ... power_mw=48.141 period_ns=0.909 setup_slack_ns=0.033739 hold_slack_ns=0.01194 ...
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS cymbal_rcb_3_1_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, record
    figures: ... power_mw=45.68 period_ns=1 setup_slack_ns=0.12474 hold_slack_ns=0.01194 ...

.. list-table:: 3.1 against 3.0
   :header-rows: 1

   * - figure
     - 3.0, 1.1 GHz
     - 3.1, 1.1 GHz
     - 3.0, 1.0 GHz
     - 3.1, 1.0 GHz
   * - power (goal 48.4 / 45.8 mW)
     - 48.17
     - 48.14
     - 45.71
     - 45.68
   * - setup at SS, func_hs (ps)
     - +31.4
     - +33.7
     - +122.4
     - +124.7
   * - setup at SS, func_ls / scan modes (ps)
     - +287.8 / +567.4
     - +284.4 / +607.3
     - +287.8 / +658.4
     - +284.4 / +698.3
   * - hold at FF, every mode (ps)
     - +11.1
     - +11.9
     - +11.1
     - +11.9
   * - gate enables, setup at SS / hold at FF (ps)
     - +191.8 / +70.0
     - +148.0 / +68.3
     - +282.8 / +70.0
     - +239.0 / +68.3
   * - insertion, core skew (ps)
     - 239.8, 27.7
     - 242.8, 23.4
     - the same
     - the same
   * - SLVT share of cells
     - 9.35%
     - 9.09%
     - the same
     - the same
   * - static drop, worst rail (estimate)
     - 2.39%
     - 2.40%
     - 2.25%
     - 2.27%
   * - MTBF, worst synchronizer (years)
     - 121 (core reset)
     - 145 (core reset), mux enable 146
     - 6,630
     - 7,930

The worst enable setup is again at a ring gate, 14 stages from the stamp counter; it lost 44 ps to the new placement
and keeps +148.0 ps. The power breakdown (``make rel31-power-breakdown``, tables ``r32_power_3_1_1100mhz.rst`` and
``r32_power_3_1_1000mhz.rst``) gives the 1,395 spares 0.0001 mW in all; the groups moved by under 0.1 mW, clock
network 2.64 mW and registers 8.31 mW at 1.1 GHz (2.60 and 8.30 in 3.0). The 1.0 GHz grade keeps 0.12 mW to its
goal, so the lever held back for a shortfall (the quiet banks with write enables) was not needed.

Own checks
----------

Every own check of 3.1 passed in the development tree on the layout that the clean build reproduced byte for byte
(``make rel31-checks``: every 3.0 check on the 3.1 folders, then the spare map, the revision ties and the proof
against 3.0), and again in the clean build (``make signoff``, ``REL31_OWN_CHECKS``):

- the rate switch on the RTL and the routed netlist at both grades (41 switches, minimum root phase 454.500 ps at
  1.1 GHz, no phase under half of clk_hs), and with routed delays at SS and FF (minimum high / low phase at the root
  483.500 / 425.500 ps at SS and 464.507 / 444.493 ps at FF, 1.1 GHz);
- lost clock, scan shift (8 chains, 1,024 bits), capture (10 patterns, 59,167 register bits compared, 0 errors, 463
  unknown), scan entry and exit, the four-state check on the RTL and the routed netlist, the control test at both
  grades (reload 17.78 us against 22.34 and 24.58 us), pointer latency (4 cycles);
- the bench over 50 seeds at 0.909 and 1.0 ns (600 of 600 runs each) and the start-cycle sweep (every run passes);
- the synchronizers: every pair resolves in at least half its receiving period, every MTBF over 100 years (worst 145
  years, the core reset on clk_hs at 1.1 GHz, and 146 for the mux enable; 634 years for the data crossings), every
  input interval within the table;
- the gate enables in every mode at both grades, the unit proofs of the five gated units against 2.2 (each equal),
  utilization 56.65%, SLVT 9.09%, skew 23.4 ps and insertion 242.8 ps at both grades, the hand-off views read back,
  scan_en in the tester's window (setup +4,428.1 ps, hold +50.9 ps) and the power breakdown at both grades.

The cases of 3.1 (``make rel31-own-check-cases``: the 26 of 3.0 on the 3.1 folders and the spare, revision tie and
equivalence cases) were run on the development tree, whose layout is the clean build's. 29 of 30 failed on their bad
inputs with their own messages. One did not: ``rel31-sync-mtbf-case`` runs four bad inputs through the MTBF check,
and three fail as they must (the rates of 2.1 on the core reset, a table without the clk_ls enable row, a slow first
stage), but the 5-cycle RESTART of releases 1.1 to 2.1 now passes::

    rel21_rates:
    FAIL  reset on clk_hs at 1100mhz: MTBF 10 years at u_core_reset_sync, under 100 years
    the MTBF check passed restart_2_1
    interval_missing:
    FAIL  u_clock_mux/u_sync_ls: no interval for enable on clk_ls
    slow_flop:
    FAIL  data on clk_hs at 1100mhz: MTBF 2.48e-06 years at u_core/u_config_dst/u_req_sync/g_bit[0], under 100 years

With that RESTART the 3.1 layout gives the clk_hs mux enable 101 years and the core reset 105 at 1.1 GHz, where 2.2
and 3.0 fell under 100, because the core reset synchronizer resolves 4 ps longer (769.0 against 764.9 ps). The case
assumed a layout on which the 2.1 timing fails; on this one it does not, so the target fails and stays in as a listed
miss. The MTBF check itself is seen to fail on the three other inputs.

Clean build
-----------

The clean checkout of commit 4c4d55c (empty build folder, empty HOME) ran ``make signoff SIGNOFF_FLAGS=--record``:
every earlier layout that the 3.1 floorplan and [frozen] table read, the 3.1 layout, views and SDF, both sign-offs
(SIGNOFF PASS, 30 checks each, the record written) and every own check of 3.1. It exited 0 after 5,431 s, with CI and
the development tree's cases running beside it. ``make release`` in the same build then gave ``SIGNOFF PASS
cymbal_rcb_3_1: 31 passed`` and ``SIGNOFF PASS cymbal_rcb_3_1_1ghz: 31 passed``, record included, and exited 0 after
1,557 s. ``make rel30-sources rel30-gds`` then rebuilt 3.0 in the same folder in 266 s. Every DEF came out byte for
byte::

    05c5e05288bfef0108865506d107cac4645e5752f3d727104e3b2d828dc5e517  build/flow/final.def         (1.0)
    0e718dfb103a9aa23d1bd628e7ee7ccf5ff8626b3379f84d4f82cd9c0c82ab4f  build/eco/flow/final.def     (1.1)
    31a611bde2c48802ca63fb8562b1ce5e6f75b0a598229a1d5af023d0a5ba5172  build/eco_1_2/flow/final.def (1.2)
    e9082854dea8bd03c5595c433866594a65ec697b9d8de0a43af108899db2c167  build/rel_2_0/flow/final.def (2.0, 2.1)
    9f86dd57e38bfcfe1745775fd4540913a2f6233b8def4a363172e48bc4483c9f  build/eco_2_2/flow/final.def (2.2, 2.2.1)
    e3cff39b5e42797195df8b6457ff553d82868c6aba054f4c0ad192d166c0252b  build/rel_3_0/flow/final.def (3.0)
    976da5f9b0d21276b73cd7dd3ad2f1f5e4f9ede3ad6a92cdf6569c442b688bac  build/rel_3_1/flow/final.def (3.1)

The 3.1 DEF is that of the development tree, where the checks and cases above ran. The commits after 4c4d55c hold
documents, records and the 3.1 rows of ``signoff.csv`` from this build. CI (``.ci/run`` on a clean clone of commit
7b21af5 with an empty HOME) passed, ``make ci`` taking 2,609 s beside the clean build; it runs the bench, coverage and
mutants of both 3.1 grades, the sweeps and unit proofs on the 3.1 sources, the revision ties and the proof against
3.0, each with its case. It passed again on commit 63059a2, whose README and release reference give 3.1, with
``make ci`` taking 2,757 s.

Not run and weaknesses
----------------------

- No metal-only change was made on this layout, so the spares were not used, no revision bit was flipped, and no
  router run on a spare's net was tried. The spare map marks every spare ``free``.
- The spare check compares names and cells in the DEF with the table; it does not check that each spare's inputs sit
  on its group's TIELO or that its output is open, which the stage sets and the final database showed (1,302 spare
  gates and ties under dont_touch, the 93 flops free, every group's tie net under dont_touch with its 30 pins).
- Groups were also placed in rows that hold few cells, between the coefficient memories on the right, where a change
  is least likely; the grid was not thinned there, to keep the one rule of distance.
- The project's utilization counts macros in the core, so the plan's estimate of 0.1 point per 10 um2 was off by a
  factor of 2.3; the 93 groups need 0.64 point.
- The power goals rest on the sign-off's power check: about 21 mW of each figure is the memory allowance of the
  limits, the memory views are typical only, and the activity has no cell delays, so glitch power is left out. The
  1.0 GHz grade keeps 0.12 mW to its goal.
- ``scripts/spare_map.py`` reads a netlist much as ``tests/capture/register_map.py`` does, in a few lines of its own.
- The unit proofs and the proof against 3.0 hold scan_mode and scan_en at 0; the test paths are shown by the scan
  shift and capture tests only.
- The CORE_STATUS window, the one-corner synchronizer characterisation and the other limits of 3.0 stand unchanged.
