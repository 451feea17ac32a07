T19: trial of both levels at 833.33 ps
======================================

The first run of the 1.2 GHz grade: revision 2's function in the RTL, the
constraints at 833.33 ps with the partition's budgets re-derived (stream
ports 411 ps, spine ports 512 ps), and release 1.2's floorplans, trees and
settings otherwise unchanged (commit b826204, with the class reports of
db88c75). We took the partition to its final layout and timed it with the
sign-off command's ``slack`` and ``electrical`` checks, and the top through
the clock tree and global routing on the routed partition's views. The aim
was the worst path of each class, read at SS with 5% OCV and 30 ps of
uncertainty, not only the worst overall.

Partition
---------

``make gds-partition`` closed without a change: the flow's final report
gives +87.7 ps of setup at SS and +5.2 ps of hold at FF, at 47.2%
utilization. ``signoff run signoff/scu_partition.toml --only
slack,electrical`` passed both checks::

    PASS  slack        36 of 36 items passed, 235 s
    figures: period_ns=0.83333 setup_slack_ns=0.089485 hold_slack_ns=0.005013

The estimate from release 1.2's layout (about +8 ps) took every path 108 ps
closer. The port paths lose less, because their budgets shrink with the
period (stream inputs by 49 ps, spine ports by 108 ps of the top's side),
and synthesis and repair, now aimed at 833.33 ps, gave the register paths
more. The classes in the flow's final report:

.. list-table::
   :header-rows: 1

   * - class
     - slack at SS (ps)
     - worst endpoint
   * - tail-pointer loop
     - +204.7
     - ``u_slot_alloc.tail[10]``
   * - stream inputs (into the input FIFO's clock gates)
     - +106.3
     - ``u_in_port.g_entry[5].u_gate.u_icg_copy13/ENA``
   * - credit output
     - +203.7
     - ``in_credit``
   * - grant into the bank reads
     - +87.7
     - ``u_readout.grant_port``
   * - throttle, descriptor credit and reset inputs
     - +89.3
     - ``u_in_port.throttle_port``
   * - read-out outputs
     - +115.5
     - ``rd_last``
   * - descriptor and bound outputs
     - +96.0
     - ``desc_count[4]``
   * - register to register
     - +95.8
     - ``u_slot_alloc.slot_offsets[54]``

Top
---

At placement, with ideal clocks, the top met by +60.9 ps. With the tree
and then the global routes it did not:

.. list-table::
   :header-rows: 1

   * - class
     - tree (ps)
     - global routes (ps)
   * - read-out spine, partition to half register
     - +84.6
     - -102.3
   * - read-out spine, half register to output stage
     - +97.1
     - +31.6
   * - retirement select loop
     - +33.4
     - +0.2
   * - ``out_ready`` into the output stage and beat count
     - -66.1
     - -73.8
   * - output register to port
     - +152.8
     - +146.0
   * - stream inputs into the partitions
     - +25.9
     - +7.4
   * - stream credits
     - +173.4
     - +113.8
   * - descriptor and bound ports into the top
     - +138.6
     - +64.3
   * - grant, credit, throttle and reset into the partitions
     - +115.0
     - +49.3
   * - crossings and asynchronous inputs
     - +165.3
     - +152.8
   * - whole design, setup / hold
     - -66.1 / +5.9
     - -102.3 / +6.0

Setup repair on the global routes took its own result back ("ended worse
than it began") and left 475 endpoints failing, TNS -14.2 ns.

Causes
------

- Read-out spine. The worst bit runs from ``u_part0`` (pin at x = 164 um)
  through three ORs to ``u_merge.west_lanes[471]`` at x = 596 um, 438 um in
  all. The router's report of failing paths gives 1,344 ps/mm along it
  against 334 ps/mm for the best repeated wire. The route guides of its nets
  take M2 and M3 as well as M4 to M7, and repairs had put a BUFx2 every 55
  to 77 um, with 130 to 144 ps slews. A gate less in the OR tree would not
  close 100 ps; the wire must get faster.
- ``out_ready``. It reaches the enables of the skid entries' clock gates,
  which see the clock 147 ps before the registers do, 285 um from the port.
- Retirement select loop. The logic takes 640 ps; the launching register's
  clock came 114 ps later than the capturing one's on the global routes
  (+33.4 ps at the tree, where the two were closer).
- Stream inputs. ``strm*_valid`` into the partitions at +7.4 ps: the port
  buffer, the wire across the edge band and the partition's 411 ps budget
  leave little, and the top's 550 ps insertion is derated 5% on both
  clock paths, because a port path gets no reconvergence credit.

Plan
----

- Keep the read-out bus on M4 to M6 (the west-east layers and M5 for the
  hops to the partitions' pins), so that repairs space repeaters for those
  layers. The half registers then stay where the timing-driven placer puts
  them until the two stages' slacks show that they should move; the split
  is derived in *Crewel-SCU specification*, Read-out spine at 1.2 GHz.
- Take ``out_ready`` off the skid entries' clock gate enables: a beat is
  written into the free entry whenever it may have to wait, and
  ``out_ready`` decides only whether the entry is kept. No port sees a
  difference.
- Watch the select loop and the stream inputs after routing, and give them
  SLVT or placement next to their logic if they fall under +10 ps.

Not run here: the top's detailed routing, sign-off checks of the top, flat
timing, power and drop. The cells of the top by origin are in run T20.
