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

![Placement of release 3.2](runs/r33_placement.png)

The placement of release 3.2 without its wires (run R33, `make rel32-placement-picture`): the SRAM macros in blue,
registers in dark grey, other cells in light grey, clock-tree buffers in orange, the 93 spare cell groups and the 16
revision ties in red, and the two clock roots beside the clock pins on the south edge, inside the green square.

Release 3.2
-----------

Release 3.2 is release 3.1 with the order of an UPDATE and the sequence writes posted before it mended, at both
grades. Every write accepted before an UPDATE is now in the buffer before the configuration load takes effect, as
before a SWAP. Up to 3.1 an UPDATE could start the load while such writes still waited in the posted queue, and the
core then dropped them as illegal with SEQ_WRITE_DROPPED. The ID reads 0x52430105. The block is a new layout of the
3.1 flow, with the spares and revision ties of 3.1, on the 2.2 floorplan: the outline, pins, macro places, bumps and
M8/M9 mesh are held frozen against the 2.2 DEF. The figures below come from commit d621300, built from a clean
checkout by `make signoff` in run R33, and again from commit 0e97d03 (the same sources with R33's records) in run R34,
which gave the same DEF and figures and every own check, with the 3.1 figures of run R32 beside them. The sign-off command judged them
at SS 0.63 V 100 C for setup and FF for hold, with extracted parasitics and 5% OCV.

| target | limit | 1.1 GHz grade | 1.0 GHz grade | 3.1, 1.1 / 1.0 GHz (R32) | run |
|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 30 checks (31 in R34 with the record compared) | SIGNOFF PASS, 30 checks (31) | PASS / PASS | R33, R34 |
| release bars | nothing open | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks | PASS / PASS | R33, R34 |
| own checks of `make signoff` | every one passes | every one passes; `make signoff` exits 0 from a clean checkout | (one run for both grades) | pass | R34 |
| UPDATE after posted sequence writes (sequence run) | every write in the buffer before the load | passes; fails on 3.1 and on the planted fault | passes; the same | fails (the fault that 3.2 mends) | R33 |
| spares and revision ties in the final DEF | every one of the table | 1,395 spares in 93 groups, 16 of 16 ties | (one layout) | the same | R33 |
| logic cells within 10 um of a spare group | about every cell | 99.8%, farthest 11.7 um | (one layout) | 99.9%, 11.5 um | R33 |
| power, func_hs workload at TT | 48.4 mW / 45.8 mW | 48.14 mW | 45.69 mW | 48.14 / 45.68 mW | R33 |
| clk_hs period | 0.909 ns / 1.0 ns | 0.909 ns (goal met) | 1.0 ns | the same | R33 |
| setup slack at SS, func_hs | >= 0 | +34.2 ps | +125.2 ps | +33.7 / +124.7 ps | R33 |
| setup slack at SS, func_ls (800 MHz) | >= 0 | +314.6 ps | +314.6 ps | +284.4 ps | R33 |
| setup slack at SS, scan_shift and scan_capture | >= 0 | +649.1 ps | +740.1 ps | +607.3 / +698.3 ps | R33 |
| hold slack at FF, every mode | >= 0 | +9.6 ps | +9.6 ps | +11.9 ps | R33 |
| clock gate enables, setup at SS / hold at FF, every mode | >= 0 | +191.7 / +53.0 ps, 94 gates | +282.7 / +53.0 ps | +148.0 / +68.3 and +239.0 / +68.3 ps | R33 |
| bench, twelve runs, on RTL, synthesized and routed netlists | every run passes | 18 of 18, netlist runs 24 of 24 | 18 of 18, 24 of 24 | the same | R33 |
| planted faults (the 3.2 sources without the mend; a WINDOW 3 boundary used with only its oldest beat valid) | caught | caught by test=sequence and test=detector | caught | the second only | R33 |
| coverage and mutants | 90% / 85% and 70% | 99.7% lines, 99.3% branches, 30 of 30 and 20 of 20 mutants | pass | pass | R33 |
| rate switch, lost clock, scan shift, capture, scan entry and exit, four-state check, pointer latency, control test, unit proofs | as 3.1 | pass | the same | pass | R34 |
| synchronizer MTBF at the protocols' rates | 100 years | 121 years (core reset on clk_hs), mux enable 134 | 6,620 years | 145 / 7,930 years | R33 |
| scanned flops, chain balance | 44 unscanned, within one register | 5,963 of 6,007, 746 x 3 and 745 x 5, 93 spare flops apart | the same | the same | R33 |
| routed utilization, spares counted | 55.0 to 57.0% | 56.57% (55.93% without spares) | the same | 56.65% | R33 |
| SLVT share | 28% of cells | 9.06% | the same | 9.09% | R33 |
| core skew, insertion delay | 80 ps, 350 ps | 23.4 ps, 240.3 ps | the same | 23.4 ps, 242.8 ps | R33 |
| static IR drop, worst rail | 3% | 2.39% (estimate) | 2.25% (estimate) | 2.40 / 2.27% | R33 |
| outline, pins and order, macro places, M8/M9 mesh against 2.2 | unchanged | frozen check passes | passes | passes | R33 |
| DRC, LVS, equivalence, crossings | clean | clean | clean | clean | R33 |

The cell count after synthesis is 31,015 (31,010 in 3.1), and the cell area 5,573 um2 with 149 um2 of spares. Memory
timing, power and drop rest on the typical-only views of the kit's placeholder memories and are estimates, and about
21 mW of each power figure is the memory allowance of the limits. The power activity comes from the workload run
without cell delays, so glitch power is left out. The cause and the mend are in [doc/plan.rst](doc/plan.rst)
(Release 3.2), the order that software can rely on in the interface document (Where requests meet), and the case
failing on 3.1 in run R33.

Every earlier release still rebuilds to its released DEF byte for byte (sha256 in runs R32, R33 and R34): 1.0 05c5e052, 1.1
0e718dfb, 1.2 31a611bd, 2.0 and 2.1 e9082854, 2.2 and 2.2.1 9f86dd57, 3.0 e3cff39b, 3.1 976da5f9. 3.2 is bbaf6ea6.
Their figures, runs, status, build targets and known limits are in [doc/releases.rst](doc/releases.rst), and the run
table in [runs/README.rst](runs/README.rst).

Open items and limits
---------------------

No item is open in 3.2. Both configurations give SIGNOFF PASS under the release bars with no item pending (R33 and
R34), and `make signoff` from a clean checkout exits 0 with every own check passed (R34). No pending row is needed.

The main limits of 3.2 (doc/releases.rst, Releases 3.2, 3.1 and 3.0, Known limits):

- Releases 1.0 to 3.1 have the fault that 3.2 mends: an UPDATE issued while posted sequence writes are still queued
  can make the core drop them. The 3.2 sequence run fails on the 3.1 RTL (R33), and the integration notes give the
  workaround for those releases, a read of a sequence word before the UPDATE.
- The update-order part of the sequence run is tuned to the bench's clock rates: every seed gives the same waits in
  the posted queue. The mend's idle-crossing term cannot be told apart from its absence at these rates.
- The 1.0 GHz grade meets its power goal by 0.11 mW. About 21 mW of each power figure is the memory allowance of the
  limits, the memory views are typical only, and the activity has no cell delays, so glitch power is left out.
- The spare mix serves small patches of simple gates and one flop a group, none above a drive of x2, and the spare
  flop has no reset. No metal-only change has been made on the spares yet.
- The rate switch with routed delays runs four gate-level simulations of 69 minutes to over 90 each on the machine of R34.
  3.2 gives each 3 hours before it counts as failed; the earlier releases keep 90 minutes, which a loaded machine can
  exceed (R34).
- The synchronizer MTBF margins at 1.1 GHz stay thin: 121 years for the core reset and 134 for the clk_hs mux enable
  against 100, on a characterisation at one corner, slew and load.
- The CORE_STATUS check accepts the detector registers of any one core edge in a window of about three pclk cycles.
- Releases 1.0 to 2.1 fail the 2.2 testbench's detector run, the fault that 2.2 fixes, and with it their coverage and
  mutant checks; CI runs only their lock and design checks.
- No ATPG tool is on the machine, so stuck-at coverage of the scan patterns is not measured.

Building and testing
--------------------

The test command is `make ci`. It runs the layout flow through global placement with its checks, equivalence of the
placed netlist with the RTL, the early sign-off of the placed design, the floorplan and scan check, the lost-clock cases
of 1.1, the lock and design checks of every configuration, and the source-only checks of 2.2, 3.0, 3.1 and 3.2: the
bench, coverage and mutants under the sign-off command at both grades of each, the proof of the 2.0 RTL against the 1.1
RTL, the proof of each gated unit against its 2.2 form with its inverted-enable case, the start-cycle sweep with its
cases, the synchronizer interval check with its case, the revision ties in the synthesized netlists of 3.1 and 3.2, and
for 3.1 the proof of the RTL against 3.0, each with its case.

`make signoff` builds release 3.2 from a clean checkout: the 1.0 layout, the 1.1 and 1.2 ECOs on it, the 2.0 layout
and the 2.2 ECO (whose DEFs the 3.2 floorplan and [frozen] table read), the 3.2 layout with its spares, GDS, views and
SDF, then the whole sign-off of each grade (`signoff/cymbal_rcb_3_2.toml` at 1.1 GHz with the 0.909 ns period goal and
the 48.4 mW power goal, `signoff/cymbal_rcb_3_2_1ghz.toml` at 1.0 GHz with the 45.8 mW power goal) and every own check
of 3.2, and it fails if any check does. In R34, from an empty build folder on 15 cores, it exited 0 after 10,626 s:
36 minutes for the layouts, 49 for the two sign-offs and 92 for the own checks, 75 of them for the simulations with
routed delays. `make release` then applies the release bars to both grades, and `make rel32-own-check-cases` runs
each own check on its bad input. Release 3.1 is built by `make signoff-3.1` and `make release-3.1`, release 3.0 by
`make signoff-3.0` and `make release-3.0`, release 2.2.1 by `make signoff-2.2` and `make release-2.2`, and every
earlier release keeps its own targets (doc/releases.rst, Building each release).

The project needs the sign-off command `signoff`, the installed synthesis, layout, simulation and equivalence tools
with the ASAP7 platform in `$FLOW_HOME`, Icarus Verilog for the rate switch with routed delays, KLayout for the GDS and
pictures, and Python 3. The tools, their versions and the step that each one runs are listed in
[tools/README.rst](tools/README.rst), and every command that names them is in `tools/`.
