Crewel-SCU integration notes
============================

Crewel-SCU is delivered as one hardened block, ``crewel_scu``, of 738.72 x
247.86 um. It holds eight copies of the partition ``scu_partition`` in two
rows of four, the retirement select, the read-out merge and the register-ring
node in the spine between the rows, and the thermal and voltage monitor
``u_tvmon``. Behaviour at the ports is specified in *Crewel-SCU interface*,
and the timing inside the block in *Crewel-SCU specification*.

These notes are for the 1.2 GHz grade, release 2.0, which the mainline
builds. The grade is a drop-in for release 1.2 (commit e1697cc): the same
outline of 738.72 x 247.86 um, the same ports, pin positions and pin order,
and the same behaviour at every port, cycle for cycle, with ``clk`` at
833.33 ps instead of 941.17 ps. The ring node's trim lock and identity and
the alarm's release hold-off, which release 1.2 added, are part of the
block's function (below).

Both levels are laid out anew for the grade, and no figure of those layouts
is given here. Figures of a layout below are release 1.2's, at 941.17 ps,
and name their run: runs T14 and T15 on the base layouts that release 1.2
shares with release 1.1 (commit 4760edb), and runs T17 and T18 on release
1.2's top. Release 1.0's figures are in its run records (runs T11 to T13).
Releases 1.0 (a9a36a7), 1.1 and 1.2 build from their own commits with their
own limits.

What the chip gets
------------------

``make handoff`` writes ``build/handoff`` with a ``MANIFEST`` of every file's
SHA-256 and size.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``block/crewel_scu.gds``
     - the GDS that the top's sign-off judged, with the partitions' own layout
       merged in; the monitor and the register files are empty cells
   * - ``block/crewel_scu.lef``
     - abstract: signal pins as placed, supply pins on the M9 straps with the
       M8 straps as further ports, obstructions over the whole outline on M1
       to M7
   * - ``block/crewel_scu_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing model at each corner, written one corner a session from the
       routed netlist and its parasitics
   * - ``block/crewel_scu.v``, ``block/crewel_scu.spef``
     - routed netlist of the top (partitions and monitor as instances) and its
       parasitics
   * - ``block/crewel_scu_func.sdc``, ``_shift.sdc``
     - the constraints of each mode, with every value resolved
   * - ``partition/scu_partition.v``, ``.spef``
     - routed netlist and parasitics of the partition, for flat timing
   * - ``partition/scu_partition_func.sdc``, ``_shift.sdc``,
       ``scu_partition.budget.toml``
     - the partition's port budgets, one set for both orientations
   * - ``monitor/``
     - the monitor's LEF, Liberty at SS, TT and FF, and its behavioural model
   * - ``reports/``
     - the checks that ``make handoff`` ran on these files

The kit has one set of extraction rules, so a level's parasitics are the same
at every corner and one SPEF is given for each level.

Outline and pins
----------------

Stream inputs enter over their own partition, streams 0 to 3 on the north
edge and 4 to 7 on the south edge. The output leaves on the east edge.
Clocks, resets, the ring, scan and ``strm_oldest_tag`` are on the west edge.
Every pin of the west and east edges is on M4, and every stream pin on M5.

.. list-table:: Pins, as placed in release 1.2 (run T14, as in release 1.0) and kept by the grade
   :header-rows: 1

   * - pins
     - edge
     - layer
     - position (um)
   * - ``strm0_*`` to ``strm3_*``
     - north
     - M5
     - x 1.26 to 176.99, 188.08 to 363.80, 374.94 to 550.67, 561.76 to
       737.48, one span a stream
   * - ``strm4_*`` to ``strm7_*``
     - south
     - M5
     - the same x spans as streams 0 to 3
   * - ``out_*``
     - east
     - M4
     - y 97.79 to 150.11
   * - ``clk``, ``ring_clk``
     - west
     - M4
     - y 114.35 and 114.54
   * - ``ring_*``, ``rst_n``, ``scan_*``, ``strm_oldest_tag``
     - west
     - M4
     - y 114.73 to 133.55

