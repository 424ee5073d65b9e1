Design review
=============

The plan was reviewed twice, by reading it against the requirements and working concrete cases through it. The first
review came before design work, and each of its findings held for the plan as it then stood. The cases of the second
review were taken while the design was under way, against the plan and the design as they then stood. The tables give
the failing case, its severity, the fix that the plan and the design now carry, and the test or run that covers it.
Bench runs are named by their plusargs, and project scripts by their make target.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - rst_n falls 200 ps after a clk_hs edge and clears the mux enables at once, so the root carries a 200 ps runt and
       then no clock. The synchronous core resets never act and m_axis_tvalid stays high on a frozen beat.
     - serious
     - The enable synchronizers clear only when rst_n and presetn are both low. The core clock runs through rst_n alone,
       and m_axis_tvalid falls within one cycle.
     - bench test=reset_alone (rst_n alone, tvalid low within one cycle); make rate-switch (phase widths at the root)
   * - R2
     - A switch to clk_ls with PLL B stopped leaves both enables low, and no reset recovers the root. presetn alone during
       a switch ended it without RESTART.
     - serious
     - Rate-switch state machine on pclk with a SWITCH timeout that returns to the old clock and runs RESTART there, with
       status and irq. presetn alone reloads RATE_SEL from the mux status.
     - bench test=switch (missing clock, timeout, irq); bench test=reset_alone (presetn alone)
   * - R3
     - presetn alone flips a toggle, so the core loads reset values mid-stream. rst_n during a commit makes ack equal req,
       and PREADY returns OKAY for a write that was never done.
     - serious
     - Four-phase level handshakes, held data without reset, waiting accesses ended with PSLVERR on the core reset status,
       one configuration load after rst_n.
     - bench test=reset_cross (each reset at every cycle of a transfer, then read-back)
   * - R4
     - An equality compare of the boundary pointer misses when a -1 correction or a lower delay moves the pointer behind
       the counter. Every later dwell then has the wrong sign.
     - serious
     - "Reached or passed" compare in one cycle, pointer computed in hardware, clamped correction, delay changes only
       through a flushed window, missed-boundary status.
     - bench test=delay (decreases of 1 and 7 aimed at each of the eight phases of an 8-sample dwell, failing on a
       phase not reached, from release 2.1; before it each decrease reached about two phases, at 1.0 GHz only even
       ones); bench test=detector (forced -1 after an 8-sample dwell); one-cycle assertion in the sign stage
   * - R5
     - The detector placed before fractional alignment sees the overlap at fs/2, where a 0.5 sample step is a 90 degree
       phase. The error is zero at step 128 and inverted at step 192.
     - serious
     - The detector correlates the rounded branch outputs after interpolation and shift. Its pipeline is given cycle by
       cycle, within the 4-cycle limit.
     - bench test=detector (2-sample error at steps 0, 64, 128, 192, 255); make pointer-latency
   * - R6
     - adc_hi_data = -2048 in a 180 degree dwell gives +2048, which wraps to -2048 in 12 bits.
     - serious
     - The sign stage passes a 13-bit value into the multipliers, exact for -2048.
     - bench test=delay (full scale in both signs)
   * - R7
     - With one lane written a cycle, delays 0 to 2 read the word that is being written.
     - serious
     - Register path for delays below 8, delays above 248 refused with PSLVERR, the same fixed latency at every legal
       delay.
     - bench test=delay (0, 1, 2, 3, 248 and the refused 249 on both bands)
   * - R8
     - After RESTART or rst_n the delay lines still hold old words, and the sign stage restarts at 0 degrees while the LO
       is still at 180.
     - serious
     - Flushed window covering the fixed latency, the larger delay path and the analog loop latency, with tvalid low
       inside it.
     - make rate-switch; bench test=reset_alone (rst_n inside a 180 degree dwell)
   * - R9
     - Port buffer, two mux stages, a clock gate and a trunk take about 276 ps ahead of a 260 to 300 ps tree, against 350 ps.
     - serious
     - One AO222 level for both mux functions, 100 ps before the root and 250 ps in the tree, no clock gate on branches
       that feed port registers.
     - make clock-check on the routed design (insertion and skew)
   * - R10
     - With every macro clocked each cycle, the macros draw about 28 mW against the 21 mW the grid was sized for.
     - serious
     - Every macro clock gated to its accesses (delay-line reads once a word), grid sized for the sum, bumps fed over
       their footprint.
     - sign-off power and ir on the routed design
   * - R11
     - Sized from synthesized area, placement reads about 58% and routing 61 to 65%, so a 56% check fails at once.
     - minor
     - 56% defined on the routed design, outline fixed at RTL freeze from the first full pass.
     - make check-floorplan in CI; utilization script at sign-off
   * - R12
     - 512 APB writes with PREADY held take about 18 us, while 1,024 dwells of 8 samples run 8.2 us.
     - minor
     - Posted sequence writes through a two-entry queue, a stated minimum mean dwell for reload (24 samples), a status bit
       for a wrap without swap.
     - bench test=sequence
   * - R13
     - Reloading coefficients only on a changed step leaves power-up contents in the branch registers with tvalid high.
     - minor
     - Reload at every configuration update and once after every core reset release.
     - bench test=reset_alone (first beats after reset against the model)
   * - R14
     - A commit after words staged for another entry writes mixed data, and a partial entry commits nothing without error.
     - minor
     - Staged words carry their entry address, and a mismatched or incomplete commit ends with PSLVERR.
     - bench test=apb (interleaved entries)
   * - R15
     - A write to the buffer whose swap is pending can land after the wrap, in the running buffer.
     - minor
     - Writes refused from the swap request on and checked again in the core.
     - bench test=sequence (writes around the wrap)
   * - R16
     - Counted at the impulse peak, the group delay pushes latency past 18.
     - minor
     - Latency is the pipeline latency to the first dependent beat, less the programmed integer delay.
     - bench test=workload (FIGURE latency_cycles)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Software ends a buffer load with posted writes and requests the swap 20 ns later. The swap reaches the core before
       the last entries, the core refuses them as writes to a pending buffer, and no PSLVERR can be returned any more.
     - serious
     - SWAP waits until every posted write has reached the core. Only writes after the request are refused.
     - bench test=sequence (SWAP right after posted writes, read-back)
   * - S2
     - rst_n and presetn fall together while m_axis_tvalid is high. The mux enables clear, the core clock stops, and the
       synchronous reset of tvalid and lo_hop never acts, so the capture block takes one frozen beat every cycle.
     - serious
     - m_axis_tvalid and lo_hop are registers with asynchronous clear by rst_n, unscanned like the synchronizers.
     - bench test=reset_cross (both resets from a running state); make rate-switch and make xcheck (both resets mid-traffic)
   * - S3
     - A switch timeout returns a single select to the old clock while a stale 1 sits in the new side's first synchronizer
       stage. Both enables are then high for a while and the root carries runt pulses.
     - serious
     - Separate requests for each side. On timeout the new request is dropped, its synchronizer is cleared
       asynchronously, and only then is the old clock requested.
     - bench test=switch (timeout with clk_ls held still); make rate-switch; the clock-mux unit bench (stopped clock, then clear)
   * - S4
     - The high-band delay is raised without a flush just after a boundary. The replayed end of the old dwell gets the new
       sign, and eight inverted samples leave with tvalid high.
     - serious
     - Every configuration update starts a flushed window, raising or lowering a delay alike.
     - bench test=delay (decreases only; an increase just after a boundary is not yet a directed test)
   * - S5
     - A correction that applies only to boundaries whose compare has not begun misses the boundary now being compared,
       which contradicts the 4-cycle pointer limit.
     - minor
     - A correction also moves the pointer of the hop now being compared, four cycles after the window ends. The rule is
       in the interface specification and the model.
     - bench test=detector; make pointer-latency
   * - S6
     - Case analysis that ties the mux enables removes the clock-gating checks at the AND-OR cell, so an enable that
       settles after the falling edge cuts the first high phase in every mode without a timing failure.
     - serious
     - Each functional mode stops the unused clock at the root output (``u_clock_mux/u_root/Y``), the enables stay free,
       and both legs carry clock-gating setup and hold checks at both corners.
     - the flow's timing reports after routing (gated-clock group ending at u_clock_mux/u_root, met in func_hs and
       func_ls)

