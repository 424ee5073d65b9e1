R12 Functional ECO of release 1.1 on the 1.0 layout
====================================================

Release 1.1 changes the rate-switch state machine, the APB register side and one top-level assign (the interface
document gives the behaviour). It was made as a functional ECO on the routed database of 1.0, rebuilt by the unchanged
1.0 flow. Commit 847c350 was cloned into an empty folder and ``make eco-signoff SIGNOFF_FLAGS=--record`` ran every
stage: the 1.0 flow to its routed database (DEF sha256 05c5e052..., as R09 and R11), the patched RTL, its synthesis,
the ECO stage (``flow/eco_patch.tcl``), the final database, GDS and views of 1.1, the whole sign-off of
``signoff/cymbal_rcb_1_1.toml`` and the own checks.

Estimate
--------

The goals on the ECO were set before it ran, from the synthesized patch. A signature comparison of the 1.0 and 1.1
netlists after synthesis (4,096 random vectors on every register, port and macro output, matched by register name)
found 65 registers whose next state or asynchronous clear changed or that are new, 14 of them new. Their fan-in cones
in the 1.1 netlist hold 750 gates, of which 249 compute a function that no net of 1.0 computes. The estimate was
therefore about 263 added cells (249 gates and 14 registers) and about 800 rerouted nets (three for each added cell).
The goals allow about half as much again: cells_added at most 400, nets_rerouted at most 1,000. A random comparison
can miss a change that only rare states show, such as the settle count of 32, so the estimate is a size and not the
list of changes.

Result
------

The 1.1 netlist after synthesis has 32,863 cells against 32,540 for 1.0. The stage first gives it the scan structure of
the database: each register that is a scan flop in 1.0 becomes that flop again with its chain inputs, the lockup latch
and the scan outputs are added, every register keeps its 1.0 cell, and the new gate names take a prefix so that none
pairs with an old gate by name. The netlist update then keeps every cell that still serves. Four registers of the two
crossing sources were renamed by the new synthesis, because their reset moved into logic, and keep their cell, place
and chain under the new name.