Signals use M1 to M7 inside the block, and the abstract obstructs those
layers over the whole outline. M8 and M9 carry only the supply. The M9
straps are the supply pins. In release 1.2 there are 136 for each rail,
1.6 um wide, each rail every 5.4 um and the two rails 2.7 um apart, and
the block's M8 straps run across them, 1.6 um wide on the same pitch (45
for VDD and 46 for VSS). The abstract gives the M8 straps as further ports
of the VDD and VSS pins. A chip router therefore keeps its other nets off
them, and a chip grid on M8 may join them on its own rail. Up to release
1.0 the abstract left them out.

Clocks and port budgets
-----------------------

``clk`` runs at 833.33 ps (1.2 GHz; 941.17 ps in release 1.2) and
``ring_clk`` at 5 ns, and the two are asynchronous. Both run at 10 ns in
scan shift. The block's timing model gives the clock tree's insertion from
each clock pin to the registers (in release 1.2 at SS with a sharp rising
edge, 437 to 529 ps on ``clk`` and 131 to 139 ps on ``ring_clk``, ``make
handoff`` on run T14).

Every port budget counts from the clock pin of one register of the top, the
one nearest the mean clock arrival of the top's own registers at SS, TT and
FF, with the partitions taken as macros. An input delay of 376 ps means that
the data reach the pin at most 376 ps after the clock edge reaches that
register.

.. list-table:: Reference registers of release 1.2's routed layout (``make handoff`` on run T14)
   :header-rows: 1

   * - clock
     - reference pin
     - mean arrival SS / TT / FF (ps)
   * - ``clk``
     - ``u_merge.g_skid[4].entry_lanes[236]$_DFF_P_/CLK``
     - 511.7 / 391.7 / 323.7
   * - ``ring_clk``
     - ``u_ring_node.ring_out_valid$_SDFF_PP0_/CLK``
     - 146.5 / 112.6 / 93.4

Each reference pin lies within 0.1 ps of the mean at every corner. The
sign-off run, which loads one corner a session, picks a register of nearly
the same arrival at each corner (in run T14 at SS
``u_merge.west_lanes[194]$_DFF_P_/CLK`` and
``u_ring_node.ring_out_data[28]$_DFF_P_/CLK``).
Shift mode uses the same pins. With ``scan_en`` held at 1 the kit's clock
gate passes no clock edge in OpenSTA, so a session on the stock Liberty
leaves the gated registers unclocked in shift mode and would move the mean.
The sign-off command times those registers.

Flat timing of both levels reads the same constraints on the flat netlist,
counts the ports from the pins that the top's sign-off chose, and passed in
both modes on release 1.2's layouts. There, at 941.17 ps (run T17), its
worst slack with ports included is +27.8 ps for setup at SS and +5.6 ps for
hold at FF, and at TT +148.6 ps and +11.0 ps (release 1.1, run T14: +27.8,
+5.8, +148.8 and +11.0 ps).

The path that bounds the stream inputs runs from a stream's ``valid``
through the top's input buffer, a hold buffer and the partition's input
buffer into the enables of the partition's input FIFO clock gates. Those
gates are clocked early in the partition's tree, so the path has less than
the full period. In release 1.2 at 941.17 ps (run T17) the worst is from
``strm4_valid``, +73.5 ps at SS, with the gate's clock at 400.8 ps against
the port reference register's 550.5 ps (run T14: +71.1 ps, 397.4 ps and
549.6 ps). In release 1.0 the same path from ``strm0_valid`` was the
block's worst setup path with ports included, +60.8 ps at SS, with the
gate's clock at 444.5 ps against 585.3 ps. An engine that drives ``valid``
later than the 376 ps budget eats into this margin first. In release 1.2
the stream inputs' worst hold is +5.6 ps at FF (run T17; +5.8 ps in run
T14), from ``strm3_lanes[0]`` into partition 3's input FIFO, which is also
the block's worst hold path.

