Cymbal-RCB integration notes
============================

Cymbal-RCB is a hard block in ASAP7, placed four times on the chip, once for each channel. Every copy is the same
layout, with its own converter clocks, APB port, resets and scan chains. The figures below come from the design's own
runs, and each table names the run that gave it. Run R09 is the whole sign-off of release 1.0 from a clean checkout,
whose layout is the same as that of run R05, byte for byte in its DEF. The behaviour at the ports and registers is specified in
``doc/interface.rst``.

Release 1.1 is the layout of 1.0 with a functional ECO in the APB-side logic (run R12, signed off in runs R13 and
R14). Its outline, pins, macros, supply grid, clock trees and every placement of 1.0 are unchanged, so the tables
below, taken from R09, hold for both releases but where this one says otherwise.

.. list-table:: Figures that the ECO moved, 1.0 (run R09) and 1.1 (run R13)
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
   * - cells, fill and decap excluded
     - 36,135
     - 36,273
   * - standard-cell area
     - 5,500 um2
     - 5,515 um2
   * - routed utilization
     - 56.26%
     - 56.32%
   * - core skew
     - 29.8 ps
     - 29.7 ps
   * - registers outside the scan chains
     - 44
     - 58 (the 14 registers that 1.1 adds)

Outline and layers
------------------

.. list-table:: Outline, run R09
   :header-rows: 1

   * - item
     - value
   * - die (block outline)
     - 191.430 x 129.060 um, 24,706 um2
   * - core, inset 2.160 um on every side
     - 187.110 x 124.740 um
   * - standard-cell area, taps included, fill and decap excluded
     - 5,500 um2 (36,135 cells)
   * - macro area (eight memories)
     - 7,491 um2
   * - routed utilization
     - 56.26%

Signal wires inside the block stay on M1 to M7, and run R09 has no signal wire on M8 or M9. The supply uses rails on M1
and M2, straps on M5 to M7 and a feed mesh on M8 and M9. The abstract obstructs M1 to M9 over the whole outline, so no
chip wire may cross the block, and the chip reaches it only at its edge pins and its M9 supply pins.

Signal pins are on M4 on the west and east edges and on M5 on the north and south edges, at least two tracks apart and
4 um clear of every corner. The supply pins are the M9 straps of the mesh, 1.6 um wide and running from y = 2.151 to
126.909 um. The 17 VDD straps stand at x = 6.76 + 10.8 k um and the 18 VSS straps at x = 4.16 + 10.8 k um.

Bumps and supply
~~~~~~~~~~~~~~~~

The block is fed from bumps directly above it, on a 43.2 um pitch with VDD and VSS in a checkerboard. Each 20 um pad
contacts the M9 straps of its own rail that lie wholly under it, which is two straps for every bump except the VDD bumps
at x = 184.96 um, which have one. The static drop below was computed with ideal supplies at seven points 2.8 um apart
along each of those straps, 98 points for each rail. Bump and package resistance are not included. Coordinates are in
the block's own frame, from its lower left corner.

.. list-table:: Bumps assumed by the drop figures
   :header-rows: 1

   * - bump row (y, um)
     - VDD bumps (x, um)
     - VSS bumps (x, um)
   * - 18.0
     - 12.16, 98.56, 184.96
     - 55.36, 141.76
   * - 61.2
     - 55.36, 141.76
     - 12.16, 98.56, 184.96
   * - 104.4
     - 12.16, 98.56, 184.96
     - 55.36, 141.76

The VDD bump at (12.16, 18.0) stands over the low-band delay line and the VSS bump at (12.16, 61.2) over the top of the
high-band one. These two memories draw about 6 mW each through short supply bars, and the drop figures depend on bumps
in these places.

.. list-table:: Static drop, run R09 (TT, func_hs workload power)
   :header-rows: 1

   * - rail
     - worst drop
     - at
     - limit
   * - VDD
     - 1.92% (13.4 mV)
     - u_delay_hi macro
     - 3%
   * - VSS
     - 2.28% (16.0 mV)
     - u_delay_lo macro
     - 3%

The drop is an estimate, since the memory power behind it is (see Power). No drop was computed for any other bump
placement.

Clocks
------

.. list-table:: Clock pins
   :header-rows: 1

   * - pin
     - period
     - clocks
     - setup / hold uncertainty
   * - clk_hs
     - 1.0 ns
     - the core, when selected
     - 30 / 8 ps
   * - clk_ls
     - 1.25 ns
     - the core, when selected
     - 30 / 8 ps
   * - pclk
     - 10 ns
     - the APB registers and the rate-switch state machine
     - 250 / 8 ps
   * - scan_clk
     - 10 ns
     - both trees in scan_mode
     - 250 / 8 ps

The block was closed with 5% on-chip variation on cells and wires. The core clock root is one AO222 cell,
``u_clock_mux/u_root``::

    clk_core = clk_hs & en_hs | clk_ls & en_ls | scan_clk & scan_mode

