R06 Surviving mutants and delay raises
======================================

The mutation check of R05 left five survivors, three of the thirty mutants drawn over all modules and two of the twenty
in control logic. Each of them changes the ports or the registers, but only in a scenario that no run reached, so each
was answered with a directed test in the top-level testbench. None of the five was found to be without effect. The
testbench also gained raises of the integer delay, which the design review (S4) listed with decreases only. The RTL was
not changed.

.. list-table::
   :header-rows: 1
   :widths: 6 26 38 16 14

   * - mutant
     - change
     - effect at the ports and registers
     - run
     - verdict
   * - 0
     - rcb_regs.sv:543, bit 1 of the WAIT_UPDATE compare in the pslverr multiplexer inverted
     - an UPDATE that waits when the core enters reset ends with PREADY but without PSLVERR
     - test=reset_alone, seed 4
     - caught
   * - 26
     - rcb_regs.sv:525, target_running loaded with 0 by every command that completes
     - SWAP_PENDING stays 1 after a swap from buffer A that the wrap takes before the answer reaches pclk
     - test=swap_wrap, seed 10
     - caught
   * - 28
     - rcb_detector.sv:65, valid_q[2] loaded with 1
     - with WINDOW 2 or 3, a boundary whose early window holds flushed beats is used, and the correction steps early
     - test=detector, seed 8
     - caught
   * - 92
     - rcb_regs.sv:522, target_running held at 1
     - as mutant 26, after a swap from buffer B
     - test=swap_wrap, seed 10
     - caught
   * - 99
     - cymbal_rcb.sv:144, core_rst stuck at 0 at the loads that keep the net in the netlist
     - the pclk side never sees the core reset, so an access waiting at the fall of rst_n ends only after the release
     - test=reset_alone, seed 4
     - caught

Causes
------

Mutant 0 acts on the comparator that selects the WAIT_UPDATE arm for pslverr alone. With bit 1 inverted that arm is
taken in WAIT_POST instead, where it agrees with the WAIT_POST arm unless a configuration transfer ends in that cycle,
and in WAIT_UPDATE pslverr keeps the 0 of the cycle while pready still rises. Only an UPDATE that must end with PSLVERR
shows it. test=reset_cross cuts UPDATEs with rst_n, but accepts an answer without PSLVERR up to three pclk edges after
the fall, because an answer already sent is legal there, and three edges is exactly when the reset status arrives.

Mutants 26 and 92 change the target of a SWAP, the buffer that will run next as the pclk side holds it. It is read only
while swap_sent is set, from the SWAP answer until the synchronized status shows the swap pending or taken. The core
raises its pending status in the cycle in which it answers, and both cross through two-stage synchronizers, so swap_sent
normally clears one cycle after it is set. The target matters when the wrap takes the swap less than about one pclk
cycle after the core took the request. The pending status then never reaches pclk, RUNNING changes, and swap_sent holds
until RUNNING equals the target. With a wrong target SWAP_PENDING reads 1 from then on, and every write to the idle
buffer and the next SWAP end with PSLVERR. test=sequence requests its swaps hundreds of cycles away from a wrap.

Mutant 28 marks every beat from the third in the detector history as valid. The real design uses a boundary only when
all 2W beats around it are valid. The difference needs a boundary at most W - 1 beats after the first valid beat of a
window. The first boundary of a window lies at least seven beats before that beat, and the dwells of test=detector were
14 samples or longer, so the second boundary never came near it.

Mutant 99 leaves the core reset itself in place, because synthesis folds rst_n into the synchronous resets of the core.
The net survives only at the input of the pclk status synchronizer, at the reset of the detector valid chain and at the
reset of the returning flag of the event handshake source. With the first of these stuck, a waiting access is not ended
on the reset status, and it ends with PSLVERR only after rst_n rises, when the core handshake acknowledges the request
as dropped. test=reset_cross cuts waiting accesses with a reset of four pclk cycles and times only an access that ends
without PSLVERR, so the late end with PSLVERR went unseen.

Tests
-----

test=reset_alone starts an UPDATE, and then a CORE_STATUS read, and lowers rst_n two to four nanoseconds after the
request starts, before the setup edge, for 12 pclk cycles. Each access must end with PSLVERR no more than four pclk
edges after the fall (two synchronizer edges and the completing edge, with one edge of margin). Both edges of rst_n are
placed a quarter period after a falling edge of the core clock, so that they never share a time step with the monitor.
The configuration written before the UPDATE is then checked on the stream after the reset, because the core loads it
anyway.

