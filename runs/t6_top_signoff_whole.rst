T6: whole sign-off of the top on the new grid
=============================================

The top of T5 (trial d, rebuilt in ``build/crewel_scu`` with ``make gds-top
NUM_CORES=8``, the same DEF byte for byte) was signed off whole, drc
included, with ``signoff run signoff/crewel_scu.toml -j 10 --record``. The
first whole run took 53 minutes, drc 49 of them on ten cores. It failed only
on the pending row of drc, which nothing failed under any more; the row was
removed and the run was repeated, which gave the verdict below and recorded
the figures in ``runs/signoff.csv``.

The repeated run ended SIGNOFF OPEN after 53 minutes: 28 checks pass and
ir is open. lock, design, bench, coverage, mutants, gatesim, size, equiv,
rtl, structure, crossings, placement, macros, grid, routing, power, drc, lvs,
corners, parasitics, slack, clocks, electrical, sdc, constrained,
exceptions, levels and goals pass. The mutants check keeps the three
survivors of T4, which ``doc/verification.rst`` argues.

Excerpts::

    PASS  electrical   13 of 13 items passed, 172 s
    PASS  slack        36 of 36 items passed, 173 s
    PASS  drc          3 of 3 items passed, 3060 s
            note: the deck ran on 370 of the die's 1850 windows; --seed draws others
            note: 278727 markers lie in 14 rules that stock blocks break too, and are not judged
    OPEN  ir           0 of 2 items passed, 797 s
            fail drop/VDD: 2.5351 % (at most 1.5), 17.7 mV at u_part7 (649.62, 52.035)
            fail drop/VSS: 3.0767 % (at most 1.5), 21.5 mV at u_part1 (275.94, 195.477)
    figures: ... cell_area_um2=6578.9 wire_length_um=1.0458e+06 power_mw=634.46
             setup_slack_ns=0.021473 hold_slack_ns=0.00867
    SIGNOFF OPEN crewel_scu (not signed off): 28 passed; open: ir; not applicable:
             frozen, antenna, rebuilt, faults, record

The markers of T3 that lay outside the stock rules (M6.W.2 at the grid's
stacks, and the smaller groups GCUT.AUX.1, M4.W.5, M2.A.1 and V1.M2.EN.2)
did not appear in this sample of windows. The sample is a fifth of the die,
so the other windows are unchecked; ``--seed`` draws others.

Drop at the specification's bank power
--------------------------------------

The drop is judged with each partition at the 76.2 mW of its own run. Of
that, 59.6 mW is the eight banks: the register file's Liberty gives
5.85 mW a bank at the workload's activity, and the check adds the limits'
1.6 mW a bank to it. The requirements assume 1.6 mW a bank in all. The
configuration ``signoff/crewel_scu_bank_power.toml`` (removed once the bank
clocks were gated, run P6) set each partition to 29.4 mW (76.2 - 8 x 5.85)
and ran power and ir on the same layout::

    PASS  power        4 of 4 items passed, 200 s
    PASS  ir           2 of 2 items passed, 688 s
            drop/VDD 0.98329 % (at most 1.5), 6.88 mV at u_part7 (649.62, 52.035)
            drop/VSS 1.19 % (at most 1.5), 8.33 mV at u_part1 (275.94, 195.477)
    figures: power_mw=260.06

With the partition's own 0.95% the two levels then add to 2.14%, within
2.5%. The ir item stays in ``signoff/pending``, since the sign-off run counts
the banks at 7.45 mW.

Our own checks
--------------

``make flat-timing`` on the run's netlists and parasitics passed in every
mode and corner (register to register)::

    func  SS  setup WNS 25.8 ps (ports included 9.4 ps)    hold WNS 25.2 ps (ports included 16.7 ps)  PASS
    func  FF  setup WNS 396.8 ps (ports included 194.3 ps) hold WNS 8.9 ps (ports included -2.3 ps)   PASS
    shift SS  setup WNS 809.6 ps (ports included 229.8 ps) hold WNS 25.2 ps (ports included 16.7 ps)  PASS
    shift FF  setup WNS 857.4 ps (ports included 501.8 ps) hold WNS 8.9 ps (ports included -2.3 ps)   PASS

With ports counted, three outputs of the merge (``out_lanes[422]`` first)
miss hold by up to 2.3 ps at FF. The script places the ports' clock at the
mean arrival of all registers, the partitions' included (362 ps at FF,
against 348 ps for the top's own), which the port budgets do not, and the
sign-off's port checks pass. We list it and leave it.

``make check-targets``::

    PASS partition utilisation: 48.3% (target 48%, 46 to 50)
    PASS plain channels: widest 10.82 um (limit 12)
    PASS SLVT share, partition: 0.1%, top: 11.8% (5870 of 49576 cells), flat: 2.4%
    PASS supply drop at the monitor: 0.19% of 0.700 V
    FAIL supply drop, partition and top: 4.03% (0.95% + 3.08%, limit 2.5%)

``make signoff``
----------------

After the thread counts of synthesis and placement were fixed, ``make
signoff`` ran as one command on this checkout with the build folders in
place. It found both layouts up to date and reran the partition's sign-off
(the pending list had changed), the top's, flat timing, check-targets, scan
shift and four-state, in 96 minutes::

    PASS signoff-partition     SIGNOFF PASS scu_partition: 28 passed
    PASS signoff-top           SIGNOFF OPEN crewel_scu (not signed off): 29 passed; open: ir
    PASS flat-timing
    FAIL check-targets         supply drop, partition and top: 4.03% (0.95% + 3.08%, limit 2.5%)
    PASS scan-shift
    PASS four-state
    signoff: 5 passed, 1 failed

The top's run there also compared its figures with ``runs/signoff.csv``
(record passes). A run from a clean checkout, which would rebuild both
levels first, was not made.
