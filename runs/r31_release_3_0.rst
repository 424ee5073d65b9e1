R31 Release 3.0: power recovery by clock gating the register banks
===================================================================

Run R31 broke the power of 2.2 down, gated the register banks that hold their value, laid the gated RTL out anew on
the 2.2 floorplan and signed it off at both grades. It then built every release from a clean checkout of commit
9ba8930 with ``make signoff``, which now builds 3.0, and applied the release bars to both 3.0 grades.

Power of 2.2
------------

The breakdown reads the sign-off folders of 2.2 that run R30 wrote (the power check at TT on the workload of the
sign-off testbench, and the activity of that run, which has no cell delays). The full tables, with every core
register bank's activity, are ``r31_power_2_2_1100mhz.rst`` and ``r31_power_2_2_1000mhz.rst``, written by ``make
rel30-power-breakdown``. Every group includes its own leakage, and the sums equal the sign-off's figures within
0.0001 mW.

.. list-table:: Power by group, mW
   :header-rows: 1

   * - group
     - 2.2, 1.1 GHz
     - 3.0, 1.1 GHz
     - 2.2, 1.0 GHz
     - 3.0, 1.0 GHz
   * - clock network
     - 3.418
     - 2.603
     - 3.113
     - 2.373
   * - registers
     - 10.205
     - 8.301
     - 9.246
     - 7.514
   * - combinational cells
     - 7.853
     - 7.795
     - 7.071
     - 7.021
   * - macros, as their views give (estimate)
     - 8.476
     - 8.476
     - 7.801
     - 7.801
   * - macros, as the limits assume (estimate)
     - 21.000
     - 21.000
     - 21.000
     - 21.000
   * - total
     - 50.952
     - 48.174
     - 48.230
     - 45.708
   * - of it leakage
     - 1.073
     - 1.085
     - 1.073
     - 1.085

Of the 5,134 core registers, 1,537 in four groups of banks change on fewer than 3 in 1,000 core edges of the
workload. Each still takes every core edge at its clock pin, about 1.3 uW at 1.1 GHz, and loads a leaf net of the
tree. These were the levers, with the saving each should give at 1.1 GHz:

.. list-table:: Levers from the 2.2 breakdown, 1.1 GHz
   :header-rows: 1

   * - lever
     - flops
     - value-change share
     - flop power in 2.2 (mW)
     - expected saving (mW)
   * - gate the coefficient taps (4 branches x 8 taps x 16 bits)
     - 512
     - 6.6e-6
     - 0.695
     - 0.69
   * - gate the hop-queue ring entries (46 x 17 bits)
     - 782
     - 2.6e-4
     - 0.956
     - 0.94
   * - gate the sequencer's current, prefetched and copied words and next sequence end
     - 203
     - 9.2e-4
     - 0.264
     - 0.26
   * - gate the configuration shadow registers of the core
     - 40
     - 1.0e-5
     - 0.051
     - 0.05
   * - the leaf nets of those 1,537 clock pins, less the gates' own clock power
     -
     -
     - (of 2.12 mW of clock switching)
     - about 0.55
   * - sizes and threshold flavours on paths with setup to spare, then leaf buffers of the tree
     -
     -
     - (combinational 7.85 mW, mostly switching)
     - not estimated; kept for a shortfall

Gating was expected to give about 2.5 mW at 1.1 GHz against the 2.55 mW needed, and 2.3 mW at 1.0 GHz against 2.43,
so the plan was to gate first and measure, with the other levers after it. Smaller quiet banks with a write enable
(the command response data, 32 flops, the detector's limits, the memory address registers, the sequencer's descriptor
and index registers) were left ungated; together they draw about 0.1 mW at 1.1 GHz. The other quiet banks of the table
are partial products of taps whose coefficient bytes are zero in this workload, which change with the data.

Gates
-----

``rel_3_0/rtl.patch`` puts an ``rcb_clock_gate`` on each bank, 84 in all (32 coefficient taps, 46 ring entries, 5 in
the sequencer, 1 for the shadow registers), with the condition under which the bank took a new value in 2.2 as its
enable and scan_en as its test enable. Synthesis keeps them and infers none: the netlist holds 94 gates, the 10 of the
memories and the 84 of the banks, and 31,328 cells (33,298 in 2.2). The ID reads 0x52430103.

``make rel30-unit-equiv`` proves each gated unit sequentially equal to its 2.2 form, with the gates as enables and the
scan inputs at 0, both register by register and at the ports::

    unit rcb_branch: equal, 5 s
    unit rcb_sign_stage: equal, 5 s
    unit rcb_sequencer: equal, 3 s
    unit rcb_datapath: equal, 49 s
    unit rcb_core: equal, 91 s

With the branch's coefficient gate opened by the inverse of load (``make rel30-unit-equiv-case``) both proofs find
``result[0]`` unequal in frame 12. Inverting the sequencer's next-sequence-end gate and dropping the reset from the
shadow gate's enable were also seen unequal by hand; for the first the register proof ended undecided and the port
proof found it.

Layout
------

