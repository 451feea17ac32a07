T10: top on the gated partitions
================================

The top was rebuilt on the views of run P6 with the grid of run T7, the
partition clock aim of run T8 and the constraints of run T9, and judged in
its own build folder with sign-off's ``ir``, ``slack``, ``electrical``,
``routing`` and ``power`` checks (``--only``, so no verdict). Each partition
now counts with the 35.79 mW of its own run.

The drop passed with room. Block power fell from 634.5 mW (T6) to 308.8 mW.

.. list-table::
   :header-rows: 1

   * -
     - T6
     - T10
   * - power (mW)
     - 634.5
     - 308.8
   * - drop, VDD
     - 2.54% (u_part7)
     - 0.85% (5.94 mV, u_part6)
   * - drop, VSS
     - 3.08% (u_part1)
     - 0.88% (6.13 mV, u_part1)
   * - both levels, worst rail
     - 4.03%
     - 1.18% (partition 0.30%)
   * - setup / hold (ps)
     - +21.5 / +8.7
     - +57.8 / +6.1
   * - router violations
     - 0
     - 0

The electrical check failed on the scan enable::

    FAIL  electrical   7 of 13 items passed, 191 s
            fail slew/func/SS: 4 pins over; worst scan_en_tree_3_2/A 1.48 ns (at most 0.32), scan_en_tree_3_1/A 1.448 ns (at most 0.32)

The scan enable tree's three root buffers stand at the centres of their
thirds of the die, up to 600 um from the ``scan_en`` port, and the port's net
(94 fF) was one routed wire. The repair after the tree ran on placement
estimates, which kept the net under the limit. No later repair sees it,
because the functional constraints hold ``scan_en`` at 0.

We first repaired every net's slew on the global routes with ``scan_en``
free. That inserted 15,383 buffers and resized 11,956 cells for 2,745 slew
violations and 3,474 long wires that only the global-route estimate showed,
and setup fell to -76.6 ps. It was reverted. The tree stage now puts a line
of ``BUFx12f`` repeaters, one every 150 um, between the port and each root
buffer: 11 repeaters on 3 lines. On the rebuilt top, ``electrical`` passed 13
of 13 items and ``slack`` 36 of 36 (setup +59.6 ps, hold +6.3 ps).

Not run here: drc, clocks and the other checks of a whole run, flat timing
and the project's own checks. The clean-checkout ``make signoff`` in the
README ran all of them on this layout.
