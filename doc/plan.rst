Cymbal-RCB plan
===============

Cymbal-RCB recombines the two bands of one digitizer channel. The low band is sampled directly, and the high band is
mixed down by an LO whose phase hops between 0 and 180 degrees on a pseudo-random sequence. The block delays each band,
removes the known sign of each high-band dwell, interpolates both bands by two through polyphase filters, shifts the high
band back up and sums. It drives the LO hop sequence and tracks where each hop lands in the sample stream. The chip holds
four copies, one per channel. What the block shows at its ports and registers is specified in the interface document; this
document gives the structure that implements it.

The block is implemented flat as one level, ``cymbal_rcb``, in ASAP7 at 1.0 GHz (clk_hs) and 800 MHz (clk_ls) on one
layout. Release 2.0 lays the 1.1 RTL out again for a 1.1 GHz grade of clk_hs (see Release 2.0: the 1.1 GHz grade).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - clocks
   * - clk_hs
     - port, south edge
     - 1.0 ns (909 ps in the 1.1 GHz grade)
     - the core, when selected
   * - clk_ls
     - port, south edge
     - 1.25 ns
     - the core, when selected
   * - pclk
     - port, south edge
     - 10 ns
     - APB registers, staging and the rate-switch state machine
   * - scan_clk
     - port, south edge
     - 10 ns
     - both trees in scan shift and scan capture

The core clock root is one AND-OR cell (AO222, SLVT) in ``rcb_clock_mux``::

    clk_core = clk_hs & en_hs | clk_ls & en_ls | scan_clk & scan_mode

en_hs and en_ls come from two-stage synchronizers clocked on the falling edge of their own clock. Each side has its own
request from the pclk side, and the input of each synchronizer is its request gated by the other side's enable, so one
enable falls before the other rises. Both enables are forced low in scan_mode. Each synchronizer has its own asynchronous
clear from pclk, used after a switch timeout, and both clear when rst_n and presetn are low together (power-on). pclk has
its own test mux (``rcb_pclk_mux``) to scan_clk.

No generated clock is created on the mux output. Each mode is made so that one master clock reaches the core registers:

.. list-table::
   :header-rows: 1

   * - mode
     - settings
     - core registers clocked by
   * - func_hs (main)
     - scan_mode = 0, scan_en = 0, clk_ls stopped at the root output
     - clk_hs
   * - func_ls
     - scan_mode = 0, scan_en = 0, clk_hs stopped at the root output
     - clk_ls
   * - scan_shift
     - scan_mode = 1, scan_en = 1, clk_hs and clk_ls stopped at the root output
     - scan_clk
   * - scan_capture (release 1.2)
     - scan_mode = 1, scan_en = 0, clk_hs and clk_ls stopped at the root output
     - scan_clk, on the pclk tree too

The constraints stop the unused clock at the output of the root cell (``u_clock_mux/u_root/Y``), not on its input leg.
A stop on the leg also removes the clock-gating check of that leg, which was found at the first placement (run R02).
With the stop at the output, the enables stay free in the functional modes, and the timer checks each enable against its
own clock at the AO222 (clock-gating setup and hold) on both legs in func_hs and func_ls. In scan_shift both converter
clocks are stopped at the same pin, because scan_mode clears the enable synchronizers asynchronously and the timer does
not follow that clear through the flops.

Resets
------

.. list-table::
   :header-rows: 1

   * - source
     - synchronized to
     - clears
   * - rst_n, or RESTART from the rate switch
     - clk_core (``rcb_reset_sync``)
     - core control registers, as a synchronous reset
   * - rst_n, or RESTART from the rate switch (release 1.1)
     - none (asynchronous clear)
     - m_axis_tvalid, m_axis_tuser and lo_hop output registers
   * - presetn
     - pclk (``rcb_reset_sync``)
     - APB registers, as a synchronous reset
   * - rst_n and presetn both low
     - none (asynchronous clear)
     - the mux enable synchronizers

Datapath registers have no reset. The reset synchronizers, the mux enable synchronizers and the two output registers with
asynchronous clear are not scanned. In scan_mode the synchronizer outputs are bypassed by the reset ports.

m_axis_tvalid and lo_hop clear asynchronously with rst_n because the core clock stops while both resets are low, and
a synchronous reset would then never act. From release 1.1 they also clear while RESTART is asserted, since a switch
asserts it at once when it declares the core clock lost, and that clock gives no edge for a synchronous reset. Their
release is safe for the reason that holds for rst_n: the core reset synchronizer releases two core edges later, and
until then their next value is 0.

Lost clocks
-----------

Release 1.1 bounds every wait of the rate-switch state machine on a converter clock (the interface document gives the
bounds). A clock whose wait expires is disabled at the mux in three steps, all on the pclk side: its request is
withdrawn, a settle wait of 33 pclk cycles passes, and its synchronizer pair is cleared asynchronously for 5 cycles.
The clock mux cells, the core and the datapath are those of release 1.0.

A forced clear can cut a phase only where it meets an enable that is still high while its clock runs. The withdrawn
request reaches the first synchronizer stage within 1 ns, through one gate. A running clock then takes the low request
into the first stage at its next falling edge that meets setup, and into the second stage one period later, so its
enable falls within two periods of the request, whatever the phase. The clear comes 330 ns after the request falls. A
clock whose two periods fit in the 329 ns left, that is any clock of 6.1 MHz or faster, has therefore dropped its enable
itself when the clear arrives, and the clear finds both stages already in their cleared state. At the clear the clock
may be high or low, and nothing at the root changes. A slower clock, or one that starts again within two of its periods
before the clear, can meet the clear with its enable high and lose part of one phase. The core is held in reset from
the expiry, so such a phase reaches only registers that are being reset. In release 1.0 the settle wait was 50 ns, which
covered clocks of 41 MHz or faster.

A clock that has stopped cannot drop its enable, so only the clear can. If it stopped high, the root output falls when
the clear acts, which ends a long high phase. If it stopped low, the root does not change. The other clock is requested
only after the clear has been released, and its enable rises at its own falling edge as in any switch, gated by the
cleared enable.