The first layout went through every stage in about 5 minutes, with the bank gates as ICGx1 and their trees built in
the same pass as the core tree. The gated registers then came about 130 ps after the rest at SS (register latency
spread 133 ps, insertion 357 ps). ``flow/cts_banks.tcl`` sizes each bank gate to ICGx3 SLVT and builds the trees
behind the gates first, so that the core tree balances against them: spread 22 ps. That layout passed 28 sign-off
checks at 1.1 GHz with 48.20 mW, ``frozen`` and ``faults`` after two settings were mended (three except patterns
that matched nothing, and the fault's build, which must rebuild the 2.2 sources too), and ``record`` once its rows
were written.

The own checks on that layout failed twice. Hold buffers sat between the stages of two synchronizers whose flops were
on different leaves (about 40 ps of resolution each; MTBF at 1.1 GHz 85.5 years for the command request and 28.3 for
the core reset, against 100), and scan_en, driven anywhere in the tester's window before a capture pulse, missed hold
at a delay-line flop by 11.6 ps. The tree stage now places each second stage beside its first and repairs scan_en
hold with the tester's window applied. The released layout (DEF e3cff39b) has a register latency spread of 27 ps at SS,
scan_en hold +39.6 ps and every synchronizer over 100 years.

.. list-table:: Enable slack at the gates, make rel30-gate-enables (ps)
   :header-rows: 1

   * - grade
     - func_hs setup (SS)
     - func_ls setup
     - scan modes setup
     - hold (FF), every mode
   * - 1.1 GHz
     - +191.8
     - +532.8
     - +5,126.7
     - +70.0
   * - 1.0 GHz
     - +282.8
     - +532.8
     - +5,126.7
     - +70.0

The worst setup is at the ring gate g_ring[31], 14 stages from the stamp counter through the queue's push decision;
the worst hold is at a memory gate, and the worst bank gate has +75.6 ps.

Sign-off
--------

Both configurations passed with the power goals met, in the development tree and again in the clean build::

    SIGNOFF PASS cymbal_rcb_3_0: 30 passed; not applicable: antenna, rebuilt, levels, record
    figures: ... power_mw=48.174 period_ns=0.909 setup_slack_ns=0.031443 hold_slack_ns=0.01112 ...
    SIGNOFF PASS cymbal_rcb_3_0_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, record
    figures: ... power_mw=45.708 period_ns=1 setup_slack_ns=0.12244 hold_slack_ns=0.01112 ...

The clean build ran with ``SIGNOFF_FLAGS=--record`` and its 3.0 rows of ``signoff.csv`` are committed; the release
bars compare the record with them. ``make release`` in the same clean build then gave
``SIGNOFF PASS cymbal_rcb_3_0: 31 passed`` and ``SIGNOFF PASS cymbal_rcb_3_0_1ghz: 31 passed``, record included, and
exited 0 after 1,346 s.

.. list-table:: 3.0 against 2.2
   :header-rows: 1

   * - figure
     - 2.2, 1.1 GHz
     - 3.0, 1.1 GHz
     - 2.2, 1.0 GHz
     - 3.0, 1.0 GHz
   * - power (goal 48.4 / 45.8 mW)
     - 50.95
     - 48.17
     - 48.23
     - 45.71
   * - setup at SS, func_hs (ps)
     - +8.9
     - +31.4
     - +99.9
     - +122.4
   * - hold at FF, every mode (ps)
     - +9.3
     - +11.1
     - +9.3
     - +11.1
   * - gated share of core register clock edges
     - 0
     - 29.9%
     - 0
     - 29.9%
   * - cell area (um2), routed utilization
     - 5,592, 56.66%
     - 5,439, 56.00%
     - the same
     - the same
   * - SLVT share of cells
     - 7.82%
     - 9.35%
     - the same
     - the same
   * - insertion, core skew (ps)
     - 232.1, 20.4
     - 239.8, 27.7
     - the same
     - the same
   * - static drop, worst rail (estimate)
     - 2.40%
     - 2.39%
     - 2.27%
     - 2.25%

The flop power of the four gated groups fell from 1.966 to 0.055 mW at 1.1 GHz (0.052 of it the ring, whose entries
are written at the hop rate) and the clock network by 0.82 mW. The full tables after the change are
``r31_power_3_0_1100mhz.rst`` and ``r31_power_3_0_1000mhz.rst``. The other levers were not used.

Own checks
----------

Every own check of 3.0 passed in the clean build (``make signoff``, ``REL30_OWN_CHECKS``), on the released layout:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - power breakdown (sums against the sign-off's figures)
     - within 0.0001 mW at both grades
   * - gate enables, both grades, four modes
     - 94 gates timed and met; setup +191.8 ps, hold +70.0 ps at the worst
   * - unit proofs against 2.2
     - 5 of 5 equal
   * - rate switch, RTL and routed netlist, both grades
     - pass, 41 switches, minimum 454.500 / 500.000 ps
   * - rate switch with routed delays, SS and FF, both grades
     - pass; referred 454.500 / 500.000 ps; at the root SS 483.500 / 425.500 and FF 464.508 / 444.492 ps (1.1 GHz),
       SS 529.000 / 471.000 and FF 510.008 / 489.992 ps (1.0 GHz)
   * - lost clock, RTL and routed netlist, both grades
     - 15 of 15 cases each
   * - scan shift
     - 5,963 of 6,007 flops in 8 chains (746 x 3, 745 x 5), 44 unscanned, one lockup latch
   * - capture
     - 720 outputs compared, 0 errors
   * - scan entry and exit, four-state check, control reload
     - pass
   * - pointer latency (datapath unit test on the 3.0 RTL)
     - 4 cycles, BENCH PASS
   * - utilization, SLVT share
     - 56.00%, 9.35% of cells
   * - clock check (every register, gated or not)
     - insertion 239.8 ps, skew 27.7 ps
   * - views check, scan-enable tree
     - pass; scan_en hold +39.6 ps in the tester's window
   * - bench sweep, 50 seeds, both grades; start-cycle sweep, 25 seeds, four periods
     - 600 of 600 at each grade; 200 of 200
   * - synchronizer MTBF, 1.1 GHz (1.0 GHz)
     - worst 121 years at the core reset (6,630); clk_hs mux enable 147 (8,010); data 154 (12,100)
   * - synchronizer intervals on the 3.0 RTL
     - no input changes more often than the table allows

The cases of 3.0 (``make rel30-own-check-cases``) were run on the development tree's build of the same layout, whose
DEF is the clean build's: all 26 failed on their bad inputs with their own messages, and the target exited 0 after
31 minutes. Among them the rate-switch short-window case now has a patch of its own for the 2.2 datapath (dropping
D_hi from the flushed window's base), since the 1.1 patch no longer applies; 2.2 had left that case out. The MTBF
case's 2.1 RESTART fails the core reset row on this layout (87.9 years), not the mux enable, which reaches 102 years
there.

Clean build
-----------

The clean checkout of commit 9ba8930 (empty build folder, empty HOME) ran ``make signoff SIGNOFF_FLAGS=--record``: every
earlier layout, the 3.0 layout, views and SDF, both sign-offs (SIGNOFF PASS, 30 checks each, the record written) and
every own check of 3.0. It exited 0 after 4,840 s. Every earlier DEF came out byte for byte::

    05c5e05288bfef0108865506d107cac4645e5752f3d727104e3b2d828dc5e517  build/flow/final.def         (1.0)
    0e718dfb103a9aa23d1bd628e7ee7ccf5ff8626b3379f84d4f82cd9c0c82ab4f  build/eco/flow/final.def     (1.1)
    31a611bde2c48802ca63fb8562b1ce5e6f75b0a598229a1d5af023d0a5ba5172  build/eco_1_2/flow/final.def (1.2)
    e9082854dea8bd03c5595c433866594a65ec697b9d8de0a43af108899db2c167  build/rel_2_0/flow/final.def (2.0, 2.1)
    9f86dd57e38bfcfe1745775fd4540913a2f6233b8def4a363172e48bc4483c9f  build/eco_2_2/flow/final.def (2.2, 2.2.1)
    e3cff39b5e42797195df8b6457ff553d82868c6aba054f4c0ad192d166c0252b  build/rel_3_0/flow/final.def (3.0)

The 3.0 DEF is that of the development tree. CI (``.ci/run`` on a clean clone of commit 61cd4ae with an empty HOME)
passed, ``make ci`` taking 1,251 s. The commits after 9ba8930 hold the 3.0 rows of ``signoff.csv`` from this build,
documents and records.

Not run and weaknesses
----------------------

- The power goals rest on the sign-off's power check: about 21 mW of each figure is the memory allowance of the
  limits, the memory views are typical only, and the activity comes from the workload run without cell delays, so
  glitch power at the gated clocks and elsewhere is left out. The 1.0 GHz grade keeps 0.09 mW to its goal.
- The ring gates' enables carry the queue's push decision (up to 14 stages), not a register through little logic;
  their slack is +191.8 ps at the worst.
- No recovery stage was run, so the guard of review K5 (setup, hold, skew, insertion and clock slew each no worse) was
  not exercised.
- The unit proofs hold scan_mode and scan_en at 0, so the gates' test path is shown by the scan shift and capture
  tests only. The register proof alone ended undecided on one hand-made fault deep in time (the sequencer), which the
  port proof found; the committed case covers the branch gate only.
- The pointer-latency checks of 2.0 to 2.2 ran the datapath unit test on the 1.0 RTL (found here, left as released).
  The 3.0 unit test runs seed 1 only; other seeds place steps at S and S + 1 (seen to pass by hand for seeds 2 to 8).
- The core reset synchronizer has 121 years at 1.1 GHz, less than 2.2's 172, and the restart case of 2.1 now fails
  that row first; the clk_hs mux enable has 147 years.
- Smaller quiet banks with a write enable are not gated (about 0.1 mW).
- The frozen table names the start's standard cells by name patterns, so a macro renamed to match one of them would
  escape the placement compare; the eight macro names match none.
- The 2.2 copy of the unparsed-slew case edit was changed to blank the first slew of its line, whatever its value; it
  was seen to fail the resolution check on 3.0 and, by the same edit, gives an unparsed line on the 2.2 reads of R30.
