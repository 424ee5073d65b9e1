R17 Review draws of mutants on the 1.2 bench
============================================

Release 1.2 runs the RTL of 1.1 unchanged, with a bench that answers the survivors of the review draws of mutants.
``make eco12-sources`` copies the testbench and tests of the 1.1 copy (``build/eco/src``, which ``make eco-sources``
patches) to ``build/eco_1_2/src`` and applies ``eco_1_2/tb.patch`` there. ``eco_1_2/design.json`` takes the RTL from
``build/eco/src/rtl`` and the bench from ``build/eco_1_2/src/tb``. It keeps the twelve runs of 1.1 with their seeds,
because the design check of the sign-off command allows at most twelve, so the new cases run inside the runs of
``test=apb``, ``test=sequence``, ``test=detector`` and ``test=lost_clock``.

The mutants check draws 30 mutants over all modules and 20 more in control logic, and the bars are 26 of 30 and 14 of
20. Each draw was run on the 1.1 bench and on the 1.2 bench, one run at a time on four cores::

    signoff run CONFIG --only mutants --seed N --out DIR -j 4

CONFIG is a configuration outside the tree that includes the locked limits and repeats the macro models and the scan
hold of ``signoff/cymbal_rcb_1_1.toml``, with ``design`` set to ``eco/design.json`` for 1.1 or ``eco_1_2/design.json``
for 1.2::

    include = "signoff/cymbal_rcb.limits.toml"
    design = "eco_1_2/design.json"

    [[macro]]
    name = "fakeregfile_64x64"
    model = ["models/fakeregfile_64x64.v"]
    # fakeram_256x128 and fakeram_256x64 the same way

    [[inserted]]
    hold = { scan_en = 0, scan_mode = 0 }
    ports = ["scan_in*", "scan_out*"]
    stage = "layout"
    reason = "scan flops, chains and lockup latches are added by the layout flow after synthesis"

Results
-------

.. list-table::
   :header-rows: 1

   * - draw
     - bench
     - all
     - control
     - verdict
   * - seed 1
     - 1.1
     - 25 of 30 (83.3%)
     - 14 of 20 (70.0%)
     - FAIL
   * - seed 1
     - 1.2
     - 27 of 30 (90.0%)
     - 17 of 20 (85.0%)
     - PASS
   * - seed 2
     - 1.1
     - 26 of 30 (86.7%)
     - 18 of 20 (90.0%)
     - PASS
   * - seed 2
     - 1.2
     - 28 of 30 (93.3%)
     - 19 of 20 (95.0%)
     - PASS
   * - seed 3
     - 1.1
     - 25 of 30 (83.3%)
     - 19 of 20 (95.0%)
     - FAIL
   * - seed 3
     - 1.2
     - 27 of 30 (90.0%)
     - 19 of 20 (95.0%)
     - PASS

The draws of seeds 2 and 3 on the 1.1 bench left the twelve survivors that the review of 1.1 listed (R14), under the
same numbers. Seed 1 draws other mutants than the sign-off draw, which runs without ``--seed``, and left eleven
survivors on the 1.1 bench. The sign-off draw still catches every mutant on the 1.2 bench (30 of 30 and 20 of 20, with
three proved equivalent and four set aside by rule and redrawn). The run of seed 1 on the 1.2 bench also ran the
design, bench and coverage checks::

    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        18 of 18 items passed, 148 s
    PASS  coverage     3 of 3 items passed, 148 s
    PASS  mutants      2 of 2 items passed, 272 s

Coverage is 99.19% of lines and 98.49% of branches, as in 1.1. The twelve runs take 8.1 s of simulation together.

Survivors
---------

Every survivor of the three draws is listed with its answer. A caught mutant fails the run named, and stays caught
with that run's seed raised by 12, 24, 36 and 48. The equivalences E1 to E9 are argued below.

