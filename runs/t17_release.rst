T17: release 1.2 from a clean checkout
======================================

Release 1.2 is commit 5752f48. A clean clone of it, with an empty build
folder, an empty ``HOME`` and the locked limits beside it, ran ``make
signoff SIGNOFF_FLAGS=--record`` and then ``make handoff``. The top's
sign-off with the release bars ran in the working checkout on the same
layouts (run T16's build).

Attempts
--------

The first clone ran ``make signoff SIGNOFF_FLAGS="--release --record"``.
The sign-off command refuses the two together:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

That run was stopped after the partition's step failed, and a fresh clone
of the same commit ran ``make signoff SIGNOFF_FLAGS=--record``. Its first
top sign-off was killed by the kernel's out-of-memory killer at 10 GB,
since four sign-off runs then shared the machine's 47 GB (this one, the
working checkout's top run with the release bars, a drc draw and the
clone's partition run with the release bars). ``make`` went on to the
next step, whose input is that run's report, and so started the top's
sign-off again within the same ``make signoff``; the drc draw and the
partition's release run were stopped to leave it the memory.

Result
------

In the fresh clone, ``make signoff SIGNOFF_FLAGS=--record`` built the
partition and release 1.1's top from the RTL, held both final DEF files to
release 1.1's (``make check-base``: the SHA-256 of run T15), applied the
revision's patch, synthesized the revised RTL, patched the routed top and
signed off both levels: SIGNOFF PASS for ``scu_partition`` (29 checks) and
for ``crewel_scu`` (30 checks, ``frozen`` among them), with ``--record``
writing the figures to ``runs/signoff.csv``. The spare check, flat timing, the alarm wire,
the targets, the placed and routed scan shift, four-state reset on the
revised RTL and the 43 line mutants followed and passed. The loop counted
11 of its 12 steps as passed and ended in error after 205 minutes (22:37
to 02:02 UTC), because its top step was the run that the out-of-memory
killer had stopped: the top's SIGNOFF PASS came from the run that the next
step started. ``make signoff-top``, run once more in the clone afterwards,
found that report up to date, rebuilt nothing and passed.

The patched top's final DEF and the revised RTL's netlist have the SHA-256
of run T16's (``f1f02fc53fde13e5`` and ``8d921c204004709b``), so the
release-bar run below judged this layout.

.. code-block:: text

   PASS  frozen       14 of 14 items passed, 549 s
   PASS  equiv        6 of 6 items passed, 493 s
   PASS  rtl          6 of 6 items passed, 568 s
   PASS  drc          3 of 3 items passed, 6237 s
   SIGNOFF PASS crewel_scu: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table:: Figures that moved (``runs/signoff.csv``)
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - the top's hold slack at FF
     - +5.5 ps
     - +5.2 ps
   * - the top's synthesized cells
     - 15,137
     - 15,187
   * - the top's timed endpoints
     - 35,904
     - 35,912
   * - the top's wire length
     - 1,069,960 um
     - 1,071,500 um
   * - block power at the workload
     - 305.83 mW
     - 305.84 mW

The top's setup slack stays +23.5 ps, and the partition's figures did not
move. The revision's drc draw found no
rule beyond a stock block's and 308,269 markers in the stock rules, 14 more
than release 1.1's draw of the same windows.

Release bars
------------

The sign-off command takes ``--release`` and ``--record`` only in separate
runs. In the working checkout, on run T16's build of the same layout,
``signoff run signoff/crewel_scu.toml --release`` gave SIGNOFF PASS with
31 checks, its record of 20 figures within the bars of the committed
``runs/signoff.csv`` of release 1.1. In the clean clone, after ``make signoff``,
``signoff run signoff/scu_partition.toml --release`` gave SIGNOFF PASS with
29 checks and its record of 19 figures matched.

Flat timing and the target checks ran on that run's netlists in the
working checkout as well: flat timing passes every session (setup +27.8 ps
at SS, hold +5.6 ps at FF; TT +148.6 ps and +11.0 ps), and so do the alarm
wire and every target (drop 1.14% over both levels, 0.13% at the monitor,
SLVT 5.7% of the top).

Hand-off
--------

``make handoff`` then passed in the clone in 13 minutes, on the patched
top: its GDS (SHA-256 ``f883fc1dbab44462``) and DEF are the ones that the
top's sign-off judged, the abstract carries the DEF's 4,991 signal pins,
the constraints resolve, and the timing model agrees with flat timing at
SS and FF (``COMPARE SS PASS``, ``COMPARE FF PASS``). The timing model,
netlist and SPEF are those of the patched top's sign-off run.

Second drc draw
---------------

A draw of the patched top with ``--seed 6`` started in the working
checkout, was stopped twice to leave memory to the runs above, and was
started again at 00:53 UTC with four threads. It had judged only part of
its 370 windows when this run was recorded, so it counts as no draw here:
this run's top has one drc draw, the sign-off run's.

That draw, and one with ``--seed 7``, ran to the end in run T18.

