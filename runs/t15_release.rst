T15: release 1.1 from one clean checkout, with the release bars
================================================================

Commit 4760edb, the release commit of 1.1, was cloned from ``main`` into an
empty folder with an empty build folder, an empty ``HOME`` and a copy of the
locked limits beside it, and ``make signoff SIGNOFF_FLAGS=--release`` ran
once, with nothing else built beforehand. The flag gives both sign-off runs
the release bars, under which nothing may be open, and the ``record`` check
compares every main figure with the ``runs/signoff.csv`` that run T14 wrote
and the commit holds. ``make handoff`` then ran in the same clone.

Result
------

One invocation built both levels from the RTL to GDS, ran the sign-off
command on each with the release bars, and then our own checks: 10 of 10
steps passed in 134 minutes (17:45 to 20:00 UTC). Beside it on the same 15
cores ran a CI run (its first 20 minutes), the rebuild of release 1.0 below
(10 minutes), the top's seed-4 drc draw of run T14 (its first 76 minutes),
and a seed-5 draw of the top that was stopped after 20 minutes, unfinished,
to leave the cores to this run; it is not counted as a draw.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - finished after
   * - ``signoff-partition``: synthesis to GDS, then sign-off with the release bars
     - SIGNOFF PASS, 29 checks, ``record`` 19 of 19
     - 24 min
   * - ``views-partition``: the partition's LEF and its Liberty at SS, TT and FF
     - built
     - 25 min
   * - ``signoff-top``: synthesis to GDS on those views, then sign-off with the release bars
     - SIGNOFF PASS, 30 checks, ``record`` 20 of 20
     - 120 min (drc alone 87 min)
   * - ``check-spares``
     - SPARES PASS, both levels, placed and final
     - 120 min
   * - ``flat-timing``
     - FLAT TIMING PASS, func and shift at SS, TT and FF
     - 123 min
   * - ``alarm-wire``
     - ALARM WIRE SS PASS, 789.4 ps within the bound
     - 123 min
   * - ``check-targets``
     - TARGETS PASS
     - 123 min
   * - ``scan-shift``
     - 67,654 scan flops on 9 chains, every chain flushed
     - 128 min
   * - ``scan-shift-routed``
     - both levels' routed chains flushed at their traced lengths
     - 134 min
   * - ``four-state``
     - FOUR-STATE PASS, both levels
     - 134 min

The top's run (excerpt, times in seconds from its start)::

    PASS  mutants      2 of 2 items passed, 1138 s
    PASS  lvs          7 of 7 items passed, 1450 s
    PASS  drc          3 of 3 items passed, 5250 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS crewel_scu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure of both reports, the flat timing summary, the targets and the
spare check's output equal run T14's, and ``runs/signoff.csv`` came out of
the run unchanged, since the run compares it and does not write it.

Hand-off
--------

``make handoff`` in the same clone wrote the 23 files and their
``MANIFEST`` in 8 minutes, and each of its checks passed: the GDS is the one
the top's sign-off judged, the abstract carries the signal pins, the M9
supply pins with the M8 straps as further ports (45 for VDD, 46 for VSS) and
the obstructions on M1 to M7, the constraints resolve, and the timing model
agrees with flat timing within 7.8 ps at SS (``strm5_credit``) and 3.5 ps
at FF. Its files have the SHA-256 of the hand-off that ``make handoff``
wrote from run T14's build, but for the GDS and the two SPEF files, whose
only differences are their date fields, and the report that names the
GDS's digest. ``make handoff-bad`` on run T14's build saw every hand-off
check fail on its bad input, the abstract without its M8 straps among
them.

Same layouts as run T14
-----------------------

Every stage runs at a fixed thread count, and the clean checkout built the
layouts of run T14 again. The SHA-256 of each of these files is the same in
both builds:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256, first 16 digits
   * - the top's synthesized netlist
     - ``e368351748b536a4``
   * - the partition's final DEF
     - ``ae95c3e19981601b``
   * - the top's final DEF
     - ``4e7f8807fb15730b``
   * - the partition's LEF abstract
     - ``d662a2581b514910``
   * - the partition's Liberty at SS, TT and FF
     - ``3dc16a8307948c02``, ``a08ac53000525346``, ``520d61374090b6e4``

So the drc draws that ran on run T14's build (the partition's seeds 6 to 9
and the top's seed 4) judged this layout too.

Release 1.0 from a clone of ``main``
------------------------------------

A clone of ``main`` checked out at a9a36a7 (release 1.0) with an empty
build folder ran ``make gds-partition views-partition gds-top`` in 9.8
minutes. Its top's final DEF has the SHA-256 that runs T11 and T12 recorded
for release 1.0 (``c7d7a5c9f778...``), and its partition's final DEF that
of a build of d43a99b made the same day (``f441408a58b5...``), whose design
and flow are release 1.0's. The sign-off command was not run on it here;
runs T12 and T13 did on these layouts.

CI
--

``.ci/run`` on a clean clone of 4760edb with an empty ``HOME`` passed 7 of 7
steps in 20.5 minutes, beside this run.