.. list-table:: The ECO against the 1.0 database (eco_changes.txt of the stage, and the sign-off's frozen check)
   :header-rows: 1

   * - figure
     - ECO stage
     - sign-off
   * - cells added
     - 173 (14 registers, 119 gates of the netlist, 40 inverters and ties of the update)
     - 177 (the four renamed registers counted again)
   * - cells removed
     - 35 (32 gates of the replaced cones, hold buffers hold3707, hold3708, hold4232)
     - 39
   * - cells resized, moved
     - 0, 0
     - 0, 0
   * - nets rerouted
     - 354
     - 375
   * - fill cells changed
     - 431
     - 
   * - scan chain links kept, broken
     - 5,906, 0
     - 
   * - clock tree and port buffer cells changed
     - 0
     - 

The 14 new registers stay outside the scan chains (u_rate_switch clock_lost, lost_hs, lost_ls and lost_side; u_regs
held, irq_enable[7], irq_status[7] and wait_count[6:0]). Each hangs on the nearest existing pclk leaf, so the clock tree
gains sinks but no cell. The stage repaired the touched paths with every other cell and net held, and found nothing to
repair. The router left no violation and the wiring check no fault. A rerun gave the same DEF, byte for byte (sha256
0e718dfb...), in the working tree and in this clone.

.. list-table:: Worst slack before and after the ECO, from the stage's extraction (ps)
   :header-rows: 1

   * - scene
     - setup, 1.0
     - setup, 1.1
     - hold, 1.0
     - hold, 1.1
     - touched paths, setup / hold
   * - func_hs, SS
     - 32.9
     - 32.9
     - 27.1
     - 27.1
     - 318.7 / 62.3
   * - func_hs, FF
     - 251.5
     - 251.4
     - 10.2
     - 10.2
     - 514.3 / 21.8
   * - func_ls, SS
     - 204.6
     - 204.5
     - 27.1
     - 27.1
     - 568.7 / 62.3
   * - scan_shift, SS
     - 280.5
     - 280.5
     - 27.1
     - 27.1
     - 4476.8 / 49.2

The worst setup and hold paths of func_hs are those of 1.0 (``make worst-paths`` and ``make eco-worst-paths``), in the
coefficient multipliers and the scan links of the command crossing, which the ECO did not touch::

    1   32.9  u_core/u_datapath/u_branch_hi1/coef_q[4][11]$_DFFE_PP_/QN -> u_core/u_datapath/u_branch_hi1/part_high_q[4][19]$_DFF_P_/D
    1   10.2  u_core/u_command_dst/ack_data[2]$_DFFE_PP_/QN -> u_core/u_command_dst/ack_data[11]$_DFFE_PP_/SI

The new path from RESTART to the asynchronous clears of m_axis_tvalid, m_axis_tuser and lo_hop is a recovery check
under the 1,000 ps bound of the crossings, with 807 ps to spare.

.. image:: r12_eco.png

``r12_eco.png`` (``make eco-picture``, ``flow/eco_picture.py``) shows the 1.1 layout with each added cell marked. They
lie in the pclk logic under the APB pins of the north edge, beside the cells they replace, and the wait counter sits
near the top edge.

Sign-off
--------

::

    PASS  frozen       7 of 7 items passed, 124 s
    PASS  slack        66 of 66 items passed, 140 s
    PASS  bench        18 of 18 items passed, 168 s
    PASS  coverage     3 of 3 items passed, 172 s
    PASS  equiv        6 of 6 items passed, 172 s
    PASS  gatesim      24 of 24 items passed, 454 s
    PASS  drc          3 of 3 items passed, 468 s
    PASS  mutants      2 of 2 items passed, 489 s
    PASS  rtl          7 of 7 items passed, 677 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS cymbal_rcb_1_1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup slack was +37.9, +228.7 and +763.4 ps in func_hs, func_ls and scan_shift at SS, and hold +10.0 ps at FF, as in
1.0. Of the 50 mutants drawn, 21 fell in the changed modules (rcb_rate_switch, rcb_regs, rcb_apb_read and the top), and
20 were caught while one was proved to change no output. Coverage was 98.39% of lines and 97.99% of branches, under the
98.6% of lines of 1.0, because the two branches that no run had reached in 1.0 (a SWITCH timeout on clk_hs, a posted
write waiting through rst_n) grew with the patch. Two bench cases were added for them (commit e26b3c2), and R13 ran the
sign-off on that bench.

Own checks
----------

Clock check, utilization (56.32%), SLVT (7.81%), scan shift through all eight chains, pointer latency (4), the rate
switch on the 1.1 RTL and the routed netlist without delays (41 switches, one timeout and a dead old clock each way,
500 ps minimum referred phase), the read-back of the 1.1 views and the fifteen lost-clock cases on the RTL and the
routed netlist passed. Two failed::

    ERROR: tests/xcheck/xcheck_tb.sv:64: 133361 ID 52430101
    XCHECK FAIL 1

    ERROR: build/eco/src/tests/rate_switch/rate_switch_tb.sv:87: 8836277 outputs changed 2600813 ps after the root edge, after they were read
    ERROR: build/eco/src/tests/rate_switch/rate_switch_tb.sv:87: 48131276 root  low phase of 498 ps at the ports (471 ps at the root)
    FIGURE root_delay_ps clk_hs rise 59 fall 86, clk_ls rise 57 fall 86
    RATE SWITCH FAIL 66

The four-state check still expected the ID of 1.0, and now reads the 1.1 copy of its testbench, which expects
0x52430101. The rate-switch run with routed delays failed in two ways, both in the testbench. The loss of the old clock
clears the outputs asynchronously 2.6 us after the last root edge, which the settle check took for a late output. It
now ignores a change after the root has been still for two periods. The testbench refers each root edge back to the
clock pin by the shortest delay that it has seen for that leg and direction. The simulator gives the root cell the
delay of the input that changed last, so a clk_hs fall that came just after a clk_ls edge took the clk_ls arc (86 ps
against 88). From then on every steady clk_hs low phase, 471 ps at the root as in R08, was referred as 498 ps. A leg's
delay is now learned only from edges after which the other clock has not moved. The 1.0 copy of the testbench has the
same way of learning, and passed in R08 and R11 because no such edge pair came up there. R14 ran the fixed tests on the
same layout.
