T14: spare cells in both levels, whole sign-off
================================================

Release 1.1 puts clusters of spare cells into both levels (*Crewel-SCU
specification*, Spare cells), gives the block's abstract its M8 straps and
answers the other findings on release 1.0 (*Crewel-SCU design review*,
Findings on release 1.0). No RTL, constraint or grid setting changed.

Changes
-------

- ``flow/common/spares.tcl`` makes the clusters after the grid and before
  placement: 13 in the partition and 39 in the top, each of the 21 cells of
  ``flow/common/spares.mk``, fixed and marked do-not-touch, with their inputs
  on the cluster's own tie cells and their outputs open.
- ``make check-spares`` holds each level's placed and final layouts to the
  mix, the ties, the spread (every placed standard cell within 40 um of a
  cluster) and, on the final layout, a share of 1 to 2% and the spares of
  the placed one. It is a step of ``make signoff``, which now has ten.
- CI's placement checks leave the spare flops' clock pins, tied low by
  design, out of check_setup's list of unclocked register pins; every other
  gap still fails (``make placement-checks-bad``).
- The block's abstract gives the M8 straps as further ports of the VDD and
  VSS pins, and its check holds them to the DEF.
- Flat timing lists the stream inputs' worst paths in sections of their own.

Result
------

In the working checkout, with the design, constraints and layout flow of
the release commit, ``make signoff SIGNOFF_FLAGS=--record`` built
both levels from the RTL and passed all ten steps in 133.7 minutes (14:45 to
16:59 UTC), beside four partition drc draws, a top drc draw and a CI run on
the same machine. The top's drc alone took 87 minutes of it. Both sign-off
runs gave SIGNOFF PASS: 28 checks for the partition and 29 for the top.
``--record`` wrote the figures below to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - partition, 1.0
     - partition, 1.1
     - top, 1.0
     - top, 1.1
   * - setup slack at SS (ps)
     - +82.5
     - +115.5
     - +59.6
     - +23.5
   * - hold slack at FF (ps)
     - +7.9
     - +8.0
     - +6.3
     - +5.5
   * - power at the workload (mW)
     - 35.79
     - 35.52
     - 308.5 (block)
     - 305.8 (block)
   * - cell area (um2)
     - 4,676.4
     - 4,668.5
     - 6,016.5
     - 5,702.4
   * - wire length (um)
     - 213,460
     - 213,163
     - 1,032,670
     - 1,069,960
   * - cells at synthesis
     - 18,842
     - 18,842
     - 15,399
     - 15,137
   * - placed cells, taps and fill aside
     - 24,643
     - 24,462
     - 41,468
     - 43,002

The top is synthesized on the partition's timing views, which the
partition's new layout changed, so its netlist has 262 fewer cells and its
whole layout differs from release 1.0's.

Flat timing (``make flat-timing``, rerun with the stream input sections)::

    func  SS  setup WNS 27.8 ps (register to register 27.8 ps)  hold WNS 18.5 ps (register to register 18.5 ps)  PASS
    func  TT  setup WNS 148.8 ps (register to register 272.9 ps)  hold WNS 11.0 ps (register to register 11.0 ps)  PASS
    func  FF  setup WNS 202.8 ps (register to register 408.8 ps)  hold WNS 5.8 ps (register to register 6.9 ps)  PASS
    shift SS  setup WNS 326.9 ps (register to register 789.4 ps)  hold WNS 18.5 ps (register to register 18.5 ps)  PASS
    shift TT  setup WNS 475.6 ps (register to register 827.9 ps)  hold WNS 11.0 ps (register to register 11.0 ps)  PASS
    shift FF  setup WNS 559.6 ps (register to register 848.3 ps)  hold WNS 5.8 ps (register to register 6.9 ps)  PASS
    FLAT TIMING PASS

The worst setup path at SS runs from ``u_part4/u_readout.rd_lanes[189]``
through the read-out OR chain along the spine into
``u_merge.east_lanes[189]``. The stream inputs' worst setup path is +71.1 ps
at SS, from ``strm4_valid`` through the top's input buffer, a hold buffer and
the partition's input buffer into the enable of an input FIFO clock gate in
partition 4, whose clock arrives at 397.4 ps against the port reference
register's 549.6 ps: the same structure that bounded the stream inputs in
release 1.0 (+60.8 ps from ``strm0_valid``). Their worst hold is +5.8 ps at
FF, from ``strm3_lanes[0]`` into partition 3's input FIFO.

Targets (``make check-targets``): utilization 47.3%, plain channels
10.82 um, SLVT 0.2% (partition), 5.7% (top), 1.1% (block), drop at the
monitor's pins 0.13%, both levels 1.14% (0.27% + 0.87%). The alarm reaches
the ring's first stage in 131.6 ps and the core's in 34.8 ps, 789.4 ps within
its bound (``make alarm-wire``). The scan chains of the placed and routed
netlists shift at their traced lengths, 67,654 scan flops on 9 chains, and
the four-state runs pass.