Review of release 1.1
---------------------

Release 1.1 bounds every wait of the rate switch on a converter clock, disables a lost clock through the mux's clear
and bounds every APB access (the interface document, Rate switch and Access timing). Its plan was read against the
requirements, the 1.0 RTL and the interface, and the cases below were worked through it before the RTL changed. The
bench runs are those of the 1.1 bench (``make eco-bench``) and the cases are those of ``make lost-clock``, on the RTL
and on the ECO'd netlist.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - clk_hs stops in RUN with m_axis_tvalid high, and a switch whose DRAIN expires enables clk_ls. The core leaves
       reset on clk_ls before RESTART, so the capture block takes the frozen beat again and lo_hop can strobe.
     - serious
     - The expiry asserts RESTART at once and holds it through the clear, SWITCH and RESTART. RESTART also clears
       m_axis_tvalid, m_axis_tuser and lo_hop asynchronously.
     - lost-clock case outputs_clear (low in the cycle of the loss with no clock edge); bench test=lost_clock (both
       directions, stream checked after the restart); make lost-clock-case (the clear removed fails)
   * - E2
     - A PREADY timeout that resets the crossing's source lets the frozen core finish the old command with the next
       access's data and answer that access. One that keeps the source lets a refused write take effect later.
     - serious
     - An access ends with PSLVERR after 128 wait cycles, its request and data stay held (also through presetn alone),
       and core accesses are refused at once until the request is answered or the core is reset. The late effect of a
       timed-out write is stated.
     - bench test=core_stopped (each kind of core access with the core clock stopped, the access after it, the clock
       returning, presetn then rst_n); lost-clock case stopped_access
   * - E3
     - presetn while held in STOP restarts the core on the dead clock and waits in RESTART with no bound. A new clock
       that dies in RESTART hangs there too.
     - serious
     - RESTART and the waits after presetn are bounded like DRAIN and STOP and take the lost-clock path.
     - lost-clock cases presetn_stop, presetn_drain, presetn_rst_stop, presetn_rst_drain, new_restart; bench
       test=lost_clock (new clock lost in RESTART, each direction)
   * - E4
     - The settle wait of 1.0 protects only clocks of about 40 MHz and faster. A converter PLL still running at 10 MHz
       has its enable high at the clear, which can cut its high phase.
     - serious
     - A settle wait of 33 pclk cycles, derived in the plan, so that the clear cannot cut a phase of a running clock of
       6.1 MHz or faster. 1.0 covers 41 MHz and faster. Both are stated as known limits.
     - lost-clock case slow_old (6.1 MHz old clock through the clear, no cut phase); make lost-clock-case (a settle
       wait of 8 cycles fails)
   * - E5
     - A DRAIN bound equal to SWITCH_TIMEOUT (8 is legal) expires during a healthy drain behind two posted sequence
       writes, reports a false lost clock and drops writes that ended with OKAY.
     - serious
     - DRAIN, STOP and RESTART wait max(SWITCH_TIMEOUT, 256) cycles, above the derived longest healthy drain, and
       SWITCH waits at least 16.
     - lost-clock case busy_switch (full posted queue and a command in flight at SWITCH_TIMEOUT 0, no loss, every OKAY
       write read back)
   * - E6
     - The interface of 1.0 gives the fallback as 16 pclk cycles, where the RTL takes 11.
     - minor
     - The interface gives the fallback as the RTL takes it: clear at 33, released at 38, other clock requested at 39
       (5, 10 and 11 in 1.0).
     - lost-clock case fallback, on the 1.1 RTL and the ECO'd netlist; make fallback-1.0 on the frozen RTL
   * - E7
     - The README gives the rate-switch phases only as referred to the clock pins, so the 471 ps low phase at the root
       at SS is not visible to a reader.
     - minor
     - The raw root phases of run R08 stand beside the referred ones, and the short low phase is a known limit.
     - runs R08 and R14 (make rate-switch-annotated, make eco-rate-switch-annotated)

