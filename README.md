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

![Placement of release 3.1](runs/r32_placement.png)

The placement of release 3.1 without its wires (run R32, `make rel31-placement-picture`): the SRAM macros in blue,
registers in dark grey, other cells in light grey, clock-tree buffers in orange, the 93 spare cell groups and the 16
revision ties in red, and the two clock roots beside the clock pins on the south edge, inside the green square.

Release 3.1
-----------

Release 3.1 is release 3.0 made ready for changes of wiring alone, at both grades. The revision field of the ID
register (bits 7:0) is set by eight pairs of tie cells, one TIEHI and one TIELO a bit with the bit's net on one of
them, so that a metal change can give a new revision, and the ID reads 0x52430104. 93 groups of spare cells (two
inverters, a buffer, two NAND2, two NOR2, an AND2, an OR2, an XOR2, an AOI22, an OAI22 and a scan flop, each group
with its own TIEHI and TIELO) stand on a 14 um grid over the standard-cell area, with inputs tied and outputs open.
The RTL is otherwise that of 3.0, and the layout is new, on the 3.0 flow and the 2.2 floorplan: the outline, pins,
macro places, bumps and M8/M9 mesh are held frozen against the 2.2 DEF. The figures below come from commit 4c4d55c,
built from a clean checkout by `make signoff` in run R32, with the 3.0 figures of run R31 beside them. The sign-off
command judged them at SS 0.63 V 100 C for setup and FF for hold, with extracted parasitics and 5% OCV.

| target | limit | 1.1 GHz grade | 1.0 GHz grade | 3.0, 1.1 / 1.0 GHz (R31) | run |
|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks | PASS / PASS | R32 |
| release bars | nothing open | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks | PASS / PASS | R32 |
| own checks of `make signoff` | every one passes | every one passes; `make signoff` exits 0 | (one run for both grades) | pass | R32 |
| spares and revision ties in the final DEF | every one of the table | 1,395 spares in 93 groups, 16 of 16 ties | (one layout) | none | R32 |
| logic cells within 10 um of a spare group | about every cell | 99.9%, farthest 11.5 um | (one layout) | | R32 |
| RTL against 3.0 with the ID at 0x52430104 | proved equal | equal; revision bit 0 set is found | (the same RTL) | | R32 |
| power, func_hs workload at TT | 48.4 mW / 45.8 mW | 48.14 mW | 45.68 mW | 48.17 / 45.71 mW | R32 |
| clk_hs period | 0.909 ns / 1.0 ns | 0.909 ns (goal met) | 1.0 ns | the same | R32 |
| setup slack at SS, func_hs | >= 0 | +33.7 ps | +124.7 ps | +31.4 / +122.4 ps | R32 |
| setup slack at SS, func_ls (800 MHz) | >= 0 | +284.4 ps | +284.4 ps | +287.8 ps | R32 |
| setup slack at SS, scan_shift and scan_capture | >= 0 | +607.3 ps | +698.3 ps | +567.4 / +658.4 ps | R32 |
| hold slack at FF, every mode | >= 0 | +11.9 ps | +11.9 ps | +11.1 ps | R32 |
| clock gate enables, setup at SS / hold at FF, every mode | >= 0 | +148.0 / +68.3 ps, 94 gates | +239.0 / +68.3 ps | +191.8 / +70.0 and +282.8 / +70.0 ps | R32 |
| bench, twelve runs, on RTL, synthesized and routed netlists | every run passes | 18 of 18, netlist runs 24 of 24 | 18 of 18, 24 of 24 | the same | R32 |
| planted fault (a WINDOW 3 boundary used with only its oldest beat valid) | caught | caught by test=detector | caught | caught | R32 |
| coverage and mutants | 90% / 85% and 70% | pass | pass | pass | R32 |
| rate switch, lost clock, scan shift, capture, scan entry and exit, four-state check, pointer latency, control test, unit proofs | as 3.0 | pass | pass | pass | R32 |
| synchronizer MTBF at the protocols' rates | 100 years | 145 years (core reset on clk_hs), mux enable 146 | 7,930 years | 121 / 6,630 years | R32 |
| scanned flops, chain balance | 44 unscanned, within one register | 5,963 of 6,007, 746 x 3 and 745 x 5, 93 spare flops apart | the same | 5,963 of 6,007 | R32 |
| routed utilization, spares counted | 55.0 to 57.0% | 56.65% (56.01% without spares) | the same | 56.00% | R32 |
| SLVT share | 28% of cells | 9.09% | the same | 9.35% | R32 |
| core skew, insertion delay | 80 ps, 350 ps | 23.4 ps, 242.8 ps | the same | 27.7 ps, 239.8 ps | R32 |
| static IR drop, worst rail | 3% | 2.40% (estimate) | 2.27% (estimate) | 2.39 / 2.25% | R32 |
| outline, pins and order, macro places, M8/M9 mesh against 2.2 | unchanged | frozen check passes | passes | passes | R32 |
| DRC, LVS, equivalence, crossings | clean | clean | clean | clean | R32 |