.. list-table:: Port budgets (outside delay, ps)
   :header-rows: 1

   * - ports
     - clock
     - functional max / min
     - shift max / min
   * - ``strmN_valid``, ``_lanes``, ``_alive``, ``_tag``, ``_end``,
       ``strm_oldest_tag``
     - ``clk``
     - input 376 / 0
     - input 376 / 0
   * - ``strmN_credit``
     - ``clk``
     - output 376 / 0
     - output 376 / 0
   * - ``out_ready``
     - ``clk``
     - input 416 / 0
     - input 416 / 0
   * - ``out_valid``, ``out_lanes``, ``out_alive``, ``out_tag``,
       ``out_stream``, ``out_last``
     - ``clk``
     - output 416 / 0
     - output 416 / 0
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_scan_in``
     - ``ring_clk``
     - input 2000 / 0
     - input 2000 / 0
   * - ``ring_out_valid``, ``ring_out_data``, ``ring_scan_out``
     - ``ring_clk``
     - output 2000 / 0
     - output 2000 / 0
   * - ``scan_in``
     - ``clk``
     - input 100 / 0
     - input 5000 / 0
   * - ``scan_out``
     - ``clk``
     - output 100 / 0
     - output 5000 / 0
   * - ``rst_n``, ``ring_rst_n``
     - none
     - at most 833 to the first synchronizer stage, no hold
     - the same

The stream and output budgets keep release 1.2's share of the period (425
and 470 ps of 941.17 ps), as *Crewel-SCU specification*, Clocks, resets and
modes, derives. Every input is driven by a ``BUFx2_ASAP7_75t_L`` and every
output loads 5 fF.
Uncertainty is 30 ps for setup and 8 ps for hold, with 5% derates early and
late on cells and nets. ``scan_en`` is a static mode pin: 0 in functional
mode and 1 in shift mode. The tester must let it settle for a shift period
before the first capture or shift edge.

Timing model against flat timing
--------------------------------

We compared the model with flat timing of the same routed netlists, both
levels with their parasitics, at SS and FF. Each port was timed against the
clock at its own pin with no outside delay, so that its slack gives setup,
hold or clock to output. The table gives the largest difference in each
group, model less flat (``make handoff``, ``reports/ports_SS.txt`` and
``ports_FF.txt``).

.. list-table:: Largest difference, model less flat (ps), release 1.2, ``make handoff`` on run T14
   :header-rows: 1

   * - ports
     - figure
     - SS
     - FF
   * - stream inputs
     - setup / hold
     - -3.3 / +3.8
     - -1.5 / +1.6
   * - ``strmN_credit``
     - clock to output, late / early
     - +7.8 / +6.2
     - +3.5 / +2.7
   * - ``strm_oldest_tag``, ``out_ready``
     - setup / hold
     - 0.0 / 0.0
     - 0.0 / 0.0
   * - output beat
     - clock to output, late / early
     - +0.8 / -0.5
     - +0.5 / -0.4
   * - ring inputs
     - setup / hold
     - +0.3 / 0.0
     - +0.1 / 0.0
   * - ring outputs
     - clock to output, late / early
     - +0.1 / -0.2
     - +0.2 / -0.1
   * - ``scan_in``, ``scan_out``
     - setup / hold, clock to output
     - -2.7 / +2.7, +0.9 / -0.6
     - +1.3 / +1.3, +0.5 / -0.4

The largest difference is +7.8 ps at SS, on the late clock to output of
``strm5_credit`` (model 806.5 ps, flat 798.7 ps). The stream ports pass
straight through the top into a partition, where the model uses the
partition's own timing view. There the model is pessimistic for setup on
the credits and optimistic by up to 6.2 ps for hold at their receiver, and
it lets stream inputs arrive up to 3.3 ps later than flat timing does.
Every other group agrees within 2.7 ps.

The model leaves out exceptions with ``-through`` or ``-to``. The resets
therefore have no hold arc in the model, and flat timing of the block's
register paths is the reference for them.

Partition budgets
-----------------

The partition is timed alone with one constraint set for both rows, given
as ``scu_partition_func.sdc`` and ``scu_partition_shift.sdc`` with every
value resolved. The
lower row is mirrored about the horizontal axis (MX), which changes no x
offset and no delay, so the same set holds for the R0 and MX copies. Budgets
count from the mean clock arrival at the partition's own registers, with the
same drivers and loads as at the block. In release 1.2's routed partition
(run T14, ``make handoff``) that is the clock pin of
``u_in_port.g_entry[4].storage[185]$_DFF_P_``, at 204.4, 153.4 and 125.6 ps
at SS, TT and FF, within 0.1 ps of the mean at each corner.