A first version of the 1.1 RTL kept the count of RUN when DRAIN began, so a switch requested more than 256 pclk cycles
after the last restart declared the healthy old clock lost at once. The 1.1 bench (test=rate_ls and test=lost_clock)
failed on it, and the count now starts at the RATE write. The same bench found that a SWITCH_TIMEOUT of 0 made every
switch declare both clocks lost, which led to the floor of 16 on SWITCH.

Release 1.2
-----------

Release 1.2 signs off scan capture as a fourth mode, scans the fourteen registers that 1.1 added and states scan-mode
entry and exit. Its plan was read against the requirements, the released interface, plan, constraints, scan scripts
and RTL, for faults in capture itself, at mode changes and against the budgets.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - A capture test that takes the expected next state from the loaded state alone fails or proves nothing. 44 flops
       are unscanned and the memory output registers clock on every shift, so with u_regs.u_command_src.req loaded
       at 1 the destination's busy depends on an unscanned synchronizer, and lane selects depend on memory words never
       written.
     - serious
     - The expected next state comes from the netlist's whole state after the load, unscanned flops and memory outputs
       included. Registers whose next state stays unknown are listed with the reason, and the interface gives the 44
       unscanned flops.
     - make capture-test (random loads, the busy case with req at 1); make capture-test-case (a planted fault in a
       handshake register fails it)
   * - F2
     - Chain 0 has 738 flops and chains 1 to 7 have 737, and only chains 6 and 7 hold pclk segments, so inserting the
       14 pclk registers where they sit gives 737 to about 744, and the balance of one register fails.
     - serious
     - The ECO moves the cut points of all eight chains, with new heads, tails and scan_out drivers, lists each changed
       link in the [frozen] table and writes a stitching log of its own.
     - make eco12-scan-shift (trace and balance of the 1.2 layout against its stitching log, then shift through all
       eight chains)
   * - F3
     - A capture mode written the way scan_shift is changes what the released builds read: the test file sets
       scan_mode to 0 for every mode but scan_shift, the clock file creates pclk, the root file needs a stopped clock,
       and a fourth mode in the flow's list makes the 1.0 flow and the 1.1 stage repair it, so the 1.0 DEF and the
       cell names of 1.1's [frozen] list change.
     - serious
     - Each shared constraint file has an explicit scan_capture branch and leaves the command stream of func_hs,
       func_ls and scan_shift as it was. The 1.0 flow and the 1.1 stage keep their mode lists, and the 1.2 stage has
       its own.
     - 1.0 and 1.1 rebuilt from a clean clone (make signoff-1.0, make eco-signoff): DEF hashes as released, the
       views read back with unchanged counts, and the 1.1 sign-off passing with [frozen]

