T23: the half registers placed where the spine's stages balance
===============================================================

Run T22's settings, with each bit's half registers of both rows fixed for
global placement at x = 404 + *o* / 2 um, *o* being the bit's pin offset
in its partition, in 12 rows either side of the spine's middle
(*Crewel-SCU specification*, Read-out spine at 1.2 GHz). The first try
placed none: the registers' names carry escaped brackets, which the
pattern did not allow for, and the same slip had left the half registers'
outputs out of the held nets in T21 and T22; with it mended, 1,056
registers were placed and 5,834 nets held. A second try stopped in
detailed placement (277 overlaps), because the repair had sized some of
the fixed registers up; they are now freed after global placement.

On the global routes the top met:

.. list-table::
   :header-rows: 1

   * - class
     - T22 (ps)
     - T23 (ps)
   * - read-out spine, partition to half register
     - -27.2
     - +46.0
   * - read-out spine, half register to output stage
     - +61.1
     - +34.7
   * - retirement select loop
     - +9.2
     - +8.8
   * - ``out_ready`` into the output stage and beat count
     - +10.4
     - +32.3
   * - stream inputs into the partitions
     - +4.1
     - +15.9
   * - whole design, setup / hold
     - -27.2 / +6.2
     - +8.8 / +6.1

The repair on the global routes started at -73.7 ps and sized 520 cells.
The select loop is now the worst path: logic of 747 ps between two
registers of ``u_retire`` whose clocks arrive 52 ps apart (658.1 and
606.5 ps), with a hold buffer (``hold36115``, 33.7 ps) on it. Its cells
spread from x = 88 to 649 um, 308 to 442 um for the middle 80%.

Detailed routing was not run on this layout.
