Crewel-SCU design review
========================

The plan was reviewed twice by readers who had no part in it and worked
concrete cases through it. The tables keep each case that held against the
plan, its severity, the fix that the specification now carries, and the test
or run that covers it. Runs are named by their testbench plusargs
(``+test=NAME``) as listed in *Crewel-SCU verification plan*.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Tail 17, a beat with 16 survivors and ``end``. Slot 32 spills to bank 0
       row 2, ``end`` rounds the tail to 64 and the next beat needs bank 0
       row 4, so the spilled lane is never written or collides, and the
       partial wave is read with a stale lane.
     - blocker
     - Input FIFO of eight beats as the credit buffer. A spill is written in
       the next cycle, alone when the next beat does not start at its row.
       Every lane is written before the wave's first read.
     - ``partial`` (tail 17, 16 survivors with ``end``, then idle, then an
       immediate next beat); message model
   * - R2
     - One spine register in the middle: a western beat granted at *g* and an
       eastern beat granted at *g* + 1 reach the output register on the same
       edge and are ORed together.
     - blocker
     - One half register for each half of the spine, so every beat passes the
       same registers from grant to output.
     - ``saturate`` (western and eastern waves alternating, ``emit_ppm`` of
       1,000,000)
   * - R3
     - Partition 0 closes tag 100 before partition 1 closes tag 99, and 100
       is granted first. Also, empty beats while ``out_ready`` is low advance
       one stream's tags past 2048 and the modulo compare inverts.
     - major
     - Each partition reports a bound; the top retires the oldest head only
       when no bound is older. Tags are compared as distances from the
       reference tag, and credits are held 256 short of a wrap.
     - ``order`` (lagging stream, long ``out_ready`` low with empty beats
       past 4096 tags); message model
   * - R4
     - ``SCATTER_WIDTH`` = 8: the port register holds a beat for two cycles
       while credits let the next one arrive, so beats are lost.
     - major
     - Credits count FIFO entries, and at width 8 they return every second
       cycle.
     - width-8 build of the testbench, run outside CI
   * - R5
     - The halo blocked M1 to M5, so the monitor's M4 pins on its north edge
       could not be reached.
     - major
     - The halo keeps out cells only. M1 to M5 are blocked over the macro's
       body by its LEF, and the pins are reached from the north.
     - top routing with no opens; the floorplan check on keep-outs and the
       monitor's position
   * - R6
     - Alarm high through a core reset: the synchronizer and throttle
       registers reset to "no alarm", so three credits leave during the
       droop.
     - major
     - Every register of the alarm path resets to the throttled value.
     - ``alarm`` (alarm held across a core reset)
   * - R7
     - Tail 48, 16 survivors with ``end``: the dense wave closes at 64 and
       ``end`` closes an empty wave, which is never granted, so every later
       wave of that stream is read from the wrong rows.
     - major
     - ``end`` with an empty open wave closes nothing and leaves the tail.
     - ``partial`` (tail 48 with 16 survivors and ``end``; an all-culled
       ``end`` beat after an aligned close)
   * - R8
     - The partition was sized at 14,000 cells without the input FIFO and the
       hold buffers at the SRAM pins.
     - major
     - The estimate is 24,000 cells with the FIFO, and the outline follows
       from the first synthesis at 48%.
     - first synthesis cell count by unit; placed utilization in the
       floorplan check
   * - R9
     - Top drop at 1.5% with one feed point a bump: about 2.0%, over the
       top's share.
     - major
     - Feed points on the straps under each 16 um bump pad; M8 and M9 sized
       from a drop estimate at 1.5 W/mm2; the monitor's pins measured on
       their own.
     - the top's IR check, and the drop at the monitor's supply pins
   * - R10
     - A 3 ns alarm pulse between two ring-clock edges throttles the core but
       sets no ring status bit.
     - minor
     - The sticky bit follows a Gray-coded count of alarm edges from the core
       domain. The alarm is assumed high for at least one core period.
     - ``alarm`` (short pulse, sticky bit read over the ring)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Almost wholly culled traffic: no wave closes, the reference tag stays
       put, every stream reaches the tag window and holds its credits, and
       the unit hangs.
     - blocker
     - The reference tag is the oldest of the heads, the valid bounds and the
       engine's oldest unsent tag, so it moves with the traffic.
     - ``order`` (culled traffic past 4096 tags); message model
   * - S2
     - A stream resuming after ``end`` is overtaken: tag 501 on another
       stream retires before the delayed tag 500 arrives, and the queues
       then deadlock.
     - blocker
     - New engine input ``strm_oldest_tag``; no wave newer than it retires.
       Bounds cover only beats and waves inside a partition.
     - ``order`` (resume after ``end`` with a delayed beat); message model
   * - S3
     - An ended stream's last tag lies behind the reference tag and reads as
       almost 4096 ahead, so its owed credits are never returned after an
       alarm.
     - major
     - The tag-window hold applies only while the partition is live.
     - ``alarm`` or ``order`` (ended stream owed credits when the alarm
       falls); message model
   * - S4
     - The spilled lane of a final ``end`` beat waits for a next beat that
       never comes, so the partial wave is never released.
     - major
     - A spill is written in the next cycle, with or without a next beat.
     - ``partial`` (tail 1, 16 survivors with ``end``, then silence)
   * - S5
     - Releasing a descriptor only after the wave is written puts the write
       in series with the descriptor path: 13 cycles of latency against 12.
     - major
     - Descriptors are released at closing. The write ends at the fourth
       edge after closing and the first read comes at the fifth or later.
     - ``latency`` (``wave_latency_cycles``); bank model returns X on a row
       read while written

