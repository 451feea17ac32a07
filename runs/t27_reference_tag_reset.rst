T27: both levels again after the reference tag's reset, and the scan enable tree's slew
======================================================================================

The retirement logic's reference tag and the three registers that delay
``strm_oldest_tag`` were reset to 0. After a core reset with
``strm_oldest_tag`` at 3584 or more, the delayed engine tag held the
engine's value one cycle before the reference tag took it, the tag-window
hold rose for that cycle, and every stream's third credit after the reset
came a cycle late. Throttling enabled (the reset value) hid it behind the
release hold-off; with ``CTRL`` bit 1 clear it showed on every stream.

The RTL change (commit c08b63d): the delay registers sample through the
core reset and the reference tag takes their output there. In the running
block the two registers cannot disagree this way: the reference tag
follows the delayed engine tag one edge late when no candidate is older,
and the engine's tag moves by less than 160 tags in four cycles
(specification, Stream link), far from the 3584 of the window.

The ``holdoff`` run's traffic now ends at tag 3900, and two core resets of
5 and 10 cycles with ``CTRL`` bit 1 clear, no live wave and
``strm_oldest_tag`` held there check the eight credits one a cycle. On
the RTL before the change both failed (rows 28 and 33 of their scenarios:
no credit where the third was due; rows 34 and 39: a credit in the cycle
after the eighth was due); after it, all twelve runs and the width-8
``workload`` pass. The other locked runs' expected files
are unchanged.

The change is in the top alone. Both levels were built from an empty
build folder in the working checkout. The partition's sign-off (with
``--record``) gave the same 17 figures as run T26's, wire length and cell
area included, and a rerun of its tree stage after the change to the
common scan enable script gave the same final DEF and GDS, byte for byte. The top was laid out anew, not patched by an ECO, since a
full run of the top takes under ten minutes here.

The top, round by round
-----------------------

.. list-table::
   :header-rows: 1

   * - round
     - change
     - flow's final report, setup / hold (ps)
     - sign-off
   * - a
     - the RTL change alone (commit c08b63d)
     - +7.4 / +5.9
     - 28 of 29 checks; ``electrical`` failed: 8 pins of one net over the
       slew limit at SS, 0.379 ns against 0.32 ns, behind
       ``scan_en_tree_2_9``
   * - b
     - the scan enable tree's cells held through the setup and hold
       repairs after the tree
     - +9.9 / +7.4
     - ``electrical`` failed: ``u_part6/scan_en`` 0.435 ns (limit
       0.2975 ns), ``scan_en_tree_3_2/A`` 0.379 ns; the run was stopped
       there
   * - trial
     - the repair on the routed design with ``scan_en`` free
     - +9.9 / +7.4, as b
     - not run: its rounds found 168 to 173 slew violations and put in
       about 4,570 repeaters each; four of five were undone (setup lost
       100 to 238 ps), and the repair ended with the same 5 pins over
       their limits as it began (worst ``u_part6/scan_en``, 53% over);
       the trial was dropped
   * - c
     - a block's pin placed at its own shape in the enable tree;
       repeaters from the port every 100 um instead of 150
     - +9.0 / +5.3
     - ``--only electrical,slack``: ``electrical`` failed, 6 pins over,
       worst 0.345 ns (``max_length41705/A``, ``scan_en_tree_1_78/A``)
   * - d
     - after the general repair, the enable's 509 nets alone repaired to
       half their slew limits (commit 2646f5c)
     - +8.8 / +5.4
     - SIGNOFF PASS, 29 checks, with ``--record``

Causes, as read from the routed layouts and the stage logs:

- a: ``scan_en_tree_2_9`` was an ``HB1xp67`` delay cell driving five
  ``BUFx8`` inputs and two repair buffers. The tree builds it as a
  ``BUFx12f``; setup repair after the tree sizes every cell for slack and
  area, and the enable's nets carry no timed path (``scan_en`` is held in
  both modes), so it shrank three tree cells and three repeaters into
  delay cells. The repair of slew that follows runs on the placement's
  estimate, which found nothing.
- b: the tree groups leaf sinks by location, and took the partition's
  centre as the place of its ``scan_en`` pin, about 100 um from the pin
  on the partition's west edge. The leaf buffer stood among the skid
  registers, 100 um from the pin. Separately, the last span of a repeater
  line was 143 um of wire from a ``BUFx12f`` to the root buffer.