.. list-table::
   :header-rows: 1

   * - ports
     - max / min (ps)
     - derivation
   * - ``in_valid``, ``in_lanes``, ``in_alive``, ``in_tag``, ``in_end``
     - input 411 / 10
     - the block's 376 ps, plus 35 ps for the top's port buffer and the
       5.4 um edge band. The buffer takes at least 10.4 ps at FF with the
       early derate.
   * - ``in_credit``
     - output 411 / 0
     - as the stream inputs
   * - ``rst_n``, ``throttle``, ``desc_credit``, ``rd_grant``
     - input 512 / 0
     - launched by top registers; the top keeps 512 ps for its wiring
   * - ``desc_*``, ``bound_*``
     - output 512 / 0
     - captured by top registers
   * - ``rd_lanes``, ``rd_alive``, ``rd_last``
     - output 603 / 0
     - captured by the half registers, through the OR chain and the spine
   * - ``scan_in``, ``scan_out``
     - 512 / 0
     - chains run from register to register between neighbouring partitions

On the spine ports the partition keeps the 321 ps that it had inside the
period in release 1.2 (941.17 - 620), so the top's side is 833.33 - 321 =
512 ps. The read-out outputs are the exception: the top's first spine stage
crosses up to three columns, so it takes 603 ps, and the partition keeps
230 ps for its read-out register's clock to output and port buffer, which
took 176 ps at SS (run T19). Every partition output comes straight from a
register. The same delays hold in shift mode,
because wires and top logic do not follow the period.

Resets
------

``rst_n`` and ``ring_rst_n`` are active low and may be asserted and released
at any time. Each passes a two-flop synchronizer of its own domain, so the
domain's clock must run while its reset is low: ``rst_n`` for at least five
``clk`` edges and ``ring_rst_n`` for at least four ``ring_clk`` edges. The
core registers take the reset at the fifth ``clk`` edge after the pin falls,
and the ring registers at the third ``ring_clk`` edge. The ring registers
leave the reset at the third ``ring_clk`` edge after ``ring_rst_n`` rises: a
ring master that shares ``ring_rst_n`` must send no word on the first two
``ring_clk`` edges after the rise, since the node drops them unanswered.

- A core reset alone discards every staged lane, descriptor, grant and beat
  in flight. ``out_valid`` and every ``strmN_credit`` stay low until each
  partition returns its eight credits, one a cycle, after the reset. The cull
  stages share ``rst_n`` and must count credits from zero. Ring registers keep
  their values.
- A ring reset alone returns the ring registers to their defaults (monitor
  disabled, trim 0x80, alarm throttling enabled) and drops any ring word that
  arrives while it lasts. Core traffic and alarm throttling continue.

What the engine must do
-----------------------

- Send a beat on ``strmN_*`` only with a credit.
- Give every beat its own tag from one 12-bit counter, and send each stream's
  beats in tag order.
- Drive ``strm_oldest_tag`` with the oldest tag issued and not yet sent on any
  link by the end of the cycle, never moving backwards, and keep every issued
  tag within 128 of it. The block retires no wave newer than this tag, so a
  stalled engine stalls retirement.
- End a stream's work with ``end`` when it goes idle. A wave that is left open
  waits for the stream's next beat and does not block other streams.

Power
-----

The block has one supply, VDD and VSS, fed on its M9 straps. In release
1.2, at 941.17 ps and the testbench's sustained workload, the top's
sign-off (run T14, TT) gives 305.8 mW, which each rail carries (0.44 A at
0.7 V). The grade's power and drop have not been measured. Its clock is
12.9% faster, and dynamic power and drop rise with it.

.. list-table:: Power at the workload in release 1.2
   :header-rows: 1

   * - part
     - power (mW)
     - from
   * - each partition
     - 35.5, of which the eight banks 20.0
     - run T14
   * - the monitor
     - 0.4
     - data sheet
   * - the top's own cells
     - 21.3
     - run T14
   * - block
     - 305.8
     - run T14