Scan capture and full scan
--------------------------

Releases 1.0 and 1.1 time scan shift only. Release 1.2 adds scan_capture as a fourth mode, scans the fourteen
registers that 1.1 added, and states scan-mode entry and exit in the interface document. It has no RTL change.

In capture both trees run from scan_clk, so every path between the pclk tree and the core tree, a crossing in
func_hs and func_ls, is a path within one clock. Its hold depends on the insertion difference of the two trees, and
the core tree is the later one (about 223 ps against 187 ps at SS). Every register-to-register path is timed in
capture, crossings included, at SS for setup and FF for hold with the 5% derates, and hold is repaired on the routed
database. Setup is not at risk, since the longest functional path is about a tenth of the 10 ns period. No path is
left untimed in capture. The reset ports, which in functional modes are bounded as asynchronous inputs, are timed in
capture as tester inputs against scan_clk, because scan_mode routes them round their synchronizers.

The constraint files that the released modes read keep their command streams. A file that treats a mode apart gains
an explicit scan_capture branch beside the existing ones: the clock file creates scan_clk and no pclk, the test file
holds scan_mode at 1 and scan_en at 0, the root file stops both converter clocks at the root output, the crossing file
takes scan_clk as the slow clock, the scan port file gives the functional outputs the tester's budget, and the reset
file leaves the reset ports to their input budgets. The mode list of the 1.0 flow and of the 1.1 ECO stage stays as it
was released, so both rebuild to their released databases, and the 1.2 stage carries its own list of four modes.

The fourteen registers are plain flops (DFFHQNx1) on pclk leaves. Each becomes a scan flop of the same drive
(SDFHx1) on its own site or beside it, and joins the pclk segment of the chains next to its nearest scanned neighbour.
Only chains 6 and 7 hold pclk segments, so local insertion alone would give lengths of 737 to 744. The ECO therefore
moves the cut points of all eight chains along the order of release 1.0 (core flops by rows, then pclk flops by rows),
so that chains 0 to 6 hold 739 flops and chain 7 holds 738. Each moved cut changes three links: the old last flop of
chain n now feeds the old first flop of chain n + 1, the new first flop of chain n + 1 takes scan_in[n + 1], and the
buffer of scan_out[n] takes the new last flop. That flop gets the scan_out wire as a new load, so a chain ends on the
flop with the most setup slack among its last four, with a buffer of its own beside it. A chain that passes from the
core tree to the pclk tree keeps a lockup latch after its last core flop. The stage writes a stitching log of its own, which the scan shift check reads.

Hold is repaired on the new chain links in scan_shift and on every capture path in scan_capture, at FF, by hold
buffers alone. Every other cell keeps its master and place, and only nets whose pins change are routed again. The
stage starts from the routed 1.1 database as the unchanged 1.0 flow and 1.1 stage rebuild it from committed files.

A capture test on the routed netlist loads random states through the chains, gives one capture pulse and unloads. The
expected value of each scanned register is its RTL next state from the whole state of the netlist after the load: the
scanned registers, the 44 unscanned flops and the output registers of the memories, which clock on every shift. A
register whose next state depends on a memory word that the test never wrote stays unknown and is listed.

Datapath
--------

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - input register at the west edge
     - 1
   * - delay line: lane write, word read, lane select
     - 3 + D
   * - dwell sign stage, with the pointer compare
     - 1
   * - tap register
     - 1
   * - multiply, 13 x 16 bits, pipelined
     - 2
   * - branch adder tree
     - 2
   * - round to 16 bits
     - 1
   * - high-band shift and band sum, saturating
     - 1
   * - output register at the east edge
     - 1
   * - fixed latency, against a limit of 18
     - 13

Delay lines
~~~~~~~~~~~

Each band has one fakeregfile_64x64 (64 words of four 16-bit lanes, 256 samples). A lane holds the 12-bit sample, the sync
flag and three reserved bits. One lane is written each cycle through the bit mask, at the write pointer. A word is read
once, when the read pointer enters it, and the lane select gives the sample D cycles old. The macro's read output holds
between reads and serves as the lane window, because a word is read at least five cycles after its last lane was
written, so no separate window register is needed. A
read never addresses the word being written in the same cycle. Delays below 8 go through a register path beside the macro,
which has the same three-cycle latency. Delays up to 248 are legal and larger ones are refused at the APB side.

Sign stage and hop queue
~~~~~~~~~~~~~~~~~~~~~~~~

Each hop enters a 48-entry queue with its timestamp (a 16-bit cycle count) and phase. The pointer of the oldest entry is
computed in hardware as timestamp + LOOP + D\ :sub:`hi` + the fixed stages ahead of the sign stage + corr, registered, and
the compare with the sample counter at the sign stage is one cycle: "reached or passed", the sign of a 16-bit modular
difference. The compare and the sign select are never pipelined, because a dwell can be as short as eight samples and the
trigger block timestamps against the fixed latency. The queue depth covers the longest loop latency at the shortest dwell:
(63 + 4 + 248) / 8 = 40 entries in flight.

The sample is passed on as a 13-bit value, so that -(-2048) is exact.

Polyphase branches
~~~~~~~~~~~~~~~~~~

Each band feeds two branches (even and odd output phase) of TAPS taps. TAPS is a parameter of ``rcb_pkg``, planned at 6
and allowed from 4 to 8. The four branches have 4 x TAPS multipliers of 13 by 16 bits. At every configuration update, and
once after the core reset releases, the four coefficient tables are read at the current step. Their words are captured at
the macro pins and all four branch coefficient registers load on the same sample.