en_hs and en_ls come from two-stage synchronizers clocked on the falling edge of their own clock, requested from the
pclk side. One enable falls before the other rises, and once each clock has had a falling edge after power-up the root
never carries a phase shorter than 0.5 ns. pclk has its own test mux, ``u_pclk_mux/u_root``, which selects scan_clk in
scan_mode. Each clock pin has a BUFx6f buffer inside the block, and the trees are built from the two root outputs.

.. list-table:: Clocks that must run
   :header-rows: 1

   * - state
     - must run
     - may stop
   * - power-on reset (rst_n and presetn low)
     - clk_hs, clk_ls, pclk
     - scan_clk
   * - func_hs
     - clk_hs, pclk
     - clk_ls, scan_clk
   * - func_ls
     - clk_ls, pclk
     - clk_hs, scan_clk
   * - rate switch, from the RATE write until RUN
     - pclk, and the new clock for the switch to succeed
     - the old clock (release 1.1; in release 1.0 it had to run until STOP ended), scan_clk
   * - scan shift
     - scan_clk
     - clk_hs, clk_ls, pclk

In the RTL each mux enable leaves its power-up value only at a falling edge of its own clock, so both converter clocks
must toggle during the power-on reset. After power-on the block requests clk_hs. If clk_hs has not arrived within
SWITCH_TIMEOUT pclk cycles (200 after reset, 2 us), the block falls back to clk_ls and sets IRQ_STATUS.SWITCH_FAIL. A
converter clock may stop in the other functional mode only while no switch to it is requested. In release 1.0 the old
clock had to run until a switch had left STOP. Release 1.1 declares a stopped old clock lost (see Rate switch).

Insertion delay
~~~~~~~~~~~~~~~

The figures are the mean arrival of the clock at the core registers, from the source pin, midway between early and late
arrival. Memories and clock gates are left out of the mean. Every copy has the same insertion, so the chip tree can
balance the four copies to the same pin arrival. The port budgets below count from this mean arrival, not from the pin.

.. list-table:: Mean register arrival, run R09 (report figures clock_arrival_<clock>_<mode>_<corner>_ns)
   :header-rows: 1

   * - clock
     - mode
     - SS (ps)
     - FF (ps)
   * - clk_hs
     - func_hs
     - 196.7
     - 120.6
   * - clk_ls
     - func_ls
     - 195.0
     - 119.6
   * - pclk
     - func_hs and func_ls
     - 167.4
     - 103.5
   * - scan_clk
     - scan_shift
     - 203.3
     - 124.6

The report also gives about 32 ps at SS and 16 ps at FF for the unused converter clock in each mode. That is its arrival
at the mux enable synchronizers only, which the chip need not balance. At SS the port registers lie within 5.3 ps of
the mean for clk_hs and clk_ls, 3.2 ps for pclk and 25.6 ps for scan_clk. The project's clock check on the same layout
gives the spread of the core registers and memories:

.. list-table:: Core register arrival, min to max, make clock-check on run R09
   :header-rows: 1

   * - clock
     - SS, late (ps)
     - FF, early (ps)
     - core skew SS / FF (ps)
   * - clk_hs
     - 204.1 to 233.9
     - 105.7 to 125.6
     - 29.8 / 20.0
   * - clk_ls
     - 202.3 to 232.1
     - 104.7 to 124.6
     - 29.8 / 20.0

Port budgets
------------

Every budget counts from the clock edge at the block's registers (the mean arrival above), and the chip meets it by
balancing the clock of the external register to that point. Inputs were closed with the driver below and outputs with
the load below. The chip must drive each input at least as strongly and load each output no more.

.. list-table:: Budgets, drivers and loads the block was closed against
   :header-rows: 1

   * - interface
     - ports
     - clock
     - outside the block, max / min
     - driver or load
   * - converter receiver (west)
     - adc_lo_data, adc_hi_data, adc_sync
     - core
     - 40% of the period (400 ps at clk_hs, 500 ps at clk_ls) / 0
     - BUFx4_ASAP7_75t_R
   * - capture block (east)
     - m_axis_tdata, m_axis_tuser, m_axis_tvalid
     - core
     - 50% (500 ps, 625 ps) / 0
     - 5 fF
   * - LO control (north)
     - lo_hop, lo_phase
     - core
     - 55% (550 ps, 687.5 ps) / 0
     - 15 fF
   * - APB (north)
     - paddr, psel, penable, pwrite, pwdata, pstrb
     - pclk
     - 4.5 ns / 0
     - BUFx4_ASAP7_75t_R
   * - APB (north)
     - prdata, pready, pslverr, irq
     - pclk
     - 4.5 ns / 0
     - 10 fF
   * - resets (south)
     - rst_n, presetn
     - none
     - asynchronous
     - BUFx4_ASAP7_75t_R
   * - test (south)
     - scan_in, and in scan shift every functional input and both resets
     - scan_clk
     - 4.0 ns / 0
     - BUFx4_ASAP7_75t_R
   * - test (south)
     - scan_out
     - scan_clk
     - 4.0 ns / 0
     - 5 fF
   * - test (south)
     - scan_mode, scan_en
     - none
     - constant in each mode
     - BUFx4_ASAP7_75t_R
   * - clocks (south)
     - clk_hs, clk_ls, pclk, scan_clk
     - 
     - 
     - BUFx8_ASAP7_75t_R

