T11: make signoff from a clean checkout
=======================================

Each attempt cloned the repository into an empty folder, linked an empty
build folder, and ran ``make signoff SIGNOFF_FLAGS=--record`` with an empty
``HOME``. The clone has no copy of the locked limits beside it, so ``lock``
reads N/A there; CI and the working checkout run it.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - commit
     - result
     - cause and fix
   * - 4047f1d
     - the partition passed, the top stopped at synthesis
     - ``stamp.py: input build/scu_partition/views/scu_partition_SS.lib is
       missing``. No top target makes the partition's views, and earlier
       runs of ``make signoff`` had the build folders in place. The views
       are now a step of ``make signoff`` (8ee5122).
   * - 8ee5122
     - partition SIGNOFF PASS; top SIGNOFF FAIL on four checks; scan shift
       and four-state pass; flat timing and check-targets found no top report
     - ``error run: openroad had not finished after 60 minutes`` in the
       timing audit of ``clocks``, ``sdc``, ``constrained`` and
       ``exceptions``, while three drc runs of other seeds shared the
       machine. Every other check of the top passed, the drop among them.
       The top's configuration now triples the tools' time-outs
       (``patience = 3``, d5c4553).
   * - d5c4553
     - 7 of 7 steps passed in 62 minutes: partition and top SIGNOFF PASS, flat timing, check-targets, scan shift and four-state
     - The same clone was moved to d5c4553, which changes only the top's
       sign-off time-out and the flag's name, and ``make signoff`` was run
       again. The stamps held every build stage and the partition's run, so
       it reran the top's sign-off and our own checks.

Result
------

The third attempt gave SIGNOFF PASS at both levels. The partition's run is
the one of the second attempt, whose inputs did not change. The top's run
(excerpt, times in seconds from its start)::

    N/A   frozen       the configuration freezes nothing
    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 45 s
    PASS  structure    6 of 6 items passed, 54 s
    PASS  placement    4 of 4 items passed, 58 s
    PASS  design       14 of 14 items passed, 76 s
    PASS  bench        14 of 14 items passed, 83 s
    PASS  coverage     3 of 3 items passed, 84 s
    PASS  crossings    6 of 6 items passed, 112 s
    PASS  equiv        6 of 6 items passed, 137 s
    PASS  parasitics   3 of 3 items passed, 229 s
    PASS  electrical   13 of 13 items passed, 230 s
    PASS  slack        36 of 36 items passed, 231 s
    PASS  corners      11 of 11 items passed, 235 s
    PASS  rtl          6 of 6 items passed, 239 s
    PASS  grid         7 of 7 items passed, 288 s
    PASS  gatesim      20 of 20 items passed, 427 s
    PASS  macros       11 of 11 items passed, 448 s
    PASS  power        4 of 4 items passed, 523 s
    PASS  lvs          7 of 7 items passed, 936 s
    PASS  routing      6 of 6 items passed, 949 s
    PASS  ir           2 of 2 items passed, 1282 s
    PASS  mutants      2 of 2 items passed, 1795 s
    PASS  drc          3 of 3 items passed, 3337 s
    PASS  exceptions   3 of 3 items passed, 3448 s
    PASS  clocks       16 of 16 items passed, 3448 s
    PASS  constrained  19 of 19 items passed, 3449 s
    PASS  sdc          23 of 23 items passed, 3457 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS crewel_scu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup slack at SS (ps)
     - +82.5
     - +59.6
   * - hold slack at FF (ps)
     - +7.9
     - +6.3
   * - power at the workload (mW)
     - 35.8
     - 308.5 (block)
   * - static drop, worst rail
     - 0.30%
     - 0.88%
   * - placed cells
     - 24,643
     - 41,468

Our own checks on the same build:

- flat timing: setup +60.8 ps at SS, hold +6.3 ps at FF, ports included,
  in func and shift;
- check-targets: utilization 47.4%, plain channels 10.82 um, SLVT 0.2%
  (partition), 16.7% (top), 3.1% (block), drop at the monitor's pins 0.13%,
  both levels 1.18% (0.30% + 0.88%);
- scan shift: 67,654 scan flops on 9 chains, every chain flushed;
- four-state reset of both levels.

The figures are recorded in ``runs/signoff.csv`` by that run.

Release bars
------------

``signoff run --release`` passed the partition on the second attempt's
build (SIGNOFF PASS, 28 checks), whose partition is the one signed off
above. The top's release run was started beside the third attempt and
stopped after 9 of its 370 drc windows to give the sign-off run the machine,
so the top has not run under the release bars here (see run T12).


DRC of other seeds
------------------

Sign-off's drc check runs the deck on a fifth of the die's windows, drawn by
a seed. Two more draws ran at each level with ``--only drc --seed N`` on the
same layouts, built in a working checkout whose DEFs are byte for byte those
of the clean clone.

.. list-table::
   :header-rows: 1

   * - level
     - seed
     - windows
     - result
     - markers in rules that stock blocks break too (not judged)
   * - partition
     - default (clean run)
     - 36 of 180
     - PASS
     - 21,708 in 12 rules
   * - partition
     - 2
     - 36 of 180
     - PASS
     - 23,487 in 11 rules
   * - partition
     - 3
     - 36 of 180
     - PASS
     - 22,142 in 11 rules
   * - top
     - default (clean run)
     - 370 of 1,850
     - PASS
     - 292,503 in 14 rules
   * - top
     - 2
     - 370 of 1,850
     - PASS
     - 276,836 in 13 rules
   * - top
     - 3
     - 68 of 370 when stopped
     - not judged
     - 

The top's seed-3 run was stopped at 68 of its 370 windows, with the release
run, to free the machine for the sign-off run, so the top has two draws
judged and the partition three.

Later runs: the top's seed-3 draw ran in full on this build and passed, and
the top passed the release bars on it (run T12).