TAPS sets the size of the block. The planned 50,000 cells were an estimate for the whole placed block, most of them in
the multipliers, and no allowed value of TAPS reaches it. The full-size netlist gives about 33,000 cells at TAPS 8, the
largest allowed value (32,540 after synthesis in run R01), and each tap adds about 2,700. The estimate is not reached
because each multiplier is split into two pipelined stages of 13 by 8 bits, which map to fewer cells than were planned.
TAPS is set to 8, which also gives the filters the most freedom in crossover shape and fractional delay and leaves
throughput and the 13-cycle latency unchanged. The locked limits now plan for 66,000 cells, twice the TAPS 8 figure, and
the design is neither padded nor cut to meet that number.

Early-late detector
~~~~~~~~~~~~~~~~~~~

The detector works on the rounded branch outputs, after the fractional delay and crossover shape are applied, so the
error is measured where the two bands overlap. Its pipeline, counted from the edge at which the last beat of the late
window leaves the rounding register (edge n\ :sub:`b` + W + 10 for the boundary beat n\ :sub:`b`):

.. list-table::
   :header-rows: 1

   * - edge
     - action
   * - +0
     - last beat of the late window leaves the rounding register, score registered (window end)
   * - +1
     - E and L complete, decision registered
   * - +2
     - loop filter accumulator updated
   * - +3
     - correction register updated
   * - +4
     - pointer register of the oldest hop recomputed with the new correction (in force)

Memories
--------

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - size
     - use
   * - u_delay_lo, u_delay_hi
     - fakeregfile_64x64
     - 8.36 x 28.0 um
     - one delay line per band
   * - u_coef_lo0, u_coef_lo1, u_coef_hi0, u_coef_hi1
     - fakeram_256x128
     - 16.72 x 84.0 um
     - coefficient tables, per band and branch
   * - u_seq_a, u_seq_b
     - fakeram_256x64
     - 16.72 x 42.0 um
     - LO sequence buffers, ping-pong

Every macro runs on the core clock through its own clock gate (``rcb_clock_gate``), opened only for its accesses. The
project writes its own simulation model of each macro from its Liberty and LEF pins, because the kit's fakeregfile model
has other ports. All macro timing rests on typical-only views, so it is derated by 10% and is an estimate.

Module structure
----------------

.. list-table::
   :header-rows: 1

   * - module
     - clock
     - contents
   * - cymbal_rcb
     - all
     - the top: ports, clocking, resets, the APB side and the core
   * - rcb_clock_mux, rcb_pclk_mux
     - 
     - clock root cells and the enable synchronizers
   * - rcb_sync, rcb_reset_sync, rcb_clock_gate
     - 
     - wrappers around kit cells
   * - rcb_apb_read, rcb_apb_write, rcb_regs
     - pclk
     - split read and write decode, the register file, staging, the posted queue
   * - rcb_rate_switch
     - pclk
     - RUN, DRAIN, STOP, SWITCH, RESTART
   * - rcb_handshake_src, rcb_handshake_dst
     - both
     - four-phase level handshakes with held data
   * - rcb_core
     - core
     - shadow registers, memory access engine, sequencer and the datapath
   * - rcb_sequencer
     - core
     - sequence buffers and hop generation
   * - rcb_datapath
     - core
     - delay lines, sign stage, hop queue, branches, detector, output register
   * - rcb_delay_line, rcb_sign_stage, rcb_branch, rcb_detector
     - core
     - datapath units
   * - rcb_ram_2p64x64, rcb_ram_256x128, rcb_ram_256x64
     - core
     - macro wrappers with their clock gates

Release 2.0: the 1.1 GHz grade
------------------------------

Release 2.0 lays the 1.1 RTL out again, unchanged, and closes it with clk_hs at 909 ps (1.1 GHz). The same layout is
signed off at 1.0 GHz as a second grade, so a part binned to that grade runs the same silicon at 1.0 GHz. clk_ls keeps
1.25 ns, and pclk and scan_clk 10 ns. The interface document gives the clocks, port budgets, derived bounds and
synchronizer resolution of each grade.

Targets
~~~~~~~

Every target of 1.2 holds, and a target given as a share of the core period is read at 909 ps.

.. list-table::
   :header-rows: 1

   * - target
     - value
   * - core skew
     - 80 ps
   * - insertion delay from the clk_hs or the clk_ls pin
     - 350 ps
   * - SLVT share
     - at most 28% of cells
   * - signal layers
     - M1 to M7
   * - static drop
     - 3% on each rail
   * - routed utilization
     - 55.0 to 57.0%
   * - outline, pins, pin order and layers, bumps, M8 and M9 mesh
     - as in 1.2

The 1.2 layout routed at 56.33% in this outline, which is 0.67 points below the top of the window, or about 156 um2 of
cells on the 23,340 um2 core. What closure adds must fit in that room, which is why its levers are ranked by area.

Constraints
~~~~~~~~~~~

One file sets the grade. ``constraints/grade_1100mhz.sdc`` sets ``::hs_period`` to 909, and each mode file of the grade
(``constraints/MODE_1100mhz.sdc``) reads it before the project's mode file. ``clocks.sdc``, ``crossings.sdc`` and
``func_hs.sdc`` take the clk_hs period from ``::hs_period``, which is 1000 ps when nothing sets it, so the released
modes read the same constraints as before. The SDC of the four modes, written from the 1.2 database before and after the
change, is the same line for line.

Implementation
~~~~~~~~~~~~~~

The layout is a named variant of the released flow, built in ``build/rel_2_0``:

.. list-table::
   :header-rows: 1

   * - item
     - release 2.0
   * - RTL
     - the 1.1 RTL, unchanged, synthesized against the func_hs constraints of the grade
   * - design description
     - ``rel_2_0/design.json``, with period_ns and target_ns of clk_hs at 0.909
   * - stages
     - ``flow/grade.tcl`` runs each stage script of the released flow with the constraints of the grade and the four
       modes
   * - floorplan, macro placement, pins
     - those of 1.2; the pin placer's result is replaced by the pins of the 1.2 DEF (``flow/frozen_pins.tcl``), and
       the two clock roots stand fixed beside the clock pins from the taps to the end of placement
       (``flow/clock_roots.tcl``), where the tree stage puts them
   * - scan
     - eight chains, 739 flops in chains 0 to 6 and 738 in chain 7, 44 flops unscanned, a lockup latch where a chain
       passes from the core tree to the pclk tree
   * - hold repair
     - in func_hs, func_ls, scan_shift and scan_capture
   * - databases, stitching log
     - ``build/rel_2_0/flow``, ``build/rel_2_0/flow/place.log``
   * - views
     - ``build/rel_2_0/flow/views`` at 1.1 GHz, ``build/rel_2_0/grade_1000/views`` at 1.0 GHz, and one SDF of each
       corner for both
   * - sign-off at 1.1 GHz
     - ``signoff/cymbal_rcb_2_0.toml``, with a goal of at most 0.909 ns on the clk_hs period
   * - sign-off at 1.0 GHz
     - ``signoff/cymbal_rcb_2_0_1ghz.toml``, with the limits and no period goal

``make rel20-synth`` to ``make rel20-route`` build the stages, and ``make rel20-gds``, ``rel20-views`` and ``rel20-sdf``
the layout and the hand-off views of both grades. The SDF serves both grades, since routed delays do not depend on the
period.

Each grade is signed off on its own, and both configurations include ``signoff/cymbal_rcb_2_0_layout.toml``, which
describes the one layout and holds its ports, pins, pin order and outline to the 1.2 DEF. The locked limits bind only
the longest period of each clock, so the 1.1 GHz grade needs a goal on the clk_hs period. A sign-off at 1.0 GHz would
fail that goal, so the 1.0 GHz grade has a configuration of its own, which reads the project's mode files and the design
description of 1.2.

The drop-in is physical. A 2.0 block takes the place of a 1.2 block with the same outline, pins and supply, but its
placement, clock trees and routing are new, so the mean register arrival of each clock moves. The chip times the 2.0
block from its own timing models at both grades. The integration notes give the 2.0 mean arrivals at SS and FF beside
those of 1.2, and the chip's port budgets at 0.909 ns.

Closure of the 1.1 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An endpoint with less than 91 ps of setup slack at 1.0 GHz, the difference of the two periods, fails at 909 ps unless
something changes. Every such endpoint is first grouped into path families (``make rel20-path-families``). A family is
one launching register array into one capturing register array, with bit indices dropped and the four branches taken as
one. In run R09 the five worst paths of 1.0 already form two families, four from a coefficient register into a partial
product and one in the branch sum of four products. A lever chosen for one family can leave the other short.

The levers are then taken in order of the area that they cost:

1. SLVT on the launch registers and on the deepest cells of a family,
2. useful skew at the partial-product and sum registers, within the 80 ps limit on core skew,
3. another structure of the logic between the same registers (a faster final adder, for example), which leaves the RTL
   equal to that of 1.1,
4. upsizing.

Each idea is judged at placement, on timing and on utilization, before it is routed. The results of the attempts are in
run R20. The first lever was enough: synthesized against the 909 ps clock, the same register boundaries map with
shorter full-adder chains, the flow's repair chooses the flavours, and the layout signs off with 30.0 ps of setup
slack at SS, 56.46% routed utilization and a SLVT share of 7.71%. Useful skew, restructuring and upsizing were not
needed, and the RTL is that of 1.1.

Release 2.1: the 1.1 GHz grade signed off
-----------------------------------------

Release 2.1 is the layout of 2.0, its DEF, GDS and hand-off views unchanged, signed off again at both grades with the
testbench's update aim corrected. In 2.0 the 1.1 GHz grade stayed open on the delay run, which aims configuration
updates at dwell phases and could not reach them at that period (run R21). The RTL, the reference model and every data
check of the testbench are unchanged.

Update aim
~~~~~~~~~~

The delay run changes the band delays at each phase of a dwell, and the WINDOW 3 sweep of the detector run puts the
start cycle of an UPDATE at each phase of a 9-sample dwell. The 2.0 testbench aimed each update by adding the latency of
the previous one, in core cycles from the pclk edge of the request to the start cycle, to the current cycle count. That
latency is constant only while pclk is a whole number of core cycles. The request crosses on the first rising core edge
after the pclk edge that launches it, and when the ratio is not whole that edge moves from one pclk edge to the next:

.. list-table::
   :header-rows: 1

   * - clk_hs period
     - core cycles in one pclk period
     - drift of pclk against the core clock
     - latency slips by one core cycle every
   * - 1.0 ns
     - 10
     - none
     - never
   * - 0.909 ns
     - 11.001
     - 1 ps a pclk cycle
     - 909 pclk cycles
   * - 0.910 ns (0.909 ns at the 2.0 bench's 1 ps precision)
     - 10.989
     - 10 ps a pclk cycle, the other way
     - 91 pclk cycles
   * - 0.952 ns
     - 10.504
     - 480 ps a pclk cycle, about half a core cycle
     - every second pclk cycle, in a pattern that repeats every 119 pclk cycles

The 2.1 testbench predicts the start cycle of an UPDATE requested at each coming pclk edge from the times of the pclk
and core edges. The request leaves on a pclk edge a fixed number of edges after the call, and the update starts a fixed
number of core cycles after the rising core edge that takes it. That number of edges is not known to the bench, so it
keeps every choice from 1 to 8 that fits the starts seen so far, each with its own number of core cycles, and trusts a
prediction only where all of them agree. It then reads the phase of a predicted start from the running sequence's
dwell grid. The look-ahead covers the core period over the greatest common divisor of the pclk and core periods (the
pclk edges after which a launch meets the core clock at the same point again) times one pass of the sequence in core
cycles, after which the predicted starts repeat, so a phase not found in it cannot be reached. An agreed start is
awaited over at most one pass of the sequence in pclk edges; otherwise the first edge where some choice would hit is
taken, and the start seen rules out at least one choice. A request that waits behind a transfer already in the crossing,
such as the first UPDATE after a core reset, fits no choice, and the choices are then learnt again from that start.

The delay run's decreases of 1 and 7 in an 8-sample dwell used to wait for a hop and a number of core cycles without
checking the phase reached. Start cycles lie whole pclk periods plus a constant latency apart, so at 1.0 GHz a grid
that restarts at every start cycle offers only even phases. The loop is now aimed by the same task, and each start cycle
is followed by one 9-sample dwell, so that the 8-sample grid lies an odd number of cycles from the start on every
second pass of the sequence.

Every caller fails on a phase that it has not reached within its tries. A try that the agreed prediction aims reaches
its phase, and a try without one rules out at least one of the eight launch choices, so each caller has one try for each
phase and seven more:

.. list-table::
   :header-rows: 1

   * - caller
     - phases
     - tries
     - sequence pass
     - look-ahead at 1.0 / 0.909 / 0.910 / 0.952 ns (pclk edges)
   * - test=delay, raises and decreases of 1 and 7 on each band (9-sample dwells)
     - 9, each raised and lowered
     - 16
     - 36 cycles
     - 36 / 32,724 / 3,276 / 4,284
   * - test=delay, decreases of 1 and 7 (8-sample dwells after one of 9)
     - 8
     - 15
     - 65 cycles
     - 65 / 59,085 / 5,915 / 7,735
   * - test=detector, WINDOW 3 sweep (9-sample dwells)
     - 9
     - 16
     - 36 cycles
     - 36 / 32,724 / 3,276 / 4,284

The testbench's time precision is 100 fs, so clk_hs runs at 0.909 ns exactly. Every other delay in the testbench is a
whole number of picoseconds, so the 1.0 GHz runs keep their timing and event order.

Checks
~~~~~~

``make rel21-aim-sweep`` runs the delay and detector runs at 0.909, 0.910, 0.952 and 1.0 ns over 25 seeds each.
``make rel21-aim-sweep-case`` applies the 2.0 aim to the corrected testbench (``tests/cases/aim_2_0.patch``) and must see
runs fail on a dwell phase at 0.910 and 0.952 ns, and ``make rel21-delay-fault-case`` plants a delay fault in a copy of
the RTL that the corrected testbench must catch on data at both grades. ``make rel20-bench-sweep`` runs every test over
50 seeds at both grades. The 2.0 probe, a copy of the bench with a higher try limit, and its sweep are retired.

The sign-off configurations of 2.0 serve 2.1 unchanged, and ``make signoff`` builds and signs off 2.1. Releases 1.0,
1.1 and 1.2 read the same testbench, so each is signed off again with it on its released DEF.

Release 2.2: the detector at a configuration update settled
------------------------------------------------------------

Release 2.2 settles what the detector does in the core cycles around a start cycle S, fixes the block where it departs
from that, and makes the cases that run R24 left open into runs of the signed-off testbench. The interface document
states the cycles (Cycles around a start cycle). In short, the loop filter compares its accumulator with THRESH once,
in the cycle after a decision is added, so a change of THRESH alone never moves the correction. A decision still in
flight at S completes with the THRESH and CORR_MAX of the beats it was made from. The correction in force from edge
S + 1 (corr_S, after that step and the clamp to the new CORR_MAX) ends the flushed window and places the hop of S, and
does not change again until the first step of the new configuration. No correction is carried across a rate switch.
MISSED_BOUNDARY is set only by a late boundary on a valid beat, and a CORE_STATUS read returns the registers of one
core cycle.

Block
~~~~~

The 2.1 block departs from this in three places, each traced cycle by cycle in run R26:

* the accumulator was compared with THRESH in every cycle, so a THRESH lowered below the accumulator stepped the
  correction at S without a decision, and the decision in flight was compared with the new THRESH;
* the flushed window was loaded at S from the correction before the step of the decision in flight, while the hop of
  S was compared with the stepped one, so the first valid beat came one beat early or late;
* a late boundary raised MISSED_BOUNDARY at the sign stage, before the beat was known to be flushed.

The fix is a patch of the 2.0 RTL, ``eco_2_2/rtl.patch``. The detector compares the sum with THRESH as a decision is
added and steps an edge later, keeps the THRESH and CORR_MAX of each decision, and clamps to a new CORR_MAX one cycle
late so that a step in flight stays within the old one first. The datapath keeps the flushed window closed from S and
takes its length three cycles later from a register, once the step in flight has been made. The late flag travels
with its beat beside tuser, and the event is raised as the beat is taken. The same patch makes DRAIN last at least 11
pclk cycles (see Synchronizers below) and sets ID to 0x52430102. It adds 53 registers, all scanned. Each new cone is
short, because the ECO's netlist update keeps old gates sized for short paths (run R27).

Testbench
~~~~~~~~~

The reference model clamps the correction to the new CORR_MAX at an update and places the hop of S with corr_S. The
testbench derives each start cycle from corr_S, judges CORE_STATUS against the detector registers of one core edge
between the request's setup edge and its answer, and compares MISSED_BOUNDARY with the late boundaries on valid beats.
test=detector gains four runs, each aimed by the update aim of release 2.1 and each failing on a cycle of its range
left unreached:

.. list-table::
   :header-rows: 1

   * - run
     - event and range
     - how it is placed
   * - THRESH 1 from the core reset, 8-sample dwells, plant error drifting a sample a dwell
     - the last correction step of the old configuration at every edge from S + 1 to S - 7, and S on every phase
     - the aim forecasts the detector from the model and the dwell grid and picks a start whose last step falls on a
       missing edge
   * - WINDOW 3 sweep with random data, 9-sample dwells
     - the same, from S + 1 to S - 8
     - the same forecast, blind to the decisions, with twice the tries
   * - THRESH lowered from 3 to 1 and raised from 1 to 3, the accumulator at +2 or -2
     - seven outcomes at S: lowered at +2 and at -2 with and without a decision in flight, raised with none, with
       one, and with one that the new CORR_MAX clamps
     - the correction held at a CORR_MAX of 2 against a plant error of 3, so that the accumulator counts 1, 2, 0
   * - the plant error turned between +3 and -3, WINDOW 3, THRESH 3
     - the turn at every edge from S + 1 to S - 8, and S on every phase
     - the turn is scheduled against the start that the aim predicts. More updates are then aimed at the last
       step of the old configuration over the same range, with the plant error turned before each as in the 2.1
       sweep, so that the correction still moves at the update; those steps are not required

``+start_runs`` selects some of the four runs. ``make rel22-aim-sweep`` runs test=delay and test=detector at 0.909,
0.910, 0.952 and 1.0 ns over 25 seeds on the 2.2 RTL and stays part of ``make signoff``. Its cases are the 2.0 aim
(``make rel22-aim-sweep-case``, the latency of the update before carried over, which must miss phases at 0.910 and
0.952 ns), the 2.1 detector (``make rel22-unfixed-case``, each run alone on the 2.1 RTL must fail on the start cycle,
tuser or tdata at the periods where R24 saw its probe fail) and mutant 1/12 (``make rel22-window-fault-case``). Mutant
1/12 is also a planted fault of both sign-off configurations, which the sign-off command must see fail
test=detector.

ECO
~~~

The patch is brought into the routed 2.0 database as the 1.1 ECO was, and its new registers are scanned and stitched
as in 1.2, with the cut points moved so that the chains stay balanced within one register (``eco_2_2/``). Each grade
has its own configuration (``signoff/cymbal_rcb_2_2.toml``, ``signoff/cymbal_rcb_2_2_1ghz.toml``) with the locked limits
and a [frozen] table against the 2.0 DEF. The rate-switch, lost-clock, scan-shift, capture and scan entry and exit
checks of 2.0 run on the ECO netlist at both grades.

Synchronizers
~~~~~~~~~~~~~

The MTBF of each synchronizer is now taken at the shortest interval between two changes of its input that the protocol
allows, or that the chip must keep for rst_n and presetn, which no protocol spaces (interface, Synchronizers). On the
2.1 RTL a back-to-back rate switch changes a mux enable every 18 pclk cycles, and the clk_hs enable synchronizer at
1.1 GHz then reaches 97.5 years, under the 100-year bound, which is a design fault. DRAIN now lasts at least 11 pclk
cycles, so the mux enables change at most once in 26 cycles and the core reset is released at most once in 29.
``make rel22-sync-mtbf`` checks every synchronizer of the 2.2 layout against 100 years.

Earlier releases
~~~~~~~~~~~~~~~~

Releases 1.0 to 2.1 share the detector RTL and the testbench, so each is signed off again with the 2.2 testbench on
its released DEF. Their detector run fails on the faults that 2.2 fixes, and stays as each release's listed miss.

Release 2.2.1: the rate-switch check at the time precision
-----------------------------------------------------------

Release 2.2.1 is the 2.2 layout, byte for byte in its DEF, views and GDS but for the write times in the GDS headers,
with its rate-switch check corrected. Every full clk_hs phase referred to its pin is exactly half the period, so it
ties with the rule, and the test compared real times whose subtraction can round either way. Each copy of the test
(1.0, 1.1 and 2.0, which 1.2 and 2.2 run) compares phases with the rule in whole steps of its time precision, so a phase
fails only when it is at least one step short, and a case holds the RTL and the routed netlist at FF to a rule one
step over half the period, which must fail at both grades. Each earlier release's rate-switch checks run again on its
own netlist, with and without routed delays. The layout report of failing setup paths is mended, and the README is a
short page on the newest release, with every release's figures and limits in the release reference.

Release 3.0: power recovery
---------------------------

Release 3.0 is the 2.2 block with the clock power of its idle registers recovered, on the same floorplan, at both
grades. The goals are 5% under the power of 2.2 on the workload of the sign-off testbench at TT: at most 48.4 mW at
1.1 GHz and 45.8 mW at 1.0 GHz (50.95 and 48.23 mW in run R28).

Power of 2.2
~~~~~~~~~~~~

The sign-off's power check of 2.2 breaks down as follows (run R30, ``make rel30-power-breakdown`` on the 2.2 sign-off
folders). Every group includes its own leakage.

