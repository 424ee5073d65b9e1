R26 Release 2.2: the detector around a start cycle, specification, diagnosis and testbench
==========================================================================================

Run R24 left four kinds of failure unsettled in copies of the detector run's WINDOW 3 sweep on the unmutated RTL:
THRESH 1 from the core reset, THRESH lowered from 3 to 1 at an update, random data, and the turned plant error at
0.910 and 0.952 ns. This record covers the specification of the cycles around a start cycle S, the trace of each
kind of failure to its one cause, the changes to the model and the testbench, the fix of the block, and the sweeps
and cases of the new runs. The layout of the fix is run R27.

Specification
-------------

The interface document's section Cycles around a start cycle was written from the requirements and the pipeline that
the interface already stated (the 13-cycle latency, the detector's window timing, the loop filter, n_first), before
any trace of the block was read and without reading the detector RTL or the model. Its choices, with the reason for
each:

.. list-table::
   :header-rows: 1

   * - question
     - choice
     - reason
   * - when the accumulator is compared with THRESH
     - once, in the cycle after a decision is added (a decision of 0 included)
     - the requirement moves the correction when the accumulated decisions cross the threshold. A step then always
       comes from a used window, and a change of THRESH alone never steps, in either direction
   * - THRESH lowered from 3 to 1 with the accumulator at +2
     - nothing at S. The first decision of the new configuration is added to the carried sum and compared with 1
     - the data rule cannot choose, and a step at S + 1 would have no window of valid beats behind it
   * - a decision in flight at S (its window ended at edge S - 2)
     - completed with the THRESH and CORR_MAX of its own beats, stepping at S + 1
     - its beats are valid, and dropping it would lose a real step. W and DET_EN already follow the beats
   * - the correction that ends a flushed window
     - corr_S, the correction in force from edge S + 1, after the step in flight and the clamp to the new CORR_MAX. It
       places the hop of S and gives corr+ in n_first, and does not change again before the first step of the new
       configuration
     - the one value that both the pointer of the hop of S and n_first use, which is the one-beat error of R24
   * - a rate switch
     - no correction is carried. RESTART clears it
     - a whole-sample correction at one rate is not a whole number of samples at the other, and each rate has its
       own LOOP
   * - MISSED_BOUNDARY
     - set only by a late boundary on a valid beat, raised as that beat is taken
     - makes "except inside a flushed window" exact. The block cannot know at the sign stage that a beat will be
       flushed
   * - CORE_STATUS
     - correction, accumulator sign and queue level of the one core cycle before the take edge
     - what a capture register gives, and never a stepped correction beside an accumulator not yet cleared

Diagnosis
---------

Each kind of failure was traced on the 2.1 RTL with the new testbench, each run alone (``+start_runs``). Edges are
the core edges that the bench counts, relative to S, with the register values after the edge: ``st`` the start
register, ``v`` and ``u`` the output tvalid and tuser, ``dec+``/``dec-`` the registered decision, ``acc``
and ``corr`` the detector registers, ``th`` the THRESH the detector sees, ``up``/``dn`` its compare,
``win`` the flushed-window counter, ``ptr`` and ``cnt`` the sign stage's pointer and sample count, and
``hist`` the state that the testbench derives from the model in the specification's timing.

.. list-table::
   :header-rows: 1

   * - failure in R24
     - cause
     - what the trace shows
   * - first valid beat one beat off (THRESH 1 from the core reset)
     - the block
     - the window is loaded at S from the correction before the step of the decision in flight, while the hop of S
       is compared with the stepped correction
   * - tuser one beat off after THRESH lowered from 3 to 1
     - the block
     - the accumulator is compared with THRESH in every cycle: the carried +2 steps at S with no decision, and the
       decision in flight steps again against the new THRESH
   * - the turned plant error at 0.910 and 0.952 ns
     - the block (as the first row)
     - a step lands at S. R24's aim never put one there at 0.909 and 1.0 ns, and the new run places it at every
       period
   * - CORE_STATUS reads with random data
     - the testbench's derivation
     - the 2.1 check took the model's correction and accumulator at the start or the end of the access, field by
       field, one edge off the block. Against the per-edge history no read of a detector that follows the
       specification failed

THRESH 1 from the core reset, 1.0 ns, seed 1: a -1 decision registered at S - 2 steps the correction from 2 to 1 at S.
The window is loaded with 33 from the correction 2, and the first valid beat comes at 22845, where corr_S = 1 gives
22844::

    S -3  st=0 v=1 u=00 | dec+=0 dec-=0 acc=0 corr=2 th=1 up=0 dn=0 | win=0 ptr=517 cnt=511 pop=0 hop=0 | model corr=2 acc=0 used=3 hist=2/0
    S -2  st=0 v=1 u=00 | dec+=0 dec-=1 acc=0 corr=2 th=1 up=0 dn=0 | win=0 ptr=517 cnt=512 pop=0 hop=0 | model corr=1 acc=0 used=3 hist=2/0
    S -1  st=1 v=1 u=00 | dec+=0 dec-=0 acc=-1 corr=2 th=1 up=0 dn=1 | win=0 ptr=517 cnt=513 pop=0 hop=1 | model corr=1 acc=0 used=3 hist=2/-1
    S +0  st=0 v=0 u=00 | dec+=0 dec-=0 acc=0 corr=1 th=1 up=0 dn=0 | win=33 ptr=533 cnt=514 pop=0 hop=0 | model corr=1 acc=0 used=3 hist=1/0
    S +1  st=0 v=0 u=00 | dec+=0 dec-=0 acc=0 corr=1 th=1 up=0 dn=0 | win=32 ptr=532 cnt=515 pop=0 hop=0 | model corr=1 acc=0 used=3 hist=1/0
    S +2  st=0 v=0 u=00 | dec+=0 dec-=0 acc=0 corr=1 th=1 up=0 dn=0 | win=31 ptr=532 cnt=516 pop=0 hop=0 | model corr=1 acc=0 used=3 hist=1/0

THRESH lowered from 3 to 1, 1.0 ns, seed 1: the accumulator holds +2 and a +1 decision is in flight. The block steps
on the carried sum at S (up with no decision), adds the decision to 0 and steps again, ending at correction 1 where the
specification gives 0. The first marker after the window (pointer 340, the model's 339) comes one beat late::

    S -2  st=0 v=1 u=01 | dec+=0 dec-=0 acc=2 corr=-1 th=3 up=0 dn=0 | win=0 ptr=302 cnt=302 pop=1 hop=0 | model corr=-1 acc=2 used=-1 hist=-1/2
    S -1  st=1 v=1 u=00 | dec+=1 dec-=0 acc=2 corr=-1 th=1 up=1 dn=0 | win=0 ptr=311 cnt=303 pop=0 hop=1 | model corr=0 acc=0 used=-1 hist=-1/2
    S +0  st=0 v=0 u=00 | dec+=0 dec-=0 acc=1 corr=0 th=1 up=1 dn=0 | win=31 ptr=320 cnt=304 pop=0 hop=0 | model corr=0 acc=0 used=-1 hist=-1/3
    S +1  st=0 v=0 u=00 | dec+=0 dec-=0 acc=0 corr=1 th=1 up=0 dn=0 | win=30 ptr=321 cnt=305 pop=0 hop=0 | model corr=0 acc=0 used=-1 hist=0/0
    S +2  st=0 v=0 u=00 | dec+=0 dec-=0 acc=0 corr=1 th=1 up=0 dn=0 | win=29 ptr=322 cnt=306 pop=0 hop=0 | model corr=0 acc=0 used=-1 hist=0/0
    S+35  st=0 v=1 u=00 | dec+=0 dec-=0 acc=0 corr=1 th=1 up=0 dn=0 | win=0 ptr=340 cnt=339 pop=0 hop=1 | model corr=0 acc=0 used=0 hist=0/0
    S+36  st=0 v=1 u=01 | dec+=0 dec-=0 acc=0 corr=1 th=1 up=0 dn=0 | win=0 ptr=340 cnt=340 pop=1 hop=0 | model corr=1 acc=0 used=0 hist=0/0
    S+37  st=0 v=1 u=00 | dec+=1 dec-=0 acc=0 corr=1 th=1 up=0 dn=0 | win=0 ptr=349 cnt=341 pop=0 hop=0 | model corr=1 acc=0 used=0 hist=0/1
    S+38  st=0 v=1 u=00 | dec+=0 dec-=0 acc=1 corr=1 th=1 up=1 dn=0 | win=0 ptr=349 cnt=342 pop=0 hop=0 | model corr=1 acc=0 used=0 hist=1/0
    S+39  st=0 v=1 u=00 | dec+=0 dec-=0 acc=0 corr=2 th=1 up=0 dn=0 | win=0 ptr=349 cnt=343 pop=0 hop=0 | model corr=1 acc=0 used=0 hist=1/0

The turned plant error, 0.910 ns, seed 1: a +1 step lands at S and the window, loaded from the correction before it,
ends one beat early (beat 29704 for 29705)::

    S -3  st=0 v=1 u=00 | dec+=0 dec-=0 acc=2 corr=0 th=3 up=0 dn=0 | win=0 ptr=6723 cnt=6715 pop=0 hop=0 | model corr=0 acc=2 used=0 hist=0/2
    S -2  st=0 v=1 u=00 | dec+=1 dec-=0 acc=2 corr=0 th=3 up=0 dn=0 | win=0 ptr=6723 cnt=6716 pop=0 hop=0 | model corr=1 acc=0 used=0 hist=0/2
    S -1  st=1 v=1 u=00 | dec+=0 dec-=0 acc=3 corr=0 th=3 up=1 dn=0 | win=0 ptr=6723 cnt=6717 pop=0 hop=1 | model corr=1 acc=0 used=0 hist=0/3
    S +0  st=0 v=0 u=00 | dec+=0 dec-=0 acc=0 corr=1 th=3 up=0 dn=0 | win=31 ptr=6735 cnt=6718 pop=0 hop=0 | model corr=1 acc=0 used=0 hist=1/0
    S +1  st=0 v=0 u=00 | dec+=0 dec-=0 acc=0 corr=1 th=3 up=0 dn=0 | win=30 ptr=6736 cnt=6719 pop=0 hop=0 | model corr=1 acc=0 used=0 hist=1/0
    S+17  st=0 v=0 u=00 | dec+=0 dec-=0 acc=0 corr=1 th=3 up=0 dn=0 | win=14 ptr=6736 cnt=6735 pop=0 hop=1 | model corr=1 acc=0 used=0 hist=1/0
    S+18  st=0 v=0 u=00 | dec+=0 dec-=0 acc=0 corr=1 th=3 up=0 dn=0 | win=13 ptr=6736 cnt=6736 pop=1 hop=0 | model corr=1 acc=0 used=0 hist=1/0
    S+19  st=0 v=0 u=00 | dec+=0 dec-=0 acc=0 corr=1 th=3 up=0 dn=0 | win=12 ptr=6745 cnt=6737 pop=0 hop=0 | model corr=1 acc=0 used=0 hist=1/0

A first version of the turned-plant-error run placed only the turn on each edge of its range; the 2.1 detector then
passed it (0 of 20), since a turn near S does not put a step near S. The run now also aims updates at the last step
of the old configuration with the plant error turned before each, as the 2.1 sweep did, without requiring them.

Two more testbench faults showed in the new runs and were fixed in the testbench: a MISSED_BOUNDARY event that a core
reset drops while it crosses to pclk, or that arrives after the clear of the check before, counted against the block;
and, in the compiled simulator that the sign-off command uses, a two-edge history that assigned an array from itself
in one statement and moved each step one edge early. The 2.1 MISSED_BOUNDARY raised at the sign stage, before the beat
is known to be flushed, departs from the specification by reading. No run traced it, since the runs fail first on the
start cycle.

Model and testbench
-------------------

The model clamps the correction to the new CORR_MAX at an update and places the hop of S with corr_S, where 2.1 kept
the unclamped value. It records each decision and step with its edge in the specification's timing. The rest of the
specification the 2.1 model already followed: it completes the decision in flight with the old configuration, compares
only after a decision, and uses a boundary only when all 2W beats are valid. The testbench derives S from corr_S,
keeps the detector registers of every edge for the CORE_STATUS checks, and compares MISSED_BOUNDARY with the late
boundaries on valid beats. No data check is weakened. The four new runs and their ranges are in the plan (Release 2.2,
Testbench).

Fix of the block
----------------

``eco_2_2/rtl.patch`` changes the 2.0 RTL. The detector registers that a decision was used, keeps the THRESH and
CORR_MAX of each decision, compares the sum as it is formed and steps an edge later, and clamps to a new CORR_MAX one
cycle late, after a step in flight. The datapath keeps the window closed from S and loads its length three cycles
later from a register, after the step in flight. The late flag of a boundary travels beside tuser and raises the event
with a valid beat. DRAIN lasts at least 11 pclk cycles (the synchronizers' MTBF, below), and ID reads 0x52430102.
A first version took the window from the next value of the correction, which closed at neither grade in the ECO
(-0.52 ns at SS), and a second loaded it two cycles after S through a subtracter (-0.26 ns); the registered length
leaves the adders a whole cycle. A version that clamped to a new CORR_MAX before the step in flight failed the THRESH
run. Stretching RESTART or SWITCH instead of DRAIN failed test=lost_clock, whose bounds on the loss in RESTART and on
the fallback count those states' length.

Results
-------

On the final 2.2 RTL, in the simulator: test=detector and test=delay at 0.909, 0.910, 0.952 and 1.0 ns pass 1,600 of
1,600 runs over 200 seeds, and all 12 sign-off tests pass over 12 seeds at both grades (288 of 288) and over 50 seeds
(make rel22-bench-sweep, 600 of 600 at each grade). In the compiled simulator that the sign-off command uses, the
sign-off bench passes 18 of 18 and its netlist runs 24 of 24 at both grades (R28). The cases:

.. list-table::
   :header-rows: 1

   * - make target
     - bad input
     - result
   * - rel22-aim-sweep-case
     - the 2.0 aim, the latency of the update before carried over
     - 9 of 12 runs fail at 0.910 and 0.952 ns, each on the bench's reach, none on data
   * - rel22-unfixed-case
     - the 2.1 RTL under the 1.2 testbench, each new run alone, 5 seeds at four periods
     - THRESH 1 15 of 20, random data 19 of 20, THRESH change 20 of 20, turned plant error 14 of 20 fail, every one
       on the start cycle, tuser or tdata, none on the bench's reach
   * - rel22-window-fault-case
     - mutant 1/12 in the 2.2 RTL
     - 10 of 10 runs fail at 0.909 and 1.0 ns, on tuser
   * - rel22-status-case
     - the CORE_STATUS checks of 2.1 in the 2.2 testbench, the random-data run alone on the 2.2 RTL
     - 20 of 20 runs fail at the four periods, each on CORE_STATUS and on nothing else