test=swap_wrap is a new run. Buffers A and B hold one word each, whose last dwell is 160 samples so that the wrap is
known in advance, and whose first phases differ so that the testbench can tell which buffer follows. SWAP is written 21
to 36 core cycles before a wrap. SEQ_CTRL is read three times after the SWAP completes and once more after the swap, and
SWAP_PENDING must read 1 exactly while RUNNING still shows the old buffer. A request counts as reaching the race when
the wrap took the swap more than one pclk cycle before the SWAP completed. The run stops after two in each direction and
fails without one in each. Seed 10 reached them with its first four requests.

test=detector ends with two resets with WINDOW 2 and 3, THRESH 1, CORR_MAX 8, a plant error of three samples and a first
dwell of eight samples, which puts the second boundary one beat after the first valid beat. Every beat is compared with
the model, and the correction must reach 3.

test=delay ends with raises of 1 and 7 on each band, each followed by the decrease back. The testbench measures the
latency from the UPDATE request to the start cycle once, and then chooses the pclk cycle of each request so that the
start cycle falls at each of the nine phases of a 9-sample dwell, raised and lowered. The band that changes sets the
length of the window (delays 12 and 20 to 27 for the high band, 40 to 47 and 20 for the low band, LOOP 9). As for every
window, the start cycle is taken from the first valid beat through the interface formula, the last valid beat must be
S - 13, and every valid beat, including the sign of each high-band sample, is compared with the model. A replayed sample
can therefore leave only inside the window. The dwell is nine samples because pclk is ten cycles of clk_hs, so with
8-sample dwells the start cycle moves only in steps of two cycles against the hops. The decreases that test=delay
already had reach two of the eight phases at seed 9 (0 and 2).

Kills by hand
-------------

Each mutation was made by hand in a copy of the RTL under build/h1 (rtl_m00 and so on), as the mutant netlist
(mutants/mutated.v of the sign-off output) has it after its multiplexer trees were built. The copies were compiled with
the sign-off command's Verilator options (bench/build.log.cmd) and run with the plusargs of the catching run::

    build/h1/m00/obj/bench +verilator+seed+1 +test=reset_alone +seed=4 +period_ns=1
    [19753366] write 0014: pslverr 0, expected 1
    build/h1/m26/obj/bench +verilator+seed+1 +test=swap_wrap +seed=10 +period_ns=1
    [1198421] SEQ_CTRL 00000300 after a swap from buffer 0: RUNNING 1 with SWAP_PENDING 1
    build/h1/m28/obj/bench +verilator+seed+1 +test=detector +seed=8 +period_ns=1
    [22403113] beat 22390 tuser 00, expected 01
    build/h1/m92/obj/bench +verilator+seed+1 +test=swap_wrap +seed=10 +period_ns=1
    [1578421] SEQ_CTRL 00000200 after a swap from buffer 1: RUNNING 0 with SWAP_PENDING 1
    build/h1/m99/obj/bench +verilator+seed+1 +test=reset_alone +seed=4 +period_ns=1
    [19919366] access of kind 0 waiting at the fall of rst_n ended 15 pclk edges later, at most 4 expected

The same runs on the mutant netlist itself (+signoff_mutant=N) failed in the same checks, and passed with no mutant. The
sign-off command then confirmed all five::

    signoff run signoff/cymbal_rcb.toml --only design,bench,coverage,mutants --out build/h1/signoff
    PASS  bench        16 of 16 items passed, 59 s
    PASS  coverage     3 of 3 items passed, 67 s
    PASS  mutants      2 of 2 items passed, 142 s
    all pass 100 % (at least 85), 30 of 30 caught (2 others proved equivalent, 2 set aside)
    control pass 100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 2 set aside)

.. list-table::
   :header-rows: 1

   * - figure
     - R05
     - R06
   * - bench runs
     - 9
     - 10
   * - bench time, all runs (Verilator, CPU)
     - 3.8 s
     - 4.1 s
   * - mutants caught, all modules
     - 27 of 30
     - 30 of 30
   * - mutants caught, control logic
     - 18 of 20
     - 20 of 20
   * - line coverage
     - 98.623% (788 of 799)
     - 98.623% (788 of 799)
   * - branch coverage
     - 97.638% (372 of 381)
     - 97.900% (373 of 381)

The branch now reached is the one that holds swap_sent while RUNNING differs from the target (rcb_regs.sv:379).

Not checked
-----------

Gate-level simulation of the new run was left to the next record: with the testbench of R07, the sign-off gatesim check
passed all runs on the synthesized and routed netlists (20 of 20 items). Over seeds 1 to 60 in Verilator, the four
changed runs failed at six seeds (reset_alone 15 and detector 15, 22, 36, 41 and 60), each with "m_axis_tvalid high
while rst_n is low" or "m_axis_tvalid not cleared by rst_n". In each, rst_n falls from the random delay of an existing
reset sequence in the same time step as the core clock edge on which the monitor samples. That race is described and
fixed in R07. A SWAP that reaches the core in the very cycle of the wrap (the swap_set branch at rcb_sequencer.sv:127)
is still not reached.