The bank clocks are gated by the banks' read and write enables, so a bank's
Liberty power at the workload is 0.86 to 0.93 mW. Sign-off counts each bank
at that Liberty power plus the 1.6 mW that the requirements assume for a
bank, because the sign-off command can only add to a macro's Liberty power.
The addition therefore never counts a bank below the requirements' figure.
Of the banks' 20.0 mW in each partition in release 1.2, 7.2 mW is Liberty
power and 12.8 mW the addition, and the spare cells add 0.34 uW of leakage
in each partition and 1.02 uW in the top.

The static drop is shared out between the levels: 1.0% inside a partition
and 1.5% in the top, for 2.5% a rail counted from the M9 points under the
bumps, and 1.5% at the monitor's supply pins. The drop in the bumps and the
package is the chip's. The block is fed at bump sites on M9, in one array of
25 um columns and 50 um rows in which VDD and VSS alternate along both.
Sign-off takes points on the M9 straps under each 16 um pad, listed in
``flow/crewel_scu/bump_sources.toml``.

.. list-table:: Static drop in release 1.2
   :header-rows: 1

   * - level
     - limit
     - VDD
     - VSS
     - run
   * - partition
     - 1.0%
     - 0.24%
     - 0.27%
     - T14
   * - top
     - 1.5%
     - 0.84%
     - 0.87%
     - T14
   * - both levels, worst rails added
     - 2.5%
     - 1.14% (0.27% + 0.87%)
     -
     - ``make check-targets`` in T14
   * - monitor pins
     - 1.5%
     - 0.13%
     - 0.09%
     - ``make check-targets`` in T14

Monitor
-------

The monitor (18 x 14 um) sits in the spine a third of the way in from the
west edge, with its pins north, under a 4 um placement halo on every side
(at (237.24, 103.92) um in release 1.2, run T14). Its LEF blocks M1 to M5
over its body, and signals pass over it on M6 and M7. Its layout comes from
the analog team: the block's GDS holds an empty cell ``tv_monitor``, which
the chip must replace with that team's GDS. Its timing and abstract views are the ones the block was built
with, written from the data sheet. They give one set of arcs for every
corner (setup 120 ps, hold 40 ps, clock to output 300 ps on ``ring_clk``),
which the constraints derate by 10% both ways.

The monitor must hold the droop alarm high for at least one core period
(833.33 ps), or the core's synchronizer may miss it.

Ring registers
--------------

Node 3 of the register ring holds the block's registers. The exact outcome
of every access is in *Crewel-SCU interface*, Ring registers.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - use
   * - 0x00
     - ``CTRL``
     - bit 0 enables the monitor (reset 0); bit 1 enables alarm throttling
       (reset 1), which only a test should clear
   * - 0x01
     - ``TRIM``
     - the monitor's 8-bit trim (reset 0x80); taken only while the monitor
       is disabled
   * - 0x02
     - ``CODE``
     - the last code from the monitor, with bit 15 set once one has come
   * - 0x03
     - ``ALARM``
     - bit 0 the live alarm, bit 1 the sticky alarm, bit 2 "trim refused";
       bits 1 and 2 clear on a write of 1
   * - 0x04
     - ``ID``
     - 0x5C02; the low byte numbers the function revision (2: trim lock and
       release hold-off; 0x5C01 in releases 1.0 and 1.1) and is the same at
       both clock grades

Trim procedure
  The monitor's trim may only change while the monitor is disabled, since a
  change while it converts corrupts the code. Software clears ``CTRL`` bit 0,
  writes ``TRIM``, and sets ``CTRL`` bit 0 again; the ``TRIM`` write may be
  the very next ring word after the ``CTRL`` write. A ``TRIM`` write while
  the monitor is enabled is refused: ``TRIM`` keeps its value and ``ALARM``
  bit 2 is set until software writes it with 1 or the ring is reset. The
  word still returns with its response bit, so software that must know
  reads ``ALARM`` after writing ``TRIM``.

Alarm path
----------

The droop alarm passes a two-flop synchronizer in the core domain (edges 1
and 2), the broadcast register ``throttle`` (edge 3), each partition's port
register (edge 4) and its credit register (edge 5). No credit pulse leaves
from edge 5 on, so the latency from the alarm to the last credit at any
``strmN_credit`` is 5 core cycles against a limit of 6. The top-level
testbench measures 5 at 833.33 ps (``make bench``). The ring domain sees the
alarm as a live bit and a sticky bit in the ``ALARM`` register.

