T7: the top's grid for gated bank clocks
========================================

With the bank clocks gated by their enables, a partition is expected to draw
about 38 mW in place of the 76.2 mW of its own run. That figure is an
estimate until the rebuilt partition's sign-off has run. The T6 layout,
judged at 38 mW a partition, still fails the top's 1.5% on VSS and is close
to it on VDD. We aim for 1.2% or less at 38 mW, so that the partition's own
drop of about 1.0% leaves the two levels within 2.5%.

Each figure below comes from sign-off's ir check on a what-if configuration
that sets ``macro_mw.scu_partition``, or, where marked as an estimate, from
our own ``analyze_power_grid`` session with the same resistances, loads and
feed points. Our session reproduced the T6 drop to 0.01 mV on both rails.

Where the drop builds up
------------------------

The check draws each partition's current at the centre of its 16 pins of
each rail, on the partition's vertical centre line. On the T6 layout the
worst partitions alternate between the rails:

.. list-table:: T6 at 76.2 mW a partition, mV
   :header-rows: 1

   * - partition
     - VDD
     - VSS
     - nearest VDD bump column (um)
     - nearest VSS bump column (um)
   * - u_part0, u_part4
     - 15.6, 16.3
     - 14.9, 14.5
     - 19.8
     - 5.2
   * - u_part1, u_part5
     - 6.9, 7.9
     - **21.5**, 21.3
     - 6.6
     - 18.4
   * - u_part2, u_part6
     - 9.6, 10.5
     - 20.5, 20.3
     - 6.6
     - 18.4
   * - u_part3, u_part7
     - 17.0, **17.7**
     - 14.2, 13.8
     - 19.7
     - 5.3

The bumps stood in columns 25 um apart, VDD and VSS in turn, so each rail
had a column every 50 um. A partition's centre line falls near a column of
one rail and about 19 um from the nearest column of the other, and the
current of that rail then runs about 19 um along M8 before it reaches M9
straps that are fed. The monitor is not the cause of the VSS figure at
u_part1: u_part2, far from it, is within 1 mV.

To split the drop by layer, we repeated the estimate with some layers made
ideal:

.. list-table:: T6 at 76.2 mW, estimate, mV
   :header-rows: 1

   * - part of the path
     - VDD at u_part7
     - VSS at u_part1
   * - M6, V6 and M7 (V7 and above ideal)
     - 3.4
     - 9.7
   * - V7 and M8 (V8 and M9 ideal, less the above)
     - 8.7
     - 6.6
   * - V8 and M9
     - 5.7
     - 5.3
   * - total
     - 17.7
     - 21.5

VSS is half a point worse because of its first micron. The T6 M7 straps
came out with a VDD strap whose edge lies on the centre line, so the VDD
load point sits in that strap's via array and has no M6 in its path. The
nearest VSS strap is centred 0.816 um away, and each VSS pin carries about
4.7 mA over that run of 0.288 um M6 (1.1 ohm) before it reaches a via::

    M6,649.6200,54.7350,M7,649.8920,54.7350,4.430e-03     VDD, u_part7, into the via
    M6,275.1240,192.7770,M6,275.9400,192.7770,4.683e-03   VSS, u_part1, along M6

Fix
---

- ``flow/crewel_scu/pdn.tcl``: a VDD strap stands on each partition's centre
  line and a VSS strap 0.736 um either side of it, so that both rails reach
  a via within 0.47 um of the load point. The other M7 straps stay in pairs
  every 5.4 um. Everything else in the grid is unchanged, and the straps
  still end 0.2 um beyond the outermost supply pins. The centre straps keep
  0.192 um from their neighbours, because pdngen dropped a strap of a second
  stripe command that stood 0.128 um from one of the first, without a
  message.
- ``scripts/bump_sources.py``: the rails now alternate along the rows as
  well as the columns. The array, its 25 um columns and 50 um rows, the pads
  and the number of bumps a rail are unchanged, and every column now holds
  bumps of both rails, so no centre line is more than about 7 um from a
  column of either rail. ``flow/crewel_scu/bump_sources.toml`` was
  regenerated from the rebuilt top's placed DEF (1080 VDD and 1055 VSS feed
  points, against 1100 and 1025).

Trials
------

Each trial regridded the T6 layout in OpenROAD with the trial's scripts and
was estimated at 76.2 mW a partition. The kept one was also judged by
sign-off at 38 mW.

