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

![Placement of release 3.0](runs/r31_placement.png)

The placement of release 3.0 without its wires (run R31, `make rel30-placement-picture`): the SRAM macros in blue,
registers in dark grey, other cells in light grey, clock-tree buffers in orange, the 84 register bank clock gates and
the 1,537 registers behind them in red, and the two clock roots beside the clock pins on the south edge, inside the
green square.

Release 3.0
-----------

Release 3.0 is the function of 2.2 at both grades with the clock power of its idle registers recovered. Register banks
that hold their value between writes (the coefficient taps, the hop-queue entries, the sequencer's word registers and
the configuration shadow registers) have clock gates, written in the RTL as instances of the project's clock gate
wrapper, with scan_en as their test enable. The layout is new, on the 2.2 floorplan: the outline, pins, macro places,
bumps and M8/M9 mesh are those of 2.2 and are held frozen against its DEF. Software sees only the ID, which reads
0x52430103. The figures below come from commit 9ba8930, built from a clean checkout by `make signoff` in run R31, with
the 2.2 figures of run R30 beside them. The sign-off command judged them at SS 0.63 V 100 C for setup and FF for hold,
with extracted parasitics and 5% OCV.

| target | limit | 1.1 GHz grade | 1.0 GHz grade | 2.2, 1.1 / 1.0 GHz (R30) | run |
|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks | PASS / PASS | R31 |
| release bars | nothing open | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks | PASS / PASS | R31 |
| own checks of `make signoff` | every one passes | every one passes; `make signoff` exits 0 | (one run for both grades) | pass | R31 |
| power, func_hs workload at TT | 48.4 mW / 45.8 mW | 48.17 mW (5.5% under 2.2) | 45.71 mW (5.2% under 2.2) | 50.95 / 48.23 mW | R31 |
| clk_hs period | 0.909 ns / 1.0 ns | 0.909 ns (goal met) | 1.0 ns | the same | R31 |
| setup slack at SS, func_hs | >= 0 | +31.4 ps | +122.4 ps | +8.9 / +99.9 ps | R31 |
| setup slack at SS, func_ls (800 MHz) | >= 0 | +287.8 ps | +287.8 ps | +313 / +313 ps | R31 |
| setup slack at SS, scan_shift and scan_capture | >= 0 | +567.4 ps | +658.4 ps | +614 / +705 ps | R31 |
| hold slack at FF, every mode | >= 0 | +11.1 ps | +11.1 ps | +9.3 / +9.3 ps | R31 |
| clock gate enables, setup at SS / hold at FF, every mode | >= 0 | +191.8 / +70.0 ps, 94 gates | +282.8 / +70.0 ps | (memory gates only) | R31 |
| core register clock edges gated away in the workload | recorded | 29.9% (84 bank gates, 1,537 registers) | 29.9% | 0 | R31 |
| each gated unit against its 2.2 form | proved equal | 5 of 5 units equal; an inverted enable is found | (the same RTL) | | R31 |
| bench, twelve runs, on RTL, synthesized and routed netlists | every run passes | 18 of 18, netlist runs 24 of 24 | 18 of 18, 24 of 24 | the same | R31 |
| planted fault (a WINDOW 3 boundary used with only its oldest beat valid) | caught | caught by test=detector | caught | caught | R31 |
| coverage, lines / branches | 90% | 99.7% / 99.3% | 99.2% / 98.5% | the same | R31 |
| mutants, all / control | 85% / 70% | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | the same | R31 |
| bench over 50 seeds | every run passes | 600 of 600 | 600 of 600 | the same | R31 |
| start-cycle runs at 0.909, 0.910, 0.952 and 1.0 ns, 25 seeds | every run passes | 200 of 200 | (the same sweep) | the same | R31 |
| rate switch, 20 each way under traffic, RTL and routed netlist | no root phase under half of clk_hs | 41 switches, 454.500 ps minimum | 41 switches, 500.000 ps minimum | the same | R31 |
| the same with routed delays, SS / FF: minimum phase referred to the clock pins | the same | 454.500 / 454.500 ps | 500.000 / 500.000 ps | the same | R31 |
| the same: minimum high / low phase at the root itself | recorded | SS 483.500 / 425.500 ps, FF 464.508 / 444.492 ps | SS 529.000 / 471.000 ps, FF 510.008 / 489.992 ps | FF 464.505 / 444.495 and 510.005 / 489.995 ps | R31 |
| lost clock, scan shift, capture, scan entry and exit, four-state check, pointer latency, control test | as the interface states | pass (pointer latency 4 cycles) | pass | pass | R31 |
| synchronizer MTBF at the protocols' rates | 100 years | 121 years (core reset on clk_hs), mux enable 147 | 6,630 years | 141 / 7,700 years | R31 |
| scanned flops, chain balance | 44 unscanned, within one register | 5,963 of 6,007, 746 x 3 and 745 x 5 | the same | the same | R31 |
| routed utilization | 55.0 to 57.0% | 56.00% | the same | 56.66% | R31 |
| SLVT share | 28% of cells | 9.35% | the same | 7.82% | R31 |
| core skew, insertion delay | 80 ps, 350 ps | 27.7 ps, 239.8 ps | the same | 20.4 ps, 232.1 ps | R31 |
| static IR drop, worst rail | 3% | 2.39% (estimate) | 2.25% (estimate) | 2.40 / 2.27% | R31 |
| outline, pins and order, macro places, M8/M9 mesh against 2.2 | unchanged | frozen check passes | passes | | R31 |
| DRC, LVS, equivalence, crossings | clean | clean | clean | clean | R31 |