Release hold-off
  Throttling stays on for 8 core cycles after the synchronized alarm falls,
  so a droop alarm that chatters near its threshold lets no credit leave
  between droops. Credits held by an alarm return one a cycle from the 13th
  core edge after the alarm falls (5 for the alarm path and 8 for the
  hold-off), and an alarm that rises again within those cycles starts them
  again when it falls. The rise is not delayed, and the alarm latency stays
  5 cycles. The hold-off acts only while ``CTRL`` bit 1 is set. After a core
  reset the path behaves as after an alarm that falls when the reset ends,
  so each cull stage gets its first credit 8 core cycles later than it
  would without the hold-off.

Gap between droops
  The hold-off counts core cycles, so it is shorter in time at the 1.2 GHz
  grade, and a gap between droops that release 1.2 held across may let
  credits out. A gap at the monitor pin of 8 core periods or less never
  lets a credit leave, and one of 9 periods or more always lets at least one
  credit a stream leave. A gap in between lets one credit a stream leave or
  none, as the phase of the core clock falls. *Crewel-SCU specification*,
  Alarm, derives these bounds from the synchronizer and the count.

  .. list-table::
     :header-rows: 1

     * - clock
       - hold-off, 8 cycles
       - gap always held across
       - gap that always lets a credit leave
     * - 833.33 ps (1.2 GHz)
       - 6.67 ns
       - 6.67 ns or less
       - 7.50 ns or more
     * - 941.17 ps (1.0625 GHz, release 1.2)
       - 7.53 ns
       - 7.53 ns or less
       - 8.47 ns or more

  A monitor whose alarm can fall and rise again 7 ns later, for example,
  was always held across in release 1.2 but can let one credit a stream
  leave at 1.2 GHz.

Scan
----

Eight core chains run from ``scan_in[k]`` through chain *k* of partitions 0
to 7 and then the top's own segment *k* to ``scan_out[k]``. The ring domain
has one chain from ``ring_scan_in`` to ``ring_scan_out``. The kit's scan flop
has only an inverted output, so a chain with an odd number of flops inverts.

.. list-table:: Chains of release 1.2's routed netlists (run T14)
   :header-rows: 1

   * - chain
     - flops
     - inverts
   * - 0
     - 8,426
     - no
   * - 1
     - 8,427
     - yes
   * - 2
     - 8,490
     - no
   * - 3
     - 8,531
     - yes
   * - 4
     - 8,459
     - yes
   * - 5
     - 8,338
     - no
   * - 6
     - 8,475
     - yes
   * - 7
     - 8,443
     - yes
   * - ring
     - 65
     - yes

Each of these chains was shifted in simulation on the routed netlists from
an unknown start, and repeated its input after exactly the length above
(run T14). The spare flops are on no chain. The capture cycle and test patterns were not simulated.

In release 1.2 the four registers of the trim lock and the hold-off
(``trim_refused`` on the ring clock, the three bits of ``holdoff_count`` on
the core clock) sat on spare flops without scan, off every chain. They are
now ordinary registers, which synthesis makes scan flops like every other,
so no register of the block stands off the chains. ``holdoff_count`` has no
reset: the chains set it like any other flop, and the core reset loads it
with 7.

Spare cells
-----------

Both levels hold clusters of spare cells for a change of function in the
metal layers alone (*Crewel-SCU specification*, Spare cells): 15 clusters
in each partition and 41 in the top, each of 19 cells. They are named
``spare_cNN_...`` in each level's netlist (``spare_c05_15_sdfhx1``, for
example), and every placed cell of a level has a free ``NAND2``, ``NOR2``,
inverter and flop within 40 um. Their inputs are tied to the cluster's own
``TIEHI`` and ``TIELO`` cells and their outputs are open, so they switch
nothing. The chip's timing and power runs see them as cells with constant
inputs. The two flops of each cluster are ``SDFHx1`` scan flops with every
input tied low. They are on no clock tree and no scan chain. A metal-only
fix inside the block is made on the base layers by the block's owners, not
by the chip.