.. list-table:: Worst partition, 76.2 mW, estimate, mV
   :header-rows: 1

   * - trial
     - M7 straps at the centre line
     - bumps
     - VDD
     - VSS
   * - T6
     - VDD edge on the line, VSS 0.816 um off
     - rails by column
     - 17.7
     - 21.5
   * - a
     - as T6
     - staggered
     - 13.1
     - 17.7
   * - b
     - a pair either side (VSS, VDD, line, VSS, VDD)
     - rails by column
     - 18.7
     - 17.2
   * - c
     - as b
     - staggered
     - 14.0
     - 12.7
   * - d
     - VSS on the line, VDD either side
     - staggered
     - 14.1
     - 11.9
   * - e (kept)
     - VDD on the line, VSS either side
     - staggered
     - 12.6
     - 13.0

With e's straps and the old bumps the estimate is 17.7 mV (VDD) and 17.8 mV
(VSS). The straps mend VSS, and the staggered bumps take about 4.5 mV off
both rails.

Results
-------

The top was rebuilt from its floorplan with ``make
build/crewel_scu/final/timing.rpt`` (the RTL, the netlist and the partition
views unchanged) and the feed points with ``make bump-sources``. The flow's
own report gives setup +13.1 ps and hold +8.4 ps, and the router finished
with no violation.

``signoff run signoff/crewel_scu.toml --only routing,slack,electrical,grid,lvs -j 4``::

    PASS  grid         7 of 7 items passed, 464 s
    PASS  electrical   13 of 13 items passed, 480 s
    PASS  slack        36 of 36 items passed, 480 s
    PASS  lvs          7 of 7 items passed, 590 s
    PASS  routing      6 of 6 items passed, 881 s
    figures: wire_length_um=1.0429e+06 period_ns=0.94117 setup_slack_ns=0.015377 hold_slack_ns=0.01068

The report gives ``router_violations`` 0. Setup slack is +15.4 ps at SS and
hold +10.7 ps at FF, against +21.5 ps and +8.7 ps in T6.

Sign-off's ir check, with each partition at the stated power:

.. list-table::
   :header-rows: 1

   * - layout
     - power a partition
     - VDD
     - VSS
     - monitor pins (VDD, VSS)
   * - T6
     - 76.2 mW
     - 2.54% (17.7 mV, u_part7)
     - 3.08% (21.5 mV, u_part1)
     - 0.97 mV, 1.31 mV
   * - T6
     - 38 mW
     - 1.27% (8.88 mV, u_part7)
     - 1.54% (10.8 mV, u_part1)
     - 0.77 mV, 0.85 mV
   * - trial e
     - 38 mW
     - 0.90% (6.31 mV, u_part6)
     - 0.93% (6.51 mV, u_part1)
     - 0.93 mV, 0.62 mV
   * - T7
     - 38 mW
     - 0.90% (6.30 mV, u_part6)
     - 0.93% (6.51 mV, u_part1)
     - 0.93 mV, 0.61 mV
   * - T7
     - 76.2 mW
     - 1.80% (12.6 mV, u_part6)
     - 1.86% (13.0 mV, u_part1)
     - 1.30 mV, 0.83 mV

At 38 mW a partition the top is at 0.93% on its worse rail, within the
1.2% that we aimed for, and with the partition's own 1.0% the two levels
would add to about 1.9%. The monitor's pins stay under 0.2%. At the 76.2 mW
of the partition's own run the top still fails 1.5%, so the ir check of the
whole sign-off stays open until the rebuilt partition's figure is in.
At 76.2 mW::

    FAIL  ir           0 of 2 items passed, 939 s
            fail drop/VDD: 1.8004 % (at most 1.5), 12.6 mV at u_part6 (462.804, 52.035)
            fail drop/VSS: 1.8616 % (at most 1.5), 13 mV at u_part1 (275.94, 195.477)

Not checked
-----------

- The partition's power is the 38 mW estimate. The rebuilt partition's
  sign-off gives the figure to judge with, and its own drop may differ from
  the 1.0% assumed here.
- drc was not run. The centre straps stand 0.192 um from their neighbours
  and the pairs 0.128 um apart, where T6's straps were 0.544 um apart. The
  deck's spacing rules for M7, V6 and V7 ask for 32 to 45 nm, but the deck
  has not run on these shapes.
- The whole sign-off, flat timing and ``make check-targets`` were not rerun
  on the rebuilt top. The top was built on the partition's views of run P4,
  from before the bank clocks were gated.
- The staggered bumps change the feed points that the integration notes
  hand to chip integration.
