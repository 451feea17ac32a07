T13: flat timing at TT, the routed scan chains and the alarm wire, after release 1.0
====================================================================================

Three of the limits that release 1.0 lists were taken up on its layouts with
checks of our own. No design file, constraint or flow setting changed, so
both levels' layouts and sign-off runs are those of run T12.

Changes
-------

- ``make flat-timing`` reads the typical corner too: six sessions, func and
  shift at SS, TT and FF, each with that corner's Liberty alone, and the
  verdict needs all six.
- ``make scan-shift-routed`` traces and shifts the chains of the netlists
  that each level's sign-off run wrote of its final layout. The flow
  restitches the chains by clock leaf after the tree, so these differ from
  the placed netlists' chains, which ``make scan-shift`` shifts. The bank
  clock gates are ``ICGx5`` in the routed partition, and the project's
  clock gate model now has that cell too.
- ``make alarm-wire`` times the wire from the monitor's alarm pin to the
  core's and the ring's synchronizer first stages, which the constraints
  bound by one core period but the sign-off command does not time, since
  OpenSTA takes the pin for no start point. The session gives the pin a
  start point on a virtual clock of its own, on the top's routed netlist
  and parasitics at SS.
- All three are steps of ``make signoff``, which now has nine.

Result
------

In run T12's clone, moved to the merge of these changes (ac65b6b),
``make flat-timing scan-shift-routed`` passed, and then ``make signoff``
ran all eight steps. The stamps held every build stage and both sign-off
runs, whose inputs did not change, so the sign-off command did not run
again; our own checks ran anew.

Flat timing::

    func  SS  setup WNS 60.8 ps (register to register 61.4 ps)  hold WNS 22.8 ps (register to register 22.8 ps)  unannotated 0, partly 0  PASS
    func  TT  setup WNS 166.8 ps (register to register 301.3 ps)  hold WNS 12.4 ps (register to register 12.4 ps)  unannotated 0, partly 0  PASS
    func  FF  setup WNS 219.7 ps (register to register 398.5 ps)  hold WNS 6.3 ps (register to register 6.3 ps)  unannotated 0, partly 0  PASS
    shift SS  setup WNS 268.2 ps (register to register 780.8 ps)  hold WNS 22.8 ps (register to register 22.8 ps)  unannotated 0, partly 0  PASS
    shift TT  setup WNS 429.4 ps (register to register 818.8 ps)  hold WNS 12.4 ps (register to register 12.4 ps)  unannotated 0, partly 0  PASS
    shift FF  setup WNS 522.4 ps (register to register 839.3 ps)  hold WNS 6.3 ps (register to register 6.3 ps)  unannotated 0, partly 0  PASS
    FLAT TIMING PASS

TT lies between the other two corners for setup and for hold, as the top's
sign-off found at TT (setup +166.8 ps, hold +12.4 ps).

Alarm wire (``build/targets/alarm/alarm_wire.txt``)::

    ALARM WIRE SS PASS worst slack 780.8 ps against a bound of 940 ps, 2 first stages
    u_mon_if.u_live_sync.stage1$_DFF_P_/D         arrival  140.5 ps  required  921.3 ps  slack  780.8 ps
    u_alarm.u_alarm_sync.stage1$_DFF_P_/D         arrival   80.4 ps  required  916.5 ps  slack  836.1 ps

The ring's path runs through two repair buffers and the synchronizer's
input gate; both paths are timed under the constraints' ``set_max_delay``.

Scan shift of the routed netlists (``SCAN-SHIFT PASS`` at each level):

.. list-table::
   :header-rows: 1

   * - chain
     - partition (flops)
     - block, through the eight partitions (flops)
   * - 0
     - 958
     - 8,450
   * - 1
     - 958
     - 8,451, inverting
   * - 2
     - 963, inverting
     - 8,490
   * - 3
     - 961, inverting
     - 8,475, inverting
   * - 4
     - 954
     - 8,419, inverting
   * - 5
     - 948
     - 8,370
   * - 6
     - 967, inverting
     - 8,523, inverting
   * - 7
     - 953, inverting
     - 8,411, inverting
   * - ring
     - 
     - 65, inverting

Every chain repeated its input after exactly its traced length, and the
chains together hold every scan flop: 7,662 in the partition and 67,654 in
the block.

``make signoff`` at ac65b6b (flat timing at TT and the routed scan shift),
in the same clone, passed 8 of 8 steps in 9 minutes. With the alarm wire
added, ``make signoff`` at 09eacea, in the same clone::

    PASS signoff-partition
    PASS views-partition
    PASS signoff-top
    PASS flat-timing
    PASS alarm-wire
    PASS check-targets
    PASS scan-shift
    PASS scan-shift-routed
    PASS four-state
    signoff: 9 passed, 0 failed

It took 10 minutes. The sign-off reports are those of run T12 (written at
07:46, unchanged).

DRC of two more partition draws
-------------------------------

``signoff run signoff/scu_partition.toml --only drc --seed N -j 3`` on run
T12's partition, for seeds 4 and 5, ran side by side in 10 minutes. Each
drew 36 of the partition's 180 windows and passed with no rule beyond a
stock block's (22,176 markers in 11 rules and 22,020 in 10 rules that stock
blocks break too, not judged). The partition now has five draws judged and
the top three. Two more top draws were started and stopped after a minute
to give the machine to the clean-checkout run of the release commit.

Seen to fail
------------

In the same clone:

- ``make scan-shift-bad`` (one SI pin tied low in a copy of the placed
  partition, through the same trace and shift) failed as it should: ``chain
  7 passes no pattern within 958 cycles``.
- ``make scan-shift-routed`` with the top's netlist named as a missing file
  stopped with ``SCAN FAIL build/none/final.v is missing``.
- ``make scan-shift-routed-bad``, which is now part of ``make checks-bad``,
  made both cases again: the missing netlist stopped the shift, and a copy
  of the routed partition with one SI pin tied low broke the trace (``FAIL
  chain scan_in[7]: ... the chain reaches nothing``, 953 flops on no chain)
  and the shift (``chain 7 passes no pattern within 967 cycles``).
- ``make alarm-wire-bad`` failed the check on a copy of the constraints
  without the alarm's bound (both paths ``timed by its clocks (required at
  446.2 ps / 291.9 ps), so the constraints' bound of 940 ps does not hold
  it``) and on constraints that don't exist (``ALARM WIRE SS FAIL missing
  tests/cases/missing.sdc``).
- ``make flat-timing`` with a seventh session at a corner that has no
  parasitics failed that session (``missing .../XX.spef``) and the verdict
  (``FLAT TIMING FAIL (6 of 7 sessions pass, 60 of 70 path sections)``).
