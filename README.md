Cymbal-RCB
==========

Cymbal-RCB is the two-band recombiner of one channel of a wideband digitizer, in ASAP7 at a 1.0 GHz sample clock. The
low band is sampled directly and the high band is mixed down by an LO whose phase hops between 0 and 180 degrees. The
block delays both bands, removes the sign of each high-band dwell, interpolates both bands by two through polyphase
filters, shifts the high band back up and sums, giving two 16-bit samples a cycle on AXI4-Stream. It drives the LO hop
sequence and tracks where each hop lands with an early-late detector. Either converter clock (clk_hs at 1.0 GHz or
clk_ls at 800 MHz) can drive it, and both rates and scan shift close on one layout. Eight SRAM macros hold the delay
lines, the coefficient tables and the hop sequences, and APB4 on its own clock writes them.

![layout](runs/layout.png)

Targets and results
-------------------

Release 1.1 was measured on the ECO'd layout that run R13 built from a clean checkout
([runs/r13_signoff_1_1.rst](runs/r13_signoff_1_1.rst)), by the release bars and the project's own checks of run R14
(commit 6cb0247, [runs/r14_release_1_1.rst](runs/r14_release_1_1.rst)). Release 1.0 was measured on the layout of run
R09 (commit 4500d1e, [runs/r09_closure.rst](runs/r09_closure.rst)). Both were judged by the sign-off command at SS
0.63 V 100 C for setup and FF for hold, with extracted parasitics and 5% OCV.

| target | limit | 1.1 (R14) | 1.0 (R09) | from |
|---|---|---|---|---|
| setup slack, func_hs (1.0 GHz) | >= 0 | +37.9 ps | +37.9 ps | sign-off slack |
| setup slack, func_ls (800 MHz) | >= 0 | +229 ps | +229 ps | sign-off slack |
| setup slack, scan_shift | >= 0 | +763 ps | +763 ps | sign-off slack |
| hold slack, all modes, FF | >= 0 | +10.0 ps | +10.0 ps | sign-off slack |
| uncertainty, port budgets, derates | as specified | met | met | sign-off sdc |
| core skew | 80 ps | 29.7 ps | 29.8 ps | make clock-check |
| insertion delay from clk_hs / clk_ls | 350 ps | 233.9 / 232.1 ps | 233.9 / 232.1 ps | make clock-check |
| outline | 3:2 at 56%, die 24,700 to 24,712 um2 | 24,706 um2 die, 56.32% | 187.11 x 124.74 um core, 24,706 um2 die, 56.26% | sign-off goals, make utilization |
| SLVT share | 28% of cells | 7.81% | 7.84% | make slvt |
| signal layers | M1 to M7 | no signal wire above M7 | no signal wire above M7 | sign-off routing |
| static IR drop, worst rail | 3% | 2.28% (estimate) | 2.28% (estimate; VDD 1.92%) | sign-off ir |
| latency, input port to output port | 18 cycles + delay | 13 cycles | 13 cycles | bench workload |
| throughput | 2 samples a cycle | 2.0 | 2.0 | bench workload |
| pointer latency after the window | 4 cycles | 4 cycles | 4 cycles | make pointer-latency |
| rate switch, 20 each way under traffic | no phase under 0.5 ns, nothing lost | 41 switches, a timeout and a dead old clock each way, 500 ps minimum phase | 41 switches and a timeout, 500 ps minimum phase | make eco-rate-switch, make rate-switch |
| the same with routed delays, SS and FF | as above | 41 switches, a timeout and a dead old clock each way at both corners, 500 ps minimum phase referred to the clock pins; raw at the root 527 ps high and 471 ps low at SS, 509 and 489 at FF | 500 ps minimum phase at both, referred to the clock pins; raw at the root 529 ps high and 471 ps low at SS, 510 and 490 at FF (run R08) | make eco-rate-switch-annotated, make rate-switch-annotated |
| lost clock: every wait bounded, no access over 128 wait cycles | as the interface states | 15 of 15 cases on the RTL and the routed netlist | not met (no bound) | make eco-lost-clock |
| coverage, lines / branches | 90% | 99.2% / 98.5% | 98.6% / 97.9% | sign-off coverage |
| mutants, all / control | 85% / 70% | 100% / 100% (30 of 30, 20 of 20) | 100% / 100% (30 of 30, 20 of 20) | sign-off mutants |
| bench over 50 seeds, each test | every run passes | 600 of 600 (twelve tests) | 500 of 500 (ten tests) | make eco-bench-sweep, make bench-sweep |
| DRC, LVS, equivalence, crossings | clean | clean | clean | sign-off |
| ECO against the 1.0 layout | only the patch's cells change | 177 cells added, 39 removed, none moved or resized, 375 nets rerouted | | sign-off frozen |

