T28: a clean checkout with the alarm reset bench
================================================

Commit 190555f adds ``tests/alarm_reset``, a bench of ``crewel_scu`` that
reads ``ALARM`` over the ring after core resets (verification plan, Alarm
counter across core resets), as ``make alarm-reset`` and
``make alarm-reset-bad`` in CI, as a step of ``make signoff``, and as an
extra bench of the top's sign-off configuration. The RTL, the constraints
and the flow are those of run T27.

The planted fault
-----------------

A copy of ``scu_alarm`` whose ``alarm_previous`` keeps its value through the
core reset passed the twelve locked runs (built in Verilator from a copy of
the sources outside the repository). In the new bench it fails after both
resets that end with the alarm low; ``make alarm-reset-bad`` prints::

    BENCH FAIL at 106.3 ns: ALARM after a core reset with the alarm low and the counter at zero: ring word 3003ffff answered 34030002 (valid 1), expected 34030000
    BENCH FAIL at 296.3 ns: ALARM after that core reset ended with the alarm low: ring word 3003ffff answered 34030002 (valid 1), expected 34030000
    BENCH FAIL 2 errors

The function checks
-------------------

``signoff run signoff/crewel_scu.toml --only design,bench,coverage,mutants``
in the working checkout ran the bench in the coverage and mutant checks
(``mutants/bench1``, ``coverage/line1``); the bench check ran the twelve
locked runs alone. Coverage stayed at 100% of lines (528) and branches
(192), and the mutant draw and its verdicts are run T27's: 27 of 30 and
19 of 20, with survivors 11, 24, 27 and 94. The draw holds no lost reset of
``alarm_previous``.

A clean checkout
----------------

A clone of commit 190555f, with an empty build folder and an empty
``HOME``, ran ``make signoff`` without ``--record``: 12 of 12 steps passed
in 79 minutes on 15 cores, with CI on another clone beside it for its
first 11 minutes. The sign-off runs' ``record`` checks compared their
figures with ``runs/signoff.csv``:

::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS scu_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  gatesim      24 of 24 items passed, 348 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS crewel_scu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures equal run T27's: setup +33.2 / +9.8 ps and hold +7.9 /
+4.4 ps (partition / top), 38.4 and 336.5 mW, static drop 0.33% and 0.94%;
flat timing setup +8.4 ps at SS and hold +5.0 ps at FF; SLVT share 0.2%,
16.0% and 3.5%. The top's gatesim has 24 items, the twelve runs on two
netlists; the extra bench is not among them. The final DEF files' SHA-256
begin with ``b1595da48314`` (partition) and ``2635a304474d`` (top); run
T27's were not kept on this machine, so they were not compared byte for
byte.

CI (``.ci/run`` on a clean clone of 190555f with an empty ``HOME``) passed
10 of 10 steps in 11.5 minutes.

Not run here: further drc draws of the top, the release bars, and
``make handoff``.