Spare cells
-----------

``make check-spares`` on the final layouts (``build/spares``)::

    PASS mix: 13 clusters of 21 cells, all fixed
    PASS ties: every input tied in its cluster, every output open
    PASS spread: farthest cell _7061_ lies 31.6 um from cluster c01 (limit 40 um)
    PASS share: 273 spares of 24462 standard cells, taps and fill aside: 1.12% (range 1 to 2%)
    INFO cost: 273 cells of 37.7 um2, 0.81% of the standard cell area (4668 um2, taps and fill aside);
      power at the workload 0.341 uW, of which leakage 0.341 uW, against 22.72 mW over all the table's instances
    PASS kept: all 273 spares of the placed layout in place, unchanged
    SPARES PASS scu_partition final
    PASS mix: 39 clusters of 21 cells, all fixed
    PASS ties: every input tied in its cluster, every output open
    PASS spread: farthest cell PHY_EDGE_ROW_581_4_Right_2852 lies 39.8 um from cluster c09 (limit 40 um)
    PASS share: 819 spares of 43002 standard cells, taps and fill aside: 1.90% (range 1 to 2%)
    INFO cost: 819 cells of 113.2 um2, 1.98% of the standard cell area (5702 um2, taps and fill aside);
      power at the workload 1.022 uW, of which leakage 1.022 uW, against 21.27 mW over all the table's instances
    PASS kept: all 819 spares of the placed layout in place, unchanged
    SPARES PASS crewel_scu final

The farthest cell of the top is a tap cell at the east end of a spine row,
0.2 um inside the limit. The spares switch nothing at the workload, so their
power is their leakage: 0.34 uW a partition and 1.02 uW in the top, 3.7 uW
over the block against its 305.8 mW. The power tables count cells only; the
partition's sign-off figure adds the banks' 1.6 mW each.

``make check-spares-bad`` took cluster ``c00`` out of the partition's placed
layout and ``c13`` (south band, west end) out of the top's; both failed on
the spread alone, with a tap cell 57.1 um and 109.7 um from the nearest
cluster.

Effect on timing
----------------

In the partition the synthesized netlist is release 1.0's, so the spares are
the only change: setup rose from +82.5 to +115.5 ps and hold from +7.9 to
+8.0 ps, with 181 fewer cells placed. The fixed clusters move the placement,
and the repairs that follow came out with less to do.

The top's netlist changed with the partition's views. To part the spares'
share from that, the same netlist and views were laid out once more without
spares (``SCU_SPARE_CLUSTERS`` empty, a scratch checkout): the flow's own
final timing report read setup +6.9 ps and hold +8.4 ps there, against
+13.5 ps and +6.0 ps with the spares, and the layout without spares held
5,755 more cells (56,809 against 51,054, taps included). The sign-off
command's slack check on that layout (``--only slack``) gave setup +17.6 ps
at SS and hold +8.0 ps at FF, against +23.5 ps and +5.5 ps with the spares.
Both differences are of the size that any change of placement brings; the
spares cost no setup slack at either level, and 2.5 ps of hold in the top
beside 1.0's +6.3 ps and the layout without spares' +8.0 ps.

DRC draws
---------

Each sign-off run judged its own draw. Further draws ran on this run's
layouts with ``signoff run signoff/NAME.toml --only drc --seed N``, each
with its own ``--out``: the partition's at ``-j 3`` beside the run above,
the top's at ``-j 4`` beside it and run T15 (150 minutes).

.. list-table::
   :header-rows: 1

   * - level
     - seed
     - windows
     - result
     - markers in rules that stock blocks break too (not judged)
   * - partition
     - default (sign-off run)
     - 36 of 180
     - PASS
     - 21,950 in 12 rules
   * - partition
     - 6
     - 36 of 180
     - PASS
     - 20,333 in 12 rules
   * - partition
     - 7
     - 36 of 180
     - PASS
     - 22,957 in 12 rules
   * - partition
     - 8
     - 36 of 180
     - PASS
     - 21,795 in 12 rules
   * - partition
     - 9
     - 36 of 180
     - PASS
     - 20,876 in 12 rules
   * - top
     - default (sign-off run)
     - 370 of 1,850
     - PASS
     - 308,255 in 15 rules
   * - top
     - 4
     - 370 of 1,850
     - PASS
     - 297,650 in 15 rules

The sign-off command does not say which windows a draw took, and draws can
overlap, so each level is known to be covered to one draw's fifth and at
most to the sum of its draws.
