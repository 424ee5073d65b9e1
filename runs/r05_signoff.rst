R05 Whole sign-off at RTL freeze
================================

The frozen RTL (commit 20e05b7) was rebuilt from synthesis to GDS on the frozen outline and signed off at commit c91846e.
The verdict is SIGNOFF PASS, with every check passed or not applicable, in all three modes at SS, TT and FF. The
project's own checks passed on the same layout.

The run before it failed two checks. electrical found 17 scan-enable pins at 394 ps of slew against 320 ps at SS,
behind an INVx1 with 16 loads. scan_en and scan_mode are constant under case analysis in every mode, so neither repair
nor the flow's own reports saw slew on their trees. The route stage now upsizes every driver with eight or more loads in
those trees to x4 (198 cells) before detailed routing. crossings found the new SEQ_EN status bit unlisted, and it was
added to the synchronizer entry.

Lines from the report::

    PASS  slack        66 of 66 items passed
    PASS  electrical   19 of 19 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    SIGNOFF PASS cymbal_rcb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    ir: 1.9186 % (at most 3), 13.4 mV at u_core/u_datapath/u_delay_hi/u_ram/u_macro
    ir: 2.279 % (at most 3), 16 mV at u_core/u_datapath/u_delay_lo/u_ram/u_macro

.. list-table::
   :header-rows: 1

   * - figure
     - before the fix
     - R05
   * - worst slew at SS
     - 394 ps (17 pins over)
     - within limits
   * - setup slack, func_hs, SS
     - +36.9 ps
     - +37.9 ps
   * - setup slack, func_ls, SS
     - +221 ps
     - +229 ps
   * - hold slack, FF
     - +9.9 ps
     - +10.0 ps
   * - cells placed (without fill)
     - 36,131
     - 36,135
   * - routed utilization
     - 56.23%
     - 56.26%

Not judged or estimated: every macro's timing and power rests on typical-only views (derated by 10% for timing), so
memory paths, power and drop are estimates. DRC ran on 52 of the 260 windows that the deck samples, and 35,628 markers
in 16 rules that stock blocks also break were not judged. LVS traced metal and vias to the cells' pins; the kit has no
device-level deck. The rtl check proved 17,563 of 18,899 compare points and rested the rest on 20,000 random cycles.
Five mutants survive within the limits (three of thirty and two of twenty).
