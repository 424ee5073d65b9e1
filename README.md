Cymbal-RCB
==========

Cymbal-RCB is the two-band recombiner of one channel of a wideband digitizer, in ASAP7 at a 1.1 GHz or 1.0 GHz sample
clock. The
low band is sampled directly and the high band is mixed down by an LO whose phase hops between 0 and 180 degrees. The
block delays both bands, removes the sign of each high-band dwell, interpolates both bands by two through polyphase
filters, shifts the high band back up and sums, giving two 16-bit samples a cycle on AXI4-Stream. It drives the LO hop
sequence and tracks where each hop lands with an early-late detector. Either converter clock (clk_hs at 1.1 GHz, or
1.0 GHz in the slower grade, or clk_ls at 800 MHz) can drive it, and both rates, scan shift and scan capture close on
one layout. Eight SRAM macros
hold the delay lines, the coefficient tables and the hop sequences, and APB4 on its own clock writes them.

![layout](runs/r20_layout.png)

Targets and results
-------------------

Release 2.2 settles what the early-late detector does in the cycles around a configuration update, a reset and a rate
switch, and fixes the block where it departed from that, by a functional ECO on the routed 2.0 layout at both grades.
The figures of 2.2 come from runs R28 (the sign-off of the ECO in the development tree, with the release bars) and R29
(make signoff from a clean checkout), the specification and diagnosis from run R26 and the ECO from run R27
([runs/r26_start_cycle.rst](runs/r26_start_cycle.rst), [runs/r27_eco_2_2.rst](runs/r27_eco_2_2.rst),
[runs/r28_signoff_2_2.rst](runs/r28_signoff_2_2.rst)). The 2.1 figures beside them come from run R25. All were judged
by the sign-off command at SS 0.63 V 100 C for setup and FF for hold, with extracted parasitics and 5% OCV.

| target | limit | 2.2, 1.1 GHz (R28, R29) | 2.2, 1.0 GHz (R28, R29) | 2.1, 1.1 GHz (R25) | 2.1, 1.0 GHz (R25) | from |
|---|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS; with the 2.2 testbench SIGNOFF FAIL (R28, below) | the same | sign-off |
| release bars | nothing open | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | sign-off --release |
| clk_hs period | 0.909 ns / 1.0 ns | 0.909 ns (goal met) | 1.0 ns | 0.909 ns (goal met) | 1.0 ns | sign-off goals |
| setup slack, func_hs | >= 0 | +8.9 ps | +99.9 ps | +30.0 ps | +121.0 ps | sign-off slack |
| setup slack, func_ls (800 MHz) | >= 0 | +313 ps | +313 ps | +314 ps | +314 ps | sign-off slack |
| setup slack, scan_shift and scan_capture | >= 0 | +614 ps | +705 ps | +614 ps | +705 ps | sign-off slack |
| hold slack, every mode, FF | >= 0 | +9.3 ps | +9.3 ps | +12.0 ps | +12.0 ps | sign-off slack |
| start-cycle runs: THRESH 1 from reset, WINDOW 3 with random data, THRESH to 1 and from 1, turned plant error | every cycle of the range reached, every run passes | pass in test=detector | pass | the 2.1 detector fails them (R26) | the same | sign-off bench |
| the same at 0.909, 0.910, 0.952 and 1.0 ns, 25 seeds, with the delay run | every run passes | 200 of 200; the 2.0 aim, the 2.1 detector, the 2.1 CORE_STATUS checks and mutant 1/12 each fail | the same | | | make rel22-aim-sweep and its cases |
| mutant 1/12 (a WINDOW 3 boundary used with only its oldest beat valid) | caught at both grades | planted fault caught by test=detector | caught | survived the sign-off bench | caught | sign-off faults |
| bench, twelve runs | every run passes | 18 of 18 (RTL, synthesized, routed) | 18 of 18 | 18 of 18 | 18 of 18 | sign-off bench |
| coverage, lines / branches | 90% | 99.7% / 99.3% | 99.2% / 98.5% | 99.65% / 99.25% | 99.2% / 98.5% | sign-off coverage |
| mutants, all / control | 85% / 70% | 30 of 30, 20 of 20; review draw 1: 27 of 30, 16 of 20 | 30 of 30, 20 of 20; draw 1: 27 of 30, 16 of 20 | 30 of 30, 20 of 20; draw 1: 26 of 30, 17 of 20 | draw 1: 27 of 30, 17 of 20 | sign-off mutants |
| bench over 50 seeds | every run passes | 600 of 600 | 600 of 600 | 600 of 600 | 600 of 600 | make rel22-bench-sweep |
| synchronizer MTBF at the protocols' rates | 100 years | 141 years worst (mux enable on clk_hs) | 7,700 years worst | 97.5 years (mux enable on clk_hs, at the same rates) | 5,330 years | make rel22-sync-mtbf, rel22-sync-intervals |
| scanned flops, chain balance | 44 unscanned, within one register | 5,963 of 6,007, 746 x 3 and 745 x 5, the 53 registers of 2.2 in chains | the same | 5,911 of 5,955, 739 x 7 and 738 | the same | make eco22-scan-shift |
| ECO against 2.0 | only the ECO's cells change | 122 start cells removed, resized or moved, 53 registers added, 106 chain links | the same | | | sign-off frozen |
| routed utilization | 55.0 to 57.0% | 56.66% | the same | 56.46% | the same | make eco22-utilization |
| SLVT share | 28% of cells | 7.82% | the same | 7.71% | the same | make eco22-slvt |
| core skew, insertion delay | 80 ps, 350 ps | 20.4 ps, 232.1 ps | the same | 18.4 ps, 230.0 ps | the same | make eco22-clock-check |
| scan_en against the tester window | setup at SS, hold at FF | +4,432 / +10.1 ps | the same | +4,432 / +9.9 ps | the same | make eco22-scan-enable |
| rate switch, lost clock, scan shift, capture, scan entry and exit, four-state check | as 2.0 | pass on the ECO's netlist | pass | pass | pass | make eco22-rate-switch and the other eco22 checks |
| the same rate switch with routed delays, SS and FF | no root phase under half of clk_hs, referred to the clock pins | SS passes (454.5 ps); FF fails: one high phase 454.5000 ps referred, equal to the rule to 0.1 fs, failed by the testbench's floating-point compare (open) | passes at SS and FF (500 ps referred) | passes | passes | make eco22-rate-switch-annotated |
| static IR drop, worst rail | 3% | 2.40% (estimate) | 2.27% (estimate) | 2.40% (estimate) | 2.27% (estimate) | sign-off ir |
| power, func_hs workload, TT | recorded | 51.0 mW | 48.2 mW | 50.9 mW | 48.1 mW | sign-off power |
| DRC, LVS, equivalence, crossings | clean | clean | clean | clean | clean | sign-off |

The cell count after synthesis is 33,298 for 2.2, 97 more than for 2.0. Memory timing, power and drop rest on
typical-only macro views and are estimates, as before.