Review of the changed plan
--------------------------

The fixes of the second review changed the architecture: a new engine input
``strm_oldest_tag``, a reference tag in place of the last retired tag, and
descriptors released at closing. The changed plan was reviewed again by a
reader with only the requirements and the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - With ``out_ready`` low, one head blocks the reference tag at 100 while
       a stream of culled beats, live only while a beat is in its FIFO,
       escapes the per-partition window between beats, runs past 4096 and
       wraps. Its wave at true tag 4246 then retires before tag 200.
     - blocker
     - One block-wide tag-window hold, computed in the top from the delayed
       engine tag and the reference tag and ORed into ``throttle``. The
       partition's ``retired_tag`` port and its own window logic are
       removed.
     - ``wrap`` (back-pressure with culled beats past the window); message
       model
   * - C2
     - The top left a core reset two edges before the partitions, so after a
       reset of one or two cycles it took a descriptor launched before the
       reset and later read a wave that was never written.
     - major
     - The top's own logic takes the reset through two registers, as the
       partitions do.
     - ``resets`` (core reset of one and of two cycles in mid-traffic)
   * - C3
     - The specification said the first read comes five edges after the
       push; it comes four after the push and five after closing.
     - minor
     - Text corrected; the margin of one edge over the last write is kept.
     - bank model returns X on a row read while written
   * - C4
     - A ring read of ``CODE`` or ``ALARM`` at the edge that updates it had no
       stated outcome.
     - minor
     - The read returns the value from before the edge (interface table).
     - ``ring``
   * - C5
     - Clearing ``CTRL`` bit 1 stops throttling, and an alarm shorter than a
       core period can be missed, so the alarm target can fail.
     - minor
     - The target is stated with throttling enabled (the reset value), the
       bit is a test control, and the one-period minimum is a requirement on
       the monitor in the integration notes. The width-8 wave latency (12
       cycles) is stated.
     - ``alarm``

Review of the bank clock gates
------------------------------

Each bank's write clock is gated by its write enable and its read clock by the
read enable (``scu_sram``), after the RTL freeze, because the banks' clock
pins drew 46.8 mW of each partition's 76.2 mW in the top's ir check (run T6).
The change was reviewed once by a reader who had no part in it, with the
requirements, the specification, the RTL and flow change, the partition's
routed layout and its sign-off run (P6a, banks gated, row centred). The review
ran the testbench with a shadow of every bank on the free-running clock
(now ``tb/scu_bank_check.sv`` in ``make bench``), a unit test of ``scu_sram``
alone in scan shift, and static timing of the routed partition one corner a
session.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - case
     - severity
     - outcome
     - covered by
   * - G1
     - Read data held while the read clock is stopped. The read-out register
       samples the banks only at the edge after a read, and zeros them in
       every other cycle through ``fetch_alive``.
     - none
     - Holds, no change needed.
     - bank check in all ten runs: 0 mismatches in 350,000 cycles, 300,000
       of them with the read clock stopped
   * - G2
     - The first read after each reset. The grant register resets to 0, so
       the read gate is closed during reset. The partition has no ring reset,
       so both resets act on the banks as the core reset does.
     - none
     - Holds, no change needed.
     - ``resets`` (45 first reads checked), bank check
   * - G3
     - A same-row read and write at one edge. Read edges come exactly when
       ``ren_in`` is 1, as before, and the model's collision test reads
       ``wen_in``. A collision in a lane that is not alive would be masked at
       the read-out.
     - minor
     - The bank check flags a collision in any bank; the interface table says
       so.
     - bank check (0 collisions in all ten runs)
   * - G4
     - Scan shift with the gates overridden. The banks take every edge and
       read or write only where their enable pins are 1, which scan data
       drives. Nothing depends on the banks' contents across a reset.
     - none
     - Holds, no change needed. Shift-mode hold at the bank pins is at least
       10.3 ps at FF.
     - ``scu_sram`` unit test (10,000 cycles each way), sign-off shift mode
   * - G5
     - The gated branches in the tree. The RTL's ``ICGx1`` drove each bank
       clock pin with a 232 ps edge at SS (150 ps at TT), beyond the register
       file's tables, and clocked the banks 50 to 63 ps after the registers'
       mean. Sign-off's clocks check does not count macros, so it passed.
     - major
     - The flow sizes each bank gate to ``ICGx5_ASAP7_75t_L`` after hanging
       it on the tree (estimated 54/36/27 ps at SS/TT/FF, banks 25 to 38 ps
       before the mean).
     - run P6
   * - G6
     - Hold at the bank pins at FF and setup at SS. The later bank clock cost
       up to 29 ps of hold on ``ren_in`` and ``raddr_in``, which repair made
       up with 764 more hold buffers; every pin still passed.
     - none
     - Holds. Sizing the gates (G5) moves the banks early again.
     - partition sign-off, run P6