Release 2.0
-----------

Release 2.0 closes a new layout of the 1.1 RTL with clk_hs at 909 ps and signs the same layout off at 1.0 GHz as a
second grade. Its plan was read against the requirements, the released constraints, the integration notes, the run
records of 1.0, the locked testbench and the sign-off configurations, for faults in closure, at the chip, in simulation
and in sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - G1
     - The levers that close the grade cost area in different measure, and the routed utilization must stay within
       55.0 to 57.0% in the fixed outline of 1.2. Levers taken in order of their gain alone can leave the window.
     - serious
     - Levers are ranked by area (SLVT, then useful skew, then structure at the same register boundaries, upsizing
       last), and each idea is judged at placement on timing and utilization before it is routed.
     - the routed utilization of every recorded 2.0 run (R20); make rel20-utilization
   * - G2
     - The chip's port budgets count from the block's mean register arrival, and the new placement and trees move
       that arrival, so a chip timed with the arrivals and models of 1.2 misjudges every port of the 2.0 block.
     - serious
     - The chip times the 2.0 block from its own timing models at both grades. The integration notes give the 2.0
       mean arrivals at SS and FF beside those of 1.2, and the port budgets at 0.909 ns.
     - the 2.0 integration notes, with the arrivals of the 2.0 sign-off (R21); make rel20-views-check at both grades
   * - G3
     - Closure aimed at the worst path of 1.0, a coefficient register into a partial product, leaves out the branch sum
       of four products (u_branch_hi0/product_q[1][0] to sum_a_q[29]), a second family 0.1 ps behind it in R09.
     - serious
     - Every endpoint under 91 ps of setup slack at 1.0 GHz is grouped into families before any lever is chosen.
     - the families of R20 (make rel20-path-families); make rel20-rtl-equiv (the RTL proved equal to that of 1.1)
   * - G4
     - The locked testbench fixes clk_ls at 1.25 ns and takes only the clk_hs period from its period argument, so a
       grade that also moved clk_ls could not be simulated on it.
     - serious
     - The grade changes only clk_hs and keeps clk_ls at 800 MHz.
     - the design check of the 2.0 sign-off at both grades with the locked bench unchanged (R21); its bench check
       passes 18 of 18 at 1.0 GHz and 17 of 18 at 1.1 GHz, where the delay run stays open (below)
   * - G5
     - The locked limits bind only the longest period of each clock, so the 1.1 GHz grade needs a goal of at most
       0.909 ns on the clk_hs period, which a sign-off at 1.0 GHz fails. One configuration cannot sign off both grades.
     - serious
     - The 1.0 GHz grade has a configuration of its own with the limits and no period goal
       (``signoff/cymbal_rcb_2_0_1ghz.toml``), on the same layout description as the 1.1 GHz one.
     - the two configurations on the one layout (R21): SIGNOFF PASS at 1.0 GHz, and at 1.1 GHz every check of the
       layout and the period goal pass, with the verdict open only on the locked bench's delay run