.. list-table::
   :header-rows: 1
   :widths: 8 24 36 32

   * - draw
     - place
     - change
     - answer
   * - 2/13
     - rcb_clock_gate.sv:8
     - SE of the delay_hi write gate held at 1
     - equivalent, E1
   * - 2/22
     - rcb_regs.sv:490
     - a refused SWAP clears issued
     - not fixed by the interface, E2
   * - 2/23
     - rcb_regs.sv:557
     - swap_sent inverted when a core access completes
     - caught, test=sequence: SEQ_CTRL after presetn with buffer B running
   * - 2/27
     - rcb_sequencer.sv:147
     - swap_done raised while a swap is pending and not at the wrap
     - caught, test=sequence: SWAP_DONE read while the swap back is pending
   * - 2/107
     - rcb_delay_line.sv:43
     - the delay_lo macro read in every cycle
     - equivalent but for m_axis_tdata on invalid beats, E3
   * - 2/109
     - rcb_regs.sv:250
     - the crossing sources reset by the core reset alone
     - caught, test=lost_clock: rst_n while DRAIN waits on a stopped clock and a posted write
   * - 3/0
     - rcb_sequencer.sv:80
     - the prefetch runs while the core is halted
     - not fixed by the interface, E4
   * - 3/2
     - rcb_detector.sv:142
     - the correction resets to 4
     - equivalent, E5
   * - 3/15
     - rcb_apb_read.sv:54
     - paddr[15] left out of the read decode of the sequence windows
     - caught, test=apb: reads of 0xA000 and 0xAFFC
   * - 3/20
     - rcb_ram_2p64x64.sv:30
     - wen_in of the delay_hi macro held at 1
     - equivalent, E1
   * - 3/23
     - rcb_sequencer.sv:127
     - bit 6 of the SEQ_LAST that a pending swap carries held at 0
     - caught, test=sequence: swap to a buffer of 126 words
   * - 3/103
     - rcb_core.sv:295
     - coef_addr loaded by every command
     - equivalent, E6
   * - 1/8
     - rcb_delay_line.sv:43
     - the delay_lo macro read also with a delay below 8
     - equivalent but for m_axis_tdata on invalid beats, E3
   * - 1/12
     - rcb_detector.sv:90
     - with WINDOW 3 a boundary is used when its oldest beat is valid
     - caught, test=detector: updates at each phase of a 9-sample dwell
   * - 1/13
     - rcb_handshake_dst.sv:63
     - ack_accepted of the configuration crossing set in every busy cycle
     - equivalent, E7
   * - 1/15
     - rcb_sync.sv:19
     - the SWAP_PENDING status of the core never reaches pclk
     - caught, test=sequence: SEQ_CTRL after presetn with a swap pending
   * - 1/19
     - rcb_ram_2p64x64.sv:30
     - ren_in of the delay_hi macro held at 1
     - equivalent, E1
   * - 1/91
     - rcb_regs.sv:424
     - a sequence commit writes its data into coefficient staging word 1
     - caught, test=apb: a refused sequence commit inside a coefficient entry
   * - 1/93
     - rcb_handshake_dst.sv:38
     - the command destination leaves reset armed
     - equivalent, E8
   * - 1/97
     - rcb_regs.sv:425
     - an accepted sequence commit leaves the staging valid
     - caught, test=apb: a commit repeated, and a coefficient commit after a sequence commit
   * - 1/103
     - rcb_regs.sv:363
     - target_running inverted
     - equivalent, E9
   * - 1/104
     - rcb_regs.sv:554
     - target_running loaded outside WAIT_COMMAND
     - equivalent, E9
   * - 1/110
     - rcb_regs.sv:250
     - the crossing sources reset by the core reset, and only without presetn
     - caught, test=lost_clock: rst_n while DRAIN waits on a stopped clock and a posted write

New cases
---------

``test=apb`` reads and writes 0xA000 and 0xAFFC among the addresses outside the map. Its staging part stages word 0 of
a sequence entry between the words of a coefficient entry, commits a sequence entry twice, commits a coefficient entry
after a sequence commit, and commits a coefficient entry after a refused sequence commit, each read back. The bench's
staging model now gives word 0 of both windows one slot, as the RTL and the map's rule do, so that a sequence word 0
ends the staging of a coefficient word 0 and the reverse.

``test=sequence`` ends with a swap to a buffer of 126 words of 8 to 16 samples, requested just after a wrap so that the
core takes its SEQ_LAST (0x7D) from the pending request. While that buffer runs, a swap back is requested and checked
while pending: SWAP_DONE stays 0, SEQ_CTRL reads SWAP_PENDING, and a second SWAP and a commit to the pending buffer end
with PSLVERR, before and after a presetn alone. After the swap back, with buffer B running, presetn is applied again,
and after a CORE_STATUS read SEQ_CTRL must show RUNNING 1 without SWAP_PENDING and buffer A must take a commit. The
refusal of a second SWAP, which the 1.1 bench checked in about three quarters of the seeds, is now checked in every
seed of the run.