The table below keeps the figures of 2.1 (run R25, the aim from R24), 2.0 (runs R21 and R22, the closure from R20) and
1.2 (R18) as they were released, with the testbench of each release. The layout figures of 2.0 and 2.1 are the same,
because the DEF is ([runs/r25_signoff_2_1.rst](runs/r25_signoff_2_1.rst),
[runs/r21_signoff_2_0.rst](runs/r21_signoff_2_0.rst), [runs/r20_grade_1100mhz.rst](runs/r20_grade_1100mhz.rst)).

| target | limit | 2.1, 1.1 GHz (R25) | 2.1, 1.0 GHz (R25) | 2.0, 1.1 GHz (R21) | 2.0, 1.0 GHz (R21) | 1.2 (R18) | from |
|---|---|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF OPEN: the locked bench's delay run (below) | SIGNOFF PASS | SIGNOFF PASS | sign-off |
| clk_hs period | 0.909 ns / 1.0 ns | 0.909 ns (goal met) | 1.0 ns | 0.909 ns (goal met) | 1.0 ns | 1.0 ns | sign-off goals |
| setup slack, func_hs | >= 0 | +30.0 ps | +121.0 ps | +30.0 ps | +121.0 ps | +37.9 ps | sign-off slack |
| setup slack, func_ls (800 MHz) | >= 0 | +314 ps | +314 ps | +314 ps | +314 ps | +229 ps | sign-off slack |
| setup slack, scan_shift and scan_capture | >= 0 | +614 ps | +705 ps | +614 ps | +705 ps | +763 ps | sign-off slack |
| hold slack, every mode, FF | >= 0 | +12.0 ps | +12.0 ps | +12.0 ps | +12.0 ps | +10.0 ps, scan_capture +2.4 ps | sign-off slack |
| uncertainty, port budgets, derates | as specified, budgets at the grade's period | met in four modes | met in four modes | met in four modes | met in four modes | met in four modes | sign-off sdc |
| scan_en against the tester window | setup at SS, hold at FF | +4,432 / +9.9 ps | the same | +4,432 / +9.9 ps | the same | +4,941 / +12.9 ps | make rel20-scan-enable |
| scanned flops, chain balance | as 1.2 | 5,911 of 5,955, 739 x 7 and 738, 14 registers of 1.1 in chains | the same | 5,911 of 5,955, 739 x 7 and 738, 14 registers of 1.1 in chains | the same | the same | make rel20-scan-shift |
| capture against the RTL | every scanned register | 10 patterns, 58,832 bits, 0 errors, 278 unknown | the same | 10 patterns, 58,832 bits, 0 errors, 278 unknown | the same | 58,837 bits, 0 errors | make rel20-capture-test |
| scan_mode entry and exit | as the interface states | passes on the RTL and the routed netlist | the same | passes on the RTL and the routed netlist | the same | passes | make rel20-scan-entry-exit |
| core skew, insertion delay | 80 ps, 350 ps | 18.4 ps, 230.0 / 228.4 ps | the same | 18.4 ps, 230.0 / 228.4 ps | the same | 29.7 ps, 233.9 / 232.1 ps | make rel20-clock-check |
| mean clk_hs register arrival, SS / FF | for the chip's budgets | 203.1 / 125.4 ps | the same | 203.1 / 125.4 ps | the same | 196.7 / 120.6 ps | sign-off clocks |
| outline, pins, pin order | as 1.2 | frozen against the 1.2 DEF, passes | passes | frozen against the 1.2 DEF, passes | passes |  | sign-off frozen |
| routed utilization | 55.0 to 57.0% | 56.46% | the same | 56.46% | the same | 56.33% | make rel20-utilization |
| SLVT share | 28% of cells | 7.71% | the same | 7.71% | the same | 7.81% | make rel20-slvt |
| static IR drop, worst rail | 3% | 2.40% (estimate) | 2.27% (estimate) | 2.40% (estimate) | 2.27% (estimate) | 2.28% (estimate) | sign-off ir |
| power, func_hs workload, TT | recorded | 50.9 mW | 48.1 mW | 50.8 mW | 48.1 mW | 47.7 mW | sign-off power |
| latency, throughput, pointer latency | 13 cycles, 2 samples a cycle, 4 cycles | 13, 2.0, 4 | 13, 2.0, 4 | 13, 2.0, 4 | 13, 2.0, 4 | 13, 2.0, 4 | bench workload, make rel20-pointer-latency |
| rate switch, 20 each way under traffic | no root phase under half of clk_hs, nothing lost | 41 switches, 454.5 ps minimum (rule 454.5 ps), RTL and routed netlist | 500 ps (rule 500 ps) | 41 switches, 454.5 ps minimum (rule 454.5 ps), RTL and routed netlist | 500 ps (rule 500 ps) | 500 ps | make rel20-rate-switch |
| the same with routed delays, SS and FF | as above | 454.5 ps referred to the clock pins at SS and FF; raw at the root 483.5 / 425.5 ps at SS, 464.5 / 444.5 ps at FF | 500 ps referred; raw 529 / 471 ps at SS, 510 / 490 ps at FF | 454.5 ps referred to the clock pins at SS and FF; raw at the root 483.5 / 425.5 ps at SS, 464.5 / 444.5 ps at FF | 500 ps referred; raw 529 / 471 ps at SS, 510 / 490 ps at FF | passes | make rel20-rate-switch-annotated |
| lost clock | as the interface states | 15 of 15 cases, RTL and routed netlist | 15 of 15 cases, RTL and routed netlist | 15 of 15 cases, RTL and routed netlist | 15 of 15 cases, RTL and routed netlist | 15 of 15 | make rel20-lost-clock |
| sequence reload within the wrap of 24-sample dwells | 24,576 core cycles | 17,780 ns within 22,339.6 ns | 17,780 within 24,576 ns | 17,780 ns within 22,339.6 ns | 17,780 within 24,576 ns | 17,780 within 24,576 ns | make rel20-control-reload |
| RTL against 1.1 | equal, register for register | proved (5,965 registers paired; ports) | the same RTL | proved (5,965 registers paired; ports) | the same RTL |  | make rel20-rtl-equiv |
| bench, twelve runs | every run passes | 12 of 12, on RTL, synthesized and routed netlists | 12 of 12 | 11 of 12: the delay run stops on its own aim (open, tb/pending) | 12 of 12 | 12 of 12 | sign-off bench |
| coverage, lines / branches | 90% | 99.7% / 99.2% | 99.2% / 98.5% | open: needs every run (tb/pending) | 99.2% / 98.5% | 99.2% / 98.5% | sign-off coverage |
| mutants, all / control | 85% / 70% | 30 of 30, 20 of 20; review draw 1: 26 of 30, 17 of 20 (R24) | 30 of 30, 20 of 20; review draw 1: 27 of 30, 17 of 20 | open: needs every run (tb/pending) | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | sign-off mutants |
| bench over 50 seeds | every run passes | 600 of 600 | 600 of 600 | 550 of 600 on the locked bench (the 50 delay runs fail, listed); 600 of 600 with the delay aim's try limit at 200 | as 1.2 | 600 of 600 | make rel20-bench-sweep at both grades (in 2.0 at 0.909 ns only, beside the retired rel20-bench-sweep-probe) |
| update aim: delay and detector runs at 0.909, 0.910, 0.952 and 1.0 ns, 25 seeds | every run passes, every phase reached | 200 of 200; the 2.0 aim fails 9 of 12 at 0.910 and 0.952 ns | the same | | | | make rel21-aim-sweep, rel21-aim-sweep-case |
| WINDOW 3 sweep while the correction moves | every run passes; mutant 1/12 caught | 25 of 25; caught in every seed | 25 of 25; caught | | | | make rel21-window-sweep, rel21-window-sweep-case |
| DRC, LVS, equivalence, crossings | clean | clean | clean | clean | clean | clean | sign-off |