Using a scan spare
  A register that a metal revision adds goes on a free ``SDFHx1`` near its
  logic and is spliced into a chain, so the block keeps full scan. We
  reconnect its four inputs and its output:

  .. list-table::
     :header-rows: 1

     * - pin
       - in the base
       - after the revision
     * - ``D``
       - cluster's ``TIELO``
       - the new logic
     * - ``CLK``
       - cluster's ``TIELO``
       - the nearest leaf net of the register's own tree (``clk`` or ``ring_clk``)
     * - ``SI``
       - cluster's ``TIELO``
       - the ``QN`` net of flop A, the chain flop before the splice
     * - ``SE``
       - cluster's ``TIELO``
       - the scan enable net on flop A or flop B (a leaf of the scan enable tree)
     * - ``QN``
       - open
       - the new logic's loads, and ``SI`` of flop B, the chain flop after the splice

  The splice breaks one link of a chain, from flop A's ``QN`` to flop B's
  ``SI``, and puts the spare between them. We take the link from a chain of
  the register's own clock domain: the ring chain for a ring-clock register
  of the top, and a core chain otherwise. The nearest link whose flops hang
  on the same leaf as the spare's new clock is the best choice, because a
  link to a leaf that is clocked later needs hold buffers in shift mode.

  The chain then holds one flop more, and every flop after the splice
  reaches the scan output one shift later. The kit's scan flop has only an
  inverted output, so the chain's inversion flips as well. A partition is
  placed eight times, so a spare spliced into its chain *k* adds eight flops
  to the block's chain *k*. A splice at the end of a chain must not leave
  the chain ending on a synchronizer's first stage. Test patterns must be
  generated again for the new lengths and order.

  Note that the spares and their tie nets are marked do-not-touch, and the
  database refuses any change to the connections of such an instance or
  net. The revision clears the mark on the spare that it uses and on the
  cluster's ``TIELO`` net, and leaves it on the rest of the cluster.

  After the revision the scan-shift check must be run on the new netlists
  (``make scan-shift`` on placed ones, ``make scan-shift-routed`` on those
  of the sign-off runs). It traces every chain from the netlist, shifts it
  in simulation from an unknown start, and passes only if each chain repeats
  its input after exactly the traced length, with the traced inversion, and
  the chains together hold every scan flop that is not an idle spare. On
  this base's placed netlists it passed in the partition (7,662 scan flops
  on 8 chains, 30 idle spares) and in the top (67,658 scan flops on 9
  chains, and the top's own 82 idle spares).

What was not checked
--------------------

- The register files have a typical Liberty only, and the monitor's views
  rest on its data sheet. Figures that depend on either are estimates.
- The GDS holds no layout for the monitor or the register files. The kit's
  register file model is an abstract with no layout, so the chip must supply
  the banks' GDS as well as the monitor's.
- Library cells that the top and the partition share are merged by name in
  the GDS and hold each shape twice. The geometry is the same.
- On the 1.1 layouts DRC ran on two draws of the top (run T14), each of 370
  of its 1,850 windows, and on five of the partition, each of 36 of its 180.
  The patched top of release 1.2 was judged on three draws, the sign-off
  run's and seeds 6 and 7 (runs T17 and T18), 685 of its 1,850 windows,
  which hold 13 of the 29 10-um tiles in which its metal revision changed
  wires. The sign-off command does not say which windows a draw took; the
  windows come from the clips that its runs keep.
- The constraint that bounds the alarm from ``u_tvmon/alarm`` to its
  synchronizers names a pin that OpenSTA takes for no start point, so the
  sign-off command does not time that wire. Our own check gives the pin a
  start point and times both paths against the bound at SS. In release 1.2
  (run T14) the ring's first stage is reached in 131.6 ps and the core's in
  34.8 ps against 940 ps. At the grade the bound is 833 ps. An OpenSTA run
  of the chip with the hand-off constraints will not time this wire either.
- In shift mode an OpenSTA session on the stock Liberty leaves the registers
  behind clock gates unclocked, the partition's reference register among
  them. The shift SDCs were read on the netlists, but their budgets were
  timed only by the sign-off command.