The cell count after synthesis is 32,863 for 1.1 and 32,540 for 1.0, with TAPS at 8, the largest allowed value, against
66,000 planned in the limits (run R01 and doc/plan.rst). Memory timing, power and drop rest on typical-only macro views
and are estimates.

Status
------

**Release 1.1, commit 6cb0247.** Run R13 built the 1.0 layout from a clean checkout, made the ECO on it and gave SIGNOFF
PASS in func_hs, func_ls and scan_shift at SS, TT and FF under the locked limits, with the [frozen] check passing
against the 1.0 DEF and equivalence proved against the 1.1 RTL. Run R14 took the final 1.1 testbenches onto the same
layout: `signoff run --release` (make eco-release) gave SIGNOFF PASS there, and the project's own checks (make
eco-clock-check, eco-utilization, eco-slvt, eco-scan-shift, eco-pointer-latency, eco-rate-switch,
eco-rate-switch-annotated, eco-xcheck, eco-views-check and eco-lost-clock) passed. No item is open and the
signoff/pending list is empty. The commits after 6cb0247 change documents and records only.

Release 1.1 removes the hangs of 1.0 when a converter clock stops. The chip has four copies on one APB bus, and the
usual reason to switch is a failed PLL, so in 1.0 the switch that should recover a channel could hang it and stall the
bus. In 1.1 every wait of the rate switch on a converter clock is bounded (DRAIN, STOP and RESTART by
max(SWITCH_TIMEOUT, 256) pclk cycles, SWITCH by max(SWITCH_TIMEOUT, 16)). A wait that expires declares its clock lost:
the core is reset at once, m_axis_tvalid, m_axis_tuser and lo_hop clear asynchronously, the clock's enable is cleared
after a settle wait of 33 cycles and the core restarts on the other clock. IRQ_STATUS.CLOCK_LOST (bit 7, with its
IRQ_ENABLE bit) and RATE.LOST_HS or LOST_LS report it, and ID reads 0x52430101. No APB access holds PREADY low for more
than 128 cycles: a core access that times out ends with PSLVERR, and its request stays held, so later core accesses are
refused at once until it is answered or the core is reset. The interface document gives every outcome, the plan
derives the bounds, and the design review lists the cases with their tests.

The change is a functional ECO on the routed 1.0 database (run R12, [runs/r12_eco.rst](runs/r12_eco.rst)). It touches
only the pclk-side logic (rcb_rate_switch, rcb_regs with rcb_apb_read, and the output-clear assign of the top); the
clock mux cells, the core and the datapath are those of 1.0. Against the 1.0 layout the ECO added 173 cells (14
registers) and removed 35, moved and resized none, and rerouted 354 nets, with no clock-tree, macro or pin change and
every scan chain intact. Setup and hold slack did not move.

**Release 1.0, commit 4500d1e**, stays buildable and signed off. No input of its stages or checks has changed (the
1.1 commands sit in `tools/eco.mk`, beside the `tools/tools.mk` that its stages read), and `make signoff` rebuilt the
same routed DEF (sha256 05c5e052...) and passed again beside the 1.1 work (run R11).