``test=detector`` ends with WINDOW 3, THRESH 3 and a plant error of 3 samples on dwells of 9 samples, with an UPDATE
whose start cycle falls at each of the nine phases of a dwell. Some boundaries then have a late window that runs into
the flushed window, and the model, which uses a boundary only when all 2W beats are valid, must agree on every beat.

``test=lost_clock`` stops the old clock, posts a sequence write that the stopped core cannot take, and requests a
switch, once each way. rst_n is then pulsed while DRAIN waits. The core reset counts as halted and empties the
crossing, so STOP must be seen and the old clock must be declared lost between the bound and the bound plus 16 cycles
after the fall of rst_n. With the seed of the design description both cases end 7 cycles past the bound (263 cycles at
a bound of 256, 307 at 300).

Equivalences
------------

Each argument names what the mutant can change and why no port differs under the interface's rules (scan_mode 0,
delays of 0 to 248, rst_n and presetn of at least four pclk cycles). Each was also checked in simulation: a copy of the
bench folded every port into a signature at each edge of clk_hs, clk_ls and pclk, and the twelve runs with the seeds of
the design description and with them raised by 100 and by 200 gave the same 36 signatures with and without the mutant.
For E3 that holds with m_axis_tdata masked by m_axis_tvalid, and the unmasked signatures differ. This is evidence, not a
proof.

**E1** (2/13, 3/20, 1/19). The macro writes at a rising wclk only when wen_in is 1 and reads at a rising rclk only when
ren_in is 1. Each clock gate opens for an edge only when its enable was 1 before that edge, and the macro pin carries
the same enable, so gate and pin agree at every edge. Holding either one at 1 (SE at 1 opens the gate at every edge)
leaves the edges at which the macro writes or reads unchanged.