The cell count after synthesis is 31,010 (31,328 in 3.0), and the cell area 5,592 um2 with 149 um2 of spares. Memory
timing, power and drop rest on the typical-only views of the kit's placeholder memories and are estimates, and about
21 mW of each power figure is the memory allowance of the limits. The spares draw 0.0001 mW. The power activity comes
from the workload run without cell delays, so glitch power is left out. The spare mix, the grid, the revision field
and how a later change uses them are in [doc/plan.rst](doc/plan.rst) (Release 3.1), and the power breakdown of 3.1 in
run R32.

Every earlier release still rebuilds to its released DEF byte for byte (sha256 in run R32): 1.0 05c5e052, 1.1
0e718dfb, 1.2 31a611bd, 2.0 and 2.1 e9082854, 2.2 and 2.2.1 9f86dd57, 3.0 e3cff39b. 3.1 is 976da5f9. Their figures, runs,
status, build targets and known limits are in [doc/releases.rst](doc/releases.rst), and the run table in
[runs/README.rst](runs/README.rst).

Open items and limits
---------------------

Nothing is open in 3.1. Both configurations give SIGNOFF PASS under the release bars with no item pending, and every
own check of `make signoff` passes in the same run from a clean checkout (R32). No pending row was needed. One case
is a listed miss: `make rel31-sync-mtbf-case` fails because the 5-cycle RESTART of releases 1.1 to 2.1, one of its
four bad inputs, gives 101 and 105 years on the 3.1 layout and so passes the MTBF check; the other three inputs fail
it, and so do the 29 other cases of 3.1.

The main limits of 3.1 (doc/releases.rst, Releases 3.1 and 3.0, Known limits):

- The 1.0 GHz grade meets its power goal by 0.12 mW. About 21 mW of each power figure is the memory allowance of the
  limits, the memory views are typical only, and the activity has no cell delays, so glitch power is left out.
- The spare mix serves small patches of simple gates and one flop a group, none above a drive of x2, and the spare
  flop has no reset.
- The enables of the 46 hop-queue ring gates carry the queue's push decision, up to 14 stages from the stamp counter;
  their worst setup slack is +148.0 ps.
- The synchronizer MTBF margins at 1.1 GHz stay thin: 145 years for the core reset and 146 for the clk_hs mux enable
  against 100, on a characterisation at one corner, slew and load.
- The pointer-latency checks of releases 2.0 to 2.2 ran the datapath unit test on the 1.0 RTL; from 3.0 the check runs
  on the release's own RTL and measures 4 cycles.
- The CORE_STATUS check accepts the detector registers of any one core edge in a window of about three pclk cycles.
- Releases 1.0 to 2.1 fail the 2.2 testbench's detector run, the fault that 2.2 fixes, and with it their coverage and
  mutant checks; CI runs only their lock and design checks.
- No ATPG tool is on the machine, so stuck-at coverage of the scan patterns is not measured.

Building and testing
--------------------

The test command is `make ci`. It runs the layout flow through global placement with its checks, equivalence of the
placed netlist with the RTL, the early sign-off of the placed design, the floorplan and scan check, the lost-clock cases
of 1.1, the lock and design checks of every configuration, and the source-only checks of 2.2, 3.0 and 3.1: the bench,
coverage and mutants under the sign-off command at both grades of each, the proof of the 2.0 RTL against the 1.1 RTL,
the proof of each gated unit against its 2.2 form with its inverted-enable case, the start-cycle sweep with its cases,
the synchronizer interval check with its case, and for 3.1 the revision ties in the synthesized netlist and the proof
of the RTL against 3.0, each with its case.

`make signoff` builds release 3.1 from a clean checkout: the 1.0 layout, the 1.1 and 1.2 ECOs on it, the 2.0 layout
and the 2.2 ECO (whose DEFs the 3.1 floorplan and [frozen] table read), the 3.1 layout with its spares, GDS, views and
SDF, then the whole sign-off of each grade (`signoff/cymbal_rcb_3_1.toml` at 1.1 GHz with the 0.909 ns period goal and
the 48.4 mW power goal, `signoff/cymbal_rcb_3_1_1ghz.toml` at 1.0 GHz with the 45.8 mW power goal) and every own check
of 3.1. From an empty build folder it takes about 91 minutes on 15 cores (R32), and it fails if any check does.
`make release` then applies the release bars to both grades, and `make rel31-own-check-cases` shows each own check
failing on its bad input, but for the listed miss above. Release 3.0 is built by `make signoff-3.0` and `make release-3.0`, release 2.2.1 by `make
signoff-2.2` and `make release-2.2`, and every earlier release keeps its own targets (doc/releases.rst, Building each
release).

The project needs the sign-off command `signoff`, the installed synthesis, layout, simulation and equivalence tools
with the ASAP7 platform in `$FLOW_HOME`, Icarus Verilog for the rate switch with routed delays, KLayout for the GDS and
pictures, and Python 3. The tools, their versions and the step that each one runs are listed in
[tools/README.rst](tools/README.rst), and every command that names them is in `tools/`.
