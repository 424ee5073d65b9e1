Cymbal-RCB interface
====================

This is what the block shows at its ports and registers in release 2.0, whose function is that of release 1.1. Release
2.0 comes in two speed grades, with clk_hs at 1.1 GHz or at 1.0 GHz, and the text holds at both unless Speed grades
gives a figure for each. Where release 1.0 differs, the text says so. Release 3.0 has the function, registers,
latency and port budgets of release 2.2 and draws less power, because register banks that hold their value have
clock gates. Software can tell it from 2.2 only by ID (0x52430103). The gates are seen at the tester, in capture (Test
modes). Release 3.1 is release 3.0 made ready for changes of wiring alone. Its function is that of 3.0, and it differs
only in the ID (0x52430104), whose revision field is set by tie cells (ID register).
Everything that a testbench needs to check the block from outside is given here once. Cycle numbers count rising edges of the core clock (clk_hs or clk_ls, whichever the mux has selected).
Times on the APB side count rising edges of pclk.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - description
   * - clk_hs
     - in
     - 1
     - 
     - south
     - converter clock A, 1.0 GHz, or 1.1 GHz in that grade of release 2.0
   * - clk_ls
     - in
     - 1
     - 
     - south
     - converter clock B, 800 MHz
   * - pclk
     - in
     - 1
     - 
     - south
     - APB clock, 100 MHz
   * - scan_clk
     - in
     - 1
     - 
     - south
     - tester clock, 100 MHz
   * - rst_n
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - presetn
     - in
     - 1
     - async
     - south
     - APB reset, active low
   * - adc_lo_data
     - in
     - 12
     - core
     - west
     - low-band sample, two's complement
   * - adc_hi_data
     - in
     - 12
     - core
     - west
     - high-band sample, two's complement
   * - adc_sync
     - in
     - 1
     - core
     - west
     - sync strobe, travels with the low-band sample
   * - m_axis_tdata
     - out
     - 32
     - core
     - east
     - even output sample in 15:0, odd in 31:16
   * - m_axis_tuser
     - out
     - 2
     - core
     - east
     - bit 0 first beat of a high-band dwell, bit 1 sync
   * - m_axis_tvalid
     - out
     - 1
     - core
     - east
     - beat valid (no TREADY)
   * - lo_hop
     - out
     - 1
     - core
     - north
     - one-cycle strobe at each dwell start
   * - lo_phase
     - out
     - 1
     - core
     - north
     - LO phase of the current dwell (1 is 180 degrees)
   * - paddr
     - in
     - 16
     - pclk
     - north
     - APB address (byte address, bits 1:0 ignored)
   * - psel, penable, pwrite
     - in
     - 1
     - pclk
     - north
     - APB control
   * - pwdata
     - in
     - 32
     - pclk
     - north
     - APB write data
   * - pstrb
     - in
     - 4
     - pclk
     - north
     - APB byte strobes
   * - prdata
     - out
     - 32
     - pclk
     - north
     - APB read data
   * - pready, pslverr
     - out
     - 1
     - pclk
     - north
     - APB response
   * - irq
     - out
     - 1
     - pclk
     - north
     - interrupt, active high, level
   * - scan_mode, scan_en
     - in
     - 1
     - 
     - south
     - test mode and shift enable, 0 in functional use
   * - scan_in
     - in
     - 8
     - scan_clk
     - south
     - chain inputs
   * - scan_out
     - out
     - 8
     - scan_clk
     - south
     - chain outputs, 0 in the RTL until the chains are stitched

In functional use scan_mode, scan_en and scan_in are held at 0.

Data path
---------

Samples are numbered by the core edge at which they stand on the converter ports: sample m of each band is the value of
adc_lo_data or adc_hi_data at edge m. The block takes one sample of each band at every edge while it runs.

Let D\ :sub:`lo` and D\ :sub:`hi` be the programmed integer delays, TAPS the number of taps (8), and c\ :sub:`b,p`\ [i]
the coefficient of tap i of band b (lo, hi) and output phase p (0 even, 1 odd), from coefficient table b\ p at the
programmed step. The output beat with index n is the beat that the capture block takes at edge n + 13. Its fields are

* d\ :sub:`lo`\ [n] = x\ :sub:`lo`\ [n - D\ :sub:`lo`], and d\ :sub:`hi`\ [n] = s[n - D\ :sub:`hi`] x\ :sub:`hi`\ [n - D\ :sub:`hi`],
  where s[m] is +1 or -1, the sign of the dwell to which the block assigns high-band sample m (see Hop tracking).
  The product is exact, so -2048 in a 180 degree dwell gives +2048.
* acc\ :sub:`b,p`\ [n] = sum over i from 0 to TAPS-1 of c\ :sub:`b,p`\ [i] d\ :sub:`b`\ [n - i], exact.
* r\ :sub:`b,p`\ [n] = sat16((acc\ :sub:`b,p`\ [n] + 1024) >> 11), an arithmetic shift, saturated to -32768..32767.
* even sample = sat16(r\ :sub:`lo,0` + r\ :sub:`hi,0`), odd sample = sat16(r\ :sub:`lo,1` - r\ :sub:`hi,1`).
  Negating the odd phase of the high band shifts it back up by half the output rate.
* m_axis_tuser[0] is 1 when high-band sample n - D\ :sub:`hi` is the first sample of a dwell.
* m_axis_tuser[1] is adc_sync of sample n - D\ :sub:`lo` (it travels with the low band).

The fixed latency is therefore 13 cycles: a sample taken at edge m first affects the beat taken at edge m + 13 + D of its
band. The block reports this as FIGURE latency_cycles in the workload. The legal integer delays are 0 to 248 for each band
and each rate.

Each lane of a coefficient entry is a 16-bit two's complement coefficient, lane 2j in bits 15:0 and lane 2j+1 in bits
31:16 of word j, and lane i is tap i. Lanes TAPS to 7 are reserved and do not affect the output.

m_axis_tvalid
~~~~~~~~~~~~~

m_axis_tvalid is high on every beat outside a flushed window while the core runs. It is low

* from the first edge after rst_n falls (the register clears asynchronously) until the end of the flushed window after
  the reset,
* from the first beat of DRAIN until the end of the flushed window after RESTART,
* from the pclk cycle in which the rate switch declares a clock lost (the register clears asynchronously) until the end
  of the flushed window after RESTART,
* inside the flushed window after each configuration update.

m_axis_tuser is 00 on every beat with m_axis_tvalid low, and clears asynchronously with rst_n and on a lost clock as
m_axis_tvalid does.
m_axis_tdata is not defined on such beats.

A flushed window starts at the start cycle S, the core cycle in which new shadow values and coefficients take effect
(after a reset, a restart or an update). The first valid beat after it has the index

    n\ :sub:`first` = S + max(LOOP + corr\ :sup:`+` + D\ :sub:`hi`, D\ :sub:`lo`) + TAPS - 1

with the values in force from S on, where corr\ :sup:`+` is max(corr\ :sub:`S`, 0). corr\ :sub:`S` is the correction in
force from edge S + 1, which is 0 after a reset or a restart (see Cycles around a start cycle). This
is the first beat whose every tap holds a low-band sample taken at or after S and a high-band sample taken at or after
S + LOOP + corr\ :sup:`+`, when the LO phase set at S has reached the converter. m_axis_tvalid is low from the beat
taken at edge S + 1 on. Outside the
windows no sample is lost or repeated. A testbench can therefore compare every valid beat with the formulas above,
using the input history and the configuration of the current window.

Hop sequence and LO control
---------------------------

The sequencer reads dwell descriptors from the running sequence buffer. A descriptor is 16 bits: bit 15 the LO phase,
bits 11:0 the dwell length in samples (values below 8 are taken as 8), bits 14:12 reserved. A buffer word holds four
descriptors, the first in bits 15:0. The sequencer plays words 0 to SEQ_LAST of the running buffer, four descriptors a
word, and then wraps.

While SEQ_EN is 1 the sequencer starts a dwell with descriptor 0 of word 0 at every start cycle S, so a configuration
update restarts the sequence. A reset or RESTART also makes buffer A the running buffer and clears a pending swap. An
UPDATE leaves a pending swap pending. At each dwell start lo_hop is high for exactly one cycle, and lo_phase changes to
the new phase in the same cycle. The next dwell starts exactly dwell-length cycles later. lo_phase holds between hops.
While SEQ_EN is 0, during DRAIN and STOP, and in reset, lo_hop is low and lo_phase holds (0 after rst_n and after
RESTART). lo_hop clears asynchronously with rst_n and when a clock is declared lost.

