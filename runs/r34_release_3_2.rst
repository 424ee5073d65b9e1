R34 Release 3.2: the rate switch with routed delays, the cases of the own checks and make signoff
====================================================================================================

Run R34 finished the work on release 3.2 that R33 left open: the own check of the rate switch with routed delays,
``make signoff`` from a clean checkout to its exit, and ``make rel32-own-check-cases``. It changed no RTL, testbench,
constraint, layout script or sign-off configuration. One make file changed: the time-out of the simulations with routed
delays of 3.2 (commit 8afa611). The layout is that of R33 (DEF ``bbaf6ea6...``), so the placement picture and the power
breakdowns of R33 stand for it.

The rate switch with routed delays
----------------------------------

``make rel32-rate-switch-annotated`` runs the rate-switch testbench on the routed netlist with the delays of the SDF at
SS and at FF, at 1.1 and 1.0 GHz: four simulations side by side, each with a time-out. In R28 one of them took 42
minutes. On the machine of R33 and R34 they take much longer:

.. list-table:: Run time of each simulation with routed delays (seconds; time-out 5,400 s)
   :header-rows: 1

   * - run
     - 1.1 GHz, SS
     - 1.1 GHz, FF
     - 1.0 GHz, SS
     - 1.0 GHz, FF
     - beside it
   * - R33's clean build (commit d621300), run again in R34
     - 5,365, pass
     - stopped at 5,400 (``time-out after 5400 s``, no verdict): the check failed
     - 5,108, pass
     - 5,329, pass
     - a clean build's layouts and sign-offs, the own-check cases
   * - R34's clean build (commit 0e97d03)
     - 4,148, pass
     - 4,204, pass
     - 4,499, pass
     - 4,435, pass
     - the own-check cases, one simulation of them, for the first 20 minutes

One simulation of the same netlist alone (the late-enable case of ``make rel32-own-check-cases``) took 3,738 s. A time-out
of 90 minutes therefore left no margin here, and a loaded machine goes past it. Commit 8afa611 gives the 3.2 check and
the two cases that run the same simulations (``rel32-rate-switch-annotated-case``, ``rel32-rate-switch-step-case``) 3
hours a simulation (``rel_3_2/signoff.mk``). A simulation that hangs still fails, at the time-out. The earlier releases
keep their 90 minutes, since their ``make signoff`` is left as it was released.

In R34's clean build all four passed, within 0.001 ps of the figures of 3.1 in R32::

    1100mhz slow: FIGURE min_root_high_ps 483.501   FIGURE min_root_low_ps 425.499   RATE SWITCH PASS
    1100mhz fast: FIGURE min_root_high_ps 464.507   FIGURE min_root_low_ps 444.493   RATE SWITCH PASS
    1000mhz slow: FIGURE min_root_high_ps 529.001   FIGURE min_root_low_ps 470.999   RATE SWITCH PASS
    1000mhz fast: FIGURE min_root_high_ps 510.007   FIGURE min_root_low_ps 489.993   RATE SWITCH PASS

41 switches in each, with no phase at the clock root under half the clk_hs period (454.5 ps at 1.1 GHz, 500 ps at 1.0
GHz). With commit 8afa611, ``make rel32-rate-switch-annotated`` was run in the development tree: each simulation ran
under ``timeout 10800``, which shows the new limit reaching the simulations through the make levels, and all four
passed after 4,303 to 4,415 s, with the release bars of the clean build running beside them for the first 50 minutes
(``make rel32-rate-switch-annotated`` exit 0 after 4,435 s).

Clean build
-----------

A clean clone of commit 0e97d03 (d621300 with the documents and records of R33, among them the 3.2 rows of
``runs/signoff.csv``), with an empty build folder and HOME in a new empty folder, ran ``make signoff`` from 15:27. It
exited 0 after 10,626 s:

- every earlier layout that 3.2 reads and the 3.2 layout, with its GDS, views and SDF, in 36 minutes, every DEF byte for
  byte with its release::

    05c5e05288bfef01...  build/flow/final.def         (1.0)
    0e718dfb103a9aa2...  build/eco/flow/final.def     (1.1)
    31a611bde2c48802...  build/eco_1_2/flow/final.def (1.2)
    e9082854dea8bd03...  build/rel_2_0/flow/final.def (2.0, 2.1)
    9f86dd57e38bfcfe...  build/eco_2_2/flow/final.def (2.2, 2.2.1)
    bbaf6ea6c2dac2c7...  build/rel_3_2/flow/final.def (3.2)

- the sign-off of each grade, 24 and 25 minutes::

    SIGNOFF PASS cymbal_rcb_3_2: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS cymbal_rcb_3_2_1ghz: 31 passed; not applicable: antenna, rebuilt, levels

  With the rows of R33 in ``runs/signoff.csv``, the record check compared this run with them (``PASS  record  18 of 18
  items passed``), so each sign-off has 31 checks where R33's, which wrote the rows, had 30. Every figure equals R33's:
  power 48.144 and 45.685 mW, setup slack +34.2 and +125.2 ps, hold +9.6 ps, utilization 56.57%, IR drop 2.39 and
  2.25%.

- every own check of 3.2 (``REL32_OWN_CHECKS``), each passing: the power breakdown; the gate enables (94 gates, every
  mode, both grades); the unit proofs against 2.2 (``unit rcb_core: equal, 162 s`` and four more); the rate switch on the
  RTL and the routed netlist and with routed delays (above); lost clock (15 cases on the RTL and the routed netlist at each grade); scan shift
  (``PASS  5963 of 6007 flops in the chains, 44 unscanned``, lengths 745 to 746); scan entry and exit; utilization
  56.57%; SLVT 9.06%; insertion 240.3 ps and core skew 23.4 ps; the hand-off views read back (fast clock-to-output at
  most 0.58 of slow); scan_en in the tester's window (setup +4,648.4 ps, hold +27.6 ps); the control test (reload 17.78
  us against 22.34 and 24.58 us); the capture test (10 patterns, 59,182 register bits compared, 0 errors, 448 unknown);
  pointer latency (4 cycles); the four-state check on the RTL and the routed netlist; the bench over 50 seeds at 0.909
  and 1.0 ns (600 of 600 runs each); the start-cycle sweep (every run passes); the synchronizers (every pair resolves in
  at least half its receiving period; worst MTBF 121 years for the core reset and 134 for the clk_hs mux enable at 1.1
  GHz, 154 for the data crossings; every input interval within the table); the spare check (``PASS  1395 spares in 93
  groups and both ties of all 8 revision bits``) and the revision ties in the synthesized netlist.

``make release`` then ran in the same build and exited 0 after 2,588 s::

    SIGNOFF PASS cymbal_rcb_3_2: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS cymbal_rcb_3_2_1ghz: 31 passed; not applicable: antenna, rebuilt, levels

Own-check cases
---------------

``make rel32-own-check-cases`` ran in the development tree at commit 0e97d03, on the layout that the clean build
reproduced, from 15:28 and exited 0 after 6,713 s. Each of its 26 cases failed on its bad input with its own message:

.. list-table:: The cases of 3.2 (first failing line of each)
   :header-rows: 1

   * - case
     - bad input and message
   * - rel32-power-breakdown-case
     - a truncated activity file: ``activity.tcl:119976: unparsed line``
   * - rel32-gate-enables-case
     - a gate whose enable is left untimed: ``g_ring[31].u_bank_gate/u_icg: no timed path to its enable in func_hs``
   * - rel32-unit-equiv-case
     - an inverted enable: ``both proofs found the inverted enable``
   * - rel32-rate-switch-case
     - a rising synchronizer: ``root high phase of 0.000 ps``
   * - rel32-rate-switch-step-case
     - the step rule: ``root high phase of 454.500 ps`` at 1.1 GHz
   * - rel32-rate-switch-annotated-case
     - a late clk_hs enable in the SDF: ``RATE SWITCH FAIL 22``, ``root high phase of 23.260 ps at the ports``
   * - rel32-lost-clock-case
     - a short settling time: ``slow_old: the clear cut 1 root phases``
   * - rel32-control-reload-case
     - ``reload slower than the wrap``
   * - rel32-clock-check-case
     - ``func_hs core skew 23.4 ps over 10 ps``
   * - rel32-utilization-case
     - ``utilization 84.06% outside 55.0 to 57.0%``
   * - rel32-slvt-case
     - ``SLVT share 100.00% of 36360 cells over 28%``
   * - rel32-scan-shift-case
     - ``chain 6: 65 of 128 bits wrong after 745 shifts``
   * - rel32-chain-balance-case
     - ``chain lengths 736 to 741 differ by 5``
   * - rel32-views-check-case
     - ``func_hs 534 commands read, 3 lines printed, 3 for objects not found``
   * - rel32-scan-entry-exit-case
     - ``pclk_leg: clk_apb rose in test with no scan_clk edge``
   * - rel32-scan-enable-case
     - ``scan_en misses setup at u_regs/stage_word[2][16]$_DFFE_PP_/SE by 1301.6 ps``
   * - rel32-unscanned-case
     - ``0 of 1 listed registers in the chains, missing: u_clock_mux/u_sync1_hs``
   * - rel32-capture-test-case
     - ``pattern 0: u_core.u_command_dst.armed captured 0, the RTL's next state is 1``
   * - rel32-pointer-latency-case
     - ``pointer latency 4 cycles over 3``
   * - rel32-bench-sweep-case
     - an inverted check: ``workload 1 FAIL``
   * - rel32-aim-sweep-case
     - ``bench setup: delay change of 1 on band 0 reached the dwell phases``
   * - rel32-window-fault-case
     - the window fault: ``beat 24140 tuser 00, expected 01``
   * - rel32-status-case
     - the CORE_STATUS check of 2.1: ``CORE_STATUS correction -3, model -2 then -4``
   * - rel32-sync-resolution-case
     - ``resolution 42.9 ps at u_core/u_event_src/u_ack_sync/g_bit[0], under 100.0 ps`` and an unparsed slew line
   * - rel32-sync-mtbf-case
     - four inputs, each failing (below)
   * - rel32-sync-intervals-case
     - ``enable on clk_hs at 1000mhz: 18.00 pclk (180.0 ns) ... shorter than the table's 26 pclk``

``rel32-sync-mtbf-case`` was the listed miss of 3.1, where the 5-cycle RESTART of releases 1.1 to 2.1 passed the MTBF
check. On 3.2, whose core reset synchronizer resolves as in 3.0, all four of its bad inputs fail::

    rel21_rates:
    FAIL  reset on clk_hs at 1100mhz: MTBF 8.36 years at u_core_reset_sync, under 100 years
    restart_2_1:
    FAIL  reset on clk_hs at 1100mhz: MTBF 87.8 years at u_core_reset_sync, under 100 years
    interval_missing:
    FAIL  u_clock_mux/u_sync_ls: no interval for enable on clk_ls
    slow_flop:
    FAIL  data on clk_hs at 1100mhz: MTBF 1.27e-06 years at u_core/u_event_src/u_ack_sync/g_bit[0], under 100 years

The 3.1 cases of the spare check, the revision ties and the proof against 3.0 are not in the 3.2 list; the spare and
revision tie checks of 3.2 are the 3.1 scripts, whose cases failed as they must in R32.

CI
--

``.ci/run`` on a clean clone of commit d4b9777 with an empty HOME, alone on the machine, passed: ``make ci took 5154
s``, exit 0. The commits after it hold this record only.

Not run and weaknesses
----------------------

- ``make signoff`` from a clean checkout ran at commit 0e97d03, before commit 8afa611 raised the time-out. A clean
  build of 8afa611 itself was not run; the only change in what its ``make signoff`` runs is that time-out, and the
  check with the new time-out ran in the development tree (above).
- The margin of the rate switch with routed delays rests on this machine's speed: 69 minutes to over 90 a simulation with
  four side by side, against 3 hours. Releases 3.1 and earlier keep 90 minutes, so their ``make signoff`` can fail by
  time-out on this machine under load; this was not changed, since their make files stay as released.
- The own-check cases ran in the development tree, not in the clean build; the layout and netlist are the same byte
  for byte.
- The limits and weaknesses listed in R33 stand.