For an input, the maximum is the latest time after the edge at which the data may reach the pin, and the minimum of 0
means that it may not change before that edge. For an output, the maximum is the time left outside the block for wire
and the capture register's setup. The minimum of 0 means that an output may change right after the edge, so the wire
from the pin must cover the hold time of the chip's register. Inside the block each reset drives only asynchronous
clears and synchronizers, and its wire is bounded to one period of the clock it releases (the core period for rst_n,
10 ns for presetn).

.. list-table:: Worst port slack, run R09
   :header-rows: 1

   * - check
     - slack
     - path
   * - output setup, func_hs, SS
     - +116 ps
     - lo_phase
   * - output setup, func_ls, SS
     - +229 ps
     - lo_phase
   * - output hold, FF
     - +52.6 ps
     - m_axis_tdata[21]

Resets
------

rst_n resets the core and presetn the APB side. Each asserts asynchronously and is released through a two-stage
synchronizer of its own clock, so in the functional modes the chip needs no timing between a reset and any clock.

.. list-table:: Resets
   :header-rows: 1

   * - reset
     - minimum length
     - effect
     - first access after release
   * - rst_n and presetn together (power-on)
     - 4 pclk cycles, with clk_hs, clk_ls and pclk running
     - everything below, and both mux enables clear, so the core clock stops while both are low
     - a core resource once RATE.CORE_READY reads 1, which it does only in RUN
   * - rst_n alone
     - 4 pclk cycles
     - the core pipeline, sequencer, hop queue, detector and the core side of every crossing. m_axis_tvalid,
       m_axis_tuser and lo_hop clear at once. The core clock keeps running, and the core reloads its configuration and
       coefficients from the APB registers itself before a flushed window.
     - APB registers at any time, a core resource once RATE.CORE_READY reads 1
   * - presetn alone
     - 4 pclk cycles
     - the APB registers, staging, the posted queue and the rate switch. RATE_SEL reloads from the mux, so the core
       clock does not change, and the core runs on with the configuration it holds.
     - after the second rising pclk edge that follows the release (derived from the RTL synchronizer)

At power-on, assert both resets together and release them together, which is the order that the testbenches exercise.
Between reset and CORE_READY the core loads its configuration through the handshakes. That time was not measured, and
core accesses in it end with PSLVERR. After presetn alone the registers read their reset values and must be written
again before the next UPDATE, rate switch or rst_n, or the core would load those values. The interface document gives
the outcome of a reset that meets a transfer.

Rate switch
-----------

Software switches the core between clk_hs and clk_ls through the RATE register:

1. Write CFG_HS or CFG_LS for the new rate, and set IRQ_ENABLE bits 1 (SWITCH_DONE), 2 (SWITCH_FAIL) and, from release
   1.1, 7 (CLOCK_LOST). SWITCH_TIMEOUT (200 pclk cycles after reset) may be changed.
2. Have the new clock running, and keep the old clock running.
3. Write RATE.RATE_SEL with the new value while RATE.STATE reads 0 (RUN). A RATE write in any other state does nothing.
4. Wait for irq, read IRQ_STATUS and clear it by writing the bits back. SWITCH_DONE means that the core runs on the new
   clock, and RATE.ACTIVE shows it. SWITCH_FAIL means that the new clock did not arrive, RATE_SEL has returned to the
   old value, and the core runs on the old clock again. CLOCK_LOST (release 1.1) means that a clock was declared lost
   on the way, and RATE.LOST_HS or RATE.LOST_LS names it.

The state machine steps through DRAIN, STOP, SWITCH and RESTART. From the first beat of DRAIN, m_axis_tvalid and lo_hop
are low and the converter inputs are ignored. RESTART resets the core on the new clock and loads the new rate's
configuration and coefficients. UPDATE and every core resource are refused with PSLVERR until RATE.CORE_READY reads 1.
m_axis_tvalid stays low until the end of the flushed window that starts at RESTART. With TAPS at 8 and the correction at
0 after a restart, the first valid beat has the index S + max(LOOP + D\ :sub:`hi`, D\ :sub:`lo`) + 7, where S is the
start cycle and LOOP and the delays are those of the new rate.