The 2.0 sign-off found one more fault that the reading had not: the locked testbench's delay run aims each delay
change at a phase of a 9-sample dwell from the latency of the update before, which is constant only while pclk is a
whole number of core cycles. At 909 ps it misses a phase within its 14 tries in every seed and stops before its data
checks end. The bench was locked, so in 2.0 the run and the checks that needed it stood open, and the 1.0 GHz grade
passed them unchanged. Release 2.1 corrects the aim at its cause (H1 to H4 below).

Release 2.1
-----------

Release 2.1 corrects the testbench's update aim and signs the 2.0 layout off again at both grades. Its plan was read
against the requirements, the released plan, the testbench and its two patches, the sign-off configurations, the make
files and runs R17 and R21, for faults at both grades, at the releases that read the same testbench, and in the time
that sign-off and CI may take. The changed runs are test=delay and test=detector.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - H1
     - The cause of the 2.0 miss was worked out at 0.910 ns, the period that the bench's 1 ps precision gave. At exactly
       0.909 ns the pclk-to-core latency slips once every 909 pclk cycles instead of 91, so the unchanged bench could
       pass at both signed-off periods, and a sign-off at 0.909 and 1.0 ns alone cannot show that a corrected aim works.
     - serious
     - The aim predicts each start from the pclk edge that launches the request, against the core clock, and no longer
       carries a latency from one update to the next. The delay and detector runs are swept at 0.909, 0.910, 0.952 and
       1.0 ns, and the 2.0 bench is the case that must fail there.
     - make rel21-aim-sweep (200 of 200 runs, R24); make rel21-aim-sweep-case (the 2.0 bench fails 9 of 12 runs at
       0.910 and 0.952 ns, each on a dwell phase and none on data)
   * - H2
     - The 2.0 probe edits the one line that holds the try limit and is one of the own checks of make signoff. Once the
       limit is derived, the edit matches nothing and make signoff fails, and the probe's case expects the delay run
       of the unchanged bench to fail.
     - serious
     - The probe, its sweep, its edit and its cases are retired in the same change. The planted delay fault stays, as
       a case that the corrected bench must fail at both grades.
     - make signoff from a clean checkout (R25); make rel21-delay-fault-case (4 of 4 delay runs fail on data at 0.909
       and 1.0 ns, with no setup message)
   * - H3
     - The aim has a second caller, the WINDOW 3 phase sweep of the detector run (added in 1.2), with a try loop of its
       own. Run R17 lists a mutant that only this sweep catches (1/12).
     - serious
     - The aiming task is corrected with its arguments unchanged, so the 1.2 patch still applies and changes only its
       try bound. The detector run gets the same derived bound.
     - test=detector at the four periods of make rel21-aim-sweep; mutant 1/12 drawn again at both grades (R24): caught
       at 1.0 GHz, a survivor at 1.1 GHz, where make rel21-window-sweep catches it in every seed at both grades
   * - H4
     - The delay run's decreases in an 8-sample dwell waited for a hop and a number of core cycles and never checked
       the phase reached. Start cycles lie whole pclk periods plus a constant latency apart, so at 1.0 GHz only even
       phases occur, while R4 cited the loop as covering every phase.
     - serious
     - The loop is aimed by the same task at each phase and fails on a phase not reached. A 9-sample dwell follows each
       start cycle, so that the 8-sample grid lies an odd number of cycles from the start on every second pass. The R4
       row is corrected.
     - test=delay at both grades (R24, R25) and at the four periods of the sweep; R4 above