The cell count after synthesis is 33,201 for 2.0 and 32,863 for 1.1 and 1.2, against 66,000 planned in the limits.
Memory timing, power and drop rest on typical-only macro views and are estimates. Stuck-at fault coverage of the scan
patterns is not measured, because no ATPG tool is on the machine.

Releases 1.2, 1.1 and 1.0 were measured as before: 1.2 on the layout that run R18 built from a clean checkout, with the
release bars in run R19 (commit 1e2db8f, [runs/r18_signoff_1_2.rst](runs/r18_signoff_1_2.rst)), 1.1 in runs R13 and
R14 (commit 6cb0247, [runs/r14_release_1_1.rst](runs/r14_release_1_1.rst)) and 1.0 in run R09 (commit 4500d1e,
[runs/r09_closure.rst](runs/r09_closure.rst)). Run R22 rebuilt all three to their released DEFs and signed each off
again.

| target | limit | 1.2 (R18, R19) | 1.1 (R14) | 1.0 (R09) | from |
|---|---|---|---|---|---|
| setup slack, func_hs (1.0 GHz) | >= 0 | +37.9 ps | +37.9 ps | +37.9 ps | sign-off slack |
| setup slack, func_ls (800 MHz) | >= 0 | +229 ps | +229 ps | +229 ps | sign-off slack |
| setup slack, scan_shift | >= 0 | +763 ps | +763 ps | +763 ps | sign-off slack |
| setup slack, scan_capture | >= 0 | +763 ps | not timed | not timed | sign-off slack |
| hold slack, func_hs, func_ls, scan_shift, FF | >= 0 | +10.0 ps | +10.0 ps | +10.0 ps | sign-off slack |
| hold slack, scan_capture, FF | >= 0 | +2.4 ps (presetn removal at a bypassed synchronizer); register paths between the trees +19.7 ps or more (R16) | not timed | not timed | sign-off slack, make eco12-capture-paths |
| uncertainty, port budgets, derates | as specified | met in four modes | met | met | sign-off sdc |
| scan_en against the tester window | setup at SS, hold at FF | +4,941 / +12.9 ps | not checked | not checked | make eco12-scan-enable |
| scanned flops | every flop but synchronizers and cleared outputs | 5,911 of 5,955 (44 unscanned) | 5,897 of 5,955 | 5,897 of 5,941 | make eco12-scan-shift |
| chain balance | within one register | 739 x 7, 738 | 738, 737 x 7 | 738, 737 x 7 | make eco12-scan-shift |
| capture against the RTL | every scanned register | 10 patterns, 58,837 register bits compared, 0 errors, 273 unknown and listed | not tested | not tested | make eco12-capture-test |
| scan_mode entry and exit with running clocks | as the interface states | passes on the RTL and the routed netlist: runts only at entry, no edge at the core root at exit | not specified | not specified | make eco12-scan-entry-exit |
| core skew | 80 ps | 29.7 ps | 29.7 ps | 29.8 ps | make clock-check |
| insertion delay from clk_hs / clk_ls | 350 ps | 233.9 / 232.1 ps | 233.9 / 232.1 ps | 233.9 / 232.1 ps | make clock-check |
| outline | 3:2 at 56%, die 24,700 to 24,712 um2 | 24,706 um2 die, 56.33% | 24,706 um2 die, 56.32% | 24,706 um2 die, 56.26% | sign-off goals, make utilization |
| SLVT share | 28% of cells | 7.81% | 7.81% | 7.84% | make slvt |
| signal layers | M1 to M7 | no signal wire above M7 | no signal wire above M7 | no signal wire above M7 | sign-off routing |
| static IR drop, worst rail | 3% | 2.28% (estimate) | 2.28% (estimate) | 2.28% (estimate) | sign-off ir |
| latency, input port to output port | 18 cycles + delay | 13 cycles | 13 cycles | 13 cycles | bench workload |
| throughput | 2 samples a cycle | 2.0 | 2.0 | 2.0 | bench workload |
| pointer latency after the window | 4 cycles | 4 cycles | 4 cycles | 4 cycles | make pointer-latency |
| rate switch, 20 each way under traffic | no phase under 0.5 ns, nothing lost | as 1.1, on the 1.2 netlist | 41 switches, a timeout and a dead old clock each way, 500 ps minimum phase | 41 switches and a timeout, 500 ps minimum phase | make eco12-rate-switch, eco-rate-switch, rate-switch |
| the same with routed delays, SS and FF | as above | as 1.1: raw at the root 527 / 471 ps at SS, 509 / 489 at FF | 500 ps minimum phase referred to the clock pins; raw at the root 527 / 471 ps at SS | 500 ps referred; raw 529 / 471 ps at SS (R08) | make eco12-rate-switch-annotated and the 1.1 and 1.0 targets |
| lost clock: every wait bounded, no access over 128 wait cycles | as the interface states | 15 of 15 cases, RTL and routed netlist | 15 of 15 cases, RTL and routed netlist | not met (no bound) | make eco12-lost-clock, eco-lost-clock |
| coverage, lines / branches | 90% | 99.2% / 98.5% | 99.2% / 98.5% | 98.6% / 97.9% | sign-off coverage |
| mutants, all / control | 85% / 70% | 30 of 30, 20 of 20; review draws 2 and 3 pass too (R17) | 30 of 30, 20 of 20; draw 3 fails | 30 of 30, 20 of 20 | sign-off mutants |
| bench over 50 seeds, each test | every run passes | 600 of 600 (twelve runs) | 600 of 600 | 500 of 500 | make eco12-bench-sweep, eco-bench-sweep, bench-sweep |
| DRC, LVS, equivalence, crossings | clean | clean | clean | clean | sign-off |
| ECO against the previous layout | only the ECO's cells change | against 1.1: 7 cells added, none removed, 14 swapped, 13 of them moved beside their sites, 115 nets rerouted | against 1.0: 177 cells added, 39 removed, 375 nets rerouted | | sign-off frozen |

The cell count after synthesis is 32,863 for 1.1 and 1.2 and 32,540 for 1.0, with TAPS at 8, the largest allowed
value, against 66,000 planned in the limits (run R01 and doc/plan.rst). Memory timing, power and drop rest on
typical-only macro views and are estimates. Stuck-at fault coverage of the scan patterns is not measured, because no
ATPG tool is on the machine.

Status
------

