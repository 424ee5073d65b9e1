R07 Bench races and the seed sweep
==================================

The top-level testbench compares every beat, hop and register access of Cymbal-RCB with the reference model. Its runs
in CI use one seed each and pass. Over seeds 1 to 100, test=sequence and test=reset_cross failed on some seeds, and so
did test=detector and test=reset_alone, which lower rst_n in the same way. Each failure was traced to the testbench,
where the design had given an outcome that ``doc/interface.rst`` allows. The RTL was not changed, and the testbench
change is confined to the checks below.

Swap taken at the wrap after the request
----------------------------------------

test=sequence loads buffer B with four posted entries, requests a swap at once, and then expects SEQ_CTRL to read
SWAP_PENDING 1 with RUNNING 0 and a second SWAP to end with PSLVERR. The SWAP write waits about 19 pclk cycles for the
posted writes, and the testbench took for granted that no wrap would come before its two checks. The sequence of
buffer A wraps every 130 to 640 cycles, so in some seeds the wrap falls just after the request has reached the core. The
core then takes the swap at that wrap, as the interface requires ("SWAP and the wrap in the same core cycle" under Where
requests meet: the swap request that reaches the core in or before the cycle of the wrap is taken at that wrap). The
readback then shows RUNNING 1, or still SWAP_PENDING 1 while the status crosses to pclk, and the second SWAP is
accepted because no swap is pending. From there the schedule of the testbench is one swap behind, and the later errors
follow from the first. Seed 61, four-state simulator, with +trace:

.. code-block:: text

   [3010713] cycle 3010 apb write 0020 00010003 strobe f -> 00000000 err 0 waits 19
   [3011113] cycle 3011 wrap at hop 3011, swap state 1 requested 2806 answered -1
   [3030713] cycle 3030 apb read 0020 00000000 strobe 0 -> 00000203 err 0 waits 0
   [3090713] cycle 3090 apb write 0020 00010003 strobe f -> 00000001 err 0 waits 4
   [3090713] write 0020: pslverr 0, expected 1

The hop at cycle 3011 carries the phase of the first descriptor of buffer B, so the swap was taken at that wrap. Other
seeds fail one step earlier, when the wrap comes before the SWAP answer reaches pclk and the readback gives 00000103.

The fix computes the edge of the next wrap from the schedule that the testbench already keeps. The pending status and
the refusal of a second SWAP are checked as before when the swap has not been taken and the next wrap is more than 60
core cycles away, which covers both accesses (about 30 cycles) with a margin. Otherwise SEQ_CTRL must read either
00000203, or 00000103 once the testbench has seen the swap taken, and no second SWAP is made. Over seeds 1 to 400 the
refusal was checked in 310 runs, seed 7 of CI among them, and the other 90 read 00000203 (57 runs) or 00000103 (33
runs).

rst_n on a clock edge
---------------------

The testbench lowers rst_n after a random delay with a resolution of 1 ps, while the edges of clk_hs lie at 0.113 and
0.613 ns past each nanosecond. About one fall in 500 lands exactly on a core clock edge. The checker on the rising edge
and the monitor on the falling edge then see rst_n low in the same time step in which the asynchronous clear of
m_axis_tvalid and lo_hop is still to be applied, and report the old value:

.. code-block:: text

   [26210613] m_axis_tvalid not cleared by rst_n
   [24135613] m_axis_tvalid not cleared by rst_n (rst_n fell at 24135613, now 24135613)
   [28987113] m_axis_tvalid high while rst_n is low (rst_n fell at 28987113, now 28987113)

The first line is test=reset_cross at seed 45. The other two come from a copy that records the time of the fall. Such a
copy draws other seeds, so the failing seeds move, but every failure had the fall in the same time step as the edge that
reported it. The interface gives m_axis_tvalid as low "from the first edge after rst_n falls (the register clears
asynchronously)", and lo_hop as clearing asynchronously with rst_n. An edge in the same instant as the fall is not after
it, so either value is legal there.

The fix keeps a copy of rst_n that is updated with a nonblocking assignment, so it holds the value from before the
current time step. Both checks of the cleared outputs now apply only when that copy is also low. The always block that
updates it is placed last in the module, because a thread added ahead of the others changes the random seeds that they
draw, and the stimulus of every seed would change with it. The checks still catch a missing clear. A copy of the RTL in
which m_axis_tvalid clears only at the clock edge fails test=reset_cross and test=reset_alone at seed 5 with
"m_axis_tvalid not cleared by rst_n".

Results
-------

The committed testbench and the same testbench with the fix, over seeds 1 to 100 (passing runs out of 100). The
four-state runs were made with ``make bench-sweep``, the Verilator runs one by one from a build with ``--binary
--timing``:

.. list-table::
   :header-rows: 1

   * - test
     - four-state, committed
     - four-state, fixed
     - Verilator, committed
     - Verilator, fixed
   * - sequence
     - 83
     - 100
     - 89
     - 100
   * - reset_cross
     - 92
     - 100
     - 98
     - 100
   * - detector
     - 95
     - 100
     - 95
     - 100
   * - reset_alone
     - 99
     - 100
     - 100
     - 100
   * - workload
     - 99
     - 99
     - 100
     - 100
   * - rate_ls, switch, apb, delay
     - 100 each
     - 100 each
     - 100 each
     - 100 each