Known limits of 1.1 (those of 1.0 hold too, but where noted):

- A running clock slower than 6.1 MHz, or one that starts again within two of its periods before the forced clear,
  can have one phase cut at the root by the clear, while the core is held in reset. In 1.0 this held for clocks below
  41 MHz.
- A core clock slower than 13 MHz can make a healthy drain exceed the floor of 256 cycles and be declared lost, and one
  slower than 40 MHz can make a healthy access behind a full queue exceed 128 wait cycles.
- A timed-out write (a commit, UPDATE or SWAP) can still take effect if the core clock returns before the core is
  reset; a late SWAP leaves SEQ_CTRL.SEQ_LAST at its old value.
- presetn alone while a switch is held in DRAIN before the core halted leaves the state at RUN on the stopped clock;
  accesses then time out and are refused, and a new RATE write recovers the channel through the bound of DRAIN or STOP.
- The 14 registers that 1.1 adds are not in the scan chains, so their faults are not reached by scan test.
- Macro timing, power and drop rest on typical-only views of the kit's placeholder memories and are estimates.
- DRC runs the kit's deck on 52 of the 260 windows a run. Twenty runs of 1.0 with seeds 1 to 20 reached 172 distinct
  windows, with no marker; the other 88 were never drawn. The kit has no device-level LVS deck, so LVS traces metal and
  vias to the cells' pins.
- The rate switch with routed delays runs in Icarus Verilog with one seed, without timing checks and without memory
  delays, and conditional arcs take their worst value.
- At the root output itself the low phase of a steady clk_hs is 471 ps at SS, 29 ps short of 0.5 ns, because the path
  from the clock pin through the port buffer and the AO222 delays a fall 29 ps more than a rise (88 against 59 ps, run
  R08; 10 ps at FF). The 0.5 ns rule holds only with each root edge referred back to its clock pin. A root built from
  inverting stages whose rise and fall delays offset each other (a NAND-NAND pair in place of the AO222, or an inverting
  port buffer) would reduce it. About 10 to 20 ps of the figure is the simulation's worst-case choice among the root
  cell's conditional arcs.
- In 1.0 only: a switch whose old clock stops in DRAIN or STOP is held until that clock runs again, and presetn does not
  release it. Release 1.1 removes this.
- The referred root phase counts on the testbench learning each leg's delay. The 1.0 copy of the rate-switch test learns
  it from any edge, which the simulator's choice of arc can shorten by 2 ps when the other clock has just moved; it
  passed in R08 and R11 only because no such edge pair came up. The 1.1 copy learns from clean edges and refers such an
  edge by its own delay (runs R12 and R14).
- Review draws of mutants (--seed 2 and 3) leave four mutants in the changed modules that no test was found to reach,
  and eight in modules of 1.0. Seed 3 fails the bar of 26 of 30 on them (run R14). The sign-off draw catches all.
- The clock check leaves out the four mux-enable flops and the core reset synchronizer, which sit ahead of the root.
- The SDC sets no clock slew limit, so the tree's slew is judged only by the sign-off clocks check.
- Scan capture (scan_mode 1, scan_en 0) is not timed, and scan_mode entry and exit with live clocks were not analysed.
- The testbench does not reach a SWAP that arrives at the core in the very cycle of the wrap, and checks the refusal of a
  second SWAP in about three quarters of the seeds of test=sequence.
- The lost-clock cases and the rate switch measure root phases without delays; only the rate-switch test runs with
  routed delays.

Hand-off views
--------------

`make gds views` writes every view of 1.0 from its routed database under `build/flow`, and `make eco-gds eco-views
eco-sdf` writes the same views of 1.1 under `build/eco/flow` (the paths below with `build/eco/flow` in place of
`build/flow`). doc/integration.rst says which timing model the chip uses in which mode, and `make views-check` and
`make eco-views-check` read the constraints, models and pin order back in a fresh session.

