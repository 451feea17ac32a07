T8: the top's clock latency and the stream hold buffers
=======================================================

The top of T6 held 14,528 hold buffers, 9,060 of them in the north and south
edge bands, where they sit between the stream ports' input buffers and the
partitions' ``in_*`` pins. T2 blamed the 557 ps of register clock latency at
SS and proposed an earlier clock trunk to the partitions. We measured where
the latency builds up, tried that trunk, and found that most of the buffers
came from the step that balances the partitions' clock pins.

Where the latency builds up
---------------------------

Figures are from the T6 layout at SS with extracted parasitics, unless a
stage is named.

- The clock enters at the west edge (x = 0.1 um). The tree reaches the
  partitions' pins after ten levels and a delay buffer, at 330 to 359 ps.
  The branch to ``u_part1`` (pin at x = 282 um) runs east to x = 315 um,
  back to 156 um and east again, because the builder balances all eight
  pins against each other.
- Each partition adds the 230 ps of its view (200 to 260 ps between its
  earliest and latest register at a 20 ps slew, 143 ps at FF).
- The top's registers follow the partitions, at 557 ps on average. They sit
  19 levels deep, and most of the levels below the partitions' branch are
  single-fanout stages that only wait for the partitions.

A stream bit is launched at the reference register of the port budgets and
captured inside the partition. The worst path into ``u_part1`` at FF::

    u_merge.west_lanes[108]$_DFF_P_/CLK (reference, early)   322.8
    input620 (port buffer), hold23229                          21.1
    u_part1/clk (late)                                        223.3
    clock uncertainty                                           8.0
    clock reconvergence pessimism                               0.0
    library hold time (view)                                   89.1
    slack                                                     +23.4

The timer gives no reconvergence credit to a path that starts at an input
delay with a reference pin, so the 5% derates act on the whole of both clock
paths. That costs about 28 ps of hold at FF (5% of 340 ps and of 212 ps)
and 50 ps of setup at SS.

The balancing step misread the pins
-----------------------------------

The flow's step after the tree aimed each partition's registers 40 ps ahead
of the top's mean at SS. It read a pin's arrival as the mean of the
``arrival_max_rise`` and ``arrival_min_rise`` properties. With both corners
loaded, the second one is the fast corner's, so every pin read about 70 ps
early. The builder had left the pins 10 to 16 ps ahead at SS. The step read
them 70 ps ahead and added ten delay buffers, which left them 9 to 35 ps
late. Its last reading of ``u_part0`` against the slow scene alone::

    u_part0 clock pin 338.4 ps, view 229.2 ps, -33.8 ps from the registers' mean 601.4 ps
    u_part0/clk slow 406.7 fast 260.4

At the tree stage, 4,055 stream pins were under the 6 ps hold margin before
repair, down to -35 ps. The builder alone, which counts the views' insertion
delay, puts every partition 10 to 16 ps ahead of the top's mean at SS.

Trials
------

Each trial reran the clock tree stage from the T6 placement, with the
repair. Hold buffers are counted by name in the stage's database.