**Release 2.2.** The layout is an ECO of the routed 2.0 database at both grades (the DEF has sha256
9f86dd57e38bfcfe1745775fd4540913a2f6233b8def4a363172e48bc4483c9f, the same in R28 and in the clean build of R29).
Run R29 built every release from a clean checkout with `make signoff`, which gave SIGNOFF PASS at the 1.1 GHz grade
(`signoff/cymbal_rcb_2_2.toml`, with the 0.909 ns period goal) and at the 1.0 GHz grade
(`signoff/cymbal_rcb_2_2_1ghz.toml`), with the bench, the netlist runs, coverage, the mutant draw and the planted
mutant 1/12 at each grade's own period. Every own check of 2.2 passed in the same run but one, so `make signoff`
exited 2: the rate switch with routed delays (`make eco22-rate-switch-annotated`) failed at the 1.1 GHz grade at FF,
on one root high phase that, referred back to the clock pins, reads 454.5000 ps against the rule of 454.5 ps (464.505
ps at the root itself); it passed at SS and at both corners of the 1.0 GHz grade. A rerun printing to 0.1 fs showed
the phase equal to the rule at that precision, so the miss lies below the simulation's 1 fs time precision, in the
testbench's floating-point compare. This is an open item of 2.2 (below). Under the release bars
(`signoff run CONFIG --release`, run R28 on the same DEF) both grades gave SIGNOFF PASS with nothing open. The pending
list is empty. The ID register reads 0x52430102.

Software starts a tracking loop at a low THRESH and raises it once the loop has locked, and can change a delay at any
moment. Release 2.1 left open what the detector does when such an update meets its last decisions: four probes of run
R24 failed, and it was not settled whether the block or the testbench was wrong. The interface now states the cycles
around a start cycle (Cycles around a start cycle), settled from the requirements and the stated pipeline before any
trace of the block was read. Judged against it, the 2.1 block was wrong in three places (run R26). It compared the loop
filter's accumulator with THRESH in every cycle, so a THRESH lowered below the accumulator stepped the correction with
no decision, and a decision in flight was compared with the new THRESH. It ended the flushed window with the
correction before the step of a decision in flight while placing the hop of S with the stepped one, so the first valid
beat came one beat early or late and a tuser marker one beat off. And it raised MISSED_BOUNDARY for late boundaries on
beats that were then flushed. The CORE_STATUS failures of R24 were the testbench's own, which took the model's state at
the wrong edge. The patch `eco_2_2/rtl.patch` fixes the block, and the model and testbench follow the specification.
The probes are now four runs of test=detector, aimed at every cycle of their range around S at both grades, and
mutant 1/12 is a planted fault that the sign-off must see caught.

The synchronizers' MTBF is now taken at the shortest interval between two changes that each protocol allows, and for
rst_n and presetn at a spacing of 2 us that the chip must keep. On the 2.1 block a back-to-back rate switch changes a
mux enable every 18 pclk cycles, and the enable synchronizer on clk_hs then reaches 97.5 years at 1.1 GHz, under the
100-year bound. In 2.2 DRAIN lasts at least 11 pclk cycles, and the worst synchronizer reaches 141 years.

The layout tool's own commands, which the released flow scripts called, now stand in `tools/layout_steps.tcl`, and every
release rebuilt to its released DEF byte for byte after the move (sha256 05c5e052 for 1.0, 0e718dfb for 1.1, 31a611bd
for 1.2, e9082854 for 2.0 and 2.1).

Releases 1.0 to 2.1 share the detector RTL and the testbench, so each was signed off again with the 2.2 testbench on
its released DEF (bench, netlist runs, coverage and mutants; R28). Each fails test=detector on the start-cycle check,
the fault of the window's correction that 2.2 fixes, and with it coverage and mutants, which need every run to pass.
That is the listed miss of each earlier release:

| release | verdict with the 2.2 testbench | fault named |
|---|---|---|
| 2.1 and 2.0, 1.1 GHz and 1.0 GHz | SIGNOFF FAIL: test=detector on RTL and netlists, coverage, mutants | the flushed window ends with the correction before a step in flight; the accumulator compared with THRESH in every cycle; MISSED_BOUNDARY on flushed beats |
| 1.2 | the same | the same |
| 1.1 | the same | the same |
| 1.0 | the same | the same, and the hangs that 1.1 removed |

**Release 2.1, commit 9f555a4.** The DEF and the hand-off views are those of 2.0, byte for byte (the DEF has sha256
e9082854dea8bd03c5595c433866594a65ec697b9d8de0a43af108899db2c167), and so is the GDS but for the write times that the
stream stores in its headers. The testbench's update aim is corrected. Run R25 built every release from a clean checkout with `make signoff`, which gave SIGNOFF PASS at the
1.1 GHz grade (`signoff/cymbal_rcb_2_0.toml`, with the 0.909 ns period goal) and at the 1.0 GHz grade
(`signoff/cymbal_rcb_2_0_1ghz.toml`), with the bench, the netlist runs, coverage and the mutant draw at each grade's
own period, and every own check passed in the same run. `make release` passed at both grades. Releases 1.0, 1.1 and
1.2 read the same testbench and were signed off again on their released DEFs (R24), each with SIGNOFF PASS. The
pending list is empty. The commits after 9f555a4 change documents and records only.

The delay run of 2.0 aimed each delay change at a dwell phase by adding the latency of the previous update to the
current cycle count, in core cycles from the pclk edge of the request to the start cycle. That latency is constant
only while pclk is a whole number of core cycles. The 2.0 bench ran 0.910 ns for 0.909 ns at its 1 ps precision, where
the latency slips by one core cycle every 91 pclk cycles, and its 14 tries missed a phase in every seed. At exactly
0.909 ns the slip comes every 909 pclk cycles, so the unchanged aim would have been wrong there too, only more rarely.
The 2.1 bench predicts each start from the pclk edge that launches the request against the core clock, learns the
launch edge from the starts it sees, and aims at the phase of the running dwell grid, with a bound on tries stated for
each caller. It runs clk_hs at exactly 0.909 ns (time precision 100 fs). The same task now aims the delay run's
decreases in an 8-sample dwell, which before reached only some of the eight phases and never checked them, and the
WINDOW 3 sweep of the detector run. `make rel21-aim-sweep` runs the delay and detector runs at 0.909, 0.910, 0.952 and
1.0 ns, where the latency slips rarely, often, at every other pclk edge and never, and the 2.0 aim is its case that must
fail. No data check of the bench, no other run and no RTL changed, and no newly reached phase gave a data mismatch.

The redraw of mutant 1/12 (a WINDOW 3 boundary used when only its oldest beat is valid), which run R17 lists as caught
only by the WINDOW 3 sweep, survives the corrected bench at 1.1 GHz. The sweep reaches every phase, but once the
correction has settled a boundary used with flushed beats gives the model's decision; at 1.0 GHz the mutant is caught
only because the first update after the core reset falls at a phase that exposes it while the correction still moves.
`make rel21-window-sweep` runs that sweep with the plant error turned before each update and catches the mutant in every
seed at both grades (R24).