The cell count after synthesis is 31,328 (33,298 in 2.2). Memory timing, power and drop rest on the typical-only views
of the kit's placeholder memories and are estimates, and about 21 mW of each power figure is the memory allowance of
the limits, which no change of the block moves. The power activity comes from the workload run without cell delays,
so glitch power is left out. The breakdown before and after, the banks, their enables and activity are in
[doc/plan.rst](doc/plan.rst) (Release 3.0) and run R31.

Every earlier release still rebuilds to its released DEF byte for byte (sha256 in run R31): 1.0 05c5e052, 1.1
0e718dfb, 1.2 31a611bd, 2.0 and 2.1 e9082854, 2.2 and 2.2.1 9f86dd57. 3.0 is e3cff39b. Their figures, runs, status,
build targets and known limits are in [doc/releases.rst](doc/releases.rst), and the run table in
[runs/README.rst](runs/README.rst).

Open items and limits
---------------------

Nothing is open in 3.0. Both configurations give SIGNOFF PASS under the release bars with no item pending, and every
own check of `make signoff` passes in the same run from a clean checkout (R31). Both power goals are met by the clock
gating alone, so no pending row was needed and the other levers (sizes and threshold flavours, leaf buffers of the
tree) were not used.

The main limits of 3.0 (doc/releases.rst, Release 3.0, Known limits):

- The 1.0 GHz grade meets its power goal by 0.09 mW. About 21 mW of each power figure is the memory allowance of the
  limits, the memory views are typical only, and the activity has no cell delays, so glitch power is left out.
- The enables of the 46 hop-queue ring gates carry the queue's push decision, up to 14 stages from the stamp counter;
  their worst setup slack is +191.8 ps.
- The synchronizer MTBF margins at 1.1 GHz stay thin: 121 years for the core reset and 147 for the clk_hs mux enable
  against 100, on a characterisation at one corner, slew and load.
- The pointer-latency checks of releases 2.0 to 2.2 ran the datapath unit test on the 1.0 RTL. The 3.0 check runs it
  on the 3.0 RTL, with its model brought to the 2.2 interface, and measures 4 cycles; the released targets were left
  as they are.
- The CORE_STATUS check accepts the detector registers of any one core edge in a window of about three pclk cycles.
- Releases 1.0 to 2.1 fail the 2.2 testbench's detector run, the fault that 2.2 fixes, and with it their coverage and
  mutant checks; CI runs only their lock and design checks.
- No ATPG tool is on the machine, so stuck-at coverage of the scan patterns is not measured.

Building and testing
--------------------

The test command is `make ci`. It runs the layout flow through global placement with its checks, equivalence of the
placed netlist with the RTL, the early sign-off of the placed design, the floorplan and scan check, the lost-clock cases
of 1.1, the lock and design checks of every configuration, and the source-only checks of 2.2 and of 3.0: the bench,
coverage and mutants under the sign-off command at both grades of each, the proof of the 2.0 RTL against the 1.1 RTL,
the proof of each gated unit of 3.0 against its 2.2 form with its inverted-enable case, the start-cycle sweep with its
cases, and the synchronizer interval check with its case.

`make signoff` builds release 3.0 from a clean checkout: the 1.0 layout, the 1.1 and 1.2 ECOs on it, the 2.0 layout
and the 2.2 ECO (whose DEFs the 3.0 floorplan and [frozen] table read), the 3.0 layout with its GDS, views and SDF,
then the whole sign-off of each grade (`signoff/cymbal_rcb_3_0.toml` at 1.1 GHz with the 0.909 ns period goal and the
48.4 mW power goal, `signoff/cymbal_rcb_3_0_1ghz.toml` at 1.0 GHz with the 45.8 mW power goal) and every own check of
3.0. From an empty build folder it takes about 81 minutes on 15 cores (R31), and it fails if any check does. `make release` then
applies the release bars to both grades, and `make rel30-own-check-cases` shows each own check failing on its bad
input. Release 2.2.1 is built by `make signoff-2.2` and `make release-2.2`, and every earlier release keeps its own
targets (doc/releases.rst, Building each release).

The project needs the sign-off command `signoff`, the installed synthesis, layout, simulation and equivalence tools
with the ASAP7 platform in `$FLOW_HOME`, Icarus Verilog for the rate switch with routed delays, KLayout for the GDS and
pictures, and Python 3. The tools, their versions and the step that each one runs are listed in
[tools/README.rst](tools/README.rst), and every command that names them is in `tools/`.
