P5: bank row moved south in the partition
=========================================

The pictures of P3 and P4 showed the partition's cells crowded into its
northern half while the core south of the bank row stood nearly empty. The
row was centred at y = 28.08 um, so 24.3 um of core lay above its halo and
23.9 um below. The input FIFO, the slot allocation and the crossbar need more
than the northern band at the placement density of 0.62, so they filled it
and ran down the two middle pin channels. The band below held only the
read-out register, the output buffers and part of the wave builder, 16% of its
area. Every bank's read data crossed that empty band to reach the read-out
register at the south edge.

We judged the floorplan at placement. Each trial starts from the netlist with
the gated bank clocks (18,850 cells) and runs `make place-partition` in a
build folder of its own. The outline, pins, channel width, halos and supply
grid are the same in all of them. The placed report now gives the wire length
(half perimeter) by driving unit and by bank port, and a density map of 8 x 4
bins. A buffer that repair added counts for the unit that drives it.

Trials
------

- A: the row centred, as before (row at 28.08 um).
- B: the row lowered to leave 8.8 um under its halo (row at 12.96 um).
- C: the row lowered to leave 4.48 um (row at 8.64 um). The read-out register
  and the output buffers take about 310 um2 at placement, which is 2.9 um of
  the core's width at the placement density, and the M4 track phase of the
  bank pins lifts the row by five rows from there.
- D: as C, with the crossbar's second stage (the ``bank_data`` register and
  the logic up to four cells in front of it, 2,580 cells) held to a region
  over the bank row.

The global route columns come from ``global_route -allow_congestion`` on each
placed database with the flow's layer settings, run by hand. It has no clock
tree and no hold buffers, so it only compares the trials.

.. list-table:: Placement at SS, wires estimated from placement (lengths in um)
   :header-rows: 1

   * - 
     - A (centred)
     - B (8.8 um band)
     - C (4.48 um band)
     - D (C and region)
   * - all signal nets
     - 162,871
     - 151,474
     - **149,539**
     - 176,836
   * - ``u_xbar`` nets
     - 50,837
     - 47,276
     - 47,341
     - 58,718
   * - ``u_readout`` nets
     - 5,868
     - 5,304
     - 5,532
     - 4,916
   * - bank write data (544 nets)
     - 11,085
     - 11,413
     - 12,103
     - 28,316
   * - bank write address and enable (64 nets)
     - 1,505
     - 1,388
     - 1,317
     - 1,257
   * - bank read address and enable
     - 1,403
     - 1,305
     - 1,272
     - 1,433
   * - bank read data (512 nets)
     - 14,606
     - 7,323
     - 5,394
     - 5,121
   * - setup WNS (all endpoints, a ``scan_out`` port in each)
     - +118.4 ps
     - +113.7 ps
     - +113.8 ps
     - +84.0 ps
   * - setup TNS
     - 0
     - 0
     - 0
     - 0
   * - worst register data pin
     - +123.4 ps
     - +155.3 ps
     - +163.1 ps
     - +91.8 ps
   * - worst path into ``u_xbar``
     - +239.2 ps
     - +245.6 ps
     - +284.2 ps
     - +127.6 ps
   * - worst bank input
     - +516.1 ps
     - +505.9 ps
     - +486.0 ps
     - +512.4 ps
   * - density of the four bands, north first
     - 54, 58, 30, 17%
     - 50, 37, 35, 25%
     - 48, 34, 33, 32%
     - 50, 42, 17, 28%
   * - global route wire length, overflow
     - 247,732, 0
     - 234,280, 0
     - 232,506, 0
     - 260,452, 0

We keep C. Its read data nets are 10.5 um long against 28.5 um, because the
read-out register now stands right under the bank pins, and the whole design
has 8% less wire. The crossbar's nets are 7% shorter, because the northern
band now holds the FIFO and the slot allocation with room to spare and the
crossbar gathers below them, and the worst slack at a register's data pin
rises by 40 ps. The cost is on the write side. The write data nets are 9%
longer, all of it across the core (the widths of the 512 ``wdata_in`` nets add
up to 11,329 um against 9,026, and their heights to 535 um against 1,562), as
the crossbar's output register gathers further in the middle channels, away
from the outer banks. The worst bank input has 30 ps less slack, which still
leaves about 480 ps for the hold buffers there. B comes close to C. Its
crossbar, read-out and write data nets are a little shorter, but its read data
and its total are longer, and its slack is lower.

D is worse on the write data, the crossbar and the slack. A region acts as a
fence, so the placer spread the second stage over the whole bank row, both
outer channels included, and kept all other cells out of that band. The bank
wrappers' inverters then stood apart from the banks they feed, and the hold
buffers at the bank inputs would meet the same fence after the clock tree. The
second stage needs no guide in any case: in A to C the placer put the median
``bank_data`` register within the bank row, in the pin channels.

The supply pins are unchanged. The M6 straps and the signal pins come from
the core grid and ``pins.tcl``, which this run leaves alone, and the PINS
sections of the placed DEFs of A and C differ only in the nets of the scan
outputs, which the chains take by place. The top's grid and floorplan
therefore still meet the partition's pins.

Lines of the placed report of C (``build/scu_partition/place/timing.rpt``)::

    setup WNS 113.8 ps, TNS 0.0 ps (slow corner)
    utilization 44.2% (22855 instances, 6516 um2 in a core of 14744 um2)
    bank read data           512       5394    10.54
    bank write data          544      12103    22.25
    u_xbar                  6412      47341     7.38
    DENSITY (% of free area, 8 x 4 bins of 21.5 x 21.5 um, north first)
      17   56   59   59   58   58   56   24   row  48
       7   29   35   59   54   49   30   12   row  34
       2    2   49   74   72   69    3    1   row  33
      16   17   63   59   39   30   17   16   row  32

On the same placement, the flow's checks at global placement found no failure
in either mode, the floorplan check passed the partition, and the early
sign-off run gave SIGNOFF PARTIAL with lock, placement, exceptions,
constrained and sdc passing.

Pictures
--------

Cells and banks, drawn by ``flow/scu_partition/layout_image.tcl`` from the
placed DEF:

- ``runs/images/p5_centred.png``: A, the row centred.
- ``runs/images/p5_south.png``: C, the row lowered.

``doc/images/scu_partition_place.png`` is the placement picture of C that
`make place-partition` draws.

Not checked
-----------

- The clock tree, hold repair, routing and sign-off were not run. The bins
  over the two middle pin channels, which hold the crossbar, reach about 70
  to 75% in both A and C. These channels must still take the hold buffers of
  banks 2 to 5 after the tree.
- The static drop was not judged. P3 put its 0.95% (limit 1.0%) down to the
  cells crowding the northern half, and C spreads them over more of the core.
- The routed picture ``doc/images/scu_partition.png``, the GDS, the LEF and the
  timing views still come from P4's layout. The bank obstructions move inside
  the partition's abstract once the layout is rebuilt.
- No trial was run with the crossbar's second stage placed by a softer guide
  than a region.
