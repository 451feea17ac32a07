T22: repair on the global routes changes failing paths alone
============================================================

T21's settings, with two changes:

- Setup repair on the global routes runs with the router's option that
  changes the cells of failing paths alone (``SCU_GLOBAL_ROUTE_REPAIR_OPTIONS``
  in ``tools/tools.mk``), so no final step sizes and buffers the whole
  design.
- The top's scan segments and ring chain are stitched again by clock leaf
  once the tree stands (``flow/crewel_scu/scan_restitch.tcl``), as the
  partition's have been since run P3. Release 1.2's top held 3,744 hold
  buffers on the skid entries' scan links alone, which hop between the
  entries' gated leaves.

The restitch ran as planned: eight segments of 777 to 801 flops on 33 to 41
clock leaves each, and the ring chain of 66 flops (65 and ``trim_refused``)
on 8 leaves; 83 buffers of the old links were removed.

.. list-table::
   :header-rows: 1

   * - on the global routes
     - T21
     - T22
   * - setup WNS / TNS (ps)
     - -158.1 / -84,151
     - -27.2 / -2,052
   * - read-out spine, partition to half register (ps)
     - -158.1
     - -27.2
   * - read-out spine, half register to output stage (ps)
     - -69.9
     - +61.1
   * - retirement select loop (ps)
     - -32.9
     - +9.2
   * - stream inputs into the partitions (ps)
     - +4.1
     - +4.1
   * - hold buffers, tree and global routes
     - 9,364 and 5,251
     - 7,956 and 2,990
   * - top cells
     - 76,328
     - 51,062

The repair now sized 601 cells and stopped at -26.0 ps on its own reading.
The spine's first stage still starts the repair 171 ps short, because its
half registers sit where the placer drew them, next to the skid buffer.
Detailed routing was not run on this layout.
