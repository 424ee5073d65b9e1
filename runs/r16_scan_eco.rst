R16 Scan ECO of release 1.2 on the 1.1 layout
=============================================

Release 1.2 scans the fourteen registers that 1.1 added and times scan capture. It has no RTL change, so it was made as
an ECO on the routed database of 1.1, which the unchanged 1.0 flow and 1.1 stage rebuilt from committed files. Commit
ff5b51e was cloned into an empty folder and ``make gds views``, ``make eco-sources eco-gds eco-views`` and
``make eco12-route eco12-gds eco12-views`` ran every stage (run R15 records the 1.0 and 1.1 halves). The 1.1 database
that the stage read gave the DEF of R13 byte for byte (sha256 0e718dfb...). The stage (``flow/scan_eco.tcl``) took
under a minute on 8 threads, and its DEF (sha256 31a611bd...) equals that of the last development run on the same
script.

Estimate
--------

The goals were set in ``signoff/cymbal_rcb_1_2.toml`` from the stitching plan that the stage prints before it routes:
14 flops to swap, 40 changed links and 7 moved chain ends. At most one repair buffer for each changed link and a buffer
at each moved end gave about 47 added cells, and the nets of the swapped flops (up to five each), both nets of each
changed link, the new buffers' nets and as many again for repair gave about 260 rerouted nets. The goals allow
cells_added up to 60 and nets_rerouted up to 300. Development runs of the stage on the same start had already given
2 to 9 added cells and 95 to 115 rerouted nets before the goals were written, so they bound this run rather than
predict it.

What the stage does
-------------------

The chains are traced from each scan_in to its scan_out through buffers and inverters, which gives the order of 1.0:
core flops by rows, then pclk flops by rows. The fourteen registers (DFFHQNx1 on pclk leaves) become SDFHx1 on their own
sites, with the scan enable of the nearest scanned flop's leaf net, and each joins the pclk part of the order where it
lengthens the links least. The order is then cut into chains of 739 flops (0 to 6) and 738 (7). Each chain whose end
moves ends on the flop with the most setup slack among its last four, with a new BUFx2 beside that flop driving the
old scan_out path, and each new chain head takes the old head's scan_in net. Every other link is wired straight from
the flop before it. The core to pclk passage stays in chain 6, after 633 core flops, so the one lockup latch stays.

Two development runs failed on the way and were mended in the script. In the first, the new last flop of chain 2 drove
the long wire to its scan_out buffer directly and func_hs lost 44 ps on its path (-11.2 ps before repair). In the
second, the search for the scan_out driver walked back through a functional inverter that the 1.0 repair had shared
with the chain, and moved that inverter's input, which changed the logic (func_hs -51.8 ps). The driver is now the
first buffer or inverter whose input net feeds only the path, and the new end takes a buffer of its own.

.. list-table:: The ECO against the 1.1 database (eco_changes.txt and the stage log)
   :header-rows: 1

   * - figure
     - R16
   * - cells added
     - 7 (scan_tail_buffer_0 to 6, BUFx2)
   * - cells removed
     - 0
   * - cells resized
     - 14 (the registers of 1.1, DFFHQNx1 to SDFHx1)
   * - cells moved
     - 13 of those 14, by at most 2.1 um (x plus y), to legal sites beside their own; u_rate_switch.lost_ls kept its site
   * - nets rerouted
     - 115
   * - chain links changed
     - 50 (40 by the cuts and insertions, 10 by the choice of chain ends), no new lockup latch
   * - hold buffers added
     - 0: no touched path was short of the 8 ps hold margin

.. list-table:: Chains before and after (stage log; traced by make eco12-scan-shift)
   :header-rows: 1

   * - chain
     - 1.1 (R13)
     - 1.2 (R16)
   * - 0
     - 738
     - 739
   * - 1 to 5
     - 737 each
     - 739 each
   * - 6
     - 737 (644 core, latch, 93 pclk)
     - 739 (633 core, latch, 106 pclk)
   * - 7
     - 737 (pclk)
     - 738 (pclk, with the 14 registers)
   * - scanned flops
     - 5,897
     - 5,911

Timing
------

The stage times all four modes at both corners on extracted parasitics at the start, before repair and after it::

    scene              start: setup / hold   before repair        after repair
    slow (func_hs)      32.9 /  27.1          32.6 /  27.1          32.3 /  27.1
    func_ls_slow       204.5 /  27.1         204.6 /  27.1         204.5 /  27.1
    scan_shift_fast    384.8 /  10.2         384.9 /  10.2         384.8 /  10.2
    scan_capture_fast  384.8 /   6.4         384.9 /   6.3         384.8 /   6.4

Capture hold at FF was already met on the 1.1 layout. Its worst paths (stage log, before and after repair alike)::

    6.4 ps  presetn -> u_apb_reset_sync/u_stage1/RESETN
   10.2 ps  u_core/u_command_dst/ack_data[2]$_DFFE_PP_/QN -> u_core/u_command_dst/ack_data[11]$_DFFE_PP_/SI
   11.6 ps  u_rate_switch/restart$_SDFFE_PP0P_/QN -> u_core_reset_sync/u_stage2/SETN
   16.1 ps  u_clock_mux/u_sync1_hs/QN -> u_clock_mux/u_sync2_hs/D

``make eco12-capture-paths`` groups the 20,000 worst capture hold endpoints at FF by the trees they join (data pins of
registers and memories)::

    pclk -> core data        106 paths read, worst    26.8  u_regs/u_config_src/req_data[11]$_DFFE_PP_/QN -> u_core/corr_max[1]$_SDFFE_PP0P_/D
    core -> pclk data         52 paths read, worst    19.7  u_core/u_sequencer/running$_SDFFE_PP0P_/QN -> u_status_sync/g_bit[4].u_stage1/D
    pclk -> pclk data        614 paths read, worst    12.1  u_status_sync/g_bit[2].u_stage1/QN -> u_status_sync/g_bit[2].u_stage2/D
    core -> core data       4962 paths read, worst    12.3  u_core/u_drain_sync/g_bit[0].u_stage1/QN -> u_core/u_drain_sync/g_bit[0].u_stage2/D

In capture the two trees reach their registers at 191.6 to 234.3 ps at SS and 99.5 to 125.0 ps at FF (5,951 registers).
The crossings hold because each of them starts at a register whose clock-to-output and wire exceed the 25 ps spread at
FF. The worst capture hold is the removal check of presetn at the APB reset synchronizer, an input that capture does
not use, since scan_mode bypasses that synchronizer.

``make eco12-scan-enable`` timed scan_en as a tester input in its 4.0 ns window: setup slack 4,940.9 ps at SS and hold
slack 12.9 ps at FF over all 5,911 SE pins.

The layout with the changes marked is ``r16_scan_eco.png`` (``make eco12-picture``): the swapped flops in red, the new
buffers in blue and the cells at each changed link in green, over the cells and M1 and M2, with the upper metals
hidden.

Not checked here
----------------

The stage's timing uses the layout tool's extraction, which read capture hold at FF 4 ps better than the sign-off did
(R18). The choice of chain ends looks only at the four last flops of each chain.