When the new clock does not arrive within SWITCH_TIMEOUT cycles, the block falls back to the old clock and sets
SWITCH_FAIL, and if the old clock fails too it keeps trying the two clocks in turn. In release 1.0, SWITCH_TIMEOUT
counted pclk cycles in SWITCH only. The rate-switch test (make rate-switch, on the RTL and the routed netlist of run R09) ran 41 switches and one timeout under traffic, with no root
phase under 500 ps and no sample lost. The same test with the routed delays of SS and FF (make rate-switch-annotated,
run R08) gave the same result, with each root edge referred back to its clock pin. The length of a switch was not measured.

In release 1.1 every wait on a converter clock is bounded (DRAIN, STOP and RESTART by max(SWITCH_TIMEOUT, 256) pclk
cycles, SWITCH by max(SWITCH_TIMEOUT, 16)), and a wait that expires declares its clock lost. The block then resets the core at
once, clears m_axis_tvalid, m_axis_tuser and lo_hop, withdraws the lost clock's request, clears its enable after a
settle wait of 33 pclk cycles, and restarts the core on the other clock. It sets IRQ_STATUS.CLOCK_LOST and RATE.LOST_HS
or RATE.LOST_LS. A lost old clock still ends in SWITCH_DONE, because the core reaches the requested rate. A lost new
clock ends in SWITCH_FAIL on the old one.

Recovery from a failed converter PLL therefore takes one RATE write. When the running clock stops, core accesses end
with PSLVERR after 128 wait cycles and later ones are refused at once. Software writes RATE.RATE_SEL with the other
clock, and DRAIN or STOP expires within max(SWITCH_TIMEOUT, 256) cycles, 2.56 us at the reset value. With the fallback
of 39 cycles and a healthy RESTART, the core runs on the other clock about 3 us after the write, with SWITCH_DONE and
CLOCK_LOST. Because the lost clock's request and enable are off, it may be restarted and relocked at any time, and a
later switch back to it is an ordinary switch. RATE.LOST bits clear when a RESTART on that clock reaches RUN.

If both clocks are lost, the block keeps trying them in turn, max(SWITCH_TIMEOUT, 16) cycles each plus the fallback, with the core
held in reset and CORE_READY at 0, until one of them runs. Software needs to do nothing but start a clock.

The forced clear cannot cut a phase of a clock that keeps running at 6.1 MHz or faster through the settle wait, because
such a clock has dropped its own enable by then (the plan derives this). In release 1.0 the settle wait was 5 pclk
cycles, which covered clocks of 41 MHz or faster, and DRAIN and STOP had no bound at all. A converter PLL that is slower
than 6.1 MHz while still running, or that starts again within two of its periods before the clear, can lose part of
one phase at the root while the core is held in reset.

No APB access holds PREADY low for more than 128 access cycles. A core access that times out ends with PSLVERR, but its
request stays held, so a timed-out commit, UPDATE or SWAP can still take effect if the clock returns before the core is
reset. Software must treat such a write as of unknown outcome, and write it again after the switch or reset that
follows. The interface document gives each outcome of a reset or a clock that stops during a switch.

Scan
----

Every flop of the block is scanned except the synchronizers, the reset synchronizers, the mux enable flops and the
asynchronously cleared output registers (m_axis_tvalid, m_axis_tuser and lo_hop), 44 of 5,941. The layout flow stitches
the chains after placement, so the RTL ties scan_out to 0 and only the routed netlist shifts.

.. list-table:: Chains, run R09 (stitching log build/flow/place.log, traced in build/own/scan_shift/chains.txt)
   :header-rows: 1

   * - chain
     - flops
     - clock trees
     - lockup latch
     - scan_out shows the data
   * - 0
     - 738
     - core
     - none
     - as shifted in
   * - 1 to 5
     - 737 each
     - core
     - none
     - inverted
   * - 6
     - 737
     - core (644 flops), then pclk (93)
     - scan_lockup_6 (DLLx1), after the last core flop
     - inverted
   * - 7
     - 737
     - pclk
     - none
     - inverted

The lockup latch is clocked by the core tree, the tree of the flop that launches into it. The chains hold 5,897 flops.

scan_mode selects scan_clk on both trees, clears both mux enables, bypasses the reset synchronizers so that rst_n and
presetn act directly, and releases the asynchronous clear of the output registers. scan_en selects the chain input of
every scan flop. Both are constant in each mode, and each has a BUFx4 at its pin.

Each copy has its own scan_in[7:0], scan_out[7:0], scan_en, scan_mode and scan_clk on the south edge. Releases 1.0 and
1.1 were timed for shift only, at 10 ns with 4.0 ns outside on each side and no lockup latch at its ports, so a chain
that runs from one copy into another must be timed at chip level. In 1.0 and 1.1 capture (scan_mode = 1, scan_en = 0)
was not timed, and scan_mode entry and exit with the functional clocks running was not analysed. After test the block
must be given the power-on reset, since shift leaves every scanned register at an arbitrary value.

Scan in release 1.2
~~~~~~~~~~~~~~~~~~~

