T2: top to GDS
==============

The top was taken from placement to GDS on the routed partition views. Four
runs decided the layout.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - result
     - cause and fix
   * - spine congestion
     - global route
     - overflow 778,801, then 239,608, 28,584 and 558
     - synthesis had made one four-input OR a bit, which ran four wires a bit
       down the spine; the OR is now built as two-input chains along it, the
       output-stage region that pushed the last column's OR trees aside was
       dropped, and the spine grew from 40.5 to 56.7 um
   * - bus held to M4 to M7
     - detailed route
     - 262,307, then 203,897 violations; the router gave up
     - the layer restriction on the read-out bus was removed: 0 violations
   * - after global route
     - global route
     - -103.9 ps, TNS -18,816 ps
     - extraction gave -27.7 ps and repair on the routed design +10.6 ps
   * - hold
     - clock tree
     - 13,906 to 19,931 hold buffers; partitions clocked 24 to 48 ps late
     - the partitions' clock pins are aimed 40 ps ahead of the top's
       registers: 16,838 buffers, hold +9.2 ps

Router log of the run that did not close::

    [WARNING DRT-9910] 203897 violations are left after 2 rounds; this layout does not close.

The final layout reads setup +10.6 ps at SS and hold +9.2 ps at FF in the
flow, and +8.4 ps and +8.7 ps in sign-off's timing. The mean register clock
latency is 557 ps at SS, of which about 230 ps is inside the partitions. The
stream inputs take 10,544 hold buffers in the edge bands, because the 5%
derate on that latency costs about 35 ps of hold at FF that no minimum input
delay covers; an earlier clock trunk to the partitions would cut them.