**E2** (2/22). issued is read only while an access waits. Every wait on the core sets it to 0 as it starts, except a
sequence commit that waits for room in the posted queue (WAIT_POST), where it keeps the value of the last core access
or UPDATE. It reaches a port only through held: presetn during WAIT_POST sets held when issued is 1, and core accesses
are then refused until the transfer in flight is answered. The mutant clears issued after a refused SWAP, so after
presetn in such a wait RATE.CORE_READY reads 1 and the next core access waits on the core. The interface keeps held
through presetn for a request that was held or sent by the access that presetn ended, and a waiting commit has sent
none, so it does not fix either outcome, and both keep the bound of 128 wait cycles. A directed run outside the bench
(core clock stopped, two posted commits, presetn 20 cycles into the third commit's wait) read after presetn:

.. list-table::
   :header-rows: 1

   * - history before the wait
     - RTL
     - mutant 2/22
   * - a core access completed since the last presetn
     - RATE 0x00000000, CORE_STATUS refused at once
     - the same
   * - the same, then a SWAP refused during rst_n
     - RATE 0x00000000, CORE_STATUS refused at once
     - RATE 0x00000100, CORE_STATUS ends with PSLVERR after 128 wait cycles
   * - presetn, and no core access since
     - RATE 0x00000100, CORE_STATUS ends with PSLVERR after 128 wait cycles
     - the same

The RTL's answer therefore depends on whether a core access completed since the last presetn. This is listed under
open points.

**E3** (2/107, 1/8). The macro read only loads its output register, whose lanes reach data_out only with a delay of 8
or more. The write pointer runs d + 1 lanes ahead of the read pointer, and 9 <= d + 1 <= 249 keeps it out of the word
being read, so an extra read of that word returns what the first read returned. The output register differs only in
the up to three cycles after the read pointer jumps at a start cycle S, or after the short path was in use. Those
lanes carry low-band samples taken before S, which only beats of the flushed window use, where m_axis_tvalid is low,
m_axis_tuser is 00 and m_axis_tdata is not defined. The detector uses a boundary only when all its beats are valid.

**E4** (3/0). halted clears only with the core reset, which also resets the sequencer, so a word fetched while halted
never reaches a hop. The fetch reads the running buffer, and in its one core cycle keeps the engine off the sequence
buffers, so a posted write that DRAIN waits for can land one core cycle later and DRAIN can end one pclk cycle later.
The interface bounds DRAIN but does not fix its length.

**E5** (3/2). The correction holds 4 only while the core is in reset. The shadow CORR_MAX is 0 in reset and until the
first configuration load, which needs a crossing transfer, so the clamp brings the correction to 0 in the first core
cycle after the reset. Until then it reaches only the sign stage's pointer, which is recomputed in every cycle and read
only for a queued hop, and the hop queue stays empty until the start cycle. CORE_STATUS is refused during the reset.

**E6** (3/103). coef_addr is read only by the four coefficient macros, which act only on an edge with ce high. Every
assignment that sets a coef_ce bit sets coef_addr in the same cycle, in the RTL and in the mutant, so the address is
the same at every enabled edge. The mutant moves the address pins only while all four macros are idle, and their
outputs hold.

**E7** (1/13). The pclk side reads ack_accepted only with ack high, and ack falls only after it has dropped req.
Whenever ack rises, both write ack_accepted in the same edge with the same value (0 for a request dropped after reset,
1 for a finished transfer). While ack is high, busy and take are 0, so the mutant writes only while ack is low, where
the value is not read.

**E8** (1/93). The destination starts unarmed so that a request still high when the core leaves reset is acknowledged
as dropped. The source drops req within three pclk edges of the core reset, through two synchronizer stages and its
abort, and starts nothing while the reset status is high. rst_n lasts at least four pclk cycles, RESTART holds the
core reset for at least four, and the core leaves reset two core edges after the release, so the request synchronizer
has sampled the low request by then, also when the core clock stood still during the reset. The destination never
leaves reset with the request seen, and arming it early changes nothing.

**E9** (1/103, 1/104). target_running is read only under swap_sent, in SWAP_PENDING and in the clear of swap_sent.
swap_sent is set by the answer of an accepted SWAP, in the edge that loads target_running. The answer and the core's
RUNNING and SWAP_PENDING status leave the core in one core edge and pass through two-stage synchronizers on the same
pclk edges, so in simulation swap_sent clears within two cycles, before the next access can be decoded, also when a
wrap takes the swap before the answer arrives (test=swap_wrap). The inverted target changes SWAP_PENDING only inside
those cycles, and 1/104 loads the target only when a later transfer completes, after swap_sent has cleared. swap_sent
covers a skew between the two synchronizers that a metastable sample can add in silicon, which a zero-delay simulation
does not produce.

Bench
-----

``make eco12-bench`` runs the twelve runs of ``eco_1_2/design.json`` in the simulator with the clock periods of the
design description::

    PASS  +test=workload +seed=1
    PASS  +test=rate_ls +seed=2
    PASS  +test=switch +seed=3
    PASS  +test=reset_alone +seed=4
    PASS  +test=reset_cross +seed=5
    PASS  +test=apb +seed=6
    PASS  +test=sequence +seed=7
    PASS  +test=detector +seed=8
    PASS  +test=delay +seed=9
    PASS  +test=swap_wrap +seed=10
    PASS  +test=lost_clock +seed=11
    PASS  +test=core_stopped +seed=12
    eco12-bench: 12 of 12 runs passed

``make eco12-bench-case`` runs the same with the tuser check inverted and with the verdict line removed
(``tests/cases/bench_sweep_*.sed``), and passes only when every run of each fails::

    inverted_check: 12 of 12 runs failed
    FAIL  +test=workload +seed=1, exit 1: ERROR: build/eco_1_2/bench/cases/inverted_check/cymbal_rcb_tb.sv:183: beat 99 tuser 00, expected 00
    no_verdict: 12 of 12 runs failed
    FAIL  +test=workload +seed=1, exit 0: run ended

``make eco12-bench-sweep SWEEP_SEEDS=20`` runs every test over seeds 1 to 20, each of the twelve 20 of 20::

    all               240    240
    seeds 1 to 20, 4 jobs, 19 s, bench build/eco_1_2/src/tb/cymbal_rcb_tb.sv

The same over 50 seeds gave 600 of 600.

Open points
-----------

- The outcome of presetn while a sequence commit waits for room (E2) depends on the history since the last presetn.
  The interface now states both outcomes (section "Access timing"); neither exceeds the bound of 128 wait cycles, and
  the mutant stays argued, not tested.
- E9 rests on the simulation's synchronizers, whose two stages take every crossing signal on the same edges.
- The equivalences are argued and checked over 36 runs each, not proved, and the sign-off command's proof decided
  none of them. E2, E3 and E4 can change ports, in cases that the interface leaves open.