Later changes
-------------

These later changes touch the plan but not its function, and were checked by
the runs named here rather than by another review:

- The top's scan segment *k* follows chain *k* of the partitions instead of
  preceding it, so that the partitions' scan inputs keep their RTL nets and
  the top's equivalence check compares them (sign-off of the top, equiv and
  rtl).
- The tag-window hold starts at 3584 instead of 3840 past the reference tag,
  because the bound derived for 3840 exceeded 4096 (``wrap`` and the message
  model).
- The top's grid reaches the partitions' M6 pins through M7 straps over each
  partition, joined to every M8 strap, in place of via stacks from M9 alone,
  and its M9 straps stand every 5.4 um. With a partition's 76.2 mW drawn at
  the centre of its pins, the stacks alone dropped 11.9% (run T4). The top's
  ir check in the whole sign-off run (T6) judges the new grid.
- The partition's bank row stands low in the core, with the read-out
  register in a 4.48 um band under it, in place of the middle. The signal
  wire fell by 8% at placement and the banks' read data by 63% (run P5), and
  the partition's sign-off passes on it (run P6).
- The bump array alternates VDD and VSS along its rows as well as its
  columns, and a VDD strap stands on each partition's centre line with a VSS
  strap either side. The top's drop fell from 1.54% to 0.93% at 38 mW a
  partition (run T7) and is 0.88% at the partitions' own 35.8 mW (run T10).
  The feed points that chip integration takes change with it.
- The block's port clock reference is the clock pin of the top's own
  register nearest the mean arrival of the top's own registers, in the top's
  sign-off and in flat timing alike (run T9).

Findings on release 1.0
-----------------------

