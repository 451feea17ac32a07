T25: the top routed at 833.33 ps on the router's layers
=======================================================

T23's half registers, T24's read-out budget and partition, T22's repair on
the global routes and restitched chains, and the bus on the layers that
the router chooses, as in release 1.2 (commits c8b340c and 49722c6). The
read-out bus is held to no layers: held to M4 and above, detailed routing
did not close in T20 and T21, and a third build with the east columns held
too (T24's settings) started detailed routing at 197,456 violations and
was stopped.

The flow
--------

The repair on the global routes started at -19.1 ps against its 10 ps
margin and ended at +14.2 ps, sizing 431 cells. Detailed routing started
at 3,012 violations and had none after its fifth iteration, and the repair
on the routed design kept it so. The same layout built twice, in a working
copy and then in the checkout of 49722c6, gave the same final report.

.. list-table::
   :header-rows: 1

   * - class, final report at SS (ps)
     - T25
   * - read-out spine, partition to half register
     - +7.9
   * - read-out spine, half register to output stage
     - +13.7
   * - retirement select loop
     - +45.8
   * - ``out_ready`` into the output stage and beat count
     - +25.0
   * - output register to port
     - +110.6
   * - stream inputs into the partitions
     - +8.3
   * - stream credits
     - +173.0
   * - descriptor and bound ports into the top
     - +77.9
   * - grant, credit, throttle and reset into the partitions
     - +59.6
   * - crossings and asynchronous inputs
     - +162.0
   * - whole design, setup / hold
     - +7.9 / +8.8

The select loop, +8.8 ps on T23's global routes, met by +45.8 ps once
routed: its launching and capturing registers now hang on leaves that the
tree and the repairs left closer together. No guide or SLVT was needed.

Cells by origin
---------------

Counted by ``scripts/cells_by_origin.py`` in the final DEF of each level,
taps, fill and decap aside; release 1.2's are from its own build of
e1697cc (the top is its patched one).

.. list-table::
   :header-rows: 1

   * - origin
     - partition, 1.2
     - partition, T25
     - top, 1.2
     - top, T25
   * - synthesis
     - 18,725
     - 18,981
     - 13,903
     - 14,007
   * - spine OR chains
     - 0
     - 0
     - 2,245
     - 2,097
   * - port buffers
     - 1,114
     - 1,114
     - 4,971
     - 4,966
   * - repeaters and repairs
     - 856
     - 981
     - 9,474
     - 18,012
   * - hold buffers
     - 2,492
     - 2,729
     - 10,734
     - 6,559
   * - clock tree
     - 370
     - 387
     - 430
     - 449
   * - clock gate copies
     - 288
     - 288
     - 218
     - 218
   * - scan enable tree and repeaters
     - 333
     - 350
     - 208
     - 167
   * - spares
     - 273
     - 285
     - 819
     - 779
   * - macros and ties
     - 19
     - 19
     - 9
     - 9
   * - total
     - 24,470
     - 25,134
     - 43,011
     - 47,263

At synthesis the partition has 19,083 cells and the top 15,206.

Of the top's hold buffers, 5,897 stand in the north and south edge bands
and 660 in the spine, against 6,457 and 4,251 in release 1.2. The spine's
fell by 3,591 because the top's chains are now stitched by clock leaf: in
release 1.2, 3,744 of them sat on the scan links between skid entries on
different gated leaves. The edge bands' serve the stream inputs, which
reach the partitions' FIFO registers from ports with no minimum input
delay, across two clock paths of 300 to 600 ps derated 5% each way with no
reconvergence credit. They stay: the top's insertion delay follows the
partitions' own, and an earlier partition clock would take the same time
from the stream inputs' setup, which has +8.3 ps. They sit on those setup
paths, and the flow's repairs on the global and routed layouts kept the
stream inputs positive with them in place.

The repeaters and repairs of the top nearly doubled, 8,538 more: 17,834 of
the 18,012 stand in the spine, where the read-out bus runs; which nets
they serve was not counted.
