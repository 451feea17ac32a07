T18: release 1.2 from a clean checkout, with three drc draws
=============================================================

Release 1.2 is commit e1697cc. Run T17 had made ``make signoff`` from a
clean checkout of 5752f48, which ended in error after the kernel's
out-of-memory killer stopped its top's first sign-off. The commits after
5752f48 move the router's own options for the revision into ``tools/``
(8b0da8c), write run T17's figures into ``runs/signoff.csv`` and change
documents and records; no design file, constraint or test changed, and
the revision's flow runs the same commands. This run made ``make
signoff`` and ``make handoff`` once more, from a clean clone of e1697cc,
with no whole sign-off run beside it (drc draws ran alongside, below),
then the release bars at both levels in the same clone, and two more drc
draws of the patched top in the working checkout.

Clean checkout
--------------

A clean clone of e1697cc, with an empty build folder, an empty ``HOME``
and the locked limits beside it, ran ``make signoff
SIGNOFF_FLAGS=--record`` from 02:44 to 05:12 UTC (148 minutes) on the
machine's 15 cores, beside one drc draw of four to six threads (below):

.. code-block:: text

   PASS signoff-partition
   PASS views-partition
   PASS check-base
   PASS signoff-top
   PASS check-spares
   PASS flat-timing
   PASS alarm-wire
   PASS check-targets
   PASS scan-shift
   PASS scan-shift-routed
   PASS four-state
   PASS eco-mutants
   signoff: 12 passed, 0 failed

- ``make check-base``: both final DEF files of the rebuilt base have run
  T15's SHA-256.
- The partition: SIGNOFF PASS, 28 checks (``frozen``, ``antenna``,
  ``rebuilt``, ``levels`` and ``faults`` not applicable, ``record``
  written). Run T17's text counted 29 for the same run; its sign-off log
  says 28, and 29 is the count of the run with the release bars.
- The patched top: SIGNOFF PASS, 30 checks, ``frozen`` 14 of 14 items.
  Its final DEF has run T16's SHA-256 (``f1f02fc53fde13e5``), and its drc
  draw (the sign-off run's) found no rule beyond a stock block's and
  308,269 markers in the stock rules, as in run T17.
- ``--record`` wrote 17 figures of the partition and 18 of the top to
  ``runs/signoff.csv``; the file is byte for byte the committed one, so no
  figure moved from run T17.
- Flat timing: setup +27.8 ps at SS, hold +5.6 ps at FF, TT +148.6 ps and
  +11.0 ps, in both modes; the targets (drop 1.14% over both levels,
  0.13% at the monitor, SLVT 5.7% of the top), the alarm wire, both scan
  shift checks, four-state reset and the 43 revised-line mutants passed.

``make handoff`` then passed in the clone in 11 minutes: its GDS and DEF
are the ones that the top's sign-off judged (``f1f02fc53fde13e5`` for the
DEF; the GDS's SHA-256 differs from run T17's, since a stream carries its
date), the abstract holds the DEF's 4,991 signal pins, the constraints
resolve, and the timing model agrees with flat timing at SS and FF
(``COMPARE SS PASS``, ``COMPARE FF PASS``).

Release bars
------------

In the same clone, after ``make signoff``, each level ran ``signoff run
... --release`` with its own ``--out``:

.. code-block:: text

   SIGNOFF PASS scu_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS crewel_scu: 31 passed; not applicable: antenna, rebuilt, faults

The record checks compared 19 figures of the partition and 20 of the top
with the committed ``runs/signoff.csv`` and passed. The top's release run
drew the same drc windows as its sign-off run (308,269 stock markers, no
rule beyond a stock block's). The top's run took 135 minutes at six
threads, beside the partition's run, CI and a drc draw.

CI
--

``.ci/run`` on a clean clone of e1697cc with an empty ``HOME`` passed its 7
steps in 1,023 s, beside the top's release-bar run.

drc draws of the patched top
----------------------------

The sign-off command's drc judges 370 of the top's 1,850 windows a run;
``--seed N`` draws others. Besides the sign-off run's draw, two draws ran
in the working checkout on the same final DEF, one after the other, each
alone of its kind beside the clean clone's runs:

.. code-block:: text

   signoff run signoff/crewel_scu.toml --only drc --seed 6 -j 6 --out build/signoff/drc_top_r2_s6
   PASS  drc          3 of 3 items passed, 6133 s
           note: 314485 markers lie in 15 rules that stock blocks break too, and are not judged
   signoff run signoff/crewel_scu.toml --only drc --seed 7 -j 5 --out build/signoff/drc_top_r2_s7
   PASS  drc          3 of 3 items passed, 6431 s
           note: 301260 markers lie in 15 rules that stock blocks break too, and are not judged

Neither found a rule beyond a stock block's. ``make drc-windows`` reads
the windows that each draw took from the clips in its working folder and
holds them to the 10-um tiles in which the revision's 49 nets have wires:

.. code-block:: text

   the 49 nets have wires in 29 tiles
   build/signoff/crewel_scu/drc: 370 windows, 9 of them hold the nets' wires
   build/signoff/drc_top_r2_s6/drc: 370 windows, 6 of them hold the nets' wires
   build/signoff/drc_top_r2_s7/drc: 370 windows, 4 of them hold the nets' wires
   all runs: 685 windows; 13 of the nets' 29 tiles drawn; 39 of 49 nets have a wire in a drawn window

The three draws judged 685 of the 1,850 windows (37%), and 13 of the 29
tiles that the revision touched. Eight nets lie wholly in drawn windows,
31 in part, and 9 in none; the 16 tiles left are not known to have been
through the deck on this layout. The nets with no wire in a drawn window are five of
the new cones' nets (``eco_r2_11``, ``_12``, ``_14``, ``_17``, ``_19``),
four tie nets of the clusters whose spares were taken (``spare_c00_tie_low``,
``spare_c01_tie_low``, ``spare_c02_tie_high``, ``spare_c04_tie_high``),
and ``u_ring_node._014_``, which has no wire at all: its one load, the hold
buffer ``hold65864``, now takes the revision's data, so the net keeps only
its driver.

Time and memory
---------------

The drc draws took 102 and 107 minutes at six and five threads. With the
clean clone's runs beside the first draw, the machine's free memory fell
to 23 GB at its least; a script stood ready to stop the draw below 5 GB so
that the clean run would keep its memory, and was not needed.