Release 2.2
-----------

Release 2.2 settles the detector in the cycles around a start cycle, fixes the block by a functional ECO on the 2.0
layout and makes the failing probes of run R24 runs of the signed-off testbench. Its plan was read against the
requirements, the whole plan and run R24, for faults in ordinary operation, at limits and mode changes, and against
the budgets.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - J1
     - A specification settled from the block's present behaviour wherever that meets the data rule cannot choose
       between the failing cases. With THRESH lowered from 3 to 1 at S and the accumulator at +2, stepping just after
       S and stepping at the next window both keep every beat's sign consistent, and a decision from beats that are
       not valid (mutant 1/12) would be written into the specification, so the block could never be found at fault.
     - serious
     - The cycles around S are settled from the requirements and the stated pipeline before any trace of the block
       was read, with a second rule: no decision uses a beat that is not valid. The interface states which threshold,
       which correction (also across a rate switch) and which status are in force around S (Cycles around a start
       cycle). The block was then judged against it and found at fault in three places.
     - the interface's cycle tables; the model; the traces of R26; the four new runs at both grades (R28, R29)
   * - J2
     - The testbench runs clk_hs at the signed-off period, and the turned plant error failed only at 0.910 and
       0.952 ns, so as a sign-off run it would pass whether or not its cause is fixed. THRESH 1 from the core reset, a
       common software start, was not among the runs, and a random mutant draw cannot be required to catch mutant
       1/12 on RTL that an ECO patch changes.
     - serious
     - Every probe is a run of test=detector, aimed at both signed-off periods, that places its event on every cycle
       of its range around S and fails on a cycle left unreached. The sweep at the four periods stays in make
       signoff with the 2.0 aim and the 2.1 detector as its must-fail cases. Mutant 1/12 is a planted fault of both
       sign-off configurations, and review draw 1 is run again.
     - make rel22-aim-sweep, rel22-aim-sweep-case, rel22-unfixed-case, rel22-window-fault-case (R26); the faults check
       and the mutant draw at both grades (R28, R29)
   * - J3
     - A register that the ECO adds, such as one that holds the threshold of a decision, would pass the shift, balance
       and capture checks while left off the chains, and stitched into one chain without moving the cut points it
       breaks the balance within one register.
     - serious
     - Every register that the ECO adds is scanned and stitched, the cut points move to keep the chains within one
       register, each changed link is in the [frozen] table, the ECO writes its own stitching log, and the unscanned
       flops stay the 44 listed.
     - make eco22-scan-shift, eco22-capture-test, eco22-unscanned-case, eco22-chain-balance-case; frozen at both
       grades (R27, R29)

Release 3.0
-----------

Release 3.0 recovers power on the 2.2 floorplan by clock gating register banks, with a recovery stage after it if
needed and the 2.2 sign-off testbench locked. The plan for it, and for the 2.2.1 rate-switch compare, was read against
the requirements and the whole plan, for faults in ordinary operation, at limits and mode changes, and against the
budgets.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - K1
     - Gates that synthesis infers exist only in the netlist, under names the tool makes up and with a test enable
       tied by a synthesis setting. The RTL simulations would hold no gate, a constraint or check that finds gates
       through the wrapper would miss them, and the proof of the netlist against the RTL would rest on the tool's
       hints.
     - serious
     - Every gate is an rcb_clock_gate instance in the RTL with its enable and test enable written out, in a patch
       whose reason is the power breakdown; synthesis infers none. ID gives a new revision. The function is shown
       unchanged by the locked testbench with coverage and mutants, and proved unit by unit against 2.2.
     - the sign-off bench, coverage, mutants and equiv at both grades; make rel30-unit-equiv and
       rel30-unit-equiv-case (R31)
   * - K2
     - Read as the whole test set, "the testbench of 2.2" would run the rate-switch test without the 2.2.1 compare, and
       the rate switch with routed delays at 1.1 GHz FF would again compare tied real times.
     - serious
     - The locked part is the sign-off testbench (testbench, model, 2.2 bench patch, planted fault). The own checks
       run as 2.2.1 leaves them, with the compare in whole steps of the time precision.
     - the 3.0 rate switch with routed delays at both grades and corners, and the one-step-short case (R31)
   * - K3
     - Gating removes hold multiplexers and adds gates, so the cell count falls and the SLVT share rises; from above
       about 26.9% it would pass 28%.
     - not a fault
     - 2.2's share is 7.82% (R28), so the gates cannot take it to 28%.
     - the SLVT share of the 3.0 layout (R31)
   * - K4
     - The cut from the changeable part was given as about 8%; it is 8.5% at 1.1 GHz and 9.2% at 1.0 GHz, so the
       1.0 GHz grade binds, and the count of flops taking every core edge included the pclk flops.
     - minor
     - The goals are derived from the R28 figures (48.40 and 45.82 mW), the plan says about 9% and that the 1.0 GHz
       grade binds, and only core flops are counted as taking core edges.
     - the breakdown of 2.2 and 3.0 at both grades (R31)
   * - K5
     - A recovery stage guarded only by the worst setup slack can downsize a leaf buffer of late registers: setup into
       them improves, the worst slack stays, and skew, clock slew and hold into them each lose about 15 ps.
     - minor
     - After the stage the worst setup slack at SS, hold at FF in every mode, the core skew, the insertion delay and
       the clock slew are each no worse than before it.
     - not exercised: gating alone met both goals, so no recovery stage was run (R31)

