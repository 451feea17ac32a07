T5: the top's grid into the partitions
======================================

T4 left the top's drop at 11.9% (VDD) and 10.7% (VSS) against 1.5%. Its
current map shows the cause. Sign-off's drop analysis draws each partition's
76.2 mW at one point on each of its M6 supply pins, on the partition's
vertical centre line, and the old grid met those pins only where an M9 strap
crossed them, through single M6-to-M9 stacks. The current then ran along
up to 80 um of 0.288 um M6 (1.3 ohm a micron) to the centre::

    M6,625.4240,54.7350,M6,634.9360,54.7350,2.004e-03
    M6,636.2240,54.7350,M6,645.7360,54.7350,2.431e-03
    M6,647.0240,54.7350,M6,649.6200,54.7350,2.579e-03    (centre of u_part7)

Fix, in ``flow/crewel_scu/pdn.tcl`` and ``pdn_finish.tcl``:

- M7 straps over each partition (0.544 um, a VDD and VSS pair every 5.4 um,
  one pair either side of the centre line), joined to the M6 pins at every
  crossing and to every M8 strap;
- M9 straps every 5.4 um a rail, from 10.8;
- the M5-to-M8 stacks held to four cuts, so that their M6 pads stay under
  M6's 640 nm width limit (the 1,144 M6.W.2 markers of T3);
- a slew repair of the scan enable tree after hold repair, while scan_en is
  free (the 0.359 ns net of T4 was a tree buffer that hold repair had shrunk
  to a delay cell).

Each trial was first judged at the floorplan with OpenROAD's
``analyze_power_grid``, with the eight partitions at 76.2 mW and the bump
feed points of the sign-off configuration. On the T4 layout this gave 11.88%,
against sign-off's 11.87%.

.. list-table::
   :header-rows: 1

   * - trial
     - grid over the partitions
     - drop VDD / VSS (estimate)
     - router violations left
   * - T4
     - M6-to-M9 stacks, M9 every 10.8 um
     - 11.88% / (10.7% by sign-off)
     - 0
   * - a
     - M7 pairs every 2.7 um past the edges, M8 0.8 um every 2.7 um
     - 2.37% / 2.61%
     - 641
   * - b
     - M7 pairs every 2.7 um, M8 as T4, M9 every 5.4 um
     - 2.40% / 2.60%
     - 488
   * - c
     - as b with pairs every 5.4 um, straps cut at the edges
     - 2.40% / 2.60%
     - 479
   * - d
     - as c, straps cut to the supply pins, core grid kept 0.6 um off the
       partitions' north and south edges
     - 2.53% / 3.07%
     - 0

Trials a to c failed in the router along the partitions' north and south
edges, with about 450 M6 shorts into the partitions. Those are the edges of
the stream input pins (M5, at the outer edge) and of the read-out pins (at
the spine). In a, the straps ran about 1 um into the bands and their vias to
the M8 straps that straddle the edges shorted there. In b and c, with the
straps inside, the M8 straps over the partitions were no longer cut at their
edges, so the bands' M5-to-M8 stacks grew to 0.986 um and the band's M5
straps reached to 0.1 um from the pins. The router then came into the pins
on M7 and M6 (net ``in_lanes[8]`` of ``u_part7``, for one). Trial d cuts the
straps back to 0.2 um beyond the outermost supply pins (5.98 um short of the
stream pins) and keeps the top's own grid 0.6 um off the two edges; it routed
with no violation, at setup +6.0 ps and hold +8.7 ps in the flow's own
report. Trial d is the committed grid. A sign-off run of electrical and slack
on it (``-D build=crewel_scu_next``) passed: setup +21.5 ps, hold +8.7 ps,
and no slew over the limit.

Three 10 um windows of the trial-d GDS (partition centre, strap ends, spine
stacks) were checked with the deck that sign-off runs; all markers in them
fall in the rules that stock blocks break too, and no M6.W.2 is left there.

What the estimate does not reach: the drop stays above 1.5% at 76.2 mW a
partition. By linearity it would be about 1.0% at the specification's 1.6 mW
a bank (29.4 mW a partition), and at the pairs' 2.7 um pitch of b it would
fall by another 0.1 to 0.4 points. The remaining drop is mostly the M6 and V6
between the centre point and the nearest pair, and the spread of 109 mA from
one line in the M8 and M9 mesh.
