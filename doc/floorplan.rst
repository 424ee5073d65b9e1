Cymbal-RCB floorplan
====================

The block is placed flat in one core of 187.110 x 124.740 um (a 3:2 outline) inside a die with a 2.16 um margin. Data
flows from west to east: the converter pins and delay lines are at the south-west, the coefficient tables stand along
the north edge with the multiplier branches in their channels and below them, and the band sum and the AXI register
are at the east edge. The layout scripts are in ``flow/`` and find every object by query. Tool commands are in
``tools/``.

Outline
-------

Utilization is measured on the routed design as standard cells (scan, taps, clock and repair buffers included, fill and
decap excluded) plus macros, over the core. The target is 56%, and the outline was fixed at RTL freeze from the area of
the first full routed pass, which was made on a planning core of 192.996 x 129.060 um:

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - standard cells, routed
     - 5,471
   * - taps
     - 143
   * - macros
     - 7,491
   * - total
     - 13,105
   * - core at 56%
     - 23,402

A 3:2 rectangle of 23,402 um2 is 187.4 x 124.9 um. The core is snapped to 462 rows of 0.27 um and 3,465 sites of
0.054 um, which gives 187.110 x 124.740 um (exactly 3:2, 23,340 um2) and 56.1% on the same cells. The routed pass
grew by 0.6 points over its placement, so the placed design is held between 50 and 56%. On the new core the design
placed at 55.5% and routed at 56.2% (5,488 um2 of cells), in the freeze run named under the power grid below.

Macros
------

Every macro has its pins on the west edge in R0. Mirroring about the vertical axis (MY) turns them to the east. No macro
is rotated. Each keeps a halo of 2 um, free of cells and rows, for pin access.

.. list-table::
   :header-rows: 1

   * - instance
     - x, y from the core origin (um)
     - orientation
     - pins face
   * - u_delay_lo
     - 8.0, 2.0
     - MY
     - east, to the sign stage and tap registers
   * - u_delay_hi
     - 8.0, 34.0
     - MY
     - east
   * - u_seq_a
     - 0.0, top
     - MY
     - east, to the sequencer
   * - u_seq_b
     - 29.0, top
     - R0
     - west, to the sequencer
   * - u_coef_lo0
     - 59.0, top
     - MY
     - east, into the low-band channel
   * - u_coef_lo1
     - 97.72, top
     - R0
     - west, into the low-band channel
   * - u_coef_hi0
     - 125.5, top
     - MY
     - east, into the high-band channel
   * - u_coef_hi1
     - 164.22, top
     - R0
     - west, into the high-band channel

"top" places the macro 0.1 um below the north core edge, since the pins are moved onto the nearest M4 track. The two
table pairs face each other across channels of 22 um, which hold the coefficient registers and the first multiplier
stages of their band. The sequence buffers face the sequencer and register file between them, under the APB and LO pins.
The 8 um strip west of the delay lines holds the input registers. Where two macros stand back to back, 11 to 13 um is
left between them for routing, and 6.2 um between u_coef_hi1 and the east core edge.

Pins
----

Horizontal pins are on M4 and vertical pins on M5, at least two tracks apart and 4 um from the corners.

.. list-table::
   :header-rows: 1

   * - edge
     - stretch (um)
     - ports
   * - west
     - 4 to 80
     - adc_lo_data, adc_hi_data, adc_sync
   * - east
     - 4 to 60
     - m_axis_tdata, m_axis_tuser, m_axis_tvalid
   * - north
     - 4 to 60
     - lo_hop, lo_phase and the APB4 port
   * - south
     - 20 to 80
     - rst_n, presetn, scan_mode, scan_en, scan_in, scan_out
   * - south
     - 90 to 104
     - clk_hs, clk_ls, pclk, scan_clk

The clock pins sit at the south centre, next to the mux cluster, so that the trunk to the root is short.

Port drivers and loads
----------------------

