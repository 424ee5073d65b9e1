Cymbal-RCB
==========

Cymbal-RCB is the two-band recombiner of one channel of a wideband digitizer, in ASAP7 at a 1.1 GHz or 1.0 GHz sample
clock. The low band is sampled directly and the high band is mixed down by an LO whose phase hops between 0 and 180
degrees. The block delays both bands, removes the sign of each high-band dwell, interpolates both bands by two through
polyphase filters, shifts the high band back up and sums, giving two 16-bit samples a cycle on AXI4-Stream. It drives
the LO hop sequence and tracks where each hop lands with an early-late detector. Either converter clock (clk_hs at 1.1
GHz, or 1.0 GHz in the slower grade, or clk_ls at 800 MHz) can drive it, and both rates, scan shift and scan capture
close on one layout. Eight SRAM macros hold the delay lines, the coefficient tables and the hop sequences, and APB4 on
its own clock writes them.

![Placement of release 2.2](runs/r30_placement.png)

The placement of release 2.2 without its wires (run R30, `make rel22-placement-picture`): the SRAM macros in blue,
registers in dark grey, other cells in light grey, clock-tree buffers in orange, the 392 cells that the 2.2 ECO added
in red, and the two clock roots, side by side beside the clock pins on the south edge, inside the green square.

Release 2.2.1
-------------

Release 2.2.1 is the layout of 2.2 with its rate-switch check corrected, and signs 2.2 off with every own check. The
DEF, the hand-off views and the GDS (but for the write times in its headers) are those of 2.2 byte for byte. The
rate-switch test compares each root phase with the rule in whole steps of the simulation's time precision (1 fs), so a
phase fails only when it is at least one step short. In 2.2 it compared real times, and a full clk_hs phase, which is
exactly half the period, failed at the 1.1 GHz grade at FF on the rounding of the subtraction (run R29). The figures
below come from commit 45c0218, built from a clean checkout by `make signoff` in run R30, and the layout figures equal
those of runs R28 and R29, whose DEF is the same. The sign-off command judged them at SS 0.63 V 100 C for setup and FF
for hold, with extracted parasitics and 5% OCV.

| target | limit | 1.1 GHz grade | 1.0 GHz grade | run |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks | R30 |
| release bars | nothing open | SIGNOFF PASS | SIGNOFF PASS | R30 |
| own checks of `make signoff` | every one passes | every one passes; `make signoff` exits 0 | (one run for both grades) | R30 |
| clk_hs period | 0.909 ns / 1.0 ns | 0.909 ns (goal met) | 1.0 ns | R30 |
| setup slack at SS, func_hs | >= 0 | +8.9 ps | +99.9 ps | R30 |
| setup slack at SS, func_ls (800 MHz) | >= 0 | +313 ps | +313 ps | R30 |
| setup slack at SS, scan_shift and scan_capture | >= 0 | +614 ps | +705 ps | R30 |
| hold slack at FF, every mode | >= 0 | +9.3 ps | +9.3 ps | R30 |
| bench, twelve runs, on RTL, synthesized and routed netlists | every run passes | 18 of 18, netlist runs 24 of 24 | 18 of 18, 24 of 24 | R30 |
| planted fault (a WINDOW 3 boundary used with only its oldest beat valid) | caught | caught by test=detector | caught | R30 |
| coverage, lines / branches | 90% | 99.7% / 99.3% | 99.2% / 98.5% | R30 |
| mutants, all / control | 85% / 70% | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | R30 |
| bench over 50 seeds | every run passes | 600 of 600 | 600 of 600 | R30 |
| start-cycle runs at 0.909, 0.910, 0.952 and 1.0 ns, 25 seeds | every run passes | 200 of 200 | (the same sweep) | R30 |
| rate switch, 20 each way under traffic, RTL and routed netlist | no root phase under half of clk_hs | 41 switches, 454.500 ps minimum | 41 switches, 500.000 ps minimum | R30 |
| the same with routed delays, SS / FF: minimum phase referred to the clock pins | the same | 454.500 / 454.500 ps, pass | 500.000 / 500.000 ps, pass | R30 |
| the same: minimum high / low phase at the root itself | recorded | SS 483.500 / 425.500 ps, FF 464.505 / 444.495 ps | SS 529.000 / 471.000 ps, FF 510.005 / 489.995 ps | R30 |
| lost clock, scan shift, capture, scan entry and exit, four-state check, control test | as the interface states | pass on the routed netlist | pass | R30 |
| synchronizer MTBF at the protocols' rates | 100 years | 141 years (mux enable on clk_hs) | 7,700 years | R30 |
| scanned flops, chain balance | 44 unscanned, within one register | 5,963 of 6,007, 746 x 3 and 745 x 5 | the same | R30 |
| routed utilization | 55.0 to 57.0% | 56.66% | the same | R30 |
| SLVT share | 28% of cells | 7.82% | the same | R30 |
| core skew, insertion delay | 80 ps, 350 ps | 20.4 ps, 232.1 ps | the same | R30 |
| static IR drop, worst rail | 3% | 2.40% (estimate) | 2.27% (estimate) | R30 |
| power, func_hs workload at TT | recorded | 51.0 mW | 48.2 mW | R30 |
| DRC, LVS, equivalence, crossings | clean | clean | clean | R30 |