**Release 2.0, commit d09e6b9.** Run R21 built the 1.0 layout, the 1.1 and 1.2 ECOs and the 2.0 layout from a clean
checkout with `make signoff`. At the 1.0 GHz grade (`signoff/cymbal_rcb_2_0_1ghz.toml`) the layout gave SIGNOFF PASS
in all four modes at SS, TT and FF. At the 1.1 GHz grade (`signoff/cymbal_rcb_2_0.toml`) every check of the layout
passed, timing, [frozen] against the 1.2 DEF, equivalence and the 0.909 ns period goal included, and the verdict was
SIGNOFF OPEN: the locked testbench could not complete its delay run at 0.909 ns, so that run, the netlist runs of it,
and the coverage and mutant checks, which need every run to pass, stood on the pending list of 2.0. The own checks of
2.0 passed in the same run except the locked bench's sweep over 50 seeds, whose 50 delay runs failed the same way (a
listed miss). `make release` therefore gave SIGNOFF PASS for the 1.0 GHz grade and not for the 1.1 GHz grade (R22). The same
clean build gave the released DEFs of 1.0, 1.1 and 1.2, each of which signed off again (R22).

The open item was in the testbench, not in the block, and release 2.1 closes it. In 2.0 a probe copy of the bench
with the try limit raised to 200 passed the same twelve runs at 0.909 ns (`make rel20-bench-probe`, retired in 2.1).

Release 2.0 makes a faster grade of the same block for a converter whose main PLL samples at 1.1 GHz. Its function is
that of 1.1 cycle for cycle, with the same 13-cycle latency, because the trigger block's timestamp constant must not
differ between grades. clk_ls stays at 800 MHz, pclk and scan_clk at 10 ns. Every target that is a share of the core
period is read at 909 ps, and every bound derived from it (the crossing bounds, the rst_n bound, the sequence reload
bound of the control test and the synchronizers' resolution time) is derived again and stated in the interface. The
constraints read the period from one grade file (`constraints/grade_1100mhz.sdc`) through the grade's mode files
(`constraints/MODE_1100mhz.sdc`), and the written SDC of every released mode is unchanged line for line.

The layout is a named variant of the released flow (`rel_2_0/`, `build/rel_2_0`): the 1.1 RTL, unchanged and proved
equal to 1.1's register for register (`make rel20-rtl-equiv`), synthesized against the 909 ps clock and taken through
the released stages with the four modes of 1.2, hold repair in all four. The floorplan, macros and scan architecture are
those of 1.2. Two floorplan steps were added after the first layouts (R20): the pins are taken from the 1.2 DEF, since
the pin placer had moved 160 of them for the new netlist, and the two clock roots stand fixed beside the clock pins
until placement ends, since a free root left repair buffers behind on the scan_clk path and capture hold then needed
4,900 buffers. The path families under 91 ps at 1.0 GHz were grouped first (13 families, both the first multiplier
stage and the sum of four products at the top). The first of the levers ranked by area, mapping and flavours at the
grade's clock, closed every family: the first multiplier stage went from -58.7 to +24.6 ps and the sum of four products
from -56.8 to +29.8 ps at 909 ps in the flow's timing, at 56.46% utilization and 7.71% SLVT. Useful skew, restructuring
and upsizing were not needed, and no RTL change was made.

**Release 1.2, commit 1e2db8f.** Run R18 built the 1.0 layout, the 1.1 ECO on it and the 1.2 ECO on that from a
clean checkout with `make signoff`, and gave SIGNOFF PASS in func_hs, func_ls, scan_shift and scan_capture at SS, TT
and FF, with equivalence proved against the 1.1 RTL and [frozen] passing against the 1.1 DEF. Every own check of 1.2 passed in
the same run (make eco12-clock-check, eco12-utilization, eco12-slvt, eco12-scan-shift, eco12-pointer-latency,
eco12-rate-switch, eco12-rate-switch-annotated, eco12-xcheck, eco12-views-check, eco12-lost-clock,
eco12-capture-test, eco12-scan-entry-exit and eco12-scan-enable), and `make release` gave SIGNOFF PASS under the
release bars (run R19). The clean build of R18 also gave the released DEFs of 1.0 and 1.1, and run R15, from another
clean clone, signed both off again under the 1.2 constraints and limits. No item is open and the pending list is empty. The commits
after 1e2db8f change documents and records only.

Release 1.2 makes the block testable by a production scan program, which 1.1 was not in three ways. Capture
(scan_mode 1, scan_en 0) was not timed, although in capture both clock trees run from scan_clk and every crossing
between the pclk tree and the core tree becomes a path within one clock, whose hold rests on the difference of the two
trees. The fourteen registers that 1.1 added were outside the chains, so their faults were out of reach. And
scan_mode entry and exit with live converter clocks had never been analysed. In 1.2 scan_capture is a fourth mode,
timed at every corner with the shift budgets on the tester's ports, and the constraint files that the released modes
read keep their command streams (each has an explicit scan_capture branch). The fourteen registers are scan flops,
and the chain cut points moved so that the eight chains hold 739 or 738 flops. The interface document specifies the
test modes, the tester timing, the scan_en bound, and entry and exit with running clocks, and the integration notes
give the test sequence.

The change is a scan ECO on the routed 1.1 database (run R16, [runs/r16_scan_eco.rst](runs/r16_scan_eco.rst)), with no
RTL change. It swapped the fourteen flops for scan flops of the same drive on or beside their sites, changed 50 chain
links, added a buffer at each of the 7 new chain ends, and rerouted 115 nets. No clock-tree cell, macro or pin moved.
Capture hold at FF was met on the 1.1 layout already (the worst register path between the trees has 19.7 ps), so
repair added no hold buffer. Setup of func_hs moved from 32.9 to 32.3 ps in the layout tool's timing and is 37.9 ps at
sign-off, as in 1.1.

**Release 1.1, commit 6cb0247**, stays buildable and signed off (`make eco-signoff`, run R15). It removes the hangs of
1.0 when a converter clock stops: every wait of the rate switch on a converter clock is bounded (DRAIN, STOP and
RESTART by max(SWITCH_TIMEOUT, 256) pclk cycles, SWITCH by max(SWITCH_TIMEOUT, 16)), a wait that expires declares its
clock lost and restarts the core on the other clock, and no APB access holds PREADY low for more than 128 cycles. It
was a functional ECO on the routed 1.0 database (run R12): 173 cells added (14 registers), 35 removed, 354 nets
rerouted. The [frozen] reason and goal comment of its configuration now cite the ECO record R12, which they named
wrongly as R11; the change is to comments and a reason string only.

**Release 1.0, commit 4500d1e**, stays buildable and signed off (`make signoff-1.0`, run R15, with the DEF of R09).

Known limits of 2.2 (those of 2.1 and 2.0 below hold too, but where noted):

- Open: the rate switch with routed delays fails at the 1.1 GHz grade at FF on the ECO's netlist (R29). One high
  phase of the core clock root, referred back to the clock pins with the leg delays that the testbench learns, reads
  454.5000 ps against the rule of 454.5 ps; at the root itself that phase is 464.505 ps. A rerun of that corner that
  printed times to 0.1 fs gave the same 454.5000 ps, so the phase equals the rule below the simulation's 1 fs time
  precision and the failure comes from the testbench's floating-point compare of two equal times. The rule is met at
  SS and at the 1.0 GHz grade, and in 2.1 at both corners; the longer DRAIN of 2.2 moves the switches against the
  clocks and made this exact tie. The check was not changed, so `make signoff` exits 2.

- Setup of func_hs at SS at the 1.1 GHz grade has 8.9 ps left, on the loop filter's new sum-and-compare path (2.1 had
  30.0 ps on a multiplier path). The ECO's netlist update keeps old gates sized for short paths, and its repair touches
  new cells only (R27).
