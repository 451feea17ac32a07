T26: sign-off of both levels at 833.33 ps
=========================================

Both levels of run T25 (layouts of commit 49722c6), signed off in the
working checkout with the sign-off command's own checks and then the
project's.

- The partition's first run passed every check but ``record``, whose
  figures were release 1.2's (period 0.94117 ns). A second run with
  ``--record`` passed 28 checks and wrote its figures.
- The top's first run, with ``--record``, passed every check but
  ``levels``: two further drc draws of the partition, with seeds 2 and 3,
  had finished under ``build/signoff`` after the partition's sign-off run,
  and the check took the latest run of the partition's name, which judges
  drc alone. The top's configuration now names the partition's sign-off
  report (commit 42da835). Its second run, again with ``--record``
  because the block's power now counts the eight partitions, passed all 29 of its checks (SIGNOFF PASS), 4,988 s after its start, drc 4,347 s of it.

::

    PASS  drc          3 of 3 items passed, 4347 s
            note: the deck ran on 370 of the die's 1850 windows; --seed draws others
            note: 312902 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS crewel_scu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - partition, 1.2 (T18)
     - partition, T26
     - top, 1.2 (T18)
     - top, T26
   * - period (ns)
     - 0.94117
     - 0.83333
     - 0.94117
     - 0.83333
   * - setup slack at SS (ps)
     - +115.5
     - +33.2
     - +23.5
     - +4.5
   * - hold slack at FF (ps)
     - +8.0
     - +7.9
     - +5.2
     - +8.6
   * - power at the workload (mW)
     - 35.52
     - 38.43
     - 305.8 (block)
     - 335.6 (block)
   * - static drop (%)
     - 0.27
     - 0.33
     - 0.87
     - 0.94
   * - utilization (partition)
     - 47.3%
     - 47.5%
     - 
     - 
   * - cells at synthesis
     - 18,842
     - 19,083
     - 15,187
     - 15,197

The partition's power rose by 8.2% against the clock's 12.9%. Of its
38.43 mW, 20.73 mW are the register files' (their Liberty power and the
1.6 mW a bank that the requirements give); release 1.2's split was not
read, so the difference was not traced further.

Drc
---

Each level's sign-off run draws a share of its windows. The partition had
two more draws, with seeds 2 and 3: all three passed with no rule beyond a
stock block's (22,038, 23,030 and 21,497 markers in stock rules).
``make drc-windows`` gives 73 of the partition's 180 tiles (40.6%) drawn
by the three together. The top had only its sign-off run's draw
(312,902 markers in stock rules); its two further draws, about 80 minutes each, did not run.

Own checks
----------

Run on the same layouts after both sign-off runs:

- ``make flat-timing``: PASS. Functional mode at SS, setup +3.0 ps with the
  ports (register to register +23.7 ps); at FF, hold +7.9 ps; TT +121.0 and
  +14.3 ps; shift mode passes at every corner. No net unannotated.
- ``make check-targets``: PASS. Utilization 47.5%, channels at most
  10.82 um, SLVT 0.2% of the partition's cells, 11.0% of the top's and
  2.3% of the block's, drop 0.13% at the monitor's pins and 1.27% for both
  levels (0.33% + 0.94%).
- ``make check-spares``: PASS at both levels, placed and final. The
  farthest cell from a free spare of each kind is 28.7 um away in the
  partition and 38.4 um in the top; the spares are 1.13% and 1.65% of the
  levels' cells.
- ``make alarm-wire``: PASS, worst slack 706.4 ps against the 833 ps bound.
- ``make scan-shift-routed``: PASS at both levels. The partition's 7,662
  scan flops on 8 chains of 951 to 966 flops, 30 idle spare flops; the
  block's 67,662 scan flops on 8 core chains of 8,304 to 8,576 flops and
  the ring chain of 69, with the top's 82 idle spare flops off the chains.
  Release 1.2 had 67,658 on its chains and 4 registers off them, so every
  functional register is now on a chain.

The top's mutants check kept 27 of 30 drawn mutants and 19 of 20 in control
logic. Survivor 11 is the stuck-at-0 of ``alarm_count[2] ^ alarm_count[1]``
in the new Gray-to-binary logic, which the locked testbench does not reach
with its few alarm edges. ``make alarm-burst`` on a copy with that mutant
misses 672 of its 2,000 bursts, so the check catches it; it is no bench of
the sign-off command, whose bars the survivors keep within.

Not run here: the top's two further drc draws, the release bars, a clean
checkout's ``make signoff``, and ``make handoff`` at the grade.