Release 1.2 scans the fourteen registers that 1.1 added and times capture as a fourth mode, scan_capture. Only 44 of
5,955 flops are unscanned, and the chains are balanced anew.

.. list-table:: Chains of release 1.2, run R16 (stitching log build/eco_1_2/flow/stitch.log, traced by make eco12-scan-shift)
   :header-rows: 1

   * - chain
     - flops
     - clock trees
     - lockup latch
     - scan_out shows the data
   * - 0 to 5
     - 739 each
     - core
     - none
     - inverted
   * - 6
     - 739
     - core, then pclk
     - scan_lockup_6 (DLLx1), after the last core flop
     - inverted
   * - 7
     - 738
     - pclk, with the fourteen registers of 1.1
     - none
     - as shifted in

The test program follows the interface document. It raises scan_mode with scan_clk low, shifts 739 cycles with
scan_en high, lowers scan_en, applies the functional inputs and strobes the outputs, gives one capture pulse, raises
scan_en and shifts the result out while the next pattern goes in. At the end it asserts rst_n and presetn, lowers
scan_mode with scan_clk low and releases the resets as at power-up, after which software reloads the memories.
clk_hs, clk_ls and pclk may run throughout.

In capture every register is timed on scan_clk with the shift budgets: each functional input and both resets 4.0 ns
after the mean clock arrival, and each functional output and scan_out 4.0 ns before the next edge, at every corner.
Setup is checked at SS and hold at FF with the 5% derates and the hold uncertainty of 8 ps, between the two trees too.
A chip that drives several copies from one tester channel must keep the same window at each copy's pins. scan_en is
constant in each mode. Its distribution is bounded by make eco12-scan-enable, which times it as a tester input in the
4.0 ns window before a capture pulse, setup at SS and hold at FF.

The capture test (make eco12-capture-test) loads ten patterns through the chains of the routed netlist and compares
every captured register with the RTL's next state from the netlist's whole state after the load. Registers fed by a
memory word that no test wrote, or by an unknown input of the load, are unknown to the tester and listed by the test.
The stuck-at fault coverage of the patterns is not measured, because no ATPG tool is on the machine.

Power
-----

.. list-table:: Power of the workload, run R09 (test=workload seed=1, func_hs at 1.0 GHz, TT, 69.7 us)
   :header-rows: 1

   * - part
     - power (mW)
   * - clock network
     - 2.83
   * - sequential cells
     - 9.17
   * - combinational cells
     - 6.94
   * - memories, from their Liberty views
     - 7.80
   * - memories, assumed on top of those views
     - 21.00
   * - total
     - 47.74

Leakage is 1.07 mW of the total. The two delay lines draw 3.49 mW each in their Liberty views and the other six memories
0.13 to 0.16 mW each. The assumed power comes from the locked limits, at 3.0 mW per coefficient table, 2.5 mW per delay
line and 2.0 mW per sequence buffer. Four copies draw about 191 mW at this workload.

The memories have typical views only, so every figure that involves them is an estimate: their power, the static drop,
and the timing of every memory path (derated by 10%). The activity comes from a simulation without cell delays, so
glitch power is left out. Power was not measured at SS or FF, nor in func_ls.

Views
-----

``make views`` writes every hand-off view from the routed database, and ``make gds`` the layout. The abstract, netlist,
constraints and pin order come from one session with every mode loaded. The parasitics and timing models of each corner
come from a session of their own that loads only that corner's libraries, so that the fast models carry fast delays.
Those sessions read a copy of the constraints without ``set_driving_cell``, because a timing model would otherwise count
the port driver into every arc.

.. list-table::
   :header-rows: 1

   * - file under ``build/``
     - contents
     - make target
   * - ``flow/final.gds``
     - layout of the block, memories as their LEF abstracts
     - ``gds``
   * - ``flow/views/cymbal_rcb.lef``
     - abstract: outline, signal pins, M9 supply pins, obstructions of the used layers
     - ``views``
   * - ``flow/views/cymbal_rcb.v``
     - routed netlist
     - ``views``
   * - ``flow/views/cymbal_rcb_MODE.sdc``
     - constraints of func_hs, func_ls and scan_shift with the clock tree built, with no comments, no library name and
       no sourced file
     - ``views``
   * - ``flow/views/cymbal_rcb_pins.txt``
     - pin order (see below)
     - ``views``
   * - ``flow/views/cymbal_rcb_CORNER.spef``
     - extracted parasitics at the slow and the fast corner
     - ``views``
   * - ``flow/views/cymbal_rcb_MODE_CORNER.lib``
     - timing model of each mode at each corner
     - ``views``
   * - ``flow/views/cymbal_rcb_CORNER.lib``
     - a copy of the func_hs model of that corner
     - ``views``