Release 3.1
-----------

Release 3.1 makes the 3.0 block ready for metal-only changes with spare cells and a revision field in tie cells, in a
new layout of 3.0 on its floorplan. The plan for it was read against the requirements, the whole plan, the 3.0
configurations, the register map, the flow's scan stage and the tests that probe the map, for faults in ordinary
operation, at limits, errors and mode changes, and against the budgets. Rows L1 and L2 concern 3.1; the rows of that
reading on the metal-only change itself belong to its own release.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - L1
     - The scan stage sweeps every tie cell whose output has no load. One tie of each revision bit is unloaded, so
       all eight would be gone from the 3.1 DEF, and flipping a bit later would need a new cell and new base layers.
     - serious
     - Every step that removes cells leaves spares and revision ties alone. The final DEF must hold every spare and
       both ties of each revision bit, and a check of the flow compares them with the spare table.
     - make rel31-revision-ties on the synthesized netlist and make rel31-spare-check on the final DEF, each with its
       must-fail case (R32)
   * - L2
     - A spare flop that is a plain flop with clock and data tied is taken for a register by the capture test's
       register map, which stops on its name, and counted as a 45th unscanned flop. A later change that uses it would
       add an unscanned functional register that metal cannot make scannable.
     - serious
     - The spare flop is the kit's scan flop with clock, data, scan-in and scan-enable tied, so that a later change
       can clock it and stitch it into a chain by wiring. The register map and the scan counts skip spares by one
       listed name pattern.
     - the 3.1 capture test and scan counts: 44 unscanned, 93 spare flops apart (R32)

Not reached
-----------

The reviews did not reach synchronizer MTBF at the slow corner, scan-shift hold across the lockup latches, or the APB
read-mux path cell by cell. Scan-mode entry and exit with live clocks, which the first two reviews did not reach, are
specified in the interface document from release 1.2 and tested by make scan-entry-exit. From release 2.0 the interface
document gives the resolution time of each synchronizer at SS. From release 2.1 it gives them at the routed slews,
and the MTBF from a characterisation of the first-stage cells at one corner (run R23).

The review of 3.0 did not reach the insertion margin left for the gates in the tree, the synchronizer figures on a new
layout, how the crossings check treats held data whose enable now drives a gate, or zero-delay activity through the
gates. Run R31 measured the first two (insertion and skew by make rel30-clock-check, every synchronizer's MTBF by
make rel30-sync-mtbf), and the sign-off's crossings check passed at both grades. The activity still comes from a run
without cell delays, so glitches at the gated clocks and their enables are not in the power figures.

The review of 3.1 did not reach setup at 1.1 GHz after the spares went in, the power, MTBF and drop of the new layout,
whether synthesis keeps the unloaded tie of a revision bit, or how the planted fault is rebuilt on the 3.1 sources.
Run R32 measured each of them: setup at SS is +33.7 ps at 1.1 GHz, power 48.14 and 45.68 mW, the worst MTBF 145 years
and the worst static drop 2.40%, ``make rel31-revision-ties`` finds both ties of every bit in the synthesized
netlist, and the sign-off's faults check rebuilt the planted fault on the 3.1 sources and caught it at both grades.
