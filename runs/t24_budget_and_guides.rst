T24: read-out budget, east columns held, a guide for the select loop
====================================================================

The second review of the plan (*Crewel-SCU design review*, G1 to G5) found
that the partition's read-out budget left the top less than its first
spine stage needs, that the east columns' read-out nets were not held,
and that the wider pin strip met the monitor's keep-out. This run took all
of T23 with:

- the read-out outputs' budget at 603 ps for the top (230 ps for the
  partition), with the partition laid out again: it met with +37.5 ps, the
  read-out outputs +39.5 ps;
- the east columns' read-out nets held too (6,892 nets), and the pin strip
  narrowed to 2.16 um under the monitor;
- a guide holding ``u_retire`` to x = 300 to 440 um in a 28 um band of the
  spine's middle.

A second build took the same with the global router told that M4 and M6
within 10.8 um of the spine's edges hold a fifth of their tracks.

.. list-table::
   :header-rows: 1

   * - on the global routes (ps)
     - T23
     - T24
     - T24, edges cut
   * - read-out spine, partition to half register
     - +46.0
     - -62.2
     - -97.0
   * - read-out spine, half register to output stage
     - +34.7
     - -45.7
     - -129.7
   * - retirement select loop
     - +8.8
     - -6.3
     - -25.6
   * - ``out_ready`` into the output stage and beat count
     - +32.3
     - -50.5
     - -76.8
   * - stream inputs into the partitions
     - +15.9
     - -36.5
     - -46.7
   * - whole design, setup
     - +8.8
     - -70.1
     - -129.7

In both builds the repair on the global routes ended worse than it began
and was taken back, so these are the unrepaired figures. The guide took the
beat count, which lives in ``u_retire``, 300 um from the ``out_ready`` port
at the east edge: ``out_ready`` into ``u_retire.granted_unsent`` fell from
+32.3 to -50.5 ps. The guide was dropped. The cut edges sent the held bus
round the middle on longer routes. Neither build was routed.