The chip times each copy with the model of the mode it runs in: ``cymbal_rcb_func_hs_slow.lib`` for setup and
``cymbal_rcb_func_hs_fast.lib`` for hold while the core runs on clk_hs, the func_ls pair while it runs on clk_ls, and the
scan_shift pair in scan shift. The timing of every path through a memory inside these models rests on the memories'
typical-only views, derated by 10%, and is an estimate. The written SDC applies with the routed netlist, not with the
timing models alone, because its input delays refer to register clock pins inside the block.

``make views-check`` reads the views back in a fresh session at each corner with the LEFs, the written netlist and that
corner's cell Liberty, reads each mode's written SDC, and compares it with the project's constraints. In run R09 every
command matched its objects in all three modes, each of the 176 ports was constrained in the same way as by the
project's constraints (clock, case analysis, input or output delay, or none), and the clocks agreed in name, period and
source. The same check holds each fast model's clock-to-output arcs to at most 0.8 of the slow one's, and finds each port
exactly once in the pin order.

Pin order and instances
-----------------------

``make views`` writes the pin order to ``build/flow/views/cymbal_rcb_pins.txt``. Each line gives a signal port, its
edge, its position in um from the lower end (west and east) or the left end (north and south) of that edge, and its
layer. The supply pins are the M9 straps given under Outline and layers, and are taken from the abstract. The flow holds
each group of pins within a stretch of its edge, so a later run may move pins within it.

.. list-table:: Pin groups in R0, run R09
   :header-rows: 1

   * - edge
     - layer
     - ports
     - stretch (um)
     - placed (um)
   * - west
     - M4
     - adc_lo_data, adc_sync
     - 4 to 80
     - 12.108 to 16.812
   * - west
     - M4
     - adc_hi_data
     - 4 to 80
     - 43.884 to 48.492
   * - east
     - M4
     - m_axis_tdata
     - 4 to 60
     - 9.900 to 12.876
   * - east
     - M4
     - m_axis_tuser, m_axis_tvalid
     - 4 to 60
     - 44.844 to 45.228
   * - north
     - M5
     - paddr[1:0] (unused)
     - 4 to 60
     - 4.044 to 4.140
   * - north
     - M5
     - lo_phase
     - 4 to 60
     - 42.924
   * - north
     - M5
     - the other APB ports, irq, lo_hop
     - 4 to 60
     - 51.276 to 59.916
   * - south
     - M5
     - scan_out, scan_en, scan_in[5:0]
     - 20 to 80
     - 20.076 to 21.420
   * - south
     - M5
     - rst_n, presetn
     - 20 to 80
     - 54.732 to 55.212
   * - south
     - M5
     - scan_mode, scan_in[7:6]
     - 20 to 80
     - 73.164 to 73.356
   * - south
     - M5
     - clk_hs, clk_ls, pclk, scan_clk
     - 90 to 104
     - 90.060 to 90.348

The converter pins must face their receiver on the west. Of the four orientations, R0 and MX keep them there:

.. list-table:: Orientations
   :header-rows: 1

   * - orientation
     - converter pins
     - capture pins
     - APB and LO pins
     - clock, reset and scan pins
   * - R0
     - west
     - east
     - north
     - south
   * - MX (mirrored top to bottom)
     - west
     - east
     - south
     - north
   * - MY
     - east
     - west
     - north
     - south
   * - R180
     - east
     - west
     - south
     - north

In an MX instance the north and south edges trade places with their pins in the same x order, and a west or east pin at
position p moves to 129.060 - p, so adc_hi_data lies above adc_lo_data. The M9 supply straps keep their x positions.
Mirrored, the M4 pins lie 0.024 um above a multiple of the 0.048 um track pitch instead of 0.012 um, because the block
height is not a whole number of pitches. An MX instance is therefore placed 0.012 um lower, modulo 0.048 um, than an R0
instance to put its M4 pins on the same chip tracks. The bumps of an MX instance must be mirrored with it, so that they
stand at the same places in the block's own frame, or the drop figures do not apply. Rotations by 90 degrees are not
used.

Release 2.0: the 1.1 GHz grade
------------------------------

A 2.0 block drops into the place of a 1.2 block: the outline, the pins with their layers and order, the bumps and the
M8 and M9 mesh are the same, and the sign-off of 2.0 holds them frozen against the 1.2 layout. Placement, clock trees
and routing are new, so the chip times a 2.0 block from the views of its own grade and balances its external registers
again. The views of the 1.1 GHz grade are in ``build/rel_2_0/flow/views`` and those of the 1.0 GHz grade, for parts
binned to it, in ``build/rel_2_0/grade_1000/views`` (``make rel20-views``). Both hold the same abstract, netlist,
parasitics and pin order; the constraints and timing models of each mode differ by the clk_hs period. Both grades are
read back by ``make rel20-views-check``. The SDF of ``build/rel_2_0/flow/views`` serves both grades, since the routed
delays do not depend on the period.