Every input is driven by a kit buffer of drive 8 at most, and every output carries the load of its receiver and wire.
Wire capacitance is taken as 0.18 fF/um (M2 to M4 of the kit's RC values).

.. list-table::
   :header-rows: 1

   * - ports
     - driver or load
     - basis
   * - clk_hs, clk_ls, pclk, scan_clk
     - BUFx8_ASAP7_75t_R
     - last stage of the chip's clock distribution
   * - all other inputs
     - BUFx4_ASAP7_75t_R
     - output register of the neighbouring block or the fabric
   * - m_axis_*, scan_out
     - 5 fF
     - capture register of the next block, about 20 um of wire
   * - lo_hop, lo_phase
     - 15 fF
     - about 60 um of wire to the chip edge and its buffer
   * - prdata, pready, pslverr, irq
     - 10 fF
     - about 40 um of wire into the fabric

Power grid and bumps
--------------------

The standard-cell rails are on M1 and M2. Straps run on M5 (0.12 um, 5.4 um pitch), M6 (0.288 um, 5.4 um) and M7
(0.544 um, 10.8 um). M8 and M9 (1.6 um, 10.8 um pitch) form the feed mesh and carry no signal. The VDD and VSS straps
of a pair stand 1.0 um apart, the kit's spacing for wires this wide. The M9 straps of VDD are at x = 6.76 + 10.8 k um
and those of VSS at x = 4.16 + 10.8 k um. Signals route on M2 to M7. Vias between M6 and M7 use a cut pitch of 0.078 um
and between M8 and M9 0.114 um, because the default arrays break the cut spacing rules.

The memories' supply pins are M4 bars across each macro. The tables and sequence buffers are strapped in by the core M5
straps that cross them. A delay line draws 6 mW through bars only 8.36 um long, which a core pair would reach with one
via a bar, so the core M5 straps are replaced over each delay line by four pairs of its own at 1.8 um pitch, kept
1.2 um clear of the pin edge.

The grid is fed from a bump array over the block, 43.2 um pitch in both directions, with VDD and VSS bumps in a
checkerboard. Each pad is 20 um square and contacts the M9 straps of its own rail that lie wholly under it, two for
every bump except the VDD bumps at x = 184.96 um, which have one. Sign-off feeds each of those straps at seven points
2.8 um apart across the pad, 98 points per rail. The array is set so that a VDD bump stands over u_delay_lo and a VSS
bump over the top of u_delay_hi (bump centre at y = 61.2 um, macro from 36.19 to 64.19 um).

.. list-table::
   :header-rows: 1

   * - bump row (y, um)
     - VDD bumps (x, um)
     - VSS bumps (x, um)
   * - 18.0
     - 12.16, 98.56, 184.96
     - 55.36, 141.76
   * - 61.2
     - 55.36, 141.76
     - 12.16, 98.56, 184.96
   * - 104.4
     - 12.16, 98.56, 184.96
     - 55.36, 141.76

The static drop is held to 3% per rail, with the macros at 3 mW per coefficient table, 2.5 mW per delay line and 2 mW
per sequence buffer on top of their Liberty power. The first routed pass fed the mesh at one point a bump, with VDD and
VSS bumps in alternate rows and M8 and M9 at 21.6 um. Its drop map showed two causes. M9 (0.4 ohm a square) spreads the
current of a single 1.6 um point poorly, so the median cell read 15 mV on VDD, and VSS had one bump row for the whole
block. Inside each delay line a further 13 mV was lost between the bars and the macro, because one M5 pair fed them. The
freeze run (``build/signoff/partial_freeze``) checked the outline above with the present grid:

.. list-table::
   :header-rows: 1

   * - figure
     - first routed pass
     - freeze run
   * - power (mW)
     - 47.8
     - 47.9
   * - VDD drop, worst at u_delay_hi
     - 5.37% (37.6 mV)
     - 1.91% (13.4 mV)
   * - VSS drop, worst at u_delay_lo
     - 8.84% (61.9 mV)
     - 2.26% (15.8 mV)

Clock tree budgets
------------------

The core clock root is one AO222 cell at the south centre. Insertion from either source pin is budgeted at 350 ps:

.. list-table::
   :header-rows: 1

   * - segment
     - budget (ps)
   * - source pin to the root cell output (port wire, AO222)
     - 100
   * - root to the register clock pins (trunk and tree)
     - 250

The core skew target is 80 ps. The tree is rooted at the centre of its sinks and uses SLVT buffers on M5 and above.
No clock gate sits on a branch that feeds a port register.

Clock tree
----------

Global placement pulls the mux cells towards the middle of the core registers, which would leave the port wire to the
root unbuffered. Before the tree is built they are moved back beside the clock pins, and each clock port gets a BUFx6f
(SLVT) at its pin. The trees are then built on the two root outputs (``u_clock_mux/u_root/Y`` and
``u_pclk_mux/u_root/Y``), so the trunk from the south centre to the middle of the sinks is buffered by the tree itself.

.. list-table::
   :header-rows: 1

   * - setting
     - value
   * - buffers
     - BUFx4, BUFx6f, BUFx8 and BUFx12f (SLVT), BUFx12f at the root
   * - clock wire estimate
     - M5 resistance and capacitance
   * - skew limit given to the tree builder
     - 40 ps
   * - slew aim at the clock pins (slow corner)
     - 40 ps
   * - sinks per leaf buffer
     - 24 at most, within 40 um

Each memory is clocked through its own ICG, which drives only the macro clock pin. The ICGx1 of the RTL gives that pin
close to 300 ps of slew at the slow corner, so the flow swaps it for an ICGx5 (SLVT) before the tree is built. The
gated branches are balanced against the registers by the tree builder, and the memory clock pins arrive within the
register spread.

After the tree the constraints of every mode are read again with the tree in place, so that the port budgets count
from the mean register arrival. Setup and hold are then repaired in all three modes at both corners in one session.

Measured on the routed block (extracted parasitics, slow corner, late arrival, from the source pin):

.. list-table::
   :header-rows: 1

   * - clock
     - to the root output (ps)
     - to the registers, mean (ps)
     - to the registers, min to max (ps)
     - memories (ps)
   * - clk_hs (func_hs)
     - 62
     - 223
     - 217 to 229
     - 225 to 229
   * - clk_ls (func_ls)
     - 60
     - 221
     - 216 to 227
     - 223 to 228
   * - pclk (func_hs)
     - 62
     - 187
     - 183 to 190
     -

Both source pins stay inside the 350 ps insertion budget, and the core register arrivals spread over 12 ps, against the
80 ps skew target.

Scan
----

After the floorplan every plain flop is replaced by the scan flop of the same size and edge. After the first global
placement the scan flops are stitched into eight chains by position, core flops first, balanced within one flop. A DLLx1
lockup latch, clocked by the launching flop's clock, is placed where a chain passes from the core tree to the pclk tree.
The synchronizer flops, the reset synchronizers, the mux enable flops and the asynchronously cleared output registers
(m_axis_tvalid and lo_hop) are not scanned, so no chain ends on a synchronizer.

Routing and fill
----------------

Global routing uses M2 to M7 for signals and M4 to M7 for clocks, with a 0.25 capacity adjustment on every layer, and
stops the flow on overflow. Setup and hold are repaired again on the global routes, and after detailed routing on
extracted wires, since the extracted hold slack at the fast corner reads a few ps below the global-route estimate.
scan_en and scan_mode are constant under case analysis in every mode, so no repair sees the slew of their buffer trees.
Every driver with eight or more loads in those trees is therefore upsized to x4 after the global-route repair (198
cells in run R05), which keeps the scan-enable pins under the 320 ps limit at the slow corner.
Every gap in the rows is then filled with the kit's filler and decap cells in all three flavours, and the taps stay in
place.

Hand-off views
--------------

``make views`` writes the views of the routed block to ``build/flow/views``. Each Liberty file is written in a session
that has only its own corner loaded, from a copy of the constraints without ``set_driving_cell``, because the timing
model would otherwise count the port driver into every arc.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``cymbal_rcb.lef``
     - abstract of the block
   * - ``cymbal_rcb_slow.lib``, ``cymbal_rcb_fast.lib``
     - timing model of func_hs at each corner
   * - ``cymbal_rcb_MODE_CORNER.lib``
     - timing model of each mode at each corner
   * - ``cymbal_rcb.v``
     - routed netlist
   * - ``cymbal_rcb_slow.spef``, ``cymbal_rcb_fast.spef``
     - extracted parasitics
   * - ``cymbal_rcb_MODE.sdc``
     - constraints of each mode, with the tree in place
   * - ``cymbal_rcb_pins.txt``
     - each signal port once, with its edge, its position along the edge and its layer

The written SDC keeps no comment and no library name, so it reads without the project's files, and ``make views-check``
reads every view back in a fresh session. The integration notes say which model the chip uses in which mode.

``make gds`` writes ``final.odb``, ``final.def``, ``final.v``, ``final_power.v`` (with supply connections) and
``final.gds``. The GDS is streamed with the kit's layer map and takes each standard cell from the kit's cell GDS as an
instance. The memories have no layout and stay black boxes with the pins of their LEF.