The fixed Verilator build also holds the tests being added in parallel (swap_wrap among them), all of which passed on
seeds 1 to 100. With those tests and without the fix, the four-state simulator fails test=detector at 9 of seeds 1 to
100 on the same rst_n check, and the fix clears all nine. Verilator stops at the first error, and draws other random
values than the four-state simulator, so its failing seeds differ. On the committed testbench the four-state simulator
failed test=sequence at seed 61 but not at 52 or 53, and Verilator at 52. test=reset_cross passed at seed 31 in both,
and failed at seeds 28, 45, 56, 59, 84, 86, 92 and 93 in the four-state simulator.

With the fix, 2,999 of 3,000 four-state runs passed over seeds 1 to 300. The one failure is described below.

MISSED_BOUNDARY read before the flag arrives
--------------------------------------------

test=workload failed at seed 80, with and without the fix above:

.. code-block:: text

   [68928113] MODEL late boundary at sample 68888, pointer 68887 (hop edge 68878 loop 9 corr 0), next corr change at -1
   [68942097] cycle 68941 apb read 0024 00000000 strobe 0 -> 00000011 err 0 waits 0
   [68958097] MISSED_BOUNDARY 0, model has 1 late boundaries outside windows and 0 inside

The first line comes from a copy of the model that prints each late boundary. The model counts a late boundary when it
checks the beat that uses the sample, about nine cycles after the sign stage of the design has decided it. The flag then
crosses to pclk, and the final status check read IRQ_STATUS in between. A second read ten pclk cycles later gave
00000019, with MISSED_BOUNDARY set. In this seed the model counted the boundary 16 ps after the read had started.

The status check now records when the model last counted a late boundary. If MISSED_BOUNDARY reads 0 while the model
has counted one less than 40 ns before the read began, the check reads IRQ_STATUS again ten pclk cycles later and uses
that value. A flag that is missing for longer still fails.

That tolerance let a mutant of the event handshake survive (rcb_core.sv:440, event_send stuck at 1, so the handshake
carries empty events back to back). The mutant delivers every event, but an event then waits for the empty transfer in
flight, and the testbench of R06 caught it only because its status check read IRQ_STATUS within a few pclk cycles of an
event. No latency for IRQ_STATUS was specified, so the interface now gives one: an event raised while no other is in
flight sets its bit and raises irq within 5 pclk cycles (for WRAP_NO_SWAP, counted from the lo_hop of the wrap).
test=swap_wrap ends with six wraps without a swap, with only WRAP_NO_SWAP enabled, and times the rise of irq after each.

.. list-table:: irq after a wrap without a swap, four-state simulator, test=swap_wrap (ns)
   :header-rows: 1

   * - seed
     - RTL
     - RTL with event_send stuck at 1
   * - 10
     - 33.1 to 39.1
     - 43.1 to 87.1, fails
   * - 13 to 16
     - 33.1 to 39.5
     - up to 93, each fails

The sign-off mutation check then caught all 30 mutants drawn over all modules and all 20 in control logic.

Seed sweep
----------

``make bench-sweep`` runs every test of ``design.json`` over seeds 1 to SWEEP_SEEDS (50) in the four-state simulator,
SWEEP_JOBS (4) runs at a time, from one compile of the testbench. It writes one line for each run to
``build/sweep/results.txt`` and the pass counts to ``build/sweep/summary.txt``, and fails if any run fails. A run
passes only on exit 0 with BENCH PASS as its last line and no BENCH FAIL. ``make bench-sweep-case`` runs it on two
edited copies of the testbench, one with the tuser check inverted and one that never prints its verdict, and passes
only when every run of both fails. It gave 20 of 20 failing runs for each.

One run through the simulate script, compile included, takes 0.2 to 0.7 s (three runs each, on the shared machine):

.. list-table::
   :header-rows: 1

   * - test
     - seed
     - core cycles
     - wall time (s)
   * - workload
     - 1
     - 69,647
     - 0.5 to 0.7
   * - rate_ls
     - 2
     - 25,825
     - 0.4
   * - switch
     - 3
     - 18,021
     - 0.3 to 0.4
   * - reset_alone
     - 4
     - 26,115
     - 0.4 to 0.5
   * - reset_cross
     - 5
     - 48,854
     - 0.5 to 0.6
   * - apb
     - 6
     - 16,184
     - 0.3 to 0.4
   * - sequence
     - 7
     - 5,808
     - 0.2 to 0.3
   * - detector
     - 8
     - 23,936
     - 0.4 to 0.6
   * - delay
     - 9
     - 26,618
     - 0.4 to 0.5
   * - swap_wrap
     - 10
     - 2,767
     - 0.2 to 0.3

The sweep of 50 seeds (500 runs) took 15 to 17 s.

Sweep of the merged testbench
-----------------------------

With the tests of R06, the three fixes and the irq latency check, every run passed (four-state simulator, commit of
this record):

.. list-table::
   :header-rows: 1

   * - sweep
     - runs
     - passed
   * - ``make bench-sweep`` (seeds 1 to 50)
     - 500
     - 500
   * - ``make bench-sweep SWEEP_SEEDS=500``
     - 5,000
     - 5,000

Each of the ten tests passed at every seed. The sign-off command's design, bench, coverage, mutants and gatesim checks
passed on the same testbench::

    signoff run signoff/cymbal_rcb.toml --only design,bench,coverage,mutants,gatesim --out build/bench_check3
    PASS  bench        16 of 16 items passed, 82 s
    PASS  coverage     3 of 3 items passed, 109 s
    PASS  mutants      2 of 2 items passed, 171 s
    PASS  gatesim      20 of 20 items passed, 191 s

Line coverage is 98.62% and branch coverage 97.90%. The sweep runs the RTL only. The Verilator runs of the sign-off
command use each test's own seed, and Verilator sweeps were made only for the table above.