.. list-table::
   :header-rows: 1

   * - trial
     - partition pins at SS (ps)
     - top's mean at SS (ps)
     - hold buffers
     - setup WNS (ps)
   * - T6 flow: the builder's tree, aim -40 on the mixed reading
     - 381 to 407
     - 601.5
     - 9,239
     - +13.8
   * - a: the eight pins on one buffer at the clk port
     - 412
     - 612.1
     - 13,969
     - +10.5
   * - b: own trunk along the spine, a BUFx16f every 95 um and a tap for each
       column
     - 116, 203, 290, 371 (columns 0 to 3)
     - 470.4
     - 13,513
     - -46.4
   * - c: pins read at SS alone, aim +30
     - 405 to 409
     - 601.5
     - 13,051
     - +10.9
   * - d: as c, aim +10
     - 381 to 385
     - 601.5
     - 8,022
     - +13.9
   * - e: as c, aim 0
     - 357 to 383
     - 601.5
     - 4,586
     - +10.8
   * - f: as c, aim -15 (the builder's own balance, no moves)
     - 357 to 360
     - 601.5
     - 3,247
     - +27.7
   * - g: as c, aim -30
     - 326 to 360
     - 651.3
     - 3,268
     - -33.5

The trunk of b reaches the near column at 116 ps, but it gains about 0.46 ps
a micron, as the builder's own levels do, so the far column comes at 371 ps.
The builder then balanced the top's registers at 470 ps, against the early
columns, and left columns 2 and 3 up to 133 ps late, which setup repair
could not mend. The trunk brought the far column no earlier than the
builder's tree does (371 against 357 to 360 ps), and the top's registers
must follow the partitions by their 230 ps, so a shorter latency needs a
faster trunk than buffers on the clock layers give. Trial a changed
nothing the builder did. In g, pins that had to come earlier moved one
level up and loaded the upper nets, so the whole tree came 50 ps later.

Every 10 ps that the partitions come later costs about 2,000 hold buffers in
the edge bands. Trial f is kept: the pin is read in the slow scene alone and
the aim is -15 ps, where the builder puts the partitions. In f, 1,117 stream
pins were under the margin before repair, down to -10 ps.

Results
-------

Trial f was taken to the final layout with ``make cts-top grt-top`` and the
final report, and signed off with ``signoff run signoff/crewel_scu.toml
--only slack,clocks,electrical,routing,power -j 4``. The router left no
violation. All five checks passed in 62 minutes, the clocks check's timing
audit 58 of them::

    PASS  clocks       16 of 16 items passed, 3736 s
    port_skew/func/SS/clk pass 0.013139 ns (at most 0.047059), u_merge.skid_count[2]$_DFF_P_/CLK at 0.572, mean 0.5589
    figures: wire_length_um=1.0474e+06 power_mw=630.64 period_ns=0.94117 setup_slack_ns=0.018248 hold_slack_ns=0.005029

.. list-table::
   :header-rows: 1

   * - 
     - T6
     - T8
   * - hold buffers at the tree (bands, spine, channels)
     - 9,239 (7,529, 1,690, 20)
     - 3,247 (1,555, 1,681, 11)
   * - setup / hold WNS at the tree (ps)
     - +13.8 / +6.0
     - +27.7 / +6.0
   * - top power at the tree, SS / FF (mW)
     - 29.9 / 45.9
     - 31.0 / 47.7
   * - hold buffers, final (bands, spine, channels)
     - 14,528 (9,060, 5,409, 59)
     - 6,104 (1,927, 4,140, 37)
   * - top cells, final
     - 57,628
     - 49,467
   * - setup / hold WNS, flow's final report (ps)
     - +6.0 / +8.7
     - +1.1 / +4.9
   * - setup / hold WNS, sign-off (ps)
     - +21.5 / +8.7
     - +18.2 / +5.0
   * - port registers from the mean, SS / FF (ps)
     - 12.0 / 8.8
     - 13.1 / 10.1
   * - sign-off power, partitions at 76.2 mW each (mW)
     - 634.46
     - 630.64
   * - top's own cells at sign-off's workload activity, TT (mW)
     - 24.46
     - 20.64
   * - of which hold buffers (mW)
     - 4.82
     - 1.04

Power at the tree is OpenROAD's ``report_power`` on placement parasitics
with the flow's default activity, for the top's own cells. There it rose by
1.1 mW although 6,000 fewer buffers were placed: the sequential group rose
by 0.8 mW and the clock group by 0.2 mW, with the clock buffers unchanged.
The hold repair resized 515 cells in f against 177, which may slow the edges
at the registers' data pins. We did not trace it further. At the workload's
activity, summed over sign-off's instance report of the power check, the
top's own cells fell by 3.8 mW, 3.8 mW of it in the hold buffers.

The tree itself hardly changed: the top's mean stays at 556 ps at SS in the
final layout, and the partitions' pins come at 302 to 314 ps. The gain is
the partitions' place against the top's registers, not a shorter latency.

The worst hold paths at sign-off are now the skid buffer's scan links in the
spine (``u_merge.g_skid[1].entry_lanes[455]`` to ``g_skid[6]``, +5.0 ps).
The repair on the routed design stopped at +4.96 ps, short of the 6 ps
margin, which is kept for paths inside the partitions. No stream or
read-out path is among the worst.

Not checked
-----------

- drc, ir and the rest of the whole sign-off run, equivalence and flat timing
  (``make flat-timing``) were not run on this layout.
- The partition's views are those of T6; the partition rebuild that was
  going on at the same time was not taken in.
- The layout pictures in ``doc/images`` were not redrawn.