- The synchronizer MTBF margins are thin at 1.1 GHz: 141 years for the mux enable on clk_hs and 172 for the core reset,
  which a tau larger by 1.0% and 1.6% would bring to 100 years. The characterisation is that of 2.1 (one corner, one
  slew and load, a fit over one decade), and the 2 us spacing of rst_n and presetn is a requirement on the chip that the
  block cannot check. `make rel22-sync-intervals` measures only back-to-back successful switches.
- The CORE_STATUS check accepts a read that equals the detector registers of any one core edge between the request's
  setup edge and the answer, about three pclk cycles, since a testbench cannot see the core's take edge.
- The random-data run reaches its range by chance: the aim cannot foresee its decisions, so it has twice the tries; in
  2,000 runs of that run alone at four periods none ran out. The turned-plant-error run requires only its turns; the
  last steps that it then aims at with the plant error turned before each update are not required, and are printed.
- MISSED_BOUNDARY on flushed beats, the third fault of 2.1, was found by reading the RTL against the specification; the
  new runs fail the 2.1 block first on the start cycle and never reach it.
- The interface gives no rule for a LOOP + corr_S + D_hi below about -1, where the hop of S would be marked late inside
  the window.
- Releases 1.0 to 2.1 fail the 2.2 testbench's detector run (above). CI therefore runs only their lock and design checks,
  and `make rel22-unfixed-case` shows the 2.1 detector failing each new run. Their own checks that read the testbench
  (the 2.1 aim sweep and its cases, the 2.0 bench sweep) fail the same way, and the 2.0 aim patch
  (`tests/cases/aim_2_0.patch`) no longer applies to the current testbench; 2.2 restates it as
  `tests/cases/aim_2_0_latency.patch`.
- `scripts/sync_intervals.py` and the new testbenches repeat set-up lines of other checks and benches (the DUT's port
  list, the result loop), as `duplicates` lists.

Known limits of 2.1 (the first, second and fifth are closed by 2.2):

- Mutant 1/12 of draw 1 survives the signed-off bench at 1.1 GHz (R24). `make rel21-window-sweep`, which catches it at
  both grades, is an own check outside the sign-off bench, so the sign-off's mutant check does not count it.
- Copies of the bench with other stimulus in the WINDOW 3 sweep (THRESH 1, random data, or the turned plant error of
  `rel21-window-sweep` at 0.910 and 0.952 ns) fail some runs on the bench's derivation of an update's start cycle and on
  its CORE_STATUS checks, all where a correction step takes effect inside a flushed window. Whether the block or the
  bench is wrong there has not been settled (R24). The signed-off runs never produce that case, and
  `rel21-window-sweep` runs only at the two grades, where 200 of 200 seeds pass.
- The aim's bound on tries (one for each phase and seven more) rests on its model of the crossing: a request leaves a
  fixed number of pclk edges after the call and starts a fixed number of core cycles after the edge that takes it. A
  request that waits behind another transfer, as the first update after a core reset does, costs one try. The most
  tries any caller used in the aim sweep was 12 of 16, at 0.952 ns.
- Releases 1.0, 1.1 and 1.2 read the corrected testbench, so their benches differ from the ones they were released
  with; each was signed off again with it on its released DEF. The 1.1 bench patch is unchanged and applies with line
  offsets.
