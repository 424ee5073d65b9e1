Cymbal-RCB
==========

Cymbal-RCB is the two-band recombiner of one channel of a wideband digitizer, in ASAP7 at a 1.0 GHz sample clock. The
low band is sampled directly and the high band is mixed down by an LO whose phase hops between 0 and 180 degrees. The
block delays both bands, removes the sign of each high-band dwell, interpolates both bands by two through polyphase
filters, shifts the high band back up and sums, giving two 16-bit samples a cycle on AXI4-Stream. It drives the LO hop
sequence and tracks where each hop lands with an early-late detector. Either converter clock (clk_hs at 1.0 GHz or
clk_ls at 800 MHz) can drive it, and both rates, scan shift and scan capture close on one layout. Eight SRAM macros
hold the delay lines, the coefficient tables and the hop sequences, and APB4 on its own clock writes them.

![layout](runs/layout.png)

Targets and results
-------------------

Release 1.2 was measured on the layout that run R18 built from a clean checkout, with its own checks in the same run
and the release bars in run R19 (commit 1e2db8f, [runs/r18_signoff_1_2.rst](runs/r18_signoff_1_2.rst)). Release 1.1 was
measured in runs R13 and R14 (commit 6cb0247, [runs/r14_release_1_1.rst](runs/r14_release_1_1.rst)) and release 1.0 in
run R09 (commit 4500d1e, [runs/r09_closure.rst](runs/r09_closure.rst)). All were judged by the sign-off command at SS
0.63 V 100 C for setup and FF for hold, with extracted parasitics and 5% OCV.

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

`make eco12-gds eco12-views eco12-sdf` writes every view of 1.2 from its routed database under `build/eco_1_2/flow`,
with the constraints and timing models of all four modes. `make eco-gds eco-views eco-sdf` writes those of 1.1 under
`build/eco/flow` and `make gds views sdf` those of 1.0 under `build/flow`, each with the three modes it was released
with. doc/integration.rst says which timing model the chip uses in which mode, and `make eco12-views-check`, `make
eco-views-check` and `make views-check` read the constraints, models and pin order back in a fresh session.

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

The test command is `make ci`. It runs the sign-off command's lock, design, bench, coverage and mutants checks, the
layout flow through global placement (which stops on unconstrained endpoints, unmatched constraints, illegal macros and
unconnected supplies), equivalence of the placed netlist with the RTL, the early sign-off on the placed design, the
floorplan and scan check, the source-only checks of 1.1 (its bench, coverage and mutants under the sign-off command,
and the lost-clock cases on the patched RTL), and those of 1.2 (its bench, coverage and mutants).

Each release is built from a clean checkout:

| release | build and sign off | release bars | configuration |
|---|---|---|---|
| 1.2 | `make signoff` | `make release` | `signoff/cymbal_rcb_1_2.toml` |
| 1.1 | `make eco-signoff` | `make eco-release` | `signoff/cymbal_rcb_1_1.toml` |
| 1.0 | `make signoff-1.0` | `make release-1.0` | `signoff/cymbal_rcb.toml` |

`make signoff` builds the newest release: every 1.0 stage to its routed database, the 1.1 functional ECO on it
(`eco/rtl.patch` on a copy of the RTL, synthesized and taken into the routed database by `flow/eco_patch.tcl`), the 1.2
scan ECO on that (`flow/scan_eco.tcl`), the 1.2 GDS, views and SDF, then the whole sign-off of 1.2 and its own checks.
`make eco-signoff` stops at 1.1 and signs it off with its own checks, and `make signoff-1.0` does the same for 1.0.
Each takes `SIGNOFF_FLAGS=--record` to renew its rows of `runs/signoff.csv`. The 1.1 testbench and tests are patches
in `eco/` on the frozen ones (`make eco-sources`), and the 1.2 bench is a patch on those (`make eco12-sources`). `make
bench-sweep`, `make eco-bench-sweep` and `make eco12-bench-sweep` run every bench test over 50 seeds. The project's own
checks are seen to fail on bad inputs by `make own-check-cases`, `make lost-clock-case`, `make eco12-bench-case`, and
for 1.2 `make eco12-scan-shift-case`, `eco12-chain-balance-case`, `eco12-capture-test-case`,
`eco12-scan-entry-exit-case` and `eco12-scan-enable-case`. The rate switch with routed delays also needs Icarus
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
| `constraints/` | SDC for func_hs, func_ls, scan_shift and scan_capture, arranged by clock and interface |
| `flow/` | the layout scripts, one file a stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations of 1.0, 1.1 and 1.2 and the specification's limits |
| `doc/` | the plan, the interface specification, the floorplan, the integration notes and the design review |
| `runs/` | the run table and a record of each deciding run |
