T12: release sign-off from one clean checkout
=============================================

Commit 4b1e3f9 was cloned into an empty folder with an empty build folder
and an empty ``HOME``, and ``make signoff SIGNOFF_FLAGS=--record`` ran once,
with nothing else built beforehand. The clone has no copy of the locked
limits beside it, so ``lock`` reads N/A there; CI and the working checkout
run it.

Result
------

One invocation built both levels from the RTL to GDS, ran the sign-off
command on each and then our own checks: 7 of 7 steps passed in 84.5
minutes (06:24 to 07:49 UTC), with SIGNOFF PASS for ``scu_partition`` and
for ``crewel_scu``.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - finished after
   * - ``signoff-partition``: synthesis to GDS, then sign-off
     - SIGNOFF PASS, 27 checks (``record`` N/A: written, not compared)
     - 13 min
   * - ``views-partition``: the partition's LEF and its Liberty at SS, TT and FF, one session a corner
     - built
     - 13 min
   * - ``signoff-top``: synthesis to GDS on those views, then sign-off
     - SIGNOFF PASS, 28 checks
     - 81 min
   * - ``flat-timing``
     - FLAT TIMING PASS, func and shift at SS and FF
     - 82 min
   * - ``check-targets``
     - TARGETS PASS
     - 82 min
   * - ``scan-shift``
     - 67,654 scan flops on 9 chains, every chain flushed
     - 84.5 min
   * - ``four-state``
     - FOUR-STATE PASS, both levels
     - 84.5 min

The top's run (excerpt, times in seconds from its start)::

    PASS  lvs          7 of 7 items passed, 962 s
    PASS  routing      6 of 6 items passed, 1015 s
    PASS  ir           2 of 2 items passed, 1283 s
    PASS  mutants      2 of 2 items passed, 1931 s
    PASS  drc          3 of 3 items passed, 3765 s
    PASS  clocks       16 of 16 items passed, 3850 s
    PASS  exceptions   3 of 3 items passed, 3850 s
    PASS  constrained  19 of 19 items passed, 3850 s
    PASS  sdc          23 of 23 items passed, 3854 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS crewel_scu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The release commit from a clean checkout
----------------------------------------

After the tag, a clean clone of ``v1.0`` (a9a36a7, which differs from
4b1e3f9 only in documents) with an empty build folder and an empty ``HOME``
ran ``make signoff`` once more, this time without ``--record``, so that the
sign-off command compared its figures with ``runs/signoff.csv``. It passed 7
of 7 steps in 79 minutes (10:01 to 11:20 UTC), with SIGNOFF PASS for the
partition (28 checks, ``record`` 19 of 19) and the top (29 checks,
``record`` 20 of 20). Every figure of both reports equals the run above's,
but for the RTL simulation's wall time, and the inputs differ only in the
GDS files' dates.

Same layout as run T11
----------------------

Every stage runs at a fixed thread count, and the run gave the layouts of
run T11 again:

- the top's final DEF and synthesis netlist have the SHA-256 that T11's
  top sign-off recorded (``c7d7a5c9...`` and ``a8805b39...``);
- the partition's LEF and its three Liberty views are byte for byte T11's;
- the two GDS files differ from T11's only in the date fields of their
  library and structure headers (744 bytes of 41.8 MB for the partition,
  same size);
- every figure of both sign-off reports equals T11's, but for the RTL
  simulation's wall time;
- ``--record`` wrote ``runs/signoff.csv`` unchanged.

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

Flat timing: setup +60.8 ps at SS, hold +6.3 ps at FF, ports included, in
func and shift. check-targets: utilization 47.4%, plain channels 10.82 um,
SLVT 0.2% (partition), 16.7% (top), 3.1% (block), drop at the monitor's
pins 0.13%, both levels 1.18% (0.30% + 0.88%).

DRC of the third draw
---------------------

The top's seed-3 draw, stopped in run T11, ran in full on T11's build,
whose top DEF is the one above: ``signoff run signoff/crewel_scu.toml
--only drc --seed 3 -j 4`` passed, 370 of 1,850 windows, no rule beyond a
stock block's (283,727 markers in 13 rules that stock blocks break too, not
judged), in 91 minutes beside other runs. Each level now has three draws
judged, all passing:

.. list-table::
   :header-rows: 1

   * - level
     - seed
     - windows
     - result
     - markers in rules that stock blocks break too (not judged)
   * - partition
     - default (runs T11 and T12)
     - 36 of 180
     - PASS
     - 21,708 in 12 rules
   * - partition
     - 2 (run T11)
     - 36 of 180
     - PASS
     - 23,487 in 11 rules
   * - partition
     - 3 (run T11)
     - 36 of 180
     - PASS
     - 22,142 in 11 rules
   * - top
     - default (runs T11 and T12)
     - 370 of 1,850
     - PASS
     - 292,503 in 14 rules
   * - top
     - 2 (run T11)
     - 370 of 1,850
     - PASS
     - 276,836 in 13 rules
   * - top
     - 3 (this run)
     - 370 of 1,850
     - PASS
     - 283,727 in 13 rules

Three draws of a fifth each cover at most three fifths of each level's
windows, fewer where draws overlap; the rest of the die was not run through
the deck.

Release bars
------------

``signoff run --release`` ran at both levels on this run's build (``-j 4``
for the partition, ``-j 8`` for the top, each with its own ``--out``), and
the top's also on run T11's build, whose top DEF is this one. Every run gave
SIGNOFF PASS, and ``record`` found every figure within its bar of
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - level
     - build
     - verdict
     - time
   * - partition
     - T12
     - SIGNOFF PASS, 28 checks (record 19 of 19)
     - 18.5 min
   * - top
     - T12
     - SIGNOFF PASS, 29 checks (record 20 of 20)
     - 59.6 min
   * - top
     - T11
     - SIGNOFF PASS, 29 checks (record 20 of 20)
     - 104.5 min, beside the drc draw and run T12
   * - partition
     - T11 (in run T11)
     - SIGNOFF PASS, 28 checks
     - 31 min

The top's release run on this build (excerpt)::

    PASS  mutants      2 of 2 items passed, 2350 s
    PASS  clocks       16 of 16 items passed, 3043 s
    PASS  exceptions   3 of 3 items passed, 3043 s
    PASS  constrained  19 of 19 items passed, 3043 s
    PASS  sdc          23 of 23 items passed, 3050 s
    PASS  drc          3 of 3 items passed, 3572 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS crewel_scu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

N/A in every run: ``lock`` (no copy of the locked limits beside the clone),
``frozen`` and ``rebuilt`` (the configurations freeze nothing and list no
rebuilt view), ``antenna`` (the kit has no antenna rules) and ``faults`` (no
fault is listed); the partition's ``levels`` too (it holds no hardened
block). CI and the working checkout run ``lock``.

CI (``.ci/run`` on a clean clone of 4b1e3f9 with an empty ``HOME``) passed
7 of 7 steps in 12 minutes.

Hand-off
--------

``make handoff`` then ran in the same clone on the signed-off build, in 6.5
minutes: 23 files and their ``MANIFEST``, with the checks of the GDS (the
one that the top's sign-off judged), the LEF abstract (size, 4,991 signal
pins by side, VDD and VSS on M9, obstructions on M1 to M7) and the resolved
constraints passing, and the timing model against flat timing at SS and FF
(``COMPARE SS PASS``, ``COMPARE FF PASS``). Against the hand-off built from
run T11's clone, four files differ, each only in a date: the block's GDS
and both levels' SPEF (their header dates), and ``reports/judged.txt``,
which names the GDS checksums.