.. list-table::
   :header-rows: 1

   * - group
     - 1.1 GHz (mW)
     - 1.0 GHz (mW)
   * - clock network (trees, roots, gates)
     - 3.42
     - 3.11
   * - registers
     - 10.21
     - 9.25
   * - combinational cells
     - 7.85
     - 7.07
   * - macros, as their views give
     - 8.48
     - 7.80
   * - macros, as assumed on top of the views
     - 21.00
     - 21.00
   * - total (leakage 1.07 mW of it)
     - 50.95
     - 48.23

The macro figures rest on the memories' typical-only views and an assumed allowance, so they are estimates, and no
change of the block moves them. The 5% therefore comes from about 21.5 mW at 1.1 GHz and 19.4 mW at 1.0 GHz, and
the 1.0 GHz grade binds harder. An idle core flop draws about 1.3 uW at 1.1 GHz through its clock pin alone, and 5,134
flops take every core edge. The activity of the workload shows four groups of core banks that change on fewer than 3
in 1,000 core edges:

.. list-table:: Gated banks, 2.2 figures at 1.1 GHz (run R30)
   :header-rows: 1

   * - bank
     - flops
     - gates
     - enable
     - value-change share
     - flop power (mW)
   * - coefficient taps of the four branches, u_branch_*.g_coef[i]
     - 512
     - 32
     - load, the core's start register
     - 6.6e-6
     - 0.695
   * - hop-queue ring entries, u_sign.g_ring[i]
     - 782
     - 46
     - the queue's push at the entry's write index
     - 2.6e-4
     - 0.956
   * - sequencer words: current, prefetched, the copies of entry 0, the next sequence end
     - 203
     - 5
     - the condition under which each took a new value in 2.2
     - 9.2e-4
     - 0.264
   * - configuration shadow registers of the core
     - 40
     - 1
     - the core reset or the load of a configuration
     - 1.0e-5
     - 0.051