At the wrap, a pending swap makes the other buffer the running one, clears SWAP_PENDING and sets IRQ_STATUS.SWAP_DONE.
A wrap with no swap pending repeats the running buffer and sets IRQ_STATUS.WRAP_NO_SWAP.

Hop tracking
------------

Let e\ :sub:`h` be the edge at which the capture side first sees lo_hop high. The converter's high-band sample at edge
e\ :sub:`h` + LOOP is the first one taken with the new LO phase, where LOOP is the programmed analog loop latency. The
block expects that dwell to start at high-band sample

    B = e\ :sub:`h` + LOOP + corr

where corr is the tracked correction. A boundary beat cannot come before the hop that gives it, so LOOP + D\ :sub:`hi`
must be at least CORR_MAX in CFG_HS and in CFG_LS. Each hop enters a queue (48 entries) with its timestamp and phase. At every start cycle S the queue is emptied, the
hop of cycle S (when SEQ_EN is 1) becomes its only entry, and s takes the phase of the last hop before S (+1 after a
reset or restart). The sign stage
takes high-band samples in order, at most one boundary each: sample m starts a new dwell when m has reached or passed B
of the oldest queued hop, that is when (m - B) taken modulo 2\ :sup:`16` as a signed number is 0 or more. The dwell sign
s becomes -1 for phase 1 and +1 for phase 0, the entry leaves the queue, and m_axis_tuser[0] marks the beat. If m is past
B (not equal), the boundary was late. A late boundary sets IRQ_STATUS.MISSED_BOUNDARY only when its beat
(n = m + D\ :sub:`hi`) is valid, and the event is raised in the cycle in which the capture block takes that beat
(edge n + 13). A hop that
finds the queue full is dropped and sets IRQ_STATUS.QUEUE_OVERFLOW. s is +1 after a reset or restart.

Early-late detector
~~~~~~~~~~~~~~~~~~~

For each output beat n the detector forms the agreement of the two bands at the crossover, using the rounded branch outputs:
a\ :sub:`0` is +1 when r\ :sub:`lo,0` and r\ :sub:`hi,0` have the same sign bit, else -1, and a\ :sub:`1` is +1 when
r\ :sub:`lo,1` and r\ :sub:`hi,1` have different sign bits (the high band is negated on the odd phase), else -1. The beat
score is a\ :sub:`0` + a\ :sub:`1`.

For a boundary beat n\ :sub:`b` (m_axis_tuser[0] = 1), E is the sum of the scores of beats n\ :sub:`b` - W to n\ :sub:`b` - 1
and L the sum over beats n\ :sub:`b` to n\ :sub:`b` + W - 1, where W is DET_CFG.WINDOW (1 to 3). A boundary is used only
when DET_EN is 1 and all 2W beats are valid beats, with W and DET_EN of the configuration of those beats. Its decision
is +1 if E > L (the boundary was applied early, so the pointer moves later), -1 if E < L, and 0 otherwise.

The loop filter adds each decision to an accumulator and compares the sum with THRESH once, in the cycle after the
addition. When the sum is +THRESH or above the correction rises by one, when it is -THRESH or below the correction falls
by one, and in both cases the accumulator returns to 0 at the same edge as the step. Otherwise the sum stays in the
accumulator. The accumulator is compared only after a decision has been added, so a change of THRESH alone never moves
the correction. The correction is clamped to -CORR_MAX..+CORR_MAX and the accumulator is still cleared at the clamp.
Both are 0 after a reset or restart, and are carried across configuration updates as Cycles around a start cycle
states.

Counted from the edge w = n\ :sub:`b` + W + 10 at which the last beat of the late window leaves the rounding stage, the
detector takes these steps:

.. list-table::
   :header-rows: 1

   * - edge
     - detector
   * - w
     - score of the last late-window beat registered
   * - w + 1
     - decision registered
   * - w + 2
     - accumulator holds the sum
   * - w + 3
     - correction stepped and accumulator cleared, if the sum reached +THRESH or -THRESH
   * - w + 4
     - pointer of the oldest queued hop recomputed with the new correction

The correction decided from the window of the boundary at high-band sample m\ :sub:`b` is in force from edge w + 4, so
it is used for every sample m >= m\ :sub:`b` + W + 11, and also for the hop now being compared.

