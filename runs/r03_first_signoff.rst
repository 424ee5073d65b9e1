R03 First routed layout and whole sign-off
==========================================

TAPS 8 (32,540 cells from synthesis) was taken through the tree, routing, fill and GDS on the first-estimate core, and
the whole sign-off ran on it (commit 3e6a899, bench with the workload run only). The verdict was SIGNOFF FAIL.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack, all modes, SS, TT, FF
     - pass: setup +25.5 ps (func_hs, SS), hold +10.4 ps (FF)
   * - clocks, electrical, sdc, constrained, exceptions
     - pass
   * - placement, routing, grid, drc, lvs, equiv, rtl, gatesim
     - pass (0 router markers, 0 DRC markers beyond the stock ones)
   * - power
     - 47.8 mW on the workload at TT, 28.8 mW of it in the macros
   * - ir
     - fail: VDD 5.37%, VSS 8.84% (limit 3%), worst at the delay-line macros
   * - coverage
     - fail: lines 80.0%, branches 73.9% (limit 90%), one bench run only
   * - mutants
     - fail: 20 of 30 and 13 of 20 caught (limits 85% and 70%)
   * - structure
     - fail: paddr[1:0] unread
   * - crossings
     - fail: 2,736 crossings with no entry
   * - record
     - error: no runs/signoff.csv yet

Lines from the report::

    slack PASS setup/func_hs/SS | 0.025463 ns (at least 0), u_core/loop_latency[0] to u_core/u_datapath/u_sign/pointer_q[15]
    ir FAIL drop/VDD | 5.366 % (at most 3), 37.6 mV at u_core/u_datapath/u_delay_hi/u_ram/u_macro (14.34, 50.112)
    ir FAIL drop/VSS | 8.836 % (at most 3), 61.9 mV at u_core/u_datapath/u_delay_lo/u_ram/u_macro (14.34, 18.096)

Clock insertion from either source pin was about 223 ps (62 ps to the root output, a 160 ps tree) against 350 ps. The
routed utilization was 52.6% against the 56% target, since synthesis gave less cell area than the plan assumed.

Fixes that followed: paddr[1:0] are listed as unread, since every access is a whole word; every crossing is listed with
its scheme (structure and crossings then passed on the same netlist); the outline is resized from the routed area for
56% and the bump array and macro straps are reworked for the drop (R04). Coverage and mutants wait for the whole bench.
