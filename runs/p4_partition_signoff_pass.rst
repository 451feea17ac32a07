P4: partition signed off
========================

The layout of P3 was signed off again with the figures recorded in
``runs/signoff.csv`` and the pending rows that it no longer needs removed.
Every check passed, so the partition is signed off at this commit's RTL and
GDS. The top's ``levels`` check reads this run.

Excerpt of the sign-off output::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 23 s
    PASS  grid         7 of 7 items passed, 31 s
    PASS  size         2 of 2 items passed, 36 s
    PASS  structure    6 of 6 items passed, 38 s
    PASS  design       14 of 14 items passed, 48 s
    PASS  lvs          7 of 7 items passed, 122 s
    PASS  crossings    2 of 2 items passed, 135 s
    PASS  equiv        6 of 6 items passed, 160 s
    PASS  parasitics   3 of 3 items passed, 200 s
    PASS  rtl          6 of 6 items passed, 200 s
    PASS  electrical   13 of 13 items passed, 200 s
    PASS  corners      11 of 11 items passed, 200 s
    PASS  slack        36 of 36 items passed, 201 s
    PASS  macros       7 of 7 items passed, 213 s
    PASS  coverage     3 of 3 items passed, 327 s
    PASS  routing      6 of 6 items passed, 386 s
    PASS  exceptions   3 of 3 items passed, 579 s
    PASS  constrained  19 of 19 items passed, 579 s
    PASS  clocks       10 of 10 items passed, 579 s
    PASS  sdc          20 of 20 items passed, 580 s
    PASS  bench        13 of 13 items passed, 624 s
    PASS  power        3 of 3 items passed, 725 s
    PASS  drc          3 of 3 items passed, 762 s
    PASS  gatesim      20 of 20 items passed, 790 s
    PASS  ir           2 of 2 items passed, 798 s
    PASS  mutants      2 of 2 items passed, 849 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_accept_ppm=1e+06 bench_cycles=1572 bench_emit_ppm=1e+06 bench_wave_latency_cycles=11 bench_alarm_latency_cycles=5 synth_cells=18830 die_area_um2=15875 core_area_um2=14744 cell_area_um2=4810.3 wire_length_um=2.3211e+05 power_mw=76.2 period_ns=0.94117 setup_slack_ns=0.033577 hold_slack_ns=0.008927 timed_endpoints=34672 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS scu_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Not judged by this run: flat timing across the two levels, the drop at the
monitor's pins and the sum of both levels' drop, which are the project's own
checks at the top.