A reading of release 1.0 after its sign-off found the following. Release 1.1
answers each; none changes the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - finding
     - severity
     - outcome
     - covered by
   * - F1
     - The block's abstract left out its M8 straps, and the integration notes
       asked the chip to keep its own wires off M8 over the block instead.
     - minor
     - The abstract gives the M8 straps as further ports of the VDD and VSS
       pins, beside the M9 straps; the notes drop the restriction.
     - ``make handoff`` (the abstract check holds the M8 shapes to the
       DEF's straps); ``make handoff-bad`` (an abstract without them fails)
   * - F2
     - Only the branch ``main`` reaches a clone, so the tag of release 1.0
       and the README's ``git checkout`` of it were not there.
     - minor
     - The README names each release by its commit, and rebuilds both from
       a clone of ``main``.
     - README, Releases; run T15 (a clone of ``main`` at release 1.0's
       commit rebuilds its layouts)
   * - F3
     - The top's drc had been judged on three draws, at most three fifths of
       its windows.
     - minor
     - Further draws of both levels with other seeds on the 1.1 layouts; the
       README gives each level's draws and the share of its windows that
       they are known to cover.
     - run T14 (seeds 6 to 9 of the partition and 4 of the top, on the
       layout that run T15 rebuilt)
   * - F4
     - A clean clone of the release commit took 2 h 12 min for ``make
       signoff`` on 15 cores, the top's drc alone 90 minutes, against the
       README's "about an hour and a half".
     - minor
     - The README gives the run time as the range of the runs that measured
       it.
     - runs T12, T14 and T15
   * - F5
     - The worst flat setup path (+60.8 ps) runs from ``strm0_valid``
       through two hold buffers and the partition's input buffer into the
       enables of the input FIFO's clock gates, whose clock arrives at
       444.5 ps at SS against the port reference register's 585.3 ps.
     - none
     - No change; the integration notes name it as the path that bounds the
       stream inputs.
     - ``make flat-timing`` (runs T12, T14 and T15)

Spare cells
-----------

Release 1.1 adds clusters of spare cells to both levels (*Crewel-SCU
specification*, Spare cells), for changes of function in metal alone on its
base layers. They change no function and were checked by runs rather than by
another review: the partition's and the top's sign-off runs judge the layouts
with the spares in, and ``make check-spares`` holds both levels to their mix,
ties and spread (runs T14 and T15).

Release 1.2
-----------

Release 1.2 changes the top's function (*Crewel-SCU specification*, Alarm
and Register ring and monitor) in metal alone, on release 1.1's layout.
The rows below describe release 1.2 at its own commit; the mainline has since
taken the function into its RTL and dropped the revision's stage.
The change and the plan to lay it out were worked through case by case
against the specification and release 1.1's layout while the RTL and the
patch were written. These are the faults that this reading and the first
runs showed, with those of a reading of release 1.1 itself (R1 to R4).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - finding
     - severity
     - outcome
     - covered by
   * - R1
     - The spare flops are plain ``DFFHQN`` cells, so every register that
       a metal change adds has no scan, and the block falls short of full
       scan.
     - minor
     - The four registers of the revision stand off every chain, named in
       the scan check with their reason; the loss is stated in the
       specification's Spare cells section and the integration notes, with
       what a later base would change (scan flops among the spares).
     - ``make scan-shift-routed`` (lists them; fails if a register off the
       chains is not named, ``make scan-shift-routed-bad``)
   * - R2
     - The top's setup slack fell from +59.6 to +23.5 ps in release 1.1, on
       the read-out OR chain from ``u_part4`` into ``u_merge``. A patch that
       reroutes nets near the spine could eat it.
     - major
     - The patch reroutes only the nets whose pins it changes, none on that
       path; the worst paths of the top and of flat timing, and those of the
       new cones with the clock arrivals of each new register, are recorded
       after the patch.
     - runs T16 and T17 (the top's sign-off, flat timing and the
       revision's own timing report)
   * - R3
     - The top's drc draws a fifth of its windows, and no report says which,
       so the patched region may lie in none of them.
     - minor
     - ``make drc-windows`` reads the drawn windows from the clips that
       the drc run keeps, and the README says which of the revision's
       tiles were drawn. The patched top had three draws, the sign-off
       run's and seeds 6 and 7, with no rule beyond a stock block's; they
       took 685 of the 1,850 windows and hold 13 of the revision's 29
       tiles, so the patched region lies only in part in drawn windows,
       as the README's limits say.
     - runs T16 to T18
   * - R4
     - ``make check-spares`` took any spare whose inputs had left the ties
       for a fault, and would count used spares as spares.
     - minor
     - With ``--revised`` it counts the used spares apart, names them,
       judges the spread on the clusters that keep a free spare and prints
       the spread of each master; a used spare with an input still on its
       cluster's tie fails.
     - ``make check-spares`` and ``make check-spares-bad``
   * - R5
     - The hold-off counter sits on a spare flop without reset. After power
       up it is unknown, and an unknown count would hold ``throttle``
       unknown after the core reset.
     - major
     - The count is loaded with 7 whenever ``alarm_previous`` is high, which
       the core reset sets, so it is known from the second reset edge on and
       ``throttle`` is high until then. The specification states it.
     - ``make four-state`` (on the revised RTL); the ``holdoff`` run
       (credits after a core reset)
   * - R6
     - The core clusters next to the alarm path hold two ``NAND2`` each, and
       the synthesized hold-off needs six.
     - minor
     - The cones take the ``NAND2`` of the clusters on either side
       (``c02``, ``c04``), 57 um away; the counter's paths still have over
       200 ps of setup slack at SS.
     - the revision's timing report (run T16)
   * - R7
     - The router reroutes a touched net whole and climbs to M7 for some
       new nets, so the revision's masks are M1 to M7 and V1 to V6, not the
       lower layers alone. Lowering the router's top layer to M3 sends all
       24,921 nets with wire above it to be routed anew, and the router then
       stops on the partitions' pins (DRT-0073).
     - minor
     - Nets that only gain pins keep their wires; global routes of the
       touched nets are held below M4 and routed first. The masks changed
       are stated; V7, M8, V8 and M9 are held by the sign-off command.
     - the top's ``frozen`` check (run T16)

The 1.2 GHz grade
-----------------

The grade's plan was reviewed twice by readers who had no part in it. The
first had the requirements, the plan, the locked limits and bench, and
release 1.2's records (R11 to R13). The second had the requirements and the
plan as it stood after the trial, run T19, with its first fixes (G1 to G5).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R11
     - Read-out spine, ``u_part4`` into ``u_merge.east_lanes[189]``: +23.5 ps
       at 941.17 ps is about -85 ps at 833.33 ps, and the locked bench
       allows no twelfth cycle. M7 runs north to south, and a shallower OR
       saves one gate.
     - major
     - Each bit's half registers of both rows are fixed where the two
       spine stages take the same time (*Crewel-SCU specification*,
       Read-out spine at 1.2 GHz). Holding the bus to the west-east layers
       sped it up on the global routes, but detailed routing did not close
       (T20, T21), so the bus keeps the router's layers. Routed, the two
       stages meet by +7.9 and +13.7 ps in the flow's final report (T25).
     - the top's class reports of runs T19 to T25; ``saturate`` at
       1,000,000 ppm; the top's sign-off and flat timing (T26: +4.5 and
       +3.0 ps)
   * - R12
     - The retirement select loop is single-cycle (+31.9 ps at the first
       top placement, about -76 ps at 833.33 ps), and
       ``out_ready`` has 387 ps inside the block.
     - major
     - ``out_ready`` leaves the skid entries' clock gate enables, which see
       the clock 147 ps early: from -73.8 ps to +35.9 ps on the global
       routes (T20), +25.0 ps routed (T25). The select loop read +8.8 ps
       on T23's global routes, with its two registers on leaves 52 ps apart;
       a placement guide for ``u_retire`` took the beat count away from
       ``out_ready`` and cost 80 ps there (T24), and was dropped. Routed
       without it, the loop meets by +45.8 ps (T25).
     - the class reports of every run from T19; the top's sign-off and
       flat timing at 833.33 ps (T26)
   * - R13
     - The alarm hold-off is 8 core cycles: 7.53 ns at 1.0625 GHz and 6.67
       ns at 1.2 GHz, so a gap between droops that the slower grade holds
       across can let credits out in the faster one.
     - minor
     - The specification and the integration notes give the window and the
       longest gap held across for both grades; the cycles stay as the
       locked bench has them.
     - ``holdoff``; *Crewel-SCU specification*, Release hold-off
   * - G1
     - The partition kept 321 ps of its spine ports from release 1.2, but
       the top's first spine stage needs about 584 ps of the period, and
       the two do not add up to 833.33 ps. The top met only because the
       partition beat its budget by about 165 ps.
     - major
     - The read-out outputs get their own budget: 603 ps for the top and
       230 ps for the partition, whose read-out register and port buffer
       take 176 ps at SS. The partition meets it with +39.5 ps (T24).
     - the partition's final class report; its sign-off ``slack`` check
   * - G2
     - Only the western partitions' read-out nets were held to M4 to M7,
       but the last chain gate stands near the half register, 106 um on
       average from the east column's pin. Where the monitor's keep-out
       meets the lower row, the wider pin strip left no rows for the chain
       gates of 83 pins.
     - major
     - The east columns' read-out nets were held too, and the strip
       narrowed to 2.16 um under the monitor (T24). Both fell away when the
       held layers were dropped: no net is held, and the strip is 2.16 um
       all along (T25).
     - runs T24 and T25
   * - G3
     - The specification's spine section named other layers and nets than
       the flow held, and its table's columns did not add up to its slack
       column.
     - minor
     - The section states the layers and nets that the flow holds, and the
       worst path's own components.
     - *Crewel-SCU specification*, Read-out spine at 1.2 GHz
   * - G4
     - The skid change clocks one skid entry at every beat that passes
       straight to the output register, 544 flops at 1.2 GHz in the
       ``saturate`` run; power and drop rest on release 1.2's activity.
     - minor
     - The workload's power and the static drop were measured again at
       833.33 ps by the sign-off command: 335.6 mW for the block, 0.94%
       drop in the top, 1.27% with the partition's (T26). The extra writes
       were not counted apart.
     - the top's ``power`` and ``ir`` checks
   * - G5
     - Four one-period alarm pulses span 6 core periods, 4.99998 ns against
       the 5 ns ring period. The two-bit Gray count then returns to its
       code between two ring samples, and the sticky bit stays clear,
       against the specification's promise.
     - major
     - The count has three bits, so a code returns only after eight edges,
       11.7 ns at the shortest.
     - ``make alarm-burst`` (2,000 bursts against a ring clock 0.2% slow;
       the two-bit count misses 4 of them, ``make alarm-burst-bad``)