These 1,537 flops draw 1.97 mW at 1.1 GHz, and their clock pins load the leaf nets of the tree, which draw most of the
clock network's 2.1 mW of switching. Gating them was expected to save about 2.5 mW at 1.1 GHz, close to the 2.55 mW
needed. Sizes and threshold flavours on paths with slack, and the leaf buffers of the tree, were the next levers, to be
taken only if gating fell short.

Clock gates
~~~~~~~~~~~

Each gate is an instance of ``rcb_clock_gate`` in the RTL, as the memory gates are, with its enable and test enable
written out (``rel_3_0/rtl.patch`` on the 2.2 RTL). The gated always_ff blocks keep the data selection of 2.2 but lose
their hold path, so the enable multiplexers go. Synthesis keeps the gates and infers none. The test enable of every
bank gate is scan_en, so shift clocks every flop; capture runs through the functional enables. ID reads 0x52430103.

Each enable is launched from registers. The coefficient and shadow enables are a register or two registers through one
gate, while the ring enables carry the queue's own push decision (the stamp counter against the head pointer) and
take up to 14 stages, the same logic that selected the write in 2.2. Every enable is timed at its gate by ``make
rel30-gate-enables`` in every mode at both grades. The worst setup slack is +191.8 ps (a ring gate in func_hs at
1.1 GHz, SS, 14 stages from the stamp counter) and the worst hold slack +70.0 ps (FF, every mode).

The gates sit beside their banks after placement. An ICGx1 behind a bank put its registers about 130 ps behind the
rest of the tree at SS, so the clock tree stage (``flow/cts_banks.tcl``) sizes each bank gate to ICGx3 SLVT and builds
the trees behind the gates before the core and pclk trees, which then balance against them. The register latency
spread at SS after the tree stage fell from 133 ps to 22 ps, and is 27 ps in the released layout. The memory gates
stay as they are.

Two more steps of the tree stage follow from the first 3.0 layout. The hold repair there put buffers between the two
stages of two synchronizers whose flops sat on different leaves, which took about 40 ps from their resolution time
(MTBF 28 and 86 years at 1.1 GHz), so each second stage is now placed beside its first before the trees are built. And
scan_en, which the tester drives anywhere in its window before a capture pulse, missed hold at one flop by 11.6 ps,
because the mode files hold scan_en by case analysis and no repair saw those paths, so the stage repairs them with
the tester's window applied.

The function is unchanged. The sign-off testbench runs on the RTL and both netlists with coverage and mutants, and
``make rel30-unit-equiv`` proves each gated unit sequentially equal to its 2.2 form, with the gates taken as enables
and the scan inputs at 0 (branch, sign stage, sequencer, and the datapath and core around them). The proof fails on a
branch whose gate opens on the inverse of load.

Layout
~~~~~~

3.0 is a new layout through the stages of 2.0 (``rel_3_0/flow.mk``), with the pins of the 1.2 block as 2.0 and 2.2
have them, and each sign-off configuration holds the outline, the pins and their order, the macro places and the M8
and M9 mesh frozen against the 2.2 DEF. The cell area falls by 3% with the enable multiplexers, and the routed
utilization is 56.0%. The outline is not shrunk. Scan is as in 2.2, with eight chains of 746 or 745 flops, the 44
unscanned flops and one lockup latch.

Result
~~~~~~

Gating alone meets both goals (run R31): 48.17 mW at 1.1 GHz and 45.71 mW at 1.0 GHz, 5.5% and 5.2% under 2.2. The
clock network falls by 0.82 mW and the registers by 1.90 mW at 1.1 GHz, and 29.9% of the core register clock edges of
the workload are gated away. The 1.0 GHz grade keeps 0.09 mW to its goal. The other levers were not used, since the
breakdown after gating did not call for them.

Release 3.1: a base ready for metal-only changes
-------------------------------------------------

Release 3.1 is the 3.0 block made ready for changes of wiring alone. Release 3.0 had no spare cells, and synthesis
folded every bit of the ID into the read logic, so any change after tape-out, even of the revision number, would have
needed new base layers. 3.1 keeps the function, floorplan and targets of 3.0 at both grades. It adds spare cell
groups over the standard-cell area and sets the revision field of the ID by tie cells, in a new layout of the 3.0 RTL
whose one RTL change is that field. ID reads 0x52430104.

Revision field
~~~~~~~~~~~~~~

ID[7:0] is the revision field. Each bit is an instance of ``rcb_revision_bit`` (in ``rcb_apb_read.sv``), which holds
one TIEHIx1 and one TIELOx1 side by side and puts the bit's net on the one that its parameter names. Both cells carry
the ``keep`` attribute, so synthesis keeps the unloaded one and reads the loaded one as a net rather than folding the
constant into the read multiplexer. The model and the testbench know only the value, and equivalence takes the ties as
constants. A bit is flipped by moving its net to the other tie of its pair, which changes wiring and vias on the lowest
layers and no cell.

The layout keeps both ties of every bit to the final DEF. They are dont_touch from the first placement on, the sweep of
unloaded tie cells after scan stitching passes over them, and the unloaded tie of each bit is placed beside its twin
before legalization, next to the ID read logic. ``make rel31-revision-ties`` finds both ties of the eight bits in the
synthesized netlist, with one of each driving the read logic, and ``make rel31-spare-check`` finds them in the final
DEF.

Spare cells
~~~~~~~~~~~

Each group holds the mix below, every cell RVT at a small drive of the cells that synthesis may use. Every input is
tied to the group's TIELO and every output is open, so a group draws leakage only. The gates and ties are dont_touch.
The scan flop is not, because the tree builder stops on a dont_touch flop. Its clock, data, scan-in and scan-enable
are tied, so that a later change can clock it and stitch it into a chain by wiring alone. Spares are in no chain, and
the scan counts and the capture test's register map set them apart by the one name pattern ``^spare_[0-9]+_``, so the
44 unscanned functional flops stay 44.