The cell count after synthesis is 33,298. Memory timing, power and drop rest on the typical-only views of the kit's
placeholder memories and are estimates. The ID register reads 0x52430102, as in 2.2.

Every release still rebuilds to its released DEF byte for byte (sha256 in run R30): 1.0 05c5e052, 1.1 0e718dfb, 1.2
31a611bd, 2.0 and 2.1 e9082854, 2.2 and 2.2.1 9f86dd57. Their figures, runs, status, build targets and known limits
are in [doc/releases.rst](doc/releases.rst), and the run table in [runs/README.rst](runs/README.rst).

Open items and limits
---------------------

Nothing is open in 2.2.1. Both configurations give SIGNOFF PASS under the release bars with no item pending,
and every own check of `make signoff` passes in the same run from a clean checkout (R30). The item that 2.2 left open
(R29) was the rate-switch test's compare of two equal times, now made in whole steps of the time precision.

The main limits of 2.2 stand in 2.2.1 (doc/releases.rst, Release 2.2, Known limits):

- Setup of func_hs at SS at the 1.1 GHz grade has 8.9 ps left, on the loop filter's sum-and-compare path that the 2.2
  ECO added.
- The synchronizer MTBF margins at 1.1 GHz are thin (141 years for the mux enable on clk_hs and 172 for the core reset
  against 100), on a characterisation at one corner, slew and load.
- The CORE_STATUS check accepts the detector registers of any one core edge in a window of about three pclk cycles.
- Releases 1.0 to 2.1 fail the 2.2 testbench's detector run, the fault that 2.2 fixes, and with it their coverage and
  mutant checks; CI runs only their lock and design checks.
- No ATPG tool is on the machine, so stuck-at coverage of the scan patterns is not measured.

Building and testing
--------------------

The test command is `make ci`. It runs the layout flow through global placement with its checks, equivalence of the
placed netlist with the RTL, the early sign-off of the placed design, the floorplan and scan check, the lost-clock cases
of 1.1, the lock and design checks of every configuration, and the source-only checks of 2.2: the bench, coverage and
mutants under the sign-off command at both grades, the proof of the 2.0 RTL against the 1.1 RTL, the start-cycle sweep
with its cases, and the synchronizer interval check with its case.

`make signoff` builds release 2.2.1 from a clean checkout: the 1.0 layout, the 1.1 and 1.2 ECOs on it, the 2.0 layout
that the 2.2 ECO starts from, the 2.2 ECO with its GDS, views and SDF, then the whole sign-off of each grade
(`signoff/cymbal_rcb_2_2.toml` at 1.1 GHz with the 0.909 ns period goal, `signoff/cymbal_rcb_2_2_1ghz.toml` at 1.0 GHz)
and every own check of 2.2. From an empty build folder it takes about two hours on 15 cores (R30), and it fails if any
check does. `make release` then applies the release bars to both grades, and `make rel22-own-check-cases` shows each own
check failing on its bad input. Every earlier release keeps its own targets (doc/releases.rst, Building each release).

The project needs the sign-off command `signoff`, the installed synthesis, layout, simulation and equivalence tools
with the ASAP7 platform in `$FLOW_HOME`, Icarus Verilog for the rate switch with routed delays, KLayout for the GDS and
pictures, and Python 3. The tools, their versions and the step that each one runs are listed in
[tools/README.rst](tools/README.rst), and every command that names them is in `tools/`.
