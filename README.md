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

Measured on the routed block of run R09 (commit 4500d1e, [runs/r09_closure.rst](runs/r09_closure.rst)), a whole
`make signoff` from a clean checkout, by the sign-off command and the project's own checks, at SS 0.63 V 100 C for
setup and FF for hold, with extracted parasitics and 5% OCV.

| target | limit | measured | from |
|---|---|---|---|
| setup slack, func_hs (1.0 GHz) | >= 0 | +37.9 ps | sign-off slack |
| setup slack, func_ls (800 MHz) | >= 0 | +229 ps | sign-off slack |
| setup slack, scan_shift | >= 0 | +763 ps | sign-off slack |
| hold slack, all modes, FF | >= 0 | +10.0 ps | sign-off slack |
| uncertainty, port budgets, derates | as specified | met | sign-off sdc |
| core skew | 80 ps | 29.8 ps | make clock-check |
| insertion delay from clk_hs / clk_ls | 350 ps | 233.9 / 232.1 ps | make clock-check |
| outline | 3:2 at 56%, die 24,700 to 24,712 um2 | 187.11 x 124.74 um core, 24,706 um2 die, 56.26% | sign-off goals, make utilization |
| SLVT share | 28% of cells | 7.84% | make slvt |
| signal layers | M1 to M7 | no signal wire above M7 | sign-off routing |
| static IR drop, VDD / VSS | 3% | 1.92% / 2.28% (estimate) | sign-off ir |
| latency, input port to output port | 18 cycles + delay | 13 cycles | bench workload |
| throughput | 2 samples a cycle | 2.0 | bench workload |
| pointer latency after the window | 4 cycles | 4 cycles | make pointer-latency |
| rate switch, 20 each way under traffic | no phase under 0.5 ns, nothing lost | 41 switches and a timeout, 500 ps minimum phase | make rate-switch |
| the same with routed delays, SS and FF | as above | 500 ps minimum phase at both, referred to the clock pins; raw at the root 529 ps high and 471 ps low at SS, 510 and 490 at FF (run R08) | make rate-switch-annotated |
| coverage, lines / branches | 90% | 98.6% / 97.9% | sign-off coverage |
| mutants, all / control | 85% / 70% | 100% / 100% (30 of 30, 20 of 20) | sign-off mutants |
| bench over 50 seeds, each of the ten tests | every run passes | 500 of 500 | make bench-sweep |
| DRC, LVS, equivalence, crossings | clean | clean | sign-off |

The cell count is 32,540 after synthesis with TAPS at 8, the largest allowed value, against 66,000 planned in the limits
(run R01 and doc/plan.rst). Memory timing, power and drop rest on typical-only macro views and are estimates.

Status
------

**Release 1.0, commit 4500d1e.** The RTL is frozen at commit 20e05b7. Run R09 rebuilt every stage from a clean checkout
under the locked limits and gave SIGNOFF PASS in func_hs, func_ls and scan_shift at SS, TT and FF, and the project's own
checks (make clock-check, utilization, slvt, scan-shift, pointer-latency, rate-switch, rate-switch-annotated, xcheck and
views-check) passed on the same layout. `signoff run --release` (make release) then passed on that layout (run R10). No
item is open and the signoff/pending list is empty. The commits after 4500d1e change documents, records and the name of one views-check case, and no input of `make signoff`.

Closed for this release: the five mutants that survived R05 and one more found on the way (R06, R07), three testbench
races (R07), a directed test of delay raises (R06), a specified and tested IRQ_STATUS latency (R07), the rate switch with
routed delays (R08), hand-off views that read back alone (R09), and the integration notes
([doc/integration.rst](doc/integration.rst)).

Known limits:

- Macro timing, power and drop rest on typical-only views of the kit's placeholder memories and are estimates.
- DRC runs the kit's deck on 52 of the 260 windows a run. Twenty runs with seeds 1 to 20 reached 172 distinct windows,
  with no marker; the other 88 were never drawn. The kit has no device-level LVS deck, so LVS traces metal and vias to
  the cells' pins.
- The rate switch with routed delays runs in Icarus Verilog with one seed, without timing checks and without memory
  delays, and conditional arcs take their worst value.
- At the root output itself the low phase of a steady clk_hs is 471 ps at SS, 29 ps short of 0.5 ns, because the path
  from the clock pin through the port buffer and the AO222 delays a fall 29 ps more than a rise (88 against 59 ps, run
  R08; 10 ps at FF). The 0.5 ns rule holds only with each root edge referred back to its clock pin. A root built from
  inverting stages whose rise and fall delays offset each other (a NAND-NAND pair in place of the AO222, or an inverting
  port buffer), or a tree that restores the duty cycle, would reduce it. About 10 to 20 ps of the figure is the
  simulation's worst-case choice among the root cell's conditional arcs.
- A switch whose old clock stops in DRAIN or STOP is held until that clock runs again, since neither state has a
  timeout; presetn does not release it (doc/interface.rst).
- The clock check leaves out the four mux-enable flops and the core reset synchronizer, which sit ahead of the root.
- The SDC sets no clock slew limit, so the tree's slew is judged only by the sign-off clocks check.
- Scan capture (scan_mode 1, scan_en 0) is not timed, and scan_mode entry and exit with live clocks were not analysed.
- The testbench does not reach a SWAP that arrives at the core in the very cycle of the wrap, and checks the refusal of a
  second SWAP in about three quarters of the seeds of test=sequence.

Hand-off views
--------------

`make gds views` writes every view from the routed database; doc/integration.rst says which timing model the chip uses
in which mode, and `make views-check` reads the constraints, models and pin order back in a fresh session.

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

The test command is `make ci`. It runs the sign-off command's lock, design, bench and mutants checks, the layout flow
through global placement (which stops on unconstrained endpoints, unmatched constraints, illegal macros and unconnected
supplies), equivalence of the placed netlist with the RTL, the early sign-off on the placed design, and the floorplan
and scan check. `make signoff` builds every stage from a clean checkout to GDS and the hand-off views, runs the whole
sign-off and then the project's own checks (`make signoff SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`), and
`make release` runs the release bars on the layout it built. `make bench-sweep` runs every bench test over 50 seeds, and
`make own-check-cases` shows each of the project's own checks failing on a bad input. The rate switch with routed delays
also needs Icarus Verilog.

The project needs the sign-off command `signoff` and the installed synthesis, layout, simulation and equivalence tools
with the ASAP7 platform in `$FLOW_HOME`. The tools, their versions and the step each one runs are listed in
[tools/README.rst](tools/README.rst); every command that names them is in `tools/`.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file (`rtl/files.f` gives the order) |
| `models/` | simulation models of the three macro types, from their Liberty and LEF pins |
| `tb/` | the self-checking testbench and the bit-exact reference model |
| `tests/` | unit benches, the rate-switch test, the four-state check, the scan shift test, and bad inputs in `tests/cases/` |
| `constraints/` | SDC for func_hs, func_ls and scan_shift, arranged by clock and interface |
| `flow/` | the layout scripts, one file a stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | the plan, the interface specification, the floorplan, the integration notes and the design review |
| `runs/` | the run table and a record of each deciding run |
