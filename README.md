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

Measured on the routed block of run R05 (commit c91846e, [runs/r05_signoff.rst](runs/r05_signoff.rst)) by the sign-off
command and the project's own checks, at SS 0.63 V 100 C for setup and FF for hold, with extracted parasitics and 5% OCV.

| target | limit | measured | from |
|---|---|---|---|
| setup slack, func_hs (1.0 GHz) | >= 0 | +37.9 ps | sign-off slack |
| setup slack, func_ls (800 MHz) | >= 0 | +229 ps | sign-off slack |
| setup slack, scan_shift | >= 0 | +763 ps | sign-off slack |
| hold slack, all modes, FF | >= 0 | +10.0 ps | sign-off slack |
| uncertainty, port budgets, derates | as specified | met | sign-off sdc |
| core skew | 80 ps | 29.8 ps | make clock-check |
| insertion delay from clk_hs / clk_ls | 350 ps | 233.9 / 232.1 ps | make clock-check |
| outline | 3:2 at 56% | 187.11 x 124.74 um core, 56.26% | make utilization |
| SLVT share | 28% of cells | 7.84% | make slvt |
| signal layers | M1 to M7 | no signal wire above M7 | sign-off routing |
| static IR drop, VDD / VSS | 3% | 1.92% / 2.28% (estimate) | sign-off ir |
| latency, input port to output port | 18 cycles + delay | 13 cycles | bench workload |
| throughput | 2 samples a cycle | 2.0 | bench workload |
| pointer latency after the window | 4 cycles | 4 cycles | make pointer-latency |
| rate switch, 20 each way under traffic | no phase under 0.5 ns, nothing lost | 41 switches and a timeout, 500 ps minimum phase | make rate-switch |
| coverage, lines / branches | 90% | 98.6% / 97.6% | sign-off coverage |
| mutants, all / control | 85% / 70% | 90% / 90% | sign-off mutants |
| DRC, LVS, equivalence, crossings | clean | clean | sign-off |

The cell count is 32,540 after synthesis with TAPS at 8, the allowed value nearest the planned 50,000 (run R01).
Memory timing, power and drop rest on typical-only macro views and are estimates.

Status
------

The RTL is frozen at commit 20e05b7. One whole sign-off of the frozen design gave SIGNOFF PASS in all three modes, and
the project's own checks (make clock-check, utilization, slvt, scan-shift, pointer-latency, rate-switch and xcheck)
passed on the same layout. The block is signed off at commit c91846e, and no item is open.

Known limits of that verdict:

- Macro timing, power and drop rest on typical-only views of the kit's placeholder memories.
- DRC ran on a sample of 52 of 260 windows, and the kit has no device-level LVS deck.
- Five mutants survive within the limits (pslverr on a waiting UPDATE, two in the swap target, the detector's window
  valid chain, and the pclk-side copy of the core reset); they have no directed test yet.
- The clock check leaves out the four mux-enable flops and the core reset synchronizer, which sit ahead of the root.
- The bench has two timing races in its own checks, seen only at seeds outside its nine runs (sequence at seeds 52, 53
  and 61, where a swap is taken at a wrap just after the request; reset_cross at seed 31, where rst_n falls on a clock
  edge).
- A raise of the integer delay just after a boundary has no directed test; decreases do.
- STOP has no timeout, so an old clock that dies in the middle of a switch holds the state machine until presetn.
- The SDC sets no clock slew limit, so the clock-tree slew is judged only by the sign-off clocks check (60 ps at TT).

Building and testing
--------------------

The test command is `make ci`. It runs the sign-off command's lock, design, bench and mutants checks, the layout flow
through global placement (which stops on unconstrained endpoints, unmatched constraints, illegal macros and unconnected
supplies), equivalence of the placed netlist with the RTL, the early sign-off on the placed design, and the floorplan
and scan check. `make signoff` builds every stage from a clean checkout to GDS and the hand-off views, runs the whole
sign-off and then the project's own checks. `make views` writes the LEF, Liberty for each corner, netlist, SPEF, SDC for
each mode and the pin order under `build/flow/views/`.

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
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | the plan, the interface specification, the floorplan and the design review |
| `runs/` | the run table and a record of each deciding run |