.. list-table:: Mean register arrival, 1.2 (run R18) and 2.0 (run R21), report figures clock_arrival_<clock>_<mode>_<corner>_ns
   :header-rows: 1

   * - clock
     - mode
     - SS 1.2 (ps)
     - SS 2.0 (ps)
     - FF 1.2 (ps)
     - FF 2.0 (ps)
   * - clk_hs
     - func_hs
     - 196.7
     - 203.1
     - 120.6
     - 125.4
   * - clk_ls
     - func_ls
     - 195.0
     - 201.5
     - 119.6
     - 124.4
   * - pclk
     - func_hs and func_ls
     - 167.7
     - 173.4
     - 103.6
     - 107.3
   * - scan_clk
     - scan_shift and scan_capture
     - 203.2
     - 209.7
     - 124.6
     - 129.3

Every 2.0 arrival is 4 to 7 ps later than in 1.2. The arrivals are the same at both grades, because the period does
not move them.

.. list-table:: Chip budgets of release 2.0, func_hs (func_ls and the APB are as in 1.2)
   :header-rows: 1

   * - ports
     - 1.1 GHz grade, 909 ps
     - 1.0 GHz grade, 1.0 ns
   * - adc_lo_data, adc_hi_data, adc_sync (40%)
     - 363.6 ps
     - 400 ps
   * - m_axis_tdata, m_axis_tuser, m_axis_tvalid (50%)
     - 454.5 ps
     - 500 ps
   * - lo_hop, lo_phase (55%)
     - 500 ps
     - 550 ps

The budgets count from the 2.0 mean arrival above, with the drivers and loads of Port budgets. The minimum is 0 at both
grades. In func_ls the budgets stay at 500, 625 and 687.5 ps, and the APB keeps 4.5 ns each way.

The scan architecture of 1.2 holds in 2.0: eight chains of 739 flops (0 to 6) and 738 (7), 44 unscanned flops and the
lockup latch scan_lockup_6 between the core and pclk trees in chain 6. The chains are stitched by the layout flow in
placement, so their order differs from 1.2's. The stitching log is ``build/rel_2_0/flow/place.log``, which
``make rel20-scan-shift`` traces against the layout.

Release 2.1
-----------

Release 2.1 is the 2.0 block unchanged: the same DEF, GDS and views at both grades, so the arrivals, budgets and scan
chains above hold for it. Only the testbench that signs it off changed. The synchronizer resolution times and MTBF
that the chip's own crossings can be compared with are in the interface document ("Synchronizers").

Release 2.2
-----------

Release 2.2 is an ECO of the 2.0 block with the same outline, pins, pin order, macros and clock tree, so the port
budgets above hold for it; its views are under ``build/eco_2_2``. Its clock arrivals moved by under 1 ps (mean clk_hs
register arrival 203.3 ps at SS). Four things change for the chip:

* ID reads 0x52430102, so software can tell the detector of 2.2 from that of 1.1 to 2.1.
* A change of DET_CFG.THRESH or CORR_MAX by an UPDATE never moves the correction by itself, and the correction that a
  decision in flight at the update reaches is the one the new configuration starts from (interface, Cycles around a
  start cycle). A tracking loop can be started at THRESH 1 and raised once it has locked.
* A rate switch takes at least 11 pclk cycles in DRAIN, about 80 ns more than before when the core halts at once.
* rst_n and presetn must each stay high for at least 2 us after a release, and must be asserted and released only
  while RATE.STATE reads RUN and at least 2 us after a switch ended, for the synchronizers' MTBF (interface,
  Synchronizers).

The scan chains hold 746 or 745 flops (5,963 in all), and the stitching log is ``build/eco_2_2/flow/stitch.log``.

Release 3.0
-----------

Release 3.0 is a new layout of the 2.2 function with clock gates on the register banks that hold their value. It drops
into the place of a 2.2 block: the outline, the pins with their layers and order, the macro places, the bumps and the
M8 and M9 mesh are those of 2.2, which the sign-off of each grade holds frozen against the 2.2 DEF. Placement, the
clock trees and routing are new, so the chip times a 3.0 block from its own views and balances its external registers
again. The views of the 1.1 GHz grade are in ``build/rel_3_0/flow/views`` and those of the 1.0 GHz grade in
``build/rel_3_0/grade_1000/views`` (``make rel30-views``); the SDF of the first serves both grades.

.. list-table:: Mean register arrival, 2.2 (run R30) and 3.0 (run R31), report figures clock_arrival_<clock>_<mode>_<corner>_ns
   :header-rows: 1

   * - clock
     - mode
     - SS 2.2 (ps)
     - SS 3.0 (ps)
     - FF 2.2 (ps)
     - FF 3.0 (ps)
   * - clk_hs
     - func_hs
     - 203.3
     - 205.3
     - 125.5
     - 127.3
   * - clk_ls
     - func_ls
     - 201.7
     - 203.5
     - 124.6
     - 126.2
   * - pclk
     - func_hs and func_ls
     - 173.5
     - 173.0
     - 107.4
     - 107.0
   * - scan_clk
     - scan_shift and scan_capture
     - 209.9
     - 211.2
     - 129.4
     - 130.7

