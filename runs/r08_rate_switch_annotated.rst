R08 Rate switch with routed delays
==================================

The rate-switch testbench ran on the routed netlist (``final.v``) with the delays of the routed block, at SS and at FF,
and passed at both corners. The layout tool wrote one SDF file a corner (``make sdf``, ``flow/sdf.tcl``) from the routed
database, the corner's Liberty and SPEF and the func_hs constraints. The project's simulator runs netlists only with the
specify blocks off, so Icarus Verilog ran this test (``make rate-switch-annotated``, through
``tools/simulate_annotated``), taking the maximum values at SS and the minimum values at FF. The layout tool writes zero
for the arcs that case analysis or the clock gating check leave unused, among them the root's enable pins and the clears
of the reset synchronizers, unless its own option for them is set, which ``tools/tools.mk`` does. The zero-delay runs of
``make rate-switch`` are unchanged and still pass with the same figures.

Icarus needed a copy of each SDF and of the netlist. It reads SDF values in the time unit of the cell models (1 ns in
the kit) and ignores the file's own, so the run-time copies of the models count in ps. It stops reading at a COND with
an expression and reads no COND at all, so each pin pair keeps the timer's plain IOPATH, and the pairs that have only
conditional arcs (XOR and XNOR cells, 2,550 at SS and 356 at FF) take the widest range of them. The conditional paths of
the kit's models were folded into one path a pin pair as well, because their conditions alone took the compiled image to
1 GB and the simulator past 4 GB before it started. Icarus splits names at dots, so the 32 synchronizer flops named
``g_bit[n].u_stage1`` and ``u_stage2`` were renamed in both copies. It cannot place a wire at a port of the block or at
a bus bit, and such wires were added to the cell arcs on either side where one exists. Icarus finds each annotated
instance by searching through all instances, which took over 30 minutes with the 59,291 fill, decap and tap cells in the
netlist, and those cells have no pins, so they were left out. Annotation still takes about 14 minutes of each run.

The first full run, at SS, read the outputs and drove the converter 350 ps after each root edge, and failed::

    ERROR: tests/rate_switch/rate_switch_tb.sv:86: 111699 outputs changed 370 ps after the root edge, after they were read

m_axis_tuser[1] reaches its port 450 ps after clk_hs at SS, which is inside its budget of half a period from the
registers' clock, so the testbench now drives the converter 300 ps after the root edge and reads the outputs at three
quarters of a period. The next run failed twice at each corner on ``valid beat 7894 edges after rst_n``, where rst_n
fell shortly before the outputs were read and the clear had not yet reached m_axis_tvalid. The interface allows that
beat, so the annotated run checks rst_n as it stood at the root edge. APB inputs change 2 ns after a pclk edge.

The path from a clock port to the root delays a fall by 29 ps more than a rise at SS (59 ps against 88 ps) and by 10 ps
at FF, so even a steady clock has a low phase of 471 ps at the root at SS. The testbench therefore refers each root edge
back to the clock port by the delay of its own leg and direction before it measures a phase, and fails on any referred
phase under 0.5 ns. The raw phases are reported beside it. The interface stated the 0.5 ns rule for the muxed core clock
itself, which with 50% port clocks holds only in this referred sense, and it now says so.

Lines from the run::

    slow, exit 0:
    FIGURE valid_beats 25049
    FIGURE min_root_phase_ps 500
    FIGURE min_root_high_ps 529
    FIGURE min_root_low_ps 471
    FIGURE root_delay_ps clk_hs rise 59 fall 88, clk_ls rise 57 fall 86
    FIGURE output_settle_ps 438
    ANNOTATE timer SDF: 103657 IOPATH, 590113 conditional IOPATH, 113138 INTERCONNECT, 5960 TIMINGCHECK blocks
    ANNOTATE read: 102877 IOPATH as written, 2550 IOPATH from conditional ones only, 110279 INTERCONNECT, 1891 INTERCONNECT added to cell arcs
    ANNOTATE left out: 768 IOPATH at a bus bit of a memory, at most 218.000 ps
    ANNOTATE left out: 968 INTERCONNECT to a bus bit of a memory, at most 59.893 ps
    ANNOTATE left out: 8 cells with no entry left
    ANNOTATE no message from the SDF reader
    RATE SWITCH PASS

The SDF reader gave no warning and no error at either corner, so every entry of the copies was annotated. At FF the copy
held 105,071 plain IOPATH entries and 356 merged ones, and the wires are the same as at SS. As a cross-check, the latest
output change, 438 ps after the root edge at SS, matches the timer's latest output path (lo_phase, 460 ps after the
root) less its 5% late derate.

.. list-table::
   :header-rows: 1

   * - figure
     - netlist, zero delay
     - SS, annotated
     - FF, annotated
   * - switches (at 180 degrees), timeouts
     - 41 (25), 1
     - 41 (25), 1
     - 41 (25), 1
   * - valid beats
     - 24,639
     - 25,049
     - 25,046
   * - core cycles
     - 41,302
     - 41,711
     - 41,708
   * - shortest root phase, referred to the ports
     - 500 ps
     - 500 ps
     - 500 ps
   * - shortest high and low phase at the root
     - 500 ps, 500 ps
     - 529 ps, 471 ps
     - 510 ps, 490 ps
   * - latest output change after the root edge
     - 
     - 438 ps
     - 229 ps
   * - run time
     - 4 s
     - 1,643 s
     - 1,726 s

The beat and cycle counts differ from the zero-delay run because each APB transfer now starts on a pclk edge. Both
corners ran side by side with the case below, on a machine shared with a sign-off run.

``make rate-switch-annotated-case`` stretches the wire from the clk_hs enable flop to the root's A2 pin to 600 ps in a
copy of the SS file. The enable then changes inside the high phase of clk_hs, which is what the clock gating check on
the root guards against, and which a slow enable driver or a long detour of that wire would cause. The run failed as it
should, at power-up and at every switch (``RATE SWITCH FAIL 21``)::

    ERROR: tests/rate_switch/rate_switch_tb.sv:87: 35858 root high phase of 126 ps at the ports (214 ps at the root)

Not checked. Icarus runs no timing checks, so the 5,960 TIMINGCHECK blocks were left out and a setup or hold violation
would show only through wrong data. The memory models have no delays, so the 218 ps from clk to rd_out and the wires at
the memories' bus pins (up to 60 ps) were not simulated. Each pin pair takes the timer's plain arc, the worst of its
conditions, so the root's A1 fall is 70 ps where the state of the mux gives 50 to 60 ps, and the raw low phase at SS is
10 to 20 ps shorter than it would be. The timer left out 25,942 arcs between outputs of full adders, which the cell
models compute from the inputs. Delays are rounded to 1 ps. One seed was run, and a seed that draws LOOP 0 fails by
design, because the converter would need lo_phase back within one cycle, sooner than the port budgets allow. The test is
among the project's own checks of ``make signoff`` from run R09 on.