Cycles around a start cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each start cycle S ends the beats of one configuration and starts those of the next. S of an UPDATE comes before the
UPDATE completes. After a reset or a RESTART, S comes before RATE.CORE_READY reads 1. The valid beats of a configuration
run from its n\ :sub:`first` to its last beat n\ :sub:`last` before the next flushed window. n\ :sub:`last` is S' - 13
(the beat taken at edge S') when an UPDATE at S' ends the configuration, and the beat before the first beat of DRAIN
when a rate switch ends it. A reset ends it within one cycle of rst_n and clears the detector with the rest of the core.

The detector uses valid beats only. A boundary at beat n\ :sub:`b` of a configuration with window W gives a decision
only when DET_EN of that configuration is 1 and

    n\ :sub:`first` + W <= n\ :sub:`b` <= n\ :sub:`last` - W + 1

Any other boundary has a beat of a flushed window in its early or late window, so no correction step can come from a
flushed window. A decision is completed with the DET_CFG of the configuration of its beats, even where a later edge of
its pipeline falls after the next start cycle.

The hop of cycle S is never used. Its boundary is B\ :sub:`0` = S + LOOP + corr\ :sub:`S`, and its boundary beat
B\ :sub:`0` + D\ :sub:`hi` lies at least TAPS - 1 beats before n\ :sub:`first`, so the beat that carries its marker is
inside the flushed window, with m_axis_tvalid low and m_axis_tuser at 00. Its late window contains that beat, and a late
compare of it does not set MISSED_BOUNDARY. The first marker after S is on the first boundary beat at or after
n\ :sub:`first`, and the first decision of the new configuration comes from a later hop. Its step falls at edge
n\ :sub:`first` + 2W + 13 at the earliest.

Correction in force
'''''''''''''''''''

corr\ :sub:`S` is the correction in force from edge S + 1. It sets both the pointer of the hop of cycle S (in force from
edge S + 2) and corr\ :sup:`+` = max(corr\ :sub:`S`, 0) in n\ :sub:`first`, because the correction does not change again
until the first step from the new configuration.

After a reset or a RESTART, corr\ :sub:`S` is 0. The core reset clears the correction, the accumulator and any decision
in flight.

After an UPDATE, the last used boundary of the old configuration has n\ :sub:`b` <= S - 12 - W, so its window ends by
edge S - 2. The decision of a window that ends at edge S - 2 is added to the accumulator at edge S and compared with the
old THRESH. If the sum reaches it, the correction steps by +1 or -1 within the old CORR_MAX at edge S + 1, and the
accumulator clears at the same edge. An earlier window steps at edge S or before. At edge S + 1 the correction is also
clamped to the CORR_MAX of the new configuration, which leaves the accumulator unchanged. The result is corr\ :sub:`S`.
For example, a correction of 0 at S with a +1 step in flight gives corr\ :sub:`S` = 1, and n\ :sub:`first` one beat
later than the correction at S would give when LOOP + D\ :sub:`hi` + 1 > D\ :sub:`lo`. A correction of 1 with a -1 step
in flight gives corr\ :sub:`S` = 0, and n\ :sub:`first` one beat earlier when LOOP + D\ :sub:`hi` >= D\ :sub:`lo`.

A correction is not carried across a rate switch. RESTART resets the core, so the correction and the accumulator start
from 0 on the new rate. The pointer of each rate rests on its own LOOP (CFG_HS and CFG_LS), and a correction of whole
samples at one rate is not a whole number of samples at the other. Software that wants to keep a tracked offset adds
it, in samples of the new rate, to that rate's LOOP before it requests the switch.

Threshold
'''''''''

The accumulator carries its value across an UPDATE. A THRESH that the UPDATE changes is first used by the first decision
of the new configuration: at edge w\ :sub:`1` + 2 that decision is added to the carried accumulator, and at
w\ :sub:`1` + 3 the correction steps and the accumulator clears if the sum reached the new THRESH, where
w\ :sub:`1` = n\ :sub:`b` + W + 10 for the first boundary within the limits above. An accumulator whose magnitude
already reaches the new THRESH therefore does not step at S or in the flushed window. This follows the requirement
that the correction moves when the accumulated decisions cross the threshold, and it keeps every step at edge w + 3 of
a used boundary. Software can then start a tracking loop at a low THRESH and raise it once the loop has locked, and the
change itself never moves the pointer.

.. list-table::
   :header-rows: 1

   * - THRESH at the UPDATE, accumulator at S
     - decision added at edge S
     - edge S + 1
     - first decision of the new configuration
   * - 3 to 1, +2
     - none
     - no change
     - sum 2 + d (1 to 3) at w\ :sub:`1` + 2, correction +1 and accumulator 0 at w\ :sub:`1` + 3
   * - 3 to 1, +2
     - +1
     - sum 3 reaches the old THRESH, correction +1 and accumulator 0
     - compared with 1, from accumulator 0
   * - 3 to 1, +2
     - 0 or -1
     - accumulator holds 2 or 1
     - compared with 1, from 2 or 1
   * - 1 to 3, 0
     - none
     - no change
     - compared with 3, from accumulator 0
   * - 1 to 3, 0
     - +1 or -1
     - sum reaches the old THRESH, correction +1 or -1 and accumulator 0
     - compared with 3, from accumulator 0

Edges by event
''''''''''''''

.. list-table::
   :header-rows: 1

   * - edge
     - reset
     - RESTART of a rate switch
     - UPDATE
   * - before S
     - rst_n clears the correction, the accumulator and the decisions in flight
     - the core reset in RESTART clears them. No window with a beat from the first beat of DRAIN on is used
     - beats up to S - 13 are valid. The last used window ends at edge S - 2 at the latest
   * - S
     - CTRL, CFG of the active rate, DET_CFG and the coefficients take effect. The hop queue holds only the hop of
       cycle S, and s is +1
     - as after a reset, with CFG of the new rate
     - the written CTRL, CFG and DET_CFG and the coefficients take effect. The hop queue holds only the hop of cycle S,
       and s takes the phase of the last hop before S. The decision of a window that ended at edge S - 2 is added to the
       accumulator
   * - S + 1
     - corr\ :sub:`S` = 0, accumulator 0
     - corr\ :sub:`S` = 0, accumulator 0
     - beat S - 12 is taken with m_axis_tvalid low. The decision added at S steps the correction and clears the
       accumulator if its sum reached the old THRESH, then the correction is clamped to the new CORR_MAX, giving
       corr\ :sub:`S`
   * - S + 2
     - pointer of the hop of cycle S at B\ :sub:`0` = S + LOOP
     - as after a reset
     - pointer of the hop of cycle S at B\ :sub:`0` = S + LOOP + corr\ :sub:`S`
   * - n\ :sub:`first` + 13
     - first valid beat taken, with corr\ :sup:`+` = 0
     - first valid beat taken, with corr\ :sup:`+` = 0
     - first valid beat taken, with corr\ :sup:`+` = max(corr\ :sub:`S`, 0)
   * - w\ :sub:`1` + 2, w\ :sub:`1` + 3
     - first decision added to accumulator 0 and compared with the loaded THRESH
     - as after a reset
     - first decision added to the carried accumulator and compared with the new THRESH

Around an UPDATE the flushed window holds beats S - 12 to n\ :sub:`first` - 1. m_axis_tuser is 00 on them, and a late
boundary on one of them sets no MISSED_BOUNDARY.

Status reads
''''''''''''

The core takes a CORE_STATUS read at the take edge t of its request (see Access timing), and returns the correction, the
accumulator sign and the hop queue level that its registers hold in the cycle before edge t. All three fields come from
that one cycle. A step, clear or clamp made at edge t is not seen by that read and is seen by a read taken at edge t + 1
or later, so a read never returns a stepped correction with an accumulator that has not been cleared. Bit 8 is 1 when
the accumulator is below 0. The hop queue level counts a hop from edge e\ :sub:`h`, at which it enters the queue, until
edge n\ :sub:`b` + 4 of its boundary beat n\ :sub:`b`, at which it leaves, nine edges before the capture block takes
that beat. At edge S the level becomes 1 for the hop of cycle S, or 0 while SEQ_EN is 0. A read taken at edge w + 3 of a
step up returns the old correction with bit 8 at 0, one taken at edge w + 3 of a step down returns the old correction
with bit 8 at 1, and one taken at edge w + 4 returns the new correction with bit 8 at 0. Around an UPDATE, a read taken
at edge S + 1 returns the correction before the step in flight and one taken from edge S + 2 on returns corr\ :sub:`S`.
After a reset or a RESTART, CORE_STATUS is refused until RATE.CORE_READY is 1, and then reads correction 0 until the
first step of the new configuration.

Register map
------------

Registers are 32 bits. Unused bits read 0 and ignore writes. A write with some pstrb bits low changes only the bytes whose
strobe is high. Accesses outside the map end with PSLVERR.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x52430105
     - 31:8 block identifier 0x524301, 7:0 REVISION, 0x05 in release 3.2 at both grades (the whole ID reads
       0x52430100 in release 1.0, 0x52430101 in releases 1.1 to 2.1, 0x52430102 in release 2.2, 0x52430103 in
       release 3.0 and 0x52430104 in release 3.1)
   * - 0x004
     - CTRL
     - RW
     - 0
     - 0 SEQ_EN, 1 DET_EN
   * - 0x008
     - CFG_HS
     - RW
     - 0
     - 7:0 DELAY_LO, 15:8 DELAY_HI, 23:16 STEP, 29:24 LOOP, for clk_hs
   * - 0x00C
     - CFG_LS
     - RW
     - 0
     - the same, for clk_ls
   * - 0x010
     - DET_CFG
     - RW
     - 0x00000101
     - 1:0 WINDOW (0 taken as 1), 11:4 THRESH (0 taken as 1), 21:16 CORR_MAX
   * - 0x014
     - UPDATE
     - WO
     - 
     - any write loads CTRL, CFG and DET_CFG into the core and reloads the coefficients
   * - 0x018
     - RATE
     - RW
     - 0
     - 0 RATE_SEL (0 clk_hs, 1 clk_ls), read only: 1 ACTIVE, 6:4 STATE, 8 CORE_READY, 9 LOST_HS, 10 LOST_LS
   * - 0x01C
     - SWITCH_TIMEOUT
     - RW
     - 200
     - 15:0 pclk cycles allowed in SWITCH with a floor of 16, and in DRAIN, STOP and RESTART with a floor of 256
   * - 0x020
     - SEQ_CTRL
     - RW
     - 0xFF
     - 7:0 SEQ_LAST; read only: 8 RUNNING (0 buffer A, 1 buffer B), 9 SWAP_PENDING; write only: 16 SWAP
   * - 0x024
     - IRQ_STATUS
     - W1C
     - 0
     - 0 SWAP_DONE, 1 SWITCH_DONE, 2 SWITCH_FAIL, 3 MISSED_BOUNDARY, 4 WRAP_NO_SWAP, 5 QUEUE_OVERFLOW, 6 SEQ_WRITE_DROPPED,
       7 CLOCK_LOST
   * - 0x028
     - IRQ_ENABLE
     - RW
     - 0
     - the same bits
   * - 0x02C
     - CORE_STATUS
     - RO
     - 
     - 6:0 correction (signed), 8 detector accumulator below 0, 13:9 hop queue level (saturates at 31); read in the core
       at one edge (see Status reads)
   * - 0x2000-0x27FF
     - SEQ_A
     - RW
     - 
     - sequence buffer A, entry e at 0x2000 + 8e, descriptors 0-1 in the low word, 2-3 in the high word
   * - 0x2800-0x2FFF
     - SEQ_B
     - RW
     - 
     - sequence buffer B, the same layout
   * - 0x4000-0x7FFF
     - COEF
     - RW
     - 
     - table t (0 lo even, 1 lo odd, 2 hi even, 3 hi odd) at 0x4000 + 0x1000 t, entry e at + 16e, lanes 2j and 2j+1 in word j

A write to ID or CORE_STATUS completes with OKAY and changes nothing. A read of UPDATE returns 0 and loads nothing.
CFG_HS or CFG_LS written with a DELAY_LO or DELAY_HI above 248 ends with PSLVERR and the register keeps its value. The
DELAY check is made on the value that the write would leave in the register, so a byte whose strobe is low takes no part
in it. IRQ_STATUS bits are set by events and cleared by writing 1. irq is registered and follows the OR of the bits of
IRQ_STATUS AND IRQ_ENABLE one pclk edge later. The core's events (SWAP_DONE, MISSED_BOUNDARY, WRAP_NO_SWAP,
QUEUE_OVERFLOW and SEQ_WRITE_DROPPED) reach pclk through one four-phase handshake. An event raised while no other is in
flight sets its bit, and raises irq if enabled, within 5 pclk cycles of the core cycle that raised it (for WRAP_NO_SWAP,
of the lo_hop of the wrap). Events that follow each other closer than one handshake are merged into the next transfer
and may take longer. RATE.STATE reads 0 RUN, 1 DRAIN, 2 STOP, 3 SWITCH, 4 RESTART. RATE.ACTIVE is the clock that the mux
has enabled, synchronized to pclk. RATE.CORE_READY is 1 while the core runs with its configuration loaded (not in reset,
DRAIN, STOP, SWITCH or RESTART) and no timed-out request is held (see Access timing). RATE.LOST_HS and RATE.LOST_LS are
set when the rate switch declares that clock lost (see Lost clocks), and clear when a RESTART on that clock reaches RUN,
or on presetn.

Access timing
-------------

Register accesses complete with PREADY high in the access phase (no wait states). PSLVERR is high only in the cycle in
which PREADY ends an access. Accesses to core resources wait on the
core: UPDATE, CORE_STATUS, the coefficient tables and sequence-buffer reads hold PREADY low until the core answers. A
sequence-buffer write is posted (see below). An UPDATE, and a SEQ_CTRL write with SWAP set, wait until every posted
write has reached the core.

A core resource, including a staged word of a memory window, is refused at once with PSLVERR while RATE.CORE_READY is
0. An access that is already waiting when the
core enters reset ends with PSLVERR when the reset status reaches pclk. A refused access changes nothing.

No access holds PREADY low for more than 128 cycles of its access phase, in any state of the block, after any reset and
with either converter clock stopped. An access to a core resource that the core has not answered by then ends with
PREADY and PSLVERR in its 129th access cycle (a read returns 0). An answer that arrives in the 129th access cycle ends
the access normally. Its request to the core, if it was sent, stays held with its data, so that the crossing can never
pair the late answer with a later access. From the timeout until every request to the core has been answered, or the
core has been reset, RATE.CORE_READY reads 0 and every core resource is refused at once. A late answer changes no APB
register. A timed-out write (a commit, UPDATE or SWAP) can therefore still take effect in the core if the core clock
returns before the core is reset, and SEQ_CTRL.SEQ_LAST then keeps its old value after a late SWAP. A timed-out posted
sequence write was never queued and writes nothing.

presetn alone restarts the APB side but not a request in flight: a request that was held, or sent by an access that
presetn ended, stays held in the same way until the core answers it or is reset. A sequence write accepted before
presetn stays in the crossing if it had been sent, and is dropped if it was still queued. If presetn ends a sequence
commit that was waiting for room in the queue while the core clock was stopped, the request in the crossing counts as
held only if a core access completed between the previous presetn and this one. RATE.CORE_READY then reads 0 and core
accesses are refused at once, and otherwise it reads 1 and the next core access waits its 128 cycles and ends with
PSLVERR. Either way no access waits longer than the bound.

The longest wait with both clocks healthy is an access behind a transfer in flight and two queued sequence writes, four
transfers in turn. A transfer takes at most 7 pclk edges (the request edge, then two synchronizer stages and a decision
edge for each edge of the acknowledge) and 10 core edges (two stages and a take edge for each edge of the request, and up
to four engine cycles). With a core clock of 800 MHz that is at most 9 pclk cycles, so such an access completes in about
36 cycles. The limit holds for core clocks down to 40 MHz.

Memory windows
~~~~~~~~~~~~~~

An entry is written as its words in any order, ending with the last word (word 1 of a sequence entry, word 3 of a
coefficient entry), which commits it. The block stages the earlier words with the entry's address. A commit ends with
PSLVERR, and writes nothing, when a staged word of that entry was not written since the last commit of any entry, or was
written for another entry. A commit refused at once with PSLVERR leaves the staged words as they are. Any other commit
clears them, even one that a reset or a timeout then ends with PSLVERR. Both windows stage into the same three words, so
a word j written to either window replaces the staged word j of the other (a coefficient word 0 written between the two
words of a sequence entry makes that sequence commit end with PSLVERR). Writes to the memory windows need all four
strobes, else PSLVERR. A read returns the word from the macro and changes no staged word.

A coefficient commit holds PREADY low until the core has written the macro. The new words act on the output at the next
configuration update.

A sequence commit is posted into a two-entry queue and completes at once when the queue has room, else PREADY stays low
until it has. A commit to the running buffer while SEQ_EN is 1, or to a buffer whose swap is pending, ends with PSLVERR.
SEQ_EN here is the value that the core runs with, loaded by the last UPDATE, reset or RESTART, not CTRL.SEQ_EN. An
UPDATE's SEQ_EN applies from the end of that UPDATE. The core checks again when it writes the entry, and drops a write
that has become illegal, setting IRQ_STATUS.SEQ_WRITE_DROPPED.

SEQ_LAST reaches the core with every configuration load and with each SWAP, so a value written together with SWAP takes
effect at the swap. SEQ_CTRL.SWAP requests a swap after every earlier posted write has reached the core. From that moment writes to the
buffer that will run next end with PSLVERR, until the swap takes place at the wrap. A second SWAP while one is pending
ends with PSLVERR.

Software can reload a whole buffer (256 entries) before the running one wraps when the mean dwell of the running sequence
is at least 24 samples at either rate.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - APB access to a coefficient table and a coefficient reload at an update
     - the reload reads first, the access waits; the reload sees the table as it was before the access
   * - APB sequence write and the sequencer's read of the same buffer
     - cannot meet: the running buffer is refused while the core runs with SEQ_EN 1
   * - SWAP and posted sequence writes
     - every write accepted before the SWAP is in the buffer before the swap can take place
   * - UPDATE and posted sequence writes
     - every write accepted before the UPDATE is in the buffer before the configuration load takes effect
   * - SWAP and the wrap in the same core cycle
     - the swap request that reaches the core in or before the cycle of the wrap is taken at that wrap
   * - sequence write and a swap that became pending before the core wrote it
     - the write is dropped and SEQ_WRITE_DROPPED is set
   * - commit and rst_n
     - a commit waiting on the core ends with PSLVERR; the macro holds either the old or the new entry
   * - UPDATE and rst_n
     - the UPDATE ends with PSLVERR; after the reset the core loads the configuration anyway
   * - UPDATE and a rate switch
     - refused with PSLVERR while the switch runs; RESTART loads the configuration of the new rate
   * - presetn and a waiting access
     - the APB side restarts; the core finishes or drops the transfer, never repeats it. A request that was sent
       stays held until it is answered or the core is reset
   * - an access and a stopped core clock
     - the access ends with PSLVERR after 128 wait cycles, and later core accesses are refused until the request is
       answered or the core is reset
   * - a late answer and a new access
     - cannot meet: the new access is refused at once while the old request is held
   * - a configuration update and a boundary at the sign stage
     - the update starts a flushed window, so a changed delay never gives a beat with a wrong sign
   * - a correction and the hop now being compared
     - the correction moves that hop's pointer too
   * - a detector decision and a start cycle
     - a decision whose window ended by edge S - 2 is completed with the old THRESH and CORR_MAX, and steps at edge
       S + 1 at the latest. A later window holds a flushed beat and gives no decision
   * - an UPDATE of THRESH and an accumulator at or beyond the new threshold
     - no step at S. The carried accumulator meets the new THRESH at the first decision of the new configuration
   * - a CORE_STATUS read and a correction step at the same edge
     - the read returns the correction and accumulator from before that edge
   * - a rate switch and a tracked correction
     - the correction is not carried and restarts at 0 on the new rate
   * - two hops due at the sign stage in one cycle
     - one per sample, in order; the second is late and sets MISSED_BOUNDARY

Resets
------

rst_n resets the core: the core pipeline, the sequencer, the hop queue, the detector and the core side of every crossing.
presetn resets the APB side: the registers, staging, the posted queue and the rate-switch state machine. A reset of one
domain alone leaves the other running. The core clock keeps running through rst_n alone and through presetn alone, and
stops only while both are low.

After rst_n is released the core waits until it has loaded CTRL, CFG of the active rate, DET_CFG and the coefficients
from the APB side (without software action), and then starts a flushed window. After presetn alone, RATE.RATE_SEL
reloads from RATE.ACTIVE, so an APB reset never switches the core clock. SEQ_CTRL.RUNNING and SWAP_PENDING then show the
core's state, and a pending swap still takes place.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - reason
   * - rst_n
     - 4 pclk cycles
     - the core handshakes must see the reset through two-stage synchronizers in pclk (the slowest side)
   * - presetn
     - 4 pclk cycles
     - the pclk side of the handshakes and the rate-switch state machine
   * - both together at power-up
     - 4 pclk cycles
     - the mux enable synchronizers clear asynchronously

A transfer between the two sides that a reset interrupts is dropped or completed, never repeated, and never delivers
reset values.

Rate switch
-----------

Writing RATE.RATE_SEL with a value different from RATE.ACTIVE starts a switch, while the state is RUN. The APB write itself
completes at once. The state machine on pclk steps through DRAIN (m_axis_tvalid low, lo_hop low, inputs ignored), STOP (the
old clock is disabled at the mux), SWITCH (the new clock is enabled) and RESTART (the core is reset, with its release
synchronized to the new clock, and the new rate's configuration and coefficients are loaded), and returns to RUN. It sets
IRQ_STATUS.SWITCH_DONE.

DRAIN begins at the pclk edge that takes the RATE write, and the core sees it through a two-stage synchronizer. From
the fifth edge of the old core clock after that pclk edge, or the sixth when the synchronizer resolves one edge late,
the capture side sees m_axis_tvalid and lo_hop low. The beat taken at that edge is the first beat of DRAIN.

A RATE write in any other state changes nothing and ends without error. SWITCH_DONE is set only for switches that
software requested.

From release 2.2 DRAIN lasts at least 11 pclk cycles, even when the core halts sooner. Two changes of a mux enable are
then at least 26 pclk cycles apart, and two releases of the core reset at least 29, which the synchronizers on clk_hs
need for their MTBF at 1.1 GHz (see Synchronizers).

Every wait of the state machine on a converter clock is bounded in pclk cycles. SWITCH waits for the new clock's
enable for max(SWITCH_TIMEOUT, 16) cycles. DRAIN (for the core to halt and the crossings to empty), STOP (for the old clock's
enable to fall) and RESTART (for the core to leave reset and report ready) each wait for max(SWITCH_TIMEOUT, 256)
cycles. A wait that lasts longer declares the clock that it waited on lost: the old clock in DRAIN and STOP, the new
clock in SWITCH and RESTART.

.. list-table::
   :header-rows: 1

   * - wait
     - bound (pclk cycles)
     - clock declared lost
     - the switch continues to
   * - DRAIN, STOP
     - max(SWITCH_TIMEOUT, 256)
     - old
     - the new clock, then SWITCH_DONE
   * - SWITCH
     - max(SWITCH_TIMEOUT, 16)
     - new
     - the old clock, then SWITCH_FAIL
   * - RESTART, after the core reset is released
     - max(SWITCH_TIMEOUT, 256)
     - new
     - the old clock, then SWITCH_FAIL
   * - after presetn, for one enable
     - max(SWITCH_TIMEOUT, 16)
     - the one requested
     - the other clock, then SWITCH_FAIL

Lost clocks
~~~~~~~~~~~

When a clock is declared lost, in the same pclk cycle

* the core is put into reset (RESTART asserted), which clears m_axis_tvalid, m_axis_tuser and lo_hop asynchronously,
  so that the first edge of any clock can take no beat or hop that was frozen when the lost clock stopped,
* the request for the lost clock is withdrawn, and
* RATE.LOST_HS or RATE.LOST_LS is set.

IRQ_STATUS.CLOCK_LOST is set at the next pclk edge.

The core stays in reset until RESTART ends on the other clock, so every waiting access ends with PSLVERR and the posted
queue is emptied. After a settle wait the lost clock's enable is cleared through the mux's asynchronous clear, the clear
is released, and the other clock is requested in SWITCH. RATE.RATE_SEL then shows the other clock, and RESTART runs on
it as after any switch. Counted from the edge that declares the loss, the clear rises 33 pclk cycles later, falls after
38, and the other clock is requested after 39 (the fallback). In release 1.0 these were 5, 10 and 11 cycles.

A clock that is in fact running drops its own enable within two of its falling edges of the withdrawn request, and the
clear then finds it low. The settle wait of 33 cycles (330 ns) holds two periods of any clock of 6.1 MHz or faster (164
ns), allowing 1 ns for the request to reach the first synchronizer stage, so a forced clear cannot cut a phase of such a
clock. In release 1.0 the settle wait was 5 cycles (50 ns) and covered clocks of 41 MHz or faster. A slower running clock
can have one phase cut at the root by the clear, while the core is held in reset. So can a clock that starts again less
than two of its own periods before the clear. Once the clear is asserted, a clock that starts again gets no enable.

The floor of 256 cycles lies above the longest healthy drain. A switch is requested by an APB write, so no access is
waiting on the core then, and at most three transfers are still due: one in flight and two queued sequence writes.
The configuration crossing runs beside them. With the transfer times of Access timing (7 pclk edges and 10 core edges
each) and the halt status (two core stages, the halt edge and three pclk edges), DRAIN ends within 27 pclk cycles on an
800 MHz core clock, and STOP within 4 more. The floor therefore covers a healthy drain on any core clock of 13 MHz or
faster, whatever SWITCH_TIMEOUT holds, so no timeout value can make a healthy switch report a lost clock or drop posted
writes that ended with OKAY. SWITCH has a floor of its own for the same reason: a new clock's enable rises at its second
falling edge after the request and is seen on pclk three edges later, so 16 cycles cover any new clock of 17 MHz or
faster. In release 1.0 a SWITCH_TIMEOUT below about 4 made every switch fail.

If both clocks are lost, the state machine keeps trying them in turn, max(SWITCH_TIMEOUT, 16) cycles on each followed
by the fallback, for as long as neither runs. The core stays in reset, RATE.STATE reads 3, both LOST bits read 1 and
CLOCK_LOST is set again at each timeout. The first clock that runs while it is requested is enabled, and RESTART runs on
it.

After presetn alone, RATE_SEL and the clock requests reload from the enables. If exactly one enable is on and the core
was not parked by a switch, the state is RUN at once. Otherwise the state machine waits for an enable, with the bound
of SWITCH and the fallback, and runs RESTART if the core was parked. With no enable on, it requests clk_hs first.

At no time does the muxed core clock carry a high or low phase shorter than half a clk_hs period (0.5 ns, or 454.5 ps in
the 1.1 GHz grade), once each clock has had one falling edge after power-up, except for the cut phase of a forced clear
described above. A phase is measured at the root output with each edge referred back to the clock pin that caused it,
that is, less the delay of its own input and direction through the root cell. The cell delays a falling edge more than a
rising one, as every buffer of the tree does, so the low phase at its output is shorter than at the pin with no switch
at all (471 ps from a 500 ps low phase of clk_hs at SS, run R08). Both resets together clear the first synchronizer
stage at once, and each enable then falls at the next falling edge of its own clock.

Phases are compared with the rule in whole steps of the simulation's time precision, 1 fs in the tests of release 2.0
and later and 1 ps in those of 1.0 to 1.2. Every full phase of a steady clk_hs, referred to its pin, is exactly half the
period and meets the rule, and a phase fails once it is one step or more short of it.

Events during a switch
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - the old clock stops in DRAIN or STOP
     - the wait expires, the old clock is declared lost and the switch completes on the new clock with SWITCH_DONE and
       CLOCK_LOST
   * - the old clock runs again before the wait expires
     - the switch continues as if it had not stopped
   * - the old clock runs again after the wait expired
     - its request is already withdrawn. A clock that runs through the settle wait drops its enable by itself, one that
       starts after the clear gets no enable
   * - the new clock stops in RESTART
     - the wait expires, the new clock is declared lost, and the core restarts on the old clock with SWITCH_FAIL and
       CLOCK_LOST
   * - presetn alone while held in DRAIN or STOP
     - the state machine reloads from the enables. The old clock's enable is still on, so a core that had halted is
       restarted on it, and RESTART expires and declares it lost. The switch then goes on to the other clock with
       SWITCH_FAIL and CLOCK_LOST, and the APB registers hold their reset values. A core that had not yet halted leaves
       the state at RUN on the stopped clock. The first core access then ends with PSLVERR after 128 wait cycles and
       later ones are refused at once, until software requests a switch, whose DRAIN or STOP then expires
   * - presetn with rst_n while held in DRAIN or STOP
     - as presetn alone, with the core reset held until a clock runs. The state is RUN with CORE_READY at 0 if the core
       had not halted, and a switch request then expires in DRAIN or STOP
   * - rst_n alone while held
     - the core reset counts as halted, so DRAIN can end, but STOP still waits for the old enable and expires

Speed grades
------------

Release 2.0 is one layout in two speed grades, which differ only in the period of clk_hs. A part binned to the 1.0 GHz
grade runs the same silicon at 1.0 GHz. Both grades have the modes func_hs, func_ls, scan_shift and scan_capture, and
each is signed off on its own. The ID register reads the same at both grades.

.. list-table::
   :header-rows: 1

   * - clock
     - 1.1 GHz grade
     - 1.0 GHz grade
     - setup / hold uncertainty
   * - clk_hs
     - 909 ps (1.1 GHz)
     - 1.0 ns (1.0 GHz)
     - 30 / 8 ps
   * - clk_ls
     - 1.25 ns (800 MHz)
     - 1.25 ns (800 MHz)
     - 30 / 8 ps
   * - pclk
     - 10 ns
     - 10 ns
     - 250 / 8 ps
   * - scan_clk
     - 10 ns
     - 10 ns
     - 250 / 8 ps

clk_ls stays at 800 MHz, the alternate rate of PLL B, because that rate still moves the converter spurs against the new
main rate. Cells and wires are timed with 5% on-chip variation at both grades.

Function, latency and every cycle count are those of release 1.1 at both grades. The fixed latency is exactly 13 core
cycles, which is 11.8 ns at 909 ps and 13 ns at 1.0 ns. The corrected pointer is in force at most 4 cycles after the
late window ends, and the block gives 2 samples a cycle.

Port budgets
~~~~~~~~~~~~

A budget is the time left outside the block, counted from the mean arrival of its clock at the block's registers, and
the minimum is 0 on each of these ports. Budgets of the converter, capture and LO ports are a share of the period of the
clock that the core runs on, so they are read at the period of each grade.

.. list-table::
   :header-rows: 1

   * - ports
     - dir
     - budget
     - func_hs, 1.1 GHz
     - func_hs, 1.0 GHz
     - func_ls, both grades
   * - adc_lo_data, adc_hi_data, adc_sync
     - in
     - 40% of the core period
     - 363.6 ps
     - 400 ps
     - 500 ps
   * - m_axis_tdata, m_axis_tuser, m_axis_tvalid
     - out
     - 50% of the core period
     - 454.5 ps
     - 500 ps
     - 625 ps
   * - lo_hop, lo_phase
     - out
     - 55% of the core period
     - 500 ps
     - 550 ps
     - 687.5 ps
   * - paddr, psel, penable, pwrite, pwdata, pstrb
     - in
     - 4.5 ns of pclk
     - 4.5 ns
     - 4.5 ns
     - 4.5 ns
   * - prdata, pready, pslverr, irq
     - out
     - 4.5 ns of pclk
     - 4.5 ns
     - 4.5 ns
     - 4.5 ns

The tester timing of Test modes is the same at both grades. The outline, the pins, their order and layers, the bumps and
the M8 and M9 mesh are those of release 1.2, but the placement, clock trees and routing are new, so the mean register
arrival of each clock is not that of 1.2. The chip times a 2.0 block from the timing models of its own grade, and the
integration notes give the 2.0 arrivals at SS and FF beside those of 1.2.

Bounds from the core period
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Inside the block, a few bounds are one period of a core clock, and the sequence reload is counted in core cycles. Each
is derived again at the clk_hs period of the grade.

.. list-table::
   :header-rows: 1

   * - bound
     - 1.1 GHz grade
     - 1.0 GHz grade
   * - crossing between the pclk or scan_clk registers and the clk_hs registers, each way (one clk_hs period)
     - 909 ps
     - 1,000 ps
   * - crossing between the pclk or scan_clk registers and the clk_ls registers, each way (one clk_ls period)
     - 1,250 ps
     - 1,250 ps
   * - mux enables between clk_hs and clk_ls, each way (one clk_hs period)
     - 909 ps
     - 1,000 ps
   * - rst_n to its clears and synchronizers in func_hs (one core period)
     - 909 ps
     - 1,000 ps
   * - rst_n to its clears and synchronizers in func_ls
     - 1,250 ps
     - 1,250 ps
   * - reload of a whole sequence buffer, against the wrap of 256 entries of dwells of 24 samples (24,576 core cycles)
     - 22,339.6 ns
     - 24,576 ns

The reload rule of Memory windows (a mean dwell of at least 24 samples) therefore holds in the 1.1 GHz grade only if a
reload of 256 entries ends within 22,339.6 ns, which is the bound of the control unit test in that grade.

Synchronizers
~~~~~~~~~~~~~

A two-stage synchronizer leaves its first stage one period of the receiving clock to resolve, less the first stage's
clock-to-output, the delay of any buffer between the stages, the second stage's setup time and the setup uncertainty
(30 ps on clk_hs and clk_ls, 250 ps on pclk). The block has sixteen data synchronizers (rcb_sync) and two reset
synchronizers (rcb_reset_sync). Four data synchronizers (u_core/u_drain_sync and the request or acknowledge
synchronizers of u_core's three handshakes) and the core reset synchronizer receive on the core clock, which is clk_hs
or clk_ls. The other twelve and the APB reset synchronizer receive on pclk. The mux enable synchronizers
(u_clock_mux/u_sync1_hs to u_sync2_ls) clock both stages on the falling edge of their own converter clock, through an
inverter, so they receive on clk_hs or clk_ls.

Repair at layout changed some of the synthesized cells, so the routed 2.0 layout contains these:

.. list-table::
   :header-rows: 1

   * - synchronizers
     - first stage
     - second stage
   * - data
     - DFFHQNx1_ASAP7_75t_R; DFFHQNx2_ASAP7_75t_R in u_enable_sync bit 0 and u_status_sync bit 0
     - DFFHQNx1_ASAP7_75t_R; DFFHQNx1_ASAP7_75t_L in u_core/u_config_dst, DFFHQNx2_ASAP7_75t_R in u_enable_sync
       bit 1
   * - reset
     - DFFASRHQNx1_ASAP7_75t_R
     - DFFASRHQNx1_ASAP7_75t_R; DFFASRHQNx1_ASAP7_75t_SL in u_core_reset_sync
   * - mux enable
     - DFFASRHQNx1_ASAP7_75t_R
     - DFFASRHQNx1_ASAP7_75t_R; DFFASRHQNx1_ASAP7_75t_L in u_sync2_hs

Hold repair also placed a buffer (BUFx2_ASAP7_75t_R) between the two stages of u_status_sync bit 4.

The slews and loads are read from the routed database with its parasitics at the slow corner, through the views of each
grade (``build/rel_2_0/flow/views`` and ``build/rel_2_0/grade_1000/views``, whose parasitics are the same). The clock
pins of both stages see 22.7 to 32.7 ps, the D pins of the second stages 11.1 to 47.9 ps, and the first-stage outputs
drive 0.57 to 2.03 fF. The clock-to-output, the buffer delay and the setup time are then read from the kit's slow
Liberty at 0.63 V and 100 C (asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib, the LVT and SLVT files of the same date for the
swapped second stages, and asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib for the buffer) by bilinear interpolation at
those slews and loads. Each figure is the larger of the rise and fall values, with no derate. A load under the first
index of a table (0.72 fF for the flops, 1.44 fF for the buffer) is read at that index. Each row below gives the worst
synchronizer of its group. ``make rel21-sync-resolution`` writes the figures of every synchronizer and fails if any
resolution time is under half of its receiving period.

.. list-table::
   :header-rows: 1

   * - synchronizers
     - receiving clock
     - worst synchronizer
     - clock-to-output and buffer
     - setup
     - resolution, 1.1 GHz grade
     - resolution, 1.0 GHz grade
   * - data, on the core clock
     - clk_hs
     - u_core/u_config_dst/u_req_sync
     - 91.7 ps
     - 14.1 ps
     - 773.2 ps
     - 864.2 ps
   * - data, on the core clock
     - clk_ls
     - u_core/u_config_dst/u_req_sync
     - 91.7 ps
     - 14.1 ps
     - 1,114.2 ps
     - 1,114.2 ps
   * - data, on pclk
     - pclk
     - u_status_sync bit 4
     - 84.6 + 39.1 ps
     - 13.1 ps
     - 9,613.1 ps
     - 9,613.1 ps
   * - core reset
     - clk_hs
     - u_core_reset_sync
     - 88.6 ps
     - 17.3 ps
     - 773.1 ps
     - 864.1 ps
   * - core reset
     - clk_ls
     - u_core_reset_sync
     - 88.6 ps
     - 17.3 ps
     - 1,114.1 ps
     - 1,114.1 ps
   * - APB reset
     - pclk
     - u_apb_reset_sync
     - 90.2 ps
     - 23.9 ps
     - 9,635.9 ps
     - 9,635.9 ps
   * - mux enable
     - clk_hs
     - u_sync1_hs to u_sync2_hs
     - 88.1 ps
     - 20.0 ps
     - 770.9 ps
     - 861.9 ps
   * - mux enable
     - clk_ls
     - u_sync1_ls to u_sync2_ls
     - 87.7 ps
     - 26.8 ps
     - 1,105.5 ps
     - 1,105.5 ps

The mean time between failures of one synchronizer is exp(t_r / tau) / (Tw x f_clock x f_data), with t_r the
resolution time above. The resolution time constant tau and the window Tw of each first-stage cell come from a
transient characterisation of the kit's SPICE netlist of the cell with the SS models at 0.63 V and 100 C, at a clock
slew of 30 ps, a data slew of 40 ps and a load of 1.0 fF. It is one corner, simulated on the design machine with the
kit's BSIM-CMG model compiled for ngspice. The data edge is moved towards the clock edge until the cell no longer
captures it, and tau is the slope of the clock-to-output against the natural logarithm of the remaining offset between
1e-14 and 1e-13 s. Tw is twice the capture side's window, referred to the cell's own clock-to-output far from the
edge. Each figure is the larger of data rise and data fall.

.. list-table::
   :header-rows: 1

   * - cell
     - tau
     - Tw
   * - DFFHQNx1_ASAP7_75t_R
     - 21.3 ps
     - 4.1 ps
   * - DFFHQNx2_ASAP7_75t_R
     - 20.8 ps
     - 4.1 ps
   * - DFFASRHQNx1_ASAP7_75t_R
     - 23.3 ps
     - 12.4 ps

The data rate f_data of each synchronizer is the inverse of the shortest interval between two changes of its input
that the protocols allow. For a reset synchronizer it is the shortest interval between two releases, because the
assertion is asynchronous and never resolved. The intervals below are derived from the RTL and are kept in
``rel_2_2/sync_intervals.tsv``.

.. list-table::
   :header-rows: 1

   * - synchronizers
     - receiving clock
     - shortest interval
     - set by
   * - data, on the core clock
     - clk_hs, clk_ls
     - 1 pclk cycle (10 ns)
     - a configuration or command request raised at one pclk edge and withdrawn at the next, when the core reset
       is seen there (the abort of rcb_handshake_src). The event acknowledge waits 3 pclk cycles for each answer
       and the drain changes at most once in 9
   * - data, on pclk
     - pclk
     - 1 clk_hs cycle
     - the status and enable bits, which come from core registers and are not spaced by any protocol
   * - core reset
     - clk_hs, clk_ls
     - 29 pclk cycles (290 ns)
     - the end of RESTART of one rate switch to the end of RESTART of the next
   * - APB reset
     - pclk
     - 2,000 ns
     - the spacing of presetn that the chip must keep (see below)
   * - mux enable
     - clk_hs, clk_ls
     - 26 pclk cycles (260 ns)
     - the request for a clock raised on entering SWITCH to the same request withdrawn on entering STOP of the next
       switch

The first stage of a mux enable synchronizer takes the request for its clock gated by the other clock's enable. Its
input therefore changes once a switch, with the request: it falls on entering STOP when its clock is the old one, and
rises on entering SWITCH when its clock is the new one.

The rate switch sets the two intervals of the core clock. In a healthy switch its fixed waits are RESTART, of 5 pclk
cycles, and from release 2.2 DRAIN, of at least 11. Every other step waits for an answer through a synchronizer into
pclk, which takes 3 pclk edges because the core side answers within one pclk cycle. With software writing RATE as soon as the state is RUN, the steps take
these cycles, counted from the end of RESTART:

.. list-table::
   :header-rows: 1

   * - state
     - pclk cycles
     - waits for
   * - RESTART, after the core reset is released
     - 6
     - the release seen in pclk (3), then the configuration request, its load and the ready status seen in pclk (3)
   * - RUN
     - 1
     - the RATE write, which reaches the state machine one edge after its setup phase
   * - DRAIN
     - 11
     - its own count (the halt status is seen in pclk after 3, and the configuration crossing has emptied by then)
   * - STOP
     - 3
     - the fall of the old clock's enable, seen in pclk
   * - SWITCH
     - 3
     - the rise of the new clock's enable, seen in pclk
   * - RESTART
     - 5
     - its own count, to the release of the core reset

The core reset is therefore released at most once in 29 pclk cycles. A mux request raised on entering SWITCH is
withdrawn no sooner than 26 cycles later (SWITCH, RESTART, the wait for ready, RUN and DRAIN), and one withdrawn on
entering STOP is raised again no sooner than 32 cycles later. ``make rel22-sync-intervals`` measures both in an RTL
simulation of 40 back-to-back switches at each grade, with RATE written at either parity of the pclk edges, and fails
on an interval shorter than the table. A switch that times out is longer, because DRAIN, STOP and RESTART wait at
least 256 cycles and the fallback adds 39. Only SWITCH can end sooner, after 17 cycles, and then only because the new
clock did not run, so that its synchronizer was not clocked.

rst_n and presetn are not spaced by any protocol, so the chip must space them. Once released, rst_n and presetn must
each stay high for at least 2,000 ns (200 pclk cycles). Both resets must also be asserted and released only while
RATE.STATE reads RUN and at least 2,000 ns after the last switch ended, and no switch may be requested within 2,000 ns
after either is released.

A release then reaches the core reset synchronizer, the APB reset synchronizer and, through the clear that both resets
together apply, each mux enable synchronizer at most once in 2,000 ns, and never within 2,000 ns of a RESTART or of a
change of a mux request. The worst synchronizer that a release reaches is the mux enable on clk_hs in the 1.1 GHz
grade, with an MTBF of 10.8 years at one change in 20 ns. One release in 2,000 ns gives it 1,080 years, and the core
reset synchronizer 1,190 years, ten times the bound. The bound alone would need 185 ns. A reset that breaks into a
switch, as in Events during a switch, falls outside this budget. It is a single event, on which a synchronizer fails
with a probability of about 6 x 10\ :sup:`-17`.

``make rel22-sync-mtbf`` computes the MTBF of every synchronizer at these intervals from the resolution times and the
characterisation above, and compares each row with 100 years. ``make rel21-sync-mtbf`` keeps the rates that release
2.1 assumed.

.. list-table::
   :header-rows: 1

   * - synchronizers
     - receiving clock
     - f_data
     - MTBF, 1.1 GHz grade
     - MTBF, 1.0 GHz grade
   * - data, on the core clock
     - clk_hs
     - 100 MHz
     - 418 years
     - 33,100 years
   * - data, on the core clock
     - clk_ls
     - 100 MHz
     - 5 x 10\ :sup:`9` years
     - 5 x 10\ :sup:`9` years
   * - data, on pclk
     - pclk
     - clk_hs
     - over 10\ :sup:`100` years
     - over 10\ :sup:`100` years
   * - core reset
     - clk_hs
     - 3.45 MHz
     - 172 years
     - 9,410 years
   * - core reset
     - clk_ls
     - 3.45 MHz
     - 5.4 x 10\ :sup:`8` years
     - 5.4 x 10\ :sup:`8` years
   * - APB reset
     - pclk
     - 0.5 MHz
     - over 10\ :sup:`100` years
     - over 10\ :sup:`100` years
   * - mux enable
     - clk_hs
     - 3.85 MHz
     - 141 years
     - 7,700 years
   * - mux enable
     - clk_ls
     - 3.85 MHz
     - 3.3 x 10\ :sup:`8` years
     - 3.3 x 10\ :sup:`8` years

On the 2.1 RTL, whose DRAIN ends with the halt, the mux enable on clk_hs changed every 18 pclk cycles and its
synchronizer reached 97.5 years at 1.1 GHz, under the bound. The longer DRAIN of 2.2 gives it 141 years, and the core
reset synchronizer on clk_hs 172 years. Both margins are thin: a tau larger by 1.0% and 1.6% would bring them to 100
years. The table is computed on the 2.2 layout (run R27).

The 3.0 layout places each second stage beside its first, and its MTBF on clk_hs at 1.1 GHz (1.0 GHz) is 154 years
(12,100) for the data synchronizers, 121 years (6,630) for the core reset and 147 years (8,010) for the mux enable
(run R31, ``make rel30-sync-mtbf``). The rows on clk_ls and pclk stay above 10\ :sup:`8` years. A tau larger by 0.6%
would bring the core reset to 100 years, and one larger by 1.2% the mux enable.

The first stage of a reset synchronizer holds D high and goes metastable on the release of RESETN, whose window was not
characterised, so its D window stands in for it. Over the fitted decade of offsets the slope still rises by a few
percent, so tau may be somewhat larger than given, and each 10% on tau lowers the MTBF on clk_hs by a factor of about
30.

Rate switch at each grade
~~~~~~~~~~~~~~~~~~~~~~~~~

In each grade the rate switch keeps the phase rule of Rate switch at that grade's clk_hs period, so no high or low phase
at the core clock root is shorter than 454.5 ps in the 1.1 GHz grade or 500 ps in the 1.0 GHz grade. The rule is checked
in each grade with 20 switches each way under traffic, and no sample may be lost or repeated outside the flushed
windows.

Test modes
----------

The block has two test modes besides functional use. Both hold scan_mode at 1, which sends scan_clk to both clock
trees: through the core root it clocks every core register, the core-side synchronizers, the four output registers
with an asynchronous clear and the clock pins of the eight memories, and through the pclk test mux it clocks the APB
registers, the rate switch, the lost-clock logic and the pclk-side synchronizers. In both modes scan_mode holds both
mux enables off, so clk_hs and clk_ls reach only the four enable synchronizer flops and never the core. It also
replaces both reset synchronizer outputs by the reset ports themselves and releases the asynchronous clear of the
output registers.

.. list-table::
   :header-rows: 1

   * - mode
     - scan_mode
     - scan_en
     - scan_clk
     - what every scan flop takes at a scan_clk edge
   * - functional
     - 0
     - 0
     - held low
     - its functional input
   * - scan_shift
     - 1
     - 1
     - 10 ns
     - the previous element of its chain
   * - scan_capture
     - 1
     - 0
     - one pulse between shifts, on the 10 ns grid
     - its functional input, from the loaded state and the ports

A test pattern loads every chain by shift, applies the functional inputs, strobes the functional outputs, gives one
capture pulse and unloads the chains by the next shift. In capture, rst_n and presetn act directly as data inputs of
the registers that they reset.

From release 3.0 the register banks that hold their value between writes (the coefficient taps, the hop-queue
entries, the sequencer's word registers and the core's configuration shadow registers) have clock gates. scan_en is
their test enable, so every gate is open while scan_en is high and a shift clocks every scan flop. In capture each gate
follows its functional enable, so a gated register takes its functional input at the capture pulse only where the
loaded state writes it, and otherwise keeps the value that was shifted in.

Scanned registers
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - release
     - flops
     - scanned
     - not scanned
   * - 1.0
     - 5,941
     - 5,897
     - 44
   * - 1.1
     - 5,955
     - 5,897
     - 58: the 44 of 1.0 and the 14 registers that 1.1 added
   * - 1.2
     - 5,955
     - 5,911
     - 44
   * - 2.2, 3.0 and 3.1
     - 6,007
     - 5,963
     - 44 (and in 3.1 the 93 spare scan flops, which hold no state of the block)

The 44 unscanned flops are the two-stage data synchronizers (16 pairs on the two trees), the reset synchronizers (2
pairs), the mux enable synchronizers (2 pairs, on the inverted converter clocks) and the four output registers with an
asynchronous clear (m_axis_tvalid, m_axis_tuser[1:0] and lo_hop). A capture result that depends on an unscanned flop, or on a memory word that no test wrote, is unknown to
the tester and must be masked.

Chains
~~~~~~

Eight chains run from scan_in[n] to scan_out[n]. From release 1.2 they hold 739 scan flops each in chains 0 to 6 and
738 in chain 7, so their lengths differ by at most one. In releases 2.2, 3.0 and 3.1 chains 0 to 2 hold 746 and
chains 3 to 7 hold 745. The spare scan flops of release 3.1 are in no chain. Where a chain passes from the core tree to the pclk tree it has
a lockup latch, transparent while the core clock is low. The scan flops have only an inverted output, so a chain
with an odd count of them shows its data inverted at scan_out: in release 1.2 scan_out[0] to scan_out[6] are
inverted and scan_out[7] shows the data as shifted in (in 1.0 and 1.1 scan_out[0] as shifted in, the rest inverted). The routed layout's stitching log names every chain's length and order.

Tester timing
~~~~~~~~~~~~~

Every budget counts from the mean arrival of scan_clk at the registers, in both test modes, and is the same at the
slow and the fast corner.

.. list-table::
   :header-rows: 1

   * - ports
     - scan_shift
     - scan_capture
   * - scan_in
     - input, valid from 4.0 ns after an edge to the next edge
     - not used
   * - adc_*, paddr, psel, penable, pwrite, pwdata, pstrb, rst_n, presetn
     - input, 4.0 ns after an edge
     - input, 4.0 ns after an edge
   * - scan_out
     - output, valid 4.0 ns before the next edge and held until the edge
     - output, as in scan_shift
   * - m_axis_*, lo_hop, lo_phase, prdata, pready, pslverr, irq
     - not observed
     - output, valid 4.0 ns before the next edge and held until the edge

The capture budgets are those of shift, so one tester timing set serves both. The tester changes scan_en in the
4.0 ns input window after the last shift edge and gives the capture pulse at the next edge, and raises scan_en in the
same window after the capture pulse. scan_en is therefore never timed by a mode (it is constant in each), and its
distribution must meet a bound of its own. Counted from the mean clock arrival, a change at the end of the window
must reach the SE pin of every scan flop a setup time and the 0.25 ns setup uncertainty before the next edge at the
slow corner (about 5.7 ns of distribution), and a change at the start of the window must reach none of them before
the scan_clk edge there has passed by the SE hold time and the 8 ps hold uncertainty at the fast corner.

Entering and leaving test
~~~~~~~~~~~~~~~~~~~~~~~~~

scan_mode is an asynchronous control. The tester changes it only while scan_clk is low, and clk_hs, clk_ls and pclk
may run through either change.

Entry. The tester raises scan_mode with scan_clk low, then gives the patterns. scan_mode sets both mux enables off at
once, so the root output falls if the selected converter clock is high, which can cut its high phase to a runt of a
few picoseconds. In the same way the pclk test mux can cut a high phase of pclk. Neither cell makes a rising edge at
entry, since scan_clk is low and every other leg only falls. A runt can leave the core and APB registers that it
reaches, and any memory word that it writes, at an arbitrary value. This does not matter, because the first shift
loads every scanned register and test treats unscanned flops and memory contents as unknown.

Exit. The tester asserts rst_n and presetn together while scan_mode is still 1, lowers scan_mode with scan_clk low,
keeps both resets low for at least 4 pclk cycles and 4 cycles of each running converter clock, and then releases them
as at power-up. Both resets low clear the first stage of each enable synchronizer, so no enable can rise however the
rate switch was left, and the core root stays low through exit. At the pclk test mux, pclk takes over from scan_clk, so
if pclk is high when scan_mode falls, clk_apb rises once at that moment. That edge meets the APB registers in reset,
since the reset synchronizer of presetn holds its output low while presetn is low.

If scan_mode falls before the resets, the enable synchronizers start from the state that test left in the rate switch.
When it requests both clocks, both enables can rise together and the root can combine the two clocks for a few cycles,
until both resets are asserted. The block then recovers in the same way, but the core and the memories may have seen
a clock with short phases, so this order is not used by a test program.

After exit, every register, synchronizer and memory word is undefined until rst_n and presetn have both been asserted,
and the contents of the memories stay undefined after that. Software must reload the coefficient tables and both
sequence buffers, and then start the core as after power-up.

The rate switch and the lost-clock logic of release 1.1 are scanned in release 1.2 and run on scan_clk in test like
any pclk register. Their requests and clears reach the enable synchronizers, which scan_mode holds, and RESTART's
clear of the output registers, which scan_mode releases, so in test they change nothing outside their own registers.
A wait count may expire and a clock may be declared lost in capture, which is a test result like any other. Both
resets at exit return them to their power-up state: the state is RUN, no clock is lost, RATE.LOST_HS, RATE.LOST_LS and
IRQ_STATUS.CLOCK_LOST read 0, and with no enable on, clk_hs is requested first.
