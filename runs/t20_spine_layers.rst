T20: the read-out bus on M4 to M6, out_ready off the skid gates
===============================================================

Two fixes from run T19 went into one run of the top, on the partition and
views of T19 (commits bc2bf96 and 616af61):

- The spine script keeps 7,424 nets to M4 to M6 from placement on: every
  partition's read-out nets, the OR chains, and the half registers' outputs
  with the merge gates behind them. The router's own per-net layer range
  does it (``tools/spine_layers.tcl``), and repeaters that repairs add take
  it over.
- The skid entries are written whenever a beat may have to wait, so
  ``out_ready`` leaves the enables of their clock gates.

Global routes
-------------

The top met on the global routes, with 2 gcell edges left over capacity:

.. list-table::
   :header-rows: 1

   * - class
     - T19 (ps)
     - T20 (ps)
   * - read-out spine, partition to half register
     - -102.3
     - +44.9
   * - read-out spine, half register to output stage
     - +31.6
     - +126.2
   * - retirement select loop
     - +0.2
     - +36.0
   * - ``out_ready`` into the output stage and beat count
     - -73.8
     - +35.9
   * - stream inputs into the partitions
     - +7.4
     - +27.5
   * - descriptor and bound ports into the top
     - +64.3
     - +138.6
   * - grant, credit, throttle and reset into the partitions
     - +49.3
     - +110.2
   * - whole design, setup / hold
     - -102.3 / +6.0
     - +27.5 / +6.2
   * - top cells
     - 52,736
     - 53,792

The repeated bus now takes 600 to 1,040 ps/mm on its slowest bits, against
1,344 ps/mm in T19 and 334 ps/mm for the best repeated wire. ``out_ready``
now ends at ``u_merge.skid_read[6]``, a plain register.

Detailed routing
----------------

The router did not close. It started from 161,716 violations, came down to
5,328 after seven iterations, and gave up after three rounds at 6,331, on
the same cells, pins and layers each time; 4,877 of the held nets did not
keep to their layers. The router's own lines are in *tools/README.rst*,
Log excerpts.

Of the 10,197 violations in the last report written, 97% lie within 10 um
of the spine's two edges (y = 95 to 105 and 140 to 152 um), on M4, M5, M6
and V4, most of them on repeater nets and chain outputs of the bus. They
crowd at x = 200 to 275 um, where the lower row's bus passes the monitor,
and at x = 475 to 500 um, among the half registers and the skid buffer.
A chain gate stands at its partition's pin, so every hop from an M5 pin
went down to the gate and back up to M4 or M6 within the strip along the
edge, where the bus also ran; the short nets between a pin and its own
chain gate were held to M4 to M6 as well.

Next: hold only the long nets, the western partitions' read-out nets, the
chains and the half registers' outputs (4,250 nets), let M7 carry hops, and
widen the cell-free strip along the partitions' spine edges from 2.16 um to
6.48 um, so that the bus runs clear of the pins' via stacks (run T21).