- c: the upper levels' nets read up to 0.345 ns once routed where the
  placement's estimate had read less than 0.26 ns (the repair's margin of
  20% on 0.32 ns), so the estimate is at least a third short on these
  long nets.

Run d, sign-off
---------------

::

    PASS  electrical   13 of 13 items passed, 198 s
    PASS  slack        36 of 36 items passed, 198 s
    PASS  mutants      2 of 2 items passed, 1287 s
    PASS  drc          3 of 3 items passed, 2567 s
            note: the deck ran on 370 of the die's 1850 windows; --seed draws others
            note: 335255 markers lie in 15 rules that stock blocks break too, and are not judged
    SIGNOFF PASS crewel_scu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partition's run, on the layout that T26 signed off:

::

    SIGNOFF PASS scu_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Then ``make signoff SIGNOFF_FLAGS=--record`` in the same checkout found
both sign-off runs current and ran the project's checks: 11 steps passed,
none failed.

.. list-table::
   :header-rows: 1

   * - figure
     - T26
     - T27
   * - partition: setup / hold at sign-off (ps)
     - +33.2 / +7.9
     - +33.2 / +7.9
   * - top: setup / hold at sign-off (ps)
     - +4.5 / +8.6
     - +9.8 / +4.4
   * - flat timing, SS setup with ports (register to register) (ps)
     - +3.0 (+23.7)
     - +8.4 (+24.3)
   * - flat timing, FF hold with ports (register to register) (ps)
     - +7.9 (+7.9)
     - +5.0 (+7.9)
   * - power at the workload, partition / block (mW)
     - 38.4 / 335.6
     - 38.4 / 336.5
   * - static drop, partition / top / both (%)
     - 0.33 / 0.94 / 1.27
     - 0.33 / 0.94 / 1.27
   * - static drop at the monitor's pins (%)
     - 0.13
     - 0.13
   * - SLVT share, partition / top / block (%)
     - 0.2 / 11.0 / 2.3
     - 0.2 / 16.0 / 3.5
   * - top cells at synthesis
     - 15,197
     - 15,162
   * - top cells placed, taps and fill aside
     - 47,263
     - 51,660
   * - spares: farthest cell, partition / top (um)
     - 28.7 / 38.4
     - 28.7 / 37.9
   * - spares: share, partition / top (%)
     - 1.13 / 1.65
     - 1.13 / 1.51
   * - alarm wire, worst slack (ps)
     - 706.4
     - 718.2
   * - top mutants kept, all / control
     - 27 of 30 / 19 of 20
     - 27 of 30 / 19 of 20

The routed scan shift held 67,662 scan flops on 9 chains, with the top's 82
spare flops off them; four-state reset, the placed scan shift, the spares
(placed and final), the targets and the alarm bursts passed.

Top cells by origin
-------------------

Counted by ``scripts/cells_by_origin.py`` in the final DEF, taps, fill and
decap aside (macros are the eight partitions and the monitor).

.. list-table::
   :header-rows: 1

   * - origin
     - T25 and T26
     - T27
   * - synthesis
     - 14,007
     - 13,528
   * - spine OR chains
     - 2,097
     - 1,655
   * - port buffers
     - 4,966
     - 4,972
   * - repeaters and repairs
     - 18,012
     - 21,299
   * - hold buffers
     - 6,559
     - 8,213
   * - clock tree
     - 449
     - 492

Hold buffers rose by 1,654 and repairs by 3,287 against T26; where they
stand was not traced further. The top's hold slack at FF is +4.4 ps at
sign-off and +5.0 ps in flat timing, thinner than T26's.

A clean checkout
----------------

A clone of commit 7e64ff0, with an empty build folder and an empty
``HOME``, ran ``make signoff`` without ``--record``: 11 of 11 steps passed
in 72 minutes on 15 cores, with no other run beside it. Both levels' final
DEF files equal those of the working checkout byte for byte, and the
sign-off runs' ``record`` checks compared their figures with
``runs/signoff.csv``:

::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS scu_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS crewel_scu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Flat timing there read the same figures (setup +8.4 ps at SS, hold
+5.0 ps at FF). CI (``.ci/run`` on a clean clone of 7e64ff0 with an empty
``HOME``) passed 8 of 8 steps in 10 minutes.

Not run here: further drc draws of the top, the release bars, and
``make handoff``.