The core clocks arrive about 2 ps later than in 2.2 at both corners, because the registers behind a gate
take the gate's delay, against which the rest of the tree is balanced. The mean counts every core register, gated or
not. pclk moves by under 1 ps. The port budgets of release 2.0 hold, counted from these arrivals.

The scan chains hold 746 or 745 flops (5,963 in all), the same 44 flops stay unscanned, and the lockup latch
scan_lockup_6 sits where a chain passes from the core tree to the pclk tree. The stitching log is
``build/rel_3_0/flow/place.log``. The software and tester notes of 2.2 hold unchanged, but ID reads 0x52430103.

Release 3.1
-----------

Release 3.1 is a new layout of the 3.0 function with spare cells and a revision field in tie cells, on the same
floorplan, and drops into the place of a 2.2 or 3.0 block in the same way: the sign-off of each grade holds the
outline, pins, pin order, macro places and M8/M9 mesh frozen against the 2.2 DEF. Placement, the clock trees and
routing are new, so the chip times a 3.1 block from its own views (``build/rel_3_1/flow/views`` at 1.1 GHz,
``build/rel_3_1/grade_1000/views`` at 1.0 GHz, ``make rel31-views``) and balances its external registers again.

.. list-table:: Mean register arrival, 3.0 (run R31) and 3.1 (run R32), report figures clock_arrival_<clock>_<mode>_<corner>_ns
   :header-rows: 1

   * - clock
     - mode
     - SS 3.0 (ps)
     - SS 3.1 (ps)
     - FF 3.0 (ps)
     - FF 3.1 (ps)
   * - clk_hs
     - func_hs
     - 205.3
     - 211.7
     - 127.3
     - 131.3
   * - clk_ls
     - func_ls
     - 203.5
     - 209.9
     - 126.2
     - 130.3
   * - pclk
     - func_hs and func_ls
     - 173.0
     - 170.4
     - 107.0
     - 105.2
   * - scan_clk
     - scan_shift and scan_capture
     - 211.2
     - 216.3
     - 130.7
     - 133.8

The core clocks arrive about 6 ps later at SS and 4 ps later at FF than in 3.0, and pclk about 2 ps earlier. The
spares take no clock, so this is the spread of a new tree, not a load that they add. The port budgets of release 2.0
hold, counted from these arrivals. The scan chains, the 44 unscanned flops and the lockup latch are as in 3.0; the
stitching log is ``build/rel_3_1/flow/place.log``, and the 93 spare scan flops are in no chain. The software and
tester notes of 3.0 hold unchanged, but ID reads 0x52430104.

Release 3.2
-----------

Release 3.2 is a new layout of the 3.1 block with one change of function: an UPDATE waits until every sequence write
posted before it has reached the core (interface, Where requests meet). It keeps the floorplan, spares and revision
ties of 3.1, and drops into the place of a 2.2, 3.0 or 3.1 block in the same way, with the outline, pins, pin order,
macro places and M8/M9 mesh frozen against the 2.2 DEF. The chip times a 3.2 block from its own views
(``build/rel_3_2/flow/views`` at 1.1 GHz, ``build/rel_3_2/grade_1000/views`` at 1.0 GHz, ``make rel32-views``).

.. list-table:: Mean register arrival, 3.1 (run R32) and 3.2 (run R33), report figures clock_arrival_<clock>_<mode>_<corner>_ns
   :header-rows: 1

   * - clock
     - mode
     - SS 3.1 (ps)
     - SS 3.2 (ps)
     - FF 3.1 (ps)
     - FF 3.2 (ps)
   * - clk_hs
     - func_hs
     - 211.7
     - 209.3
     - 131.3
     - 128.5
   * - clk_ls
     - func_ls
     - 209.9
     - 207.6
     - 130.3
     - 127.4
   * - pclk
     - func_hs and func_ls
     - 170.4
     - 165.7
     - 105.2
     - 101.9
   * - scan_clk
     - scan_shift and scan_capture
     - 216.3
     - 213.9
     - 133.8
     - 131.1

The clocks arrive 2 to 5 ps earlier than in 3.1, the spread of a new tree. The port budgets of release 2.0 hold,
counted from these arrivals, and the scan chains, the 44 unscanned flops, the lockup latch and the 93 spare flops
outside the chains are as in 3.1, with the stitching log in ``build/rel_3_2/flow/place.log``. ID reads 0x52430105.

An UPDATE that follows sequence writes closely now holds PREADY low until those writes have reached the core, at most
three transfers longer than before and within the 128-cycle bound. Software needs no wait of its own. On releases 1.0
to 3.1 an UPDATE issued while posted writes are still queued can make the core drop them with SEQ_WRITE_DROPPED. There,
a read of any sequence word between the last commit and the UPDATE waits behind the queue and so keeps the order.