- Synchronizer MTBF (interface, "Synchronizers"; run R23) rests on a characterisation of the first-stage cells at one
  corner (SS, 0.63 V, 100 C, one slew and load), with tau fitted over one decade of offsets where the slope still rises
  a little, and the D window standing in for the RESETN release window of the reset synchronizers. At the fastest
  input rates that the protocols allow, the mux enable and core reset synchronizers on clk_hs reach 10.8 and 11.9 years
  at the 1.1 GHz grade, under the 100 years that `make rel21-sync-mtbf` asks, so that target fails and is a listed
  miss; those inputs change only at a rate switch or a reset, and no rate of either is specified. The resolution times
  themselves, at the routed slews (11.1 to 47.9 ps at the second stages' D), pass `make rel21-sync-resolution`.
- `scripts/aim_sweep.sh` repeats the result loop of `scripts/bench_sweep.sh`, which is frozen with release 1.0.

Known limits of 2.0 (the open delay run and its sweep are closed by 2.1, and the layout tool's commands in
`flow/route.tcl` by 2.2; the others hold for 2.1):

- scan_en hold at FF against the tester window is +9.9 ps, and the flow does not repair it: on the layouts of R20 that
  were later changed it missed by 20 and 46 ps. It is checked on every build by `make rel20-scan-enable`.
- The RTL proof pairs 5,965 registers; the 108 register bits that nothing reads are dropped by synthesis and compared in
  neither proof. The sign-off rtl check reports 1,341 of 18,941 compare points settled by 20,000 random cycles, not
  proved.
- The 2.0 layout runs the released stage scripts, so `flow/route.tcl` still calls the layout tool's own repair and
  wiring commands outside `tools/`, as in 1.0; the new 2.0 files call none.
- `flow/grade.tcl` repeats the few lines of `flow/with_modes.tcl` that run a released script, and
  `scripts/path_families.tcl` the set-up of `scripts/worst_paths.tcl`, because both released files are frozen.
- The control unit test had not been run on the 1.1 RTL before. Its 2.0 copy takes the period by plusarg and also
  expects the 1.1 values of the ID register and of RATE after a switch timeout (LOST_LS set), three checks in all.
- The layout tool's repair put a buffer on each mux enable between its synchronizer and the root cell. The rate switch
  with routed delays passes with them at both grades and corners.
- In the capture test's ten patterns 278 register bits had an unknown next state and were left out; a tester must mask
  them.
- The limits that 1.2 lists below hold for 2.0 too, except the capture hold of 2.4 ps, which is 12.0 ps in 2.0, the
  unknown bits of the capture test and the scan_en figures above.

Known limits of 1.2 (those of 1.1 and 1.0 hold too, but where noted):

- Stuck-at fault coverage is not measured: no ATPG tool is on the machine. The capture test checks that every scanned
  register takes its functional next state for ten patterns, which shows the capture logic and the chains work, not
  which faults a pattern set detects.
- The worst capture hold at FF is 2.4 ps, the removal check of presetn at the first stage of the APB reset
  synchronizer, which scan_mode bypasses. The sign-off read it 4 ps tighter than the layout tool's timing did.
- In the capture test's ten patterns 273 register bits had an unknown next state and were left out of the comparison,
  because memory words that the patterns never wrote or unknown bits of the load feed them; a tester must mask them.
- At scan_mode entry the selected converter clock and pclk can be cut to a runt at the roots; the state this leaves
  is overwritten by the first shift (interface, "Entering and leaving test"). Lowering scan_mode before both resets
  can let the root combine both clocks for a few cycles, so the test program must assert the resets first.
- The entry and exit test and the capture test run at zero delay; the runts at entry are counted, not timed.
- Review draws of mutants leave survivors that the interface does not decide or that change no port in the runs
  tried: nine are argued equivalent or open in R17 (E1 to E9), by 36 simulation runs each, not by proof. One of them
  (presetn ending a sequence commit that waits for room with the core clock stopped) gives an outcome that depends on
  whether a core access completed since the previous presetn; the interface now states both outcomes.
- The 1.2 stage repeats a few procedures of the 1.1 stage (net and wire snapshots, the change list), because the 1.1
  script is frozen with its release.
- A running clock slower than 6.1 MHz, or one that starts again within two of its periods before the forced clear,
  can have one phase cut at the root by the clear, while the core is held in reset. In 1.0 this held for clocks below
  41 MHz.
- A core clock slower than 13 MHz can make a healthy drain exceed the floor of 256 cycles and be declared lost, and one
  slower than 40 MHz can make a healthy access behind a full queue exceed 128 wait cycles.
- A timed-out write (a commit, UPDATE or SWAP) can still take effect if the core clock returns before the core is
  reset; a late SWAP leaves SEQ_CTRL.SEQ_LAST at its old value.
- presetn alone while a switch is held in DRAIN before the core halted leaves the state at RUN on the stopped clock;
  accesses then time out and are refused, and a new RATE write recovers the channel through the bound of DRAIN or STOP.
- Macro timing, power and drop rest on typical-only views of the kit's placeholder memories and are estimates.
- DRC runs the kit's deck on 52 of the 260 windows a run. Twenty runs of 1.0 with seeds 1 to 20 reached 172 distinct
  windows, with no marker; the other 88 were never drawn. The kit has no device-level LVS deck, so LVS traces metal and
  vias to the cells' pins.
- The rate switch with routed delays runs in Icarus Verilog with one seed, without timing checks and without memory
  delays, and conditional arcs take their worst value.
- At the root output itself the low phase of a steady clk_hs is 471 ps at SS, 29 ps short of 0.5 ns, because the path
  from the clock pin through the port buffer and the AO222 delays a fall 29 ps more than a rise (88 against 59 ps, run
  R08; 10 ps at FF). The 0.5 ns rule holds only with each root edge referred back to its clock pin.
- The referred root phase counts on the testbench learning each leg's delay. The 1.0 copy of the rate-switch test learns
  it from any edge, which the simulator's choice of arc can shorten by 2 ps when the other clock has just moved; it
  passed in R08, R11 and R15 only because no such edge pair came up. The 1.1 copy, which 1.2 runs, learns from clean
  edges.
- The clock check leaves out the four mux-enable flops and the core reset synchronizer, which sit ahead of the root.
- The SDC sets no clock slew limit, so the tree's slew is judged only by the sign-off clocks check.
- In 1.0 and 1.1 only: scan capture is not timed, scan_mode entry and exit are not specified, and in 1.1 the 14
  registers of the lost-clock logic are not scanned.
- In 1.0 only: a switch whose old clock stops in DRAIN or STOP is held until that clock runs again, and presetn does not
  release it.
- The lost-clock cases and the rate switch measure root phases without delays; only the rate-switch test runs with
  routed delays.

Hand-off views
--------------

`make eco22-gds eco22-views eco22-sdf` writes every view of 2.2 in the same places under `build/eco_2_2/flow` (1.1 GHz)
and `build/eco_2_2/grade_1000` (1.0 GHz), with the stitching log `build/eco_2_2/flow/stitch.log`, and `make
eco22-picture` marks the cells that the ECO added (`runs/r27_eco.png`). `make rel20-gds rel20-views rel20-sdf` writes
every view of 2.0 from its routed database under `build/rel_2_0/flow`,
with the constraints and timing models of all four modes at the 1.1 GHz grade in `build/rel_2_0/flow/views` and at the
1.0 GHz grade in `build/rel_2_0/grade_1000/views`. The abstract, netlist, parasitics, pin order and SDF are the same
for both grades. `make eco12-gds eco12-views eco12-sdf` writes those of 1.2 under `build/eco_1_2/flow`, `make eco-gds
eco-views eco-sdf` those of 1.1 under `build/eco/flow` and `make gds views sdf` those of 1.0 under `build/flow`, each
with the modes it was released with. doc/integration.rst says which timing model the chip uses in which mode and gives
the 2.0 arrivals and budgets, and `make rel20-views-check` (both grades), `make eco12-views-check`, `make
eco-views-check` and `make views-check` read the constraints, models and pin order back in a fresh session.

| view | path (2.0) | target |
|---|---|---|
| layout | `build/rel_2_0/flow/final.gds` | `rel20-gds` |
| abstract | `build/rel_2_0/flow/views/cymbal_rcb.lef` | `rel20-views` |
| routed netlist | `build/rel_2_0/flow/views/cymbal_rcb.v` | `rel20-views` |
| constraints, each mode, 1.1 GHz | `build/rel_2_0/flow/views/cymbal_rcb_{func_hs,func_ls,scan_shift,scan_capture}.sdc` | `rel20-views` |
| constraints, each mode, 1.0 GHz | `build/rel_2_0/grade_1000/views/cymbal_rcb_{func_hs,func_ls,scan_shift,scan_capture}.sdc` | `rel20-views` |
| timing model, each mode and corner, 1.1 GHz | `build/rel_2_0/flow/views/cymbal_rcb_{func_hs,func_ls,scan_shift,scan_capture}_{slow,fast}.lib` | `rel20-views` |
| timing model, each mode and corner, 1.0 GHz | `build/rel_2_0/grade_1000/views/cymbal_rcb_{func_hs,func_ls,scan_shift,scan_capture}_{slow,fast}.lib` | `rel20-views` |
| parasitics, each corner | `build/rel_2_0/flow/views/cymbal_rcb_{slow,fast}.spef` | `rel20-views` |
| pin order (port, edge, position, layer) | `build/rel_2_0/flow/views/cymbal_rcb_pins.txt` | `rel20-views` |
| SDF, each corner | `build/rel_2_0/flow/views/cymbal_rcb_{slow,fast}.sdf` | `rel20-sdf` |
| stitching log of the chains | `build/rel_2_0/flow/place.log` | `rel20-place` |

The views of 1.2 are in the same places under `build/eco_1_2/flow/views`, with the stitching log
`build/eco_1_2/flow/stitch.log`:

| view | path (1.2) | target |
|---|---|---|
| layout | `build/eco_1_2/flow/final.gds` | `eco12-gds` |
| abstract | `build/eco_1_2/flow/views/cymbal_rcb.lef` | `eco12-views` |
| routed netlist | `build/eco_1_2/flow/views/cymbal_rcb.v` | `eco12-views` |
| constraints, each mode | `build/eco_1_2/flow/views/cymbal_rcb_{func_hs,func_ls,scan_shift,scan_capture}.sdc` | `eco12-views` |
| timing model, each mode and corner | `build/eco_1_2/flow/views/cymbal_rcb_{func_hs,func_ls,scan_shift,scan_capture}_{slow,fast}.lib` | `eco12-views` |
| timing model of func_hs, each corner | `build/eco_1_2/flow/views/cymbal_rcb_{slow,fast}.lib` | `eco12-views` |
| parasitics, each corner | `build/eco_1_2/flow/views/cymbal_rcb_{slow,fast}.spef` | `eco12-views` |
| pin order (port, edge, position, layer) | `build/eco_1_2/flow/views/cymbal_rcb_pins.txt` | `eco12-views` |
| SDF, each corner | `build/eco_1_2/flow/views/cymbal_rcb_{slow,fast}.sdf` | `eco12-sdf` |
| stitching log of the chains | `build/eco_1_2/flow/stitch.log` | `eco12-route` |

Building and testing
--------------------

The test command is `make ci`. It runs the layout flow through global placement (which stops on unconstrained
endpoints, unmatched constraints, illegal macros and unconnected supplies), equivalence of the placed netlist with the
RTL, the early sign-off on the placed design, the floorplan and scan check, the lost-clock cases of 1.1 on its patched
RTL, the lock and design checks of every release's configuration, and the source-only checks of 2.2: the bench,
coverage and mutants under the sign-off command at both grades, the proof of the 2.0 RTL against the 1.1 RTL, the
start-cycle sweep at four periods with its four cases, and the synchronizer interval check with its case. The
benches of 1.0 to 2.1 are left out, because they fail the 2.2 testbench's detector run (above).

Each release is built from a clean checkout:

| release | build and sign off | release bars | configuration |
|---|---|---|---|
| 2.2, both grades | `make signoff` | `make release` | `signoff/cymbal_rcb_2_2.toml` (1.1 GHz), `signoff/cymbal_rcb_2_2_1ghz.toml` (1.0 GHz) |
| 2.1, both grades | `make signoff-2.1`; with its own testbench, `make signoff` at commit 9f555a4 | `make release-2.1`; `make release` at 9f555a4 | `signoff/cymbal_rcb_2_0.toml` (1.1 GHz), `signoff/cymbal_rcb_2_0_1ghz.toml` (1.0 GHz) |
| 2.0, both grades | the layout of 2.1; with its own testbench, `make signoff` at commit d09e6b9 | `make release` at d09e6b9 | the same |
| 1.2 | `make signoff-1.2` | `make release-1.2` | `signoff/cymbal_rcb_1_2.toml` |
| 1.1 | `make eco-signoff` | `make eco-release` | `signoff/cymbal_rcb_1_1.toml` |
| 1.0 | `make signoff-1.0` | `make release-1.0` | `signoff/cymbal_rcb.toml` |

`make signoff` builds the newest release: every 1.0 stage to its routed database, the 1.1 functional ECO on it
(`eco/rtl.patch` on a copy of the RTL, synthesized and taken into the routed database by `flow/eco_patch.tcl`), the 1.2
scan ECO on that (`flow/scan_eco.tcl`), whose DEF the 2.0 floorplan and [frozen] table read, then the 2.0 layout (the
1.1 RTL synthesized at 909 ps and run through the released stages by `flow/grade.tcl`), its GDS, views and SDF, and the
2.2 ECO on the routed 2.0 database (`eco_2_2/rtl.patch` through `flow/eco_patch.tcl`, its new registers scanned by
`flow/scan_eco.tcl`), its GDS, the views of both grades and the SDF, the whole sign-off of each grade with the 2.2
testbench, one after the other, and the own checks of 2.2 (`REL22_OWN_CHECKS`). `make signoff-2.1` signs off 2.1 in the
same way. The 2.2 checks' cases are run by `make rel22-own-check-cases`.
`make signoff-1.2` stops at 1.2 and signs it off with its own checks, `make eco-signoff` does the same for 1.1 and
`make signoff-1.0` for 1.0.
Each takes `SIGNOFF_FLAGS=--record` to renew its rows of `runs/signoff.csv`. The 1.1 testbench and tests are patches
in `eco/` on the frozen ones (`make eco-sources`), and the 1.2 bench is a patch on those (`make eco12-sources`). `make
bench-sweep`, `make eco-bench-sweep`, `make eco12-bench-sweep` and `make rel20-bench-sweep` run every bench test over 50 seeds. The project's own
checks are seen to fail on bad inputs by `make own-check-cases`, `make lost-clock-case`, `make eco12-bench-case`, and
for 1.2 `make eco12-scan-shift-case`, `eco12-chain-balance-case`, `eco12-capture-test-case`,
`eco12-scan-entry-exit-case` and `eco12-scan-enable-case`, and for 2.0 `make rel20-own-check-cases`,
`rel20-rtl-equiv-case`, and for 2.1 `make rel21-aim-sweep-case`, `rel21-delay-fault-case` and
`rel21-window-sweep-case`, and for 2.2 `make rel22-own-check-cases` (`rel22-aim-sweep-case`, `rel22-unfixed-case`,
`rel22-window-fault-case`, `rel22-status-case`, `rel22-sync-mtbf-case`, `rel22-sync-intervals-case`, `eco22-unscanned-case` and
`eco22-chain-balance-case`). The rate switch with routed delays also needs Icarus
Verilog, and the capture test and chain balance check need Python 3.

The project needs the sign-off command `signoff` and the installed synthesis, layout, simulation and equivalence tools
with the ASAP7 platform in `$FLOW_HOME`. The tools, their versions and the step each one runs are listed in
[tools/README.rst](tools/README.rst); every command that names them is in `tools/`.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file (`rtl/files.f` gives the order) |
| `models/` | simulation models of the three macro types, from their Liberty and LEF pins |
| `tb/` | the self-checking testbench and the bit-exact reference model |
| `tests/` | unit benches, the rate-switch test, the four-state check, the scan shift test, the lost-clock cases, the capture test, the scan entry and exit test, and bad inputs in `tests/cases/` |
| `eco/` | release 1.1: the RTL, testbench and rate-switch test patches, its design description and make targets |
| `eco_1_2/` | release 1.2: the bench patch, its design description, the make targets of the scan ECO, its checks and its sign-off, and the registers it scans |
| `rel_2_0/` | release 2.0: its design description, the make targets of its layout, checks, tests, RTL proof and sign-off, and the patches that give the period-dependent tests the grade's period |
| `rel_2_1/` | release 2.1: the make targets of the aim sweep, its cases and the WINDOW 3 sweep, and that sweep's bench patch |
| `eco_2_2/` | release 2.2: the RTL patch, the test patches for the new ID, the design descriptions and the make targets of the ECO and of the 2.0 checks on it |
| `rel_2_2/` | release 2.2: the make targets of its sign-off, the start-cycle sweep and its cases, the synchronizer checks, and the table of synchronizer intervals |
| `constraints/` | SDC for func_hs, func_ls, scan_shift and scan_capture, arranged by clock and interface, and the 1.1 GHz grade's file and mode files (`*_1100mhz.sdc`) |
| `flow/` | the layout scripts, one file a stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations of 1.0, 1.1, 1.2 and both grades of 2.0 and 2.2, and the specification's limits |
| `doc/` | the plan, the interface specification, the floorplan, the integration notes and the design review |
| `runs/` | the run table and a record of each deciding run |
