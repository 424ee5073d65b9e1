R27 Release 2.2: the functional ECO on the 2.0 layout
=====================================================

The fix of run R26 is a patch of the 2.0 RTL (``eco_2_2/rtl.patch``), brought into the routed 2.0 database as the 1.1
ECO was, with its new registers scanned and stitched as the 1.2 ECO did (``eco_2_2/flow.mk``). This record covers the
stages, the timing that the first versions of the patch missed, the scan stitching, and the checks of 2.0 on the ECO's
netlist. The sign-off is run R28.

Stages
------

``make eco22-sources`` copies the 2.0 RTL, tests and bench and applies the patch and the test patches that expect the
new ID. ``make eco22-synth`` synthesizes the copy as 2.0 was, against the func_hs constraints of the 1.1 GHz grade.
``make eco22-patch`` runs ``flow/eco_patch.tcl`` on ``build/rel_2_0/flow/route.odb``, which it requires but never
rebuilds: the netlist update keeps every start cell that still serves, places the new cells beside their logic,
repairs only new cells, and reroutes the touched nets. ``make eco22-route`` runs ``flow/scan_eco.tcl``, which swaps the
new flops for scan flops and stitches them. ``make eco22-gds``, ``eco22-views`` and ``eco22-sdf`` run the 2.0 recipes on
``build/eco_2_2``. From a clean database the stages take about five minutes on eight threads.

Timing of the patch
-------------------

The first versions of the patch computed the end of the flushed window from the correction in the same cycle as the
step. The ECO's layout then missed setup at SS in func_hs at both grades:

.. list-table::
   :header-rows: 1

   * - patch version
     - worst path
     - setup, 1.1 GHz / 1.0 GHz
   * - window length from the next value of the correction
     - threshold_q to window_q, through the compare, the step, both clamps and the window adders
     - -517 / -426 ps
   * - compare in the cycle of the step, two clamps
     - threshold_q to correction
     - -294 / -203 ps
   * - step registered, window reloaded two cycles after S through a subtracter
     - correction to window_q
     - -263 / -172 ps
   * - window length registered, adders from the correction
     - correction to window_load_q
     - -122 / -31 ps
   * - the LOOP and D_hi sum registered as well (final)
     - earlier_q to step_up_q, the sum and compare of the loop filter
     - +8.9 / +99.9 ps

Synthesis alone gave the correction-to-window path 96 ps of slack with ideal wires. The netlist update reuses logic it
finds equivalent and keeps the old gates, sized for short paths, and its repair touches new cells only, so the ECO
lost about 0.4 ns on that path. The final patch leaves each cone a short one: the loop filter's sum and compare into a
register, the step and both clamps into the correction, one adder and a compare into the window length. An
unrestricted repair round, clearing the changed cones before the update, and the layout tool's own layout update were
tried on earlier versions and not kept: they gained 18 to 190 ps but moved up to 868 start cells.

Scan
----

The patch adds 53 registers (the window length, the LOOP and D_hi sum, the start delay, the late flags beside tuser,
the event register, the decision's THRESH and CORR_MAX, the late CORR_MAX, the used and step flags). The netlist stage
leaves them out of the chains, and the scan stage swaps each for a scan flop and joins it to its own tree's part of the
order where it lengthens the links least, a core flop ahead of the last core flop so that the lockup latch keeps its
source. It then moves the cut points so that the chains stay within one register, and writes its own stitching log
(``build/eco_2_2/flow/stitch.log``). The stage stops if it finds another count of unscanned flops than the netlist
added, and the rule fails unless the routed DEF holds exactly the 44 plain flops of 2.0::

    eco22-route: 53 new flops to scan
    scan: chain 0 has 746 flops    (chains 1 and 2 the same)
    scan: chain 3 has 745 flops    (chains 4 to 7 the same)
    PASS  5963 of 6007 flops in the chains, 44 unscanned
    PASS  chain lengths 745 to 746, within one register
    PASS  67 of 67 listed registers in the chains

The 67 are the 14 registers of 1.1 and the 53 of 2.2. 106 chain links changed, and the scan-out buffers of chains 0
to 6 take another source; they are listed in a comment of the [frozen] table, since neither its placement nor its
clock_tree item sees a relink.

Result
------

Against the 2.0 DEF the ECO removed, resized or moved 122 start cells and added 53 registers on new sinks of the
clock tree's leaves; every one is in the [frozen] table's except list, and every other start cell keeps its cell and
place. The sign-off counts 399 cells added, 69 removed and 821 nets rerouted.

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0
     - 2.2
   * - setup, func_hs at SS, 1.1 GHz / 1.0 GHz
     - +30.0 / +121.0 ps
     - +8.9 / +99.9 ps
   * - setup, func_ls at SS
     - +314 ps
     - +313 ps
   * - hold at FF, every mode
     - +12.0 ps
     - +9.3 ps
   * - routed utilization
     - 56.46%
     - 56.66%
   * - SLVT share of cells
     - 7.71%
     - 7.82%
   * - core skew, insertion from clk_hs
     - 18.4, 230.0 ps
     - 20.4, 232.1 ps
   * - scan_en, setup at SS / hold at FF
     - +4,432 / +9.9 ps
     - +4,432 / +10.1 ps
   * - synthesized cells
     - 33,201
     - 33,298

The checks of 2.0 on the ECO's netlist pass at both grades: the rate switch (41 switches, 454.5 ps minimum root phase
at 1.1 GHz), the lost clock (15 of 15 cases), scan shift, capture (0 errors), scan entry and exit, the four-state check,
the control unit test and the pointer latency. The rate switch with routed delays runs in make signoff (run R29).