.. list-table::
   :header-rows: 1

   * - type
     - cell
     - per group
     - area per group (um2)
   * - INV
     - INVx1_ASAP7_75t_R
     - 2
     - 0.087
   * - BUF
     - BUFx2_ASAP7_75t_R
     - 1
     - 0.073
   * - NAND2
     - NAND2x1_ASAP7_75t_R
     - 2
     - 0.175
   * - NOR2
     - NOR2x1_ASAP7_75t_R
     - 2
     - 0.175
   * - AND2
     - AND2x2_ASAP7_75t_R
     - 1
     - 0.087
   * - OR2
     - OR2x2_ASAP7_75t_R
     - 1
     - 0.087
   * - XOR2
     - XOR2x1_ASAP7_75t_R
     - 1
     - 0.175
   * - AOI22
     - AOI22x1_ASAP7_75t_R
     - 1
     - 0.146
   * - OAI22
     - OAI22x1_ASAP7_75t_R
     - 1
     - 0.146
   * - SDFH (scan flop)
     - SDFHx1_ASAP7_75t_R
     - 1
     - 0.365
   * - TIELO, TIEHI
     - TIELOx1_ASAP7_75t_R, TIEHIx1_ASAP7_75t_R
     - 1 each
     - 0.087
   * - group
     -
     - 15 cells
     - 1.604

The groups sit on a grid of 14 um in both directions, starting half a pitch inside the core's lower left corner, so
that no point of an open row is more than about 10 um from a group. A grid point whose 4 um group would touch a macro
or its 2 um halo moves sideways by up to 0.6 of the pitch to the nearest clear place, which keeps a group in the
channels between the coefficient memories and in the strips along the core's edge. On the 3.0 floorplan this gives 93
groups, 23 of them moved, and 1,395 spare cells. The table of the grid and the mix is ``flow/spares.tsv``, and it
states the group count, which the stage must reproduce. In the 3.1 layout 99.9% of the logic cells lie within 10 um of
a group's centre and the farthest lies 11.5 um from one (run R32).

The spare area is budgeted against the routed utilization, which must stay within 55.0 to 57.0%. The project's figure
counts the cells and the macros over the whole core of 23,340 um2, so each 10 um2 of spares adds 0.043 point (about
0.1 point only if the cells are taken over the rows outside the macros). The 93 groups take 149.2 um2, or 0.64 point.
If the layout's own cells grow, the grid is widened, not the limit.

The spares are created after the incremental global placement, by the placement stage ``flow/place_spares.tcl``
(the stage of ``flow/place.tcl`` with the spare steps of ``flow/spares.tcl`` added), and are legalized by detailed
placement with the design. The names follow the group and type, ``spare_G_TYPE_N`` (``spare_40_NAND2_1`` is the
second NAND2 of group 40), and the tie nets are ``spare_G_low`` and ``spare_G_high``. After the final DEF is
written, ``make rel31-gds`` runs ``make rel31-spare-check``, which compares the DEF with the table, fails on any spare
or revision tie that is missing or of another cell, and writes the spare map ``build/rel_3_1/flow/spare_map.tsv`` with
each spare's name, type, cell, group, place and use.

Using the spares
~~~~~~~~~~~~~~~~

A metal-only change starts from the routed database of the release and its spare map. The patch is written as a
small gate-level netlist in the spare types. Each patch cell takes the nearest spare of its type whose use is ``free``,
by the distance from the centre of the pins that it will drive and read. Its inputs are moved off the group's TIELO
onto the patch nets, its output is connected to the loads that move to it, and the logic that it replaces stays in
place with its inputs driven. A revision bit is flipped by moving its net to the other tie of its pair, and the
group's TIEHI serves as a constant 1. Only the nets whose pins changed are routed, with every other net held as it
was, the used spares are marked in the map, and the base layers must compare equal with those of the release.

Everything else of 3.1 is as in 3.0: the outline, pins, pin order, macro places and M8/M9 mesh are frozen against the
2.2 DEF, scan has eight chains balanced within one register and the same 44 unscanned flops, and the 84 bank gates
keep their enables timed at SS and FF in every mode.

Release 3.2: UPDATE after posted sequence writes
-------------------------------------------------

An UPDATE must take effect after every sequence write that completed before it, as a SWAP does. In releases 1.0 to
3.1 the APB side started the configuration crossing for an UPDATE as soon as that crossing was free, while posted
sequence writes could still stand in the queue or in the command crossing. The core then loaded SEQ_EN = 1 with the
written buffer running, found the late writes illegal and dropped them with SEQ_WRITE_DROPPED. Release 3.2 starts the
configuration transfer of an UPDATE only once the posted queue is empty and the command crossing is idle. An UPDATE
then waits behind at most three transfers, the case that Access timing already bounds, so the 128-cycle limit and its
40 MHz floor hold.

The other loads of the configuration cannot meet a posted write. The load after a reset or RESTART runs only while
the core has not been loaded, and until the core reports ready every core resource is refused, so nothing can be
posted, and the core reset empties the queue. A rate switch leaves DRAIN only when the queue, the command crossing
and the configuration crossing are all idle, so posted writes reach the core before RESTART.

The change is one term in ``rcb_regs.sv`` (``rel_3_2/update_order.patch``), and the revision becomes 0x05
(``rel_3_2/rtl.patch``), so the ID reads 0x52430105. The sequence run of the sign-off testbench first runs the
failing case, the posted writes of three entries, CTRL and UPDATE back to back from the power-up state, and checks
the entries, SEQ_WRITE_DROPPED and the first dwells after the start cycle (``rel_3_2/update_order_tb.patch``). The
case stands inside the sequence run because the sign-off command takes at most twelve runs. The 3.2 sources without
the mend are a planted fault of both sign-off configurations, which that run must fail.

3.2 is a new layout of the 3.1 flow on the 2.2 floorplan, with the spares and revision ties of 3.1, and is held to
every target of 3.1 at both grades. A metal-only change on the 3.1 spares would also carry the mend, but the
project has no metal-only stage yet, and the new layout runs the signed-off flow unchanged.