| view | path | target |
|---|---|---|
| layout | `build/flow/final.gds` | `gds` |
| abstract | `build/flow/views/cymbal_rcb.lef` | `views` |
| routed netlist | `build/flow/views/cymbal_rcb.v` | `views` |
| constraints, each mode | `build/flow/views/cymbal_rcb_{func_hs,func_ls,scan_shift}.sdc` | `views` |
| timing model, each mode and corner | `build/flow/views/cymbal_rcb_{func_hs,func_ls,scan_shift}_{slow,fast}.lib` | `views` |
| timing model of func_hs, each corner | `build/flow/views/cymbal_rcb_{slow,fast}.lib` | `views` |
| parasitics, each corner | `build/flow/views/cymbal_rcb_{slow,fast}.spef` | `views` |
| pin order (port, edge, position, layer) | `build/flow/views/cymbal_rcb_pins.txt` | `views` |
| SDF, each corner | `build/flow/views/cymbal_rcb_{slow,fast}.sdf` | `sdf` |

Building and testing
--------------------

The test command is `make ci`. It runs the sign-off command's lock, design, bench, coverage and mutants checks, the
layout flow through global placement (which stops on unconstrained endpoints, unmatched constraints, illegal macros and
unconnected supplies), equivalence of the placed netlist with the RTL, the early sign-off on the placed design, the
floorplan and scan check, and then the source-only checks of 1.1 (its bench, coverage and mutants under the sign-off
command, and the lost-clock cases on the patched RTL).

Each release is built from a clean checkout:

| release | build and sign off | release bars | configuration |
|---|---|---|---|
| 1.0 | `make signoff` | `make release` | `signoff/cymbal_rcb.toml` |
| 1.1 | `make eco-signoff` | `make eco-release` | `signoff/cymbal_rcb_1_1.toml` |

`make signoff` builds every 1.0 stage to GDS and the hand-off views, runs the whole sign-off and then the project's own
checks. `make eco-signoff` builds the 1.0 layout the same way, applies `eco/rtl.patch` to a copy of the RTL, synthesizes
it, takes it into the routed 1.0 database as a functional ECO (`flow/eco_patch.tcl`), writes the 1.1 GDS and views, and
runs the whole sign-off of 1.1 and its own checks. Either takes `SIGNOFF_FLAGS=--record` to renew its rows of
`runs/signoff.csv`. The 1.1 testbench and tests are patches in `eco/` on the frozen ones, applied by `make
eco-sources`. `make bench-sweep` and `make eco-bench-sweep` run every bench test over 50 seeds, `make lost-clock` runs
the lost-clock cases, and `make own-check-cases` and `make lost-clock-case` show the project's own checks failing on a
bad input. The rate switch with routed delays also needs Icarus Verilog.

The project needs the sign-off command `signoff` and the installed synthesis, layout, simulation and equivalence tools
with the ASAP7 platform in `$FLOW_HOME`. The tools, their versions and the step each one runs are listed in
[tools/README.rst](tools/README.rst); every command that names them is in `tools/`.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file (`rtl/files.f` gives the order) |
| `models/` | simulation models of the three macro types, from their Liberty and LEF pins |
| `tb/` | the self-checking testbench and the bit-exact reference model |
| `tests/` | unit benches, the rate-switch test, the four-state check, the scan shift test, the lost-clock cases, and bad inputs in `tests/cases/` |
| `eco/` | release 1.1: the RTL, testbench and rate-switch test patches, its design description and make targets |
| `constraints/` | SDC for func_hs, func_ls and scan_shift, arranged by clock and interface |
| `flow/` | the layout scripts, one file a stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations of 1.0 and 1.1 and the locked limits |
| `doc/` | the plan, the interface specification, the floorplan, the integration notes and the design review |
| `runs/` | the run table and a record of each deciding run |
