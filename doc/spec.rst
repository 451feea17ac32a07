Crewel-SCU specification
========================

Crewel-SCU takes the survivors of culling from eight geometry streams of one
shader engine, packs them into dense 32-lane waves and retires the waves in
tag order onto one 16-lane output. It is built in ASAP7 for a 1.2 GHz core
clock (833.33 ps) as one hardened partition, ``scu_partition``, placed eight
times (``u_part0`` to ``u_part7``) under the top ``crewel_scu``. The top holds
the retirement select, the read-out merge, a node of the register ring and the
thermal and voltage monitor ``u_tvmon``. Release 1.2 is the same block at
1.0625 GHz (941.17 ps).

Ports, ring registers and the outcome of every conflict on a shared resource
are tabulated in *Crewel-SCU interface*. This document gives the behaviour and
the timing that the RTL, the reference model and the testbench share.

Terms
-----

- A *beat* is one transfer on a stream link: 16 lanes of 32 bits, an alive
  mask, a 12-bit tag and an ``end`` flag.
- A *slot* is one 32-bit place in a partition's staging ring (2048 slots).
- A *wave* is 32 consecutive slots starting at a multiple of 32. It is *dense*
  when all 32 slots are filled and *partial* when ``end`` closes it earlier.
- A wave is read out as one output beat (1 to 16 lanes) or two (17 to 32).
- Tags are compared as distances modulo 4096 from the reference tag (see
  *Retirement*). "Older" means a smaller distance.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - func period
     - shift period
     - domain
   * - ``clk``
     - 833.33 ps (1.2 GHz)
     - 10 ns
     - partitions, retirement, merge, alarm path
   * - ``ring_clk``
     - 5.0 ns
     - 10 ns
     - ring node, monitor interface, ``u_tvmon``

The clocks are asynchronous to each other. In ``shift`` mode ``scan_en`` is
held at 1 and both clocks run at 10 ns.

The 1.2 GHz grade is a drop-in for release 1.2: the ports, the cycles at
every port, the outline and the pins are the same, and only the core period
is shorter. The budgets at the block's ports keep their share of the period,
so each is release 1.2's figure times 833.33 / 941.17, rounded down.

.. list-table::
   :header-rows: 1

   * - ports
     - at 833.33 ps
     - release 1.2, at 941.17 ps
     - share of the period
   * - stream links (``strmN_*``, ``strm_oldest_tag``), both ways
     - 376 ps
     - 425 ps
     - 45.2%
   * - wave output (``out_*``), both ways
     - 416 ps
     - 470 ps
     - 49.9%
   * - crossings and asynchronous inputs, to the first synchronizer stage
     - 833 ps
     - 940 ps
     - one period

The ring ports keep their 2.0 ns on ``ring_clk``, and the uncertainties, the
shift clock and the ring clock are unchanged.

Each domain has its own active-low reset port (``rst_n``, ``ring_rst_n``). The
port may be asserted and released at any time. It passes a two-flop
synchronizer (``scu_sync``) of its own domain, and every other register resets
synchronously, because the kit's scan flops have no asynchronous reset. The
partitions get the synchronized core reset through one register of the top
(partition port ``rst_n``) and register it once more. The top's own core
logic takes it through two registers too, so both levels enter and leave the
reset on the same edges and neither samples the other's outputs from before
a short reset. A reset therefore needs the clock of its domain running. The
core registers take it at the fifth ``clk`` edge after the port falls and the
ring registers at the third ``ring_clk`` edge; the statements below hold from
those edges on. The ring registers leave the reset at the third ``ring_clk``
edge after ``ring_rst_n`` rises, so a ring word on either of the first two
``ring_clk`` edges after the rise is dropped. ``rst_n`` must stay low for at
least five ``clk`` edges and ``ring_rst_n`` for at least four ``ring_clk``
edges. Either clock may stop and start again while the other runs; its
domain keeps its state meanwhile.

Core reset alone
  Every staged lane, descriptor, grant and in-flight beat is discarded. While
  the reset is in effect, and until the first credit after it, ``out_valid``,
  every ``strm*_credit`` and every descriptor push are low. The alarm path
  resets to the throttled value, so no credit leaves before the synchronized
  alarm has been seen low and the release hold-off has run out (see *Alarm*).
  Each partition then returns its eight credits, one a cycle. The cull stages share this reset and restart at zero credits. Ring
  registers keep their values.

Ring reset alone
  The ring registers return to their defaults (monitor disabled, trim 0x80,
  alarm throttling enabled, sticky alarm clear) and ``ring_out_valid`` is low
  while it lasts. Core traffic continues, and so does alarm throttling,
  because the enable resets to its default of 1.

No port accepts a transfer while the logic behind it is in reset: a stream
beat needs a credit, which is not given during the reset; ``out_ready`` is
ignored while ``out_valid`` is low; a ring word that arrives during the ring
reset is dropped.

Stream link
-----------

The link is a credit link over the partition's input FIFO of ``CREDITS`` = 8
beats. The cull stage sends a beat (``strmN_valid`` high for one cycle) only
while it holds a credit, and a credit pulse (``strmN_credit`` high for one
cycle) returns one credit. After reset the cull stage holds none, and the
partition returns eight credits, one a cycle.

A beat leaves the FIFO when the slot stage can take it (every cycle at
``SCATTER_WIDTH`` = 16, every second cycle at 8), the ring has room for the
worst case of the beats already in the pipeline plus this one (47 slots each)
and the partition's descriptor queue has two free entries for every beat not
yet past wave closing, this one included (at most 12 of 16 entries in use with
a beat in the slot stage, 14 without). Each beat that
leaves the FIFO owes one credit. Owed credits are returned one a cycle while
the broadcast ``throttle`` is low. The top raises it for two holds:

- the alarm hold, while the synchronized alarm is high or its release
  hold-off runs, and alarm throttling is enabled (see *Alarm*);
- the tag-window hold, while the delayed ``strm_oldest_tag`` is 3584 or more
  past the reference tag (see *Retirement*).

The tag window is one hold for the whole block. It depends only on the
engine's oldest tag and the oldest live tag, so a stream that ended long ago
or carries only culled beats can neither escape it nor be held by a stale
tag of its own.

The engine issues tags from one 12-bit counter, one tag a beat, and sends each
stream's beats in tag order, so tags on one stream strictly increase. It also drives ``strm_oldest_tag``, which in each cycle is the
oldest tag that it has issued and not sent on any link by the end of that
cycle (the next tag to issue when none waits). The value never moves
backwards, and the engine keeps every issued tag within 128 of it. The
window of 3584 leaves 512 tags for what can still arrive once the hold is
decided:

- up to 160 tags by which the engine's oldest tag can pass ahead of its
  delayed copy in the four cycles before the decision (at most 32 beats sent
  and one jump over the engine's span);
- up to 192 tags by which it can move after the decision, because the eight
  cull stages hold at most 64 credits and one more jump can follow;
- the engine's span of 128 above its oldest tag.

Every live tag therefore lies less than 3584 + 480 = 4064 past the reference
tag, inside the 4096 that the compare can tell apart.

Partition pipeline
------------------

Slot *s* (0 to 2047) lives in bank (*s*/2) mod 8, row (*s*/16) mod 128, half
*s* mod 2 (half 0 in bits 31:0). One row read from all eight banks is 16 slots
in lane order: bank *b*, half *h* is lane 2 *b* + *h*. Wave *k* (modulo 64)
occupies rows 2 *k* and 2 *k* + 1.

.. list-table:: Stages for one beat at ``SCATTER_WIDTH`` = 16 (edge 1 samples the beat at the port)
   :header-rows: 1

   * - edge
     - unit
     - work
   * - 1
     - ``scu_in_port``
     - beat written into the input FIFO
   * - 2
     - ``scu_slot_alloc``
     - head beat popped; popcount *n* and prefix offsets of the alive mask registered
   * - 3
     - ``scu_slot_alloc``
     - tail update (single-cycle loop), slot of each survivor, wave closing
   * - 4
     - ``scu_xbar``
     - first crossbar stage
   * - 5
     - ``scu_xbar``, ``scu_ring_write``
     - second stage; per-bank data, lane masks and row addresses registered
   * - 6
     - ``scu_ring_write``
     - bank write (the SRAMs sample at this edge)

A beat's *n* survivors take slots [tail, tail + *n*) in lane order, and the
tail advances by *n*. When the tail crosses a multiple of 32, the wave before
it closes as dense. A beat with ``end`` then closes the open wave as partial
and rounds the tail up to the next multiple of 32, unless the open wave is
empty; an empty wave is never closed, so no wave has zero lanes. One beat
closes at most two waves (dense, then partial), and both carry the beat's
tag. The worst beat takes 47 slots (tail 17 past a boundary, 16 survivors,
``end``).

Spill lane
  With 16 survivors and an odd tail the first and the last survivor fall into
  the same bank in two rows. The last one (slot tail + 15, always half 0 and
  never slot 31 of a wave) is held in the spill register. It is written in the
  very next cycle: together with the next beat when that beat starts at the
  spill's own bank row (the next slot), otherwise alone. After a spilling
  ``end`` beat the next beat always waits one cycle in the FIFO, because it
  starts a new wave. A spill therefore never waits for
  traffic, and every lane is written no later than the fourth edge after the
  edge at which its wave closes.

Descriptor release
  A wave's descriptor (tag, lane count) enters the descriptor queue
  (``scu_wave_builder``, 16 entries) at closing and is pushed to the top at
  the next edge if a descriptor credit is in hand. The first read of a wave
  comes at least four edges after its push and five after its closing (see
  the grant timing below), so it always follows the wave's last write.

Bound
  Each cycle the partition reports ``bound_valid`` and ``bound_tag``: the
  tag of its oldest closed wave not yet pushed, else of its oldest beat not
  yet past wave closing (in the FIFO or the slot stage), else no bound. The
  bound and the descriptor outputs are registered on the same edges, so a
  wave is always covered by one of them.

Ring room
  Slots are freed a wave at a time, when the wave's last beat is read. The
  FIFO pop counts 47 slots for every beat between the pop and the tail update
  so that a write never reaches a row that is still unread.

Width 8
  At ``SCATTER_WIDTH`` = 8 the slot stage takes lanes 0 to 7 and then 8 to 15
  of a beat, one half a cycle, so a beat leaves the FIFO every second cycle
  and credits return at that rate. Each half counts as a beat in the FIFO pop
  check, the spill register is not needed, and a descriptor is pushed one edge
  later than at width 16. Width 8 meets the latency target and gives half the
  throughput (see *Latency*).

Partition to top protocol
-------------------------

All partition outputs come straight from registers, and every partition input
is registered before use.

Descriptors
  ``desc_valid`` is high for one cycle per descriptor, with ``desc_tag`` and
  ``desc_count`` (1 to 32). The partition starts with four descriptor credits,
  spends one per push, and gets one back for each ``desc_credit`` pulse. The
  top returns a credit when it issues a wave's last grant.

Grants and read-out
  ``rd_grant`` is high for one cycle per output beat. A grant registered by
  the top at edge *g* makes the partition drive the beat on ``rd_lanes``,
  ``rd_alive`` and ``rd_last`` for the one cycle after edge *g* + 3 (port
  register at *g* + 1, bank read at *g* + 2, read-out register at *g* + 3).
  In every other cycle these outputs are zero. Beats of a partition's waves are
  granted in order: the first row of its oldest granted wave, then the second
  when the wave has more than 16 lanes. ``rd_alive`` has one bit for each
  filled lane of the beat, counted from lane 0; ``rd_last`` marks a wave's
  last beat.

Timing contract at the top
  The top registers ``desc_*`` and ``bound_*`` of each partition on the same
  edge. From the cycle after that edge the registered descriptor is a
  candidate for the select (behind any older entries of that partition), and
  the registered bound covers only newer beats and waves.

Retirement
----------

The top keeps a four-entry descriptor queue per partition (``scu_retire``).
The *heads* are each queue's oldest entry. In every cycle the select takes
the oldest head *h* of all partitions, and retires it when

- no partition reports a bound older than *h*, and
- the engine's ``strm_oldest_tag``, delayed to line up with the bounds (below),
  is newer than *h*.

Both comparisons are strict. A bound equal to *h* does not block, because it
can only be the partial wave that the same beat closed behind *h*. Tags on
different streams are never equal; if the engine breaks that rule, the lower
partition number wins a tie. The waves that one beat closes share its tag and
leave in queue order.

A retired wave's beats are granted on consecutive cycles, and the next wave's
first grant may follow in the next cycle. A wave is selected only while the
output stage has room for all of its beats besides every beat granted and not
yet sent (those in the grant register, on the read path and in the stage). The
descriptor credit of a wave reaches the partition's count two edges after the
wave's last grant.

Reference tag
  The reference tag is the oldest of the heads, the valid bounds and the
  delayed ``strm_oldest_tag``, computed each cycle from registers, before
  that edge's select and queue writes, and registered. In the core reset,
  which leaves no head and no bound, it is the delayed engine tag: the three
  registers that delay ``strm_oldest_tag`` keep sampling through the reset,
  and the reference tag takes their output. Every tag
  that the select compares is at or after it. It advances when waves retire
  and also when no wave closes at all, because the engine's oldest tag and
  the partitions' bounds move with the traffic. The tag-window hold is
  registered from the distance between the delayed engine tag and the
  reference tag (resetting to 0, since ``throttle`` itself resets to 1), and
  ORed into the ``throttle`` broadcast. From the edge that samples
  ``strm_oldest_tag`` it takes seven edges to stop the credits: three for the
  delay, then the hold, ``throttle``, the partition's port register and its
  credit register.

Alignment of ``strm_oldest_tag``
  A beat sampled at a stream port at edge 1 is in its partition's registered
  bound at edge 2 and in the top's copy at edge 3. The top samples
  ``strm_oldest_tag`` at edge 1 and delays it by two more registers, so the
  select in the cycle after edge 3 sees the bound and the engine's tag of the
  same cycle.

Output stage
------------

The partitions' ``rd_lanes`` and ``rd_alive`` buses are ORed along the spine:
partitions 0 to 3 into the western half register and 4 to 7 into the eastern
one (edge *g* + 4), and the two halves into the output stage (edge *g* + 5).
Because every beat passes the same registers, grants on consecutive cycles
never meet on the bus. The top carries each beat's tag and stream number
beside the read path, and ORs ``rd_last`` along the spine with the lanes.
The output stage holds eight beats (the output register and a skid buffer),
enough for every beat in flight when ``out_ready`` falls. A beat that
arrives while the output register or the skid buffer holds one is written
into the skid buffer's free entry, and ``out_ready`` decides only whether
the write pointer moves, so ``out_ready`` reaches no clock gate's enable; a
write that is not kept lands in a free entry of an empty skid buffer. ``out_*`` follows
valid/ready: a beat transfers at each edge where ``out_valid`` and
``out_ready`` are both high, and the outputs hold while ``out_ready`` is low.

Alarm
-----

The monitor's droop alarm is an asynchronous level that stays high for at
least one core period. It passes a two-flop synchronizer in the core domain
(edges 1 and 2), the broadcast register ``throttle`` (edge 3, ANDed with the
ring register's throttle enable), each partition's port register (edge 4) and
its credit register (edge 5). No credit pulse is launched from edge 5 on, so
``alarm_latency_cycles`` is 5 (limit 6). The target holds with alarm
throttling enabled, its reset value. Clearing ``CTRL`` bit 1 is a test
control that lets the core run through an alarm, and is outside the
target. The monitor must hold the alarm high for at least one core period
(833.33 ps), or the synchronizer may miss it. Every register of the path
resets to the throttled value. Credits owed while the alarm is high are
returned, one a cycle, once the release hold-off below has run out.

Release hold-off
  Throttling stays on for 8 more core cycles after the synchronized alarm
  falls, so that an alarm that chatters near its threshold lets no credit
  leave between droops. The register ``alarm_previous`` holds the
  synchronized alarm of the cycle before. While it is high, the 3-bit count
  ``holdoff_count`` is loaded with 7; otherwise it counts down to 0 and
  stays there. ``throttle`` is set at an edge when, in the cycle before it,
  the synchronized alarm, ``alarm_previous`` or a non-zero count was high
  with alarm throttling enabled (or the tag-window hold was high). If the
  synchronized alarm is first seen low in cycle *t*, ``throttle`` falls at
  edge *t* + 9 instead of *t* + 1, so every credit held by the alarm leaves
  exactly 8 core cycles later than it would without the hold-off. An alarm
  that rises again before then holds ``throttle`` on and loads the count
  again when it falls. The rise is not delayed, so ``alarm_latency_cycles``
  stays 5.

  ``CTRL`` bit 1 passes a two-flop synchronizer into the core domain, which
  the core reset sets to 1. The hold-off acts only through the throttle
  enable: with the synchronized bit clear it throttles nothing, and
  clearing the bit ends a hold-off that runs. The count keeps running
  meanwhile, so setting the bit again within a hold-off throttles for what is
  left of it.

Gap between droops
  The hold-off counts core cycles, so its length in time follows the clock.
  Let the synchronizer's first stage sample the alarm low at *N* edges
  between a fall and the next rise, the first of them edge 1. The
  synchronized alarm is low from edge 2, and ``alarm_previous`` from edge 3,
  at which the count is loaded with 7. The count reaches 0 at edge 10, so
  ``throttle`` can fall at edge 11 at the earliest, and it does only if the
  synchronized alarm is still low before that edge, that is, if *N* is 9 or
  more. The rise, first sampled at edge *N* + 1, sets ``throttle`` again at
  edge *N* + 3. ``throttle`` is therefore low for *N* - 8 cycles, and each
  partition returns up to *N* - 8 owed credits, one a cycle, from edge 13
  on. With *N* of 8 or less no credit leaves.

  Both transitions take the same wire to the first stage, so a gap of *g*
  at the monitor pin is sampled low at *g* / *T* edges rounded down or up,
  as the phase of the clock falls (*T* the core period). A gap of 8 periods
  or less is always held across, one of 9 periods or more always lets a
  credit leave, and one in between lets one credit a partition leave or
  none. A transition inside the first stage's setup and hold window may be
  taken at either edge, which moves these bounds by no more than that
  window. All of this assumes alarm throttling enabled, credits owed and no
  tag-window hold.

  .. list-table::
     :header-rows: 1

     * - clock
       - hold-off, 8 cycles
       - gap always held across, 8 periods or less
       - gap that always lets a credit leave, 9 periods or more
     * - 833.33 ps (1.2 GHz)
       - 6.67 ns
       - 6.67 ns or less
       - 7.50 ns or more
     * - 941.17 ps (1.0625 GHz, release 1.2)
       - 7.53 ns
       - 7.53 ns or less
       - 8.47 ns or more

  A gap of 7 ns, for example, is always held across at 1.0625 GHz (7.4
  periods), but at 1.2 GHz it is 8.4 periods and lets one credit a partition
  leave when the edges fall so that it is sampled low 9 times.

Hold-off through a core reset
  ``holdoff_count`` has no reset. Synthesis makes it a scan flop like every
  other register. The core reset sets ``alarm_previous``, and the alarm
  synchronizer, to the alarmed value, so from the second reset edge on the
  count is loaded with 7 at every edge, and it still holds 7 in the first
  cycles after the reset. The count is therefore known after any reset of
  one or more cycles, whatever it held before, a value shifted in by scan
  included. After a core reset the alarm path runs as after an alarm that
  falls when the reset ends: the first of the eight credits that each
  partition returns leaves 8 core cycles later than it would without the
  hold-off, and the others follow one a cycle.

The ring domain sees the alarm through a live bit (the alarm through a
two-flop synchronizer of the ring clock) and a sticky bit. The core domain
counts rising edges of its synchronized alarm in a three-bit Gray counter;
the ring domain synchronizes the counter and sets the sticky bit whenever it
changes. Rising edges are at least two core periods apart, so a code comes
back only after eight edges, 11.7 ns at 833.33 ps, and an alarm of one core
period is never lost to the slower ring clock. A two-bit count would come
back after four edges, six core periods, which at 833.33 ps is shorter than
a ring period by 20 fs (design review G5). A core reset counts no edge as it
ends, with the alarm low or already high (the live bit still shows an alarm
that is high), since it sets ``alarm_previous`` and the alarm synchronizer
to the alarmed value. The counter's synchronizer and the copy that it is
compared with are not cleared by the ring reset, so the end of a ring reset
is never taken for an alarm edge.

Register ring and monitor
-------------------------

The ring node (``scu_ring_node``) registers every ring word and forwards it
one ``ring_clk`` cycle later. A word whose node field equals this node's
number (3) is served: a write updates the register, a read replaces the data
field with the register's value, and both set the response bit. Words for
other nodes, and responses, pass unchanged. The word format and the register
map are in *Crewel-SCU interface*.

``scu_mon_if`` drives the monitor's ``enable`` and ``trim`` from the ring
registers and captures ``code`` when ``code_valid`` is high, all on
``ring_clk``.

Trim lock
  ``TRIM`` may only change while the monitor is disabled, since a trim
  change during a conversion corrupts its code. A write of
  ``TRIM`` that is served while ``CTRL`` bit 0 (monitor enable) is 1 is
  refused: ``TRIM`` keeps its value, and the sticky bit ``ALARM`` bit 2
  ("trim refused") is set at the same edge. The word still leaves one ring
  cycle later with its response bit and its data, as every served write
  does. The enable is the register's value before the word's edge, so a
  ``TRIM`` write in the ring cycle after a ``CTRL`` write that clears bit 0 is
  taken. A write of ``ALARM`` with bit 2 set clears the bit, and the ring
  reset clears it. Software disables the monitor, writes ``TRIM`` and
  enables the monitor again.

Identity
  ``ID`` reads 0x5C02. The low byte numbers the revision of the block's
  function: 2 has the trim lock and the release hold-off, which releases 1.0
  and 1.1 (0x5C01) lack. The clock grade is not visible to software, so the
  block reads the same at 1.0625 GHz (release 1.2) and at 1.2 GHz.

Latency
-------

.. list-table::
   :header-rows: 1

   * - path
     - edges
     - limit
   * - completing beat at the stream port to the wave's first beat at ``out_``
     - FIFO 1, slot 2, close 3, push 4, top queue 5, grant 6, port 7, bank read 8, read-out 9, spine 10, output 11
     - 12
   * - alarm rise to the last credit at any ``strm*_credit``
     - 5
     - 6

The wave latency holds without contention: the output stage empty, no older
head or bound, and ``strm_oldest_tag`` past the wave's tag. The 1.2 GHz grade
keeps both latencies as release 1.2 has them, so the cycle of margin below
the limit is not spent: no stage is added on a path that a port sees, and a
register may only move within a path where no port sees the difference. At
``SCATTER_WIDTH`` = 8 a wave that completes in lanes 0 to 7 of its beat takes
11 cycles and any other 12, when the completing beat does not wait in the
FIFO behind the previous beat of its stream.

Size
----

The first synthesis of the full partition, at ``SCATTER_WIDTH`` = 16, gave
18,884 cells against the plan's estimate of 24,000. Width 8, the only other
accepted value, gives 14,937 cells and half the throughput, so 16 is kept and
the planned size is corrected to the count.

.. list-table:: First synthesis of the partition, by unit
   :header-rows: 1

   * - unit
     - cells
     - registers
     - area (um2)
   * - ``scu_xbar``
     - 6,078
     - 1,073
     - 913.0
   * - ``scu_in_port``
     - 4,504
     - 4,378
     - 1,290.4
   * - ``scu_slot_alloc``
     - 4,227
     - 1,224
     - 715.8
   * - ``scu_readout``
     - 1,239
     - 585
     - 229.2
   * - ``scu_wave_builder``
     - 1,142
     - 337
     - 193.0
   * - ``scu_ring_write``
     - 342
     - 88
     - 52.7
   * - partition level and bank wrappers
     - 1,352
     - 1
     - 2,270.9
   * - total
     - 18,884
     - 7,686
     - 5,665.0

The top's own logic is about 15,200 cells (6,362 registers), most of them the
output stage of eight 544-bit beats. The block holds about 166,000 cells and
65 macros.

Partition outline
  The outline is sized for 48% utilization of the final layout (cells, taps
  and banks over the core). Scan flops, the clock tree, hold repair and taps
  add about a quarter to the synthesized area (7,093 um2 routed from 5,665
  um2), so the core is 5,665 x 1.25 / 0.48 = 14,750 um2, twice as wide as
  tall: 171.72 x 85.86 um, in a die of 176.04 x 90.18 um. The final layout
  reads 48.27%.

Block outline
  The block is two rows of four partitions with three channels of 10.8 um
  between the columns, a spine of 56.7 um between the rows, a band of 5.4 um
  for the port buffers along the north and south edges, and a margin of
  1.08 um round the core:

  - width 4 x 176.04 + 3 x 10.8 + 2 x 1.08 = 738.72 um;
  - height 2 x 90.18 + 56.7 + 2 x 5.4 = 247.86 um;
  - die area 183,099 um2 (0.183 mm2).

  The spine started at 40.5 um. Global routing of the read-out bus needed up
  to 126% of its tracks there, so it was widened to 56.7 um, which routed
  with no detailed-routing violation.

RTL freeze
  The RTL was frozen with the block and partition outlines above, which stand
  as die-area targets. One change was made in the RTL after the freeze rather
  than as an ECO: each bank's write clock is gated by its write enable and its
  read clock by the read enable (``scu_sram``). The top's ir check in run T6
  drew 76.2 mW for each partition, and 46.8 mW of it was the banks' clock-pin
  energy, which the register file's Liberty charges at every edge although a
  bank is read about one cycle in eight. Release 1.2 changed the function
  as an ECO on release 1.1's database, with the RTL change as a patch
  (*Earlier releases*). The 1.2 GHz grade takes that change into the RTL
  and is laid out anew at both levels, within the same outlines.

Partition port budgets
----------------------

The partition is timed alone with one constraint set for both rows. A mirror
about the horizontal axis changes no x offset and no delay, so the same set
holds for the R0 and the MX placements. Budgets count from the mean clock
arrival at the partition's registers. Every input is driven by a
``BUFx2_ASAP7_75t_L`` and every output loads 5 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - outside, max
     - min
     - reason
   * - ``in_valid``, ``in_lanes``, ``in_alive``, ``in_tag``, ``in_end``
     - 411 ps
     - 10 ps
     - the top passes them without a register: its 376 ps plus 35 ps for its
       port buffer and the edge band; the buffer takes at least 10 ps at FF
   * - ``in_credit``
     - 411 ps
     - 0
     - straight to the top's port, whose budget is 376 ps
   * - ``rst_n``, ``throttle``, ``desc_credit``, ``rd_grant``
     - 512 ps
     - 0
     - launched by top registers; the broadcast of ``throttle`` spans the block
   * - ``desc_*``, ``bound_*``
     - 512 ps
     - 0
     - captured by top registers
   * - ``rd_lanes``, ``rd_alive``, ``rd_last``
     - 603 ps
     - 0
     - captured by the half registers after the OR chain and up to three
       columns of the spine
   * - ``scan_in``, ``scan_out``
     - 512 ps
     - 0
     - chains run register to register between neighbouring partitions

The partition's side of a spine port is a flop and a port buffer, which do
not get faster with the clock, so the partition keeps the time that it had
in release 1.2 and the top takes the whole cut of the period:

- release 1.2: 941.17 - 620 = 321 ps inside the partition;
- 1.2 GHz: 833.33 - 321 = 512 ps for the top, 61% of the period (two thirds
  in release 1.2), so the top's wiring loses the 108 ps by which the period
  shrank.

The read-out outputs cannot keep that split. The top's first spine stage
needs about 600 ps of its own (*Read-out spine at 1.2 GHz*), and with 512
ps the two sides added up to more than the period (design review G1). The
partition's read-out register and port buffer take 176 ps at SS (run T19),
so it keeps 230 ps, 24 ps beside the 30 ps of uncertainty, and the top gets
833.33 - 230 = 603 ps. Every partition output comes straight from a
register, so the 291 ps left inside the other spine ports (321 ps less 30
ps of uncertainty) covers a flop's clock to output, the port buffer and up
to 40 um of wire. The same delays apply in shift
mode, since wires and top logic do not follow the period. ``scan_en`` is held at 0 in functional mode and at 1 in shift mode,
so it has no budget.

Floorplan
---------

The block is two rows of four partitions. The upper row (``u_part0`` to
``u_part3``, west to east) is placed R0 with its stream pins on the north
edge, and the lower row (``u_part4`` to ``u_part7``) is mirrored about the
horizontal axis (MX) with its stream pins on the south edge. Spine pins of a
partition (read-out, descriptor, bound, grant, credit, throttle, reset and
clock) face the spine at the same x offsets in every partition, so the two
partitions of a column line up bit for bit. The vertical channels between
columns are plain and under 11 um wide.

Inside a partition the data flows north to south: stream pins, FIFO, slot
allocation and crossbar in the north, the eight banks in one row of four
facing pairs (MY then R0, pins on a shared 26.2 um channel), and the read-out
register and output buffers in a band under the row. The row stands at
y = 8.64 um, which leaves 4.48 um of core below its 2 um halo: the read-out
register and output buffers take about 310 um2 at placement, 2.9 um of the
core's width at the placement density of 0.62, and the M4 track phase of the
bank pins lifts the row by whole rows from there. Each bank's read data then
run straight down to the read-out register. Placed with the row centred, the
cells crowded the northern half and the banks' read data crossed a nearly
empty southern band (run P5).

The spine between the rows carries the top's logic and the OR-reduced
read-out bus from west to east, with the ring node and monitor interface at
its west end and the output stage at its east end. The monitor sits in the
spine a third of the way in from the west edge, pins north, with a 4 um
placement keep-out; its LEF blocks M1 to M5 over its body only.

Read-out spine at 1.2 GHz
-------------------------

A beat crosses the spine in two cycles, and the locked latencies leave no
third. Stage 1 runs from a partition's read-out register through the OR
chain of its row to the row's half register. Stage 2 runs from the half
registers through the merge gate into the skid entries and the output
register at the east edge. Each row's bus is ORed in a chain of two-input
gates, one at each of the two inner columns' pins and the last one next to
the half register, so one wire a bit runs along the spine.

The half registers are placed, not left to the placer. Placed by wire
length, they sat next to the skid buffer, between x = 473 and 642 um, and a
bit whose pins lie at the west end of its partitions travelled up to 565 um
in stage 1 against 240 um in stage 2 (run T20). Bit *b*, whose pin lies *o*
um from its partition's west edge, has its pins at about 1 + *o*, 188 + *o*,
375 + *o* and 562 + *o* um, and its output register at about 720 um. Stage 2
costs about 65 ps more than stage 1 before any wire (its launch, gates and
skew against it), or about 87 um of repeated wire at 0.75 ps/um. Balancing
the two stages from the western pin gives

    x = 404 + *o* / 2 um,

between 404 and 492 um, where stage 1 runs at most 403 um and stage 2 at
most 316 um. Both rows' registers of a bit stand at that x, so every beat
still passes the same registers (design review R2): the upper row's in 12
rows above the spine's middle and the lower row's in 12 rows below it, 4 um
clear of the spare clusters on the middle line. The registers are fixed for
global placement and freed after it, so that repairs can size them.

The bus runs on the layers that the router chooses. Held to the west-east
layers (M4 and M6, with M5 and M7 for the hops), the repeated wire was
faster on the global routes, but detailed routing left 6,331 and 17,455
violations within 15 um of the spine's edges, where the held bus, its
repeaters' via stacks and the partitions' pins met (runs T20 and T21).
The bus needs about half of the spine's M4 and M6 tracks on its own.

The worst path of each stage on the routed layout of run T25, at SS with 5%
OCV, where slack is the period and the clock skew less the launching arc,
the path, uncertainty and setup:

.. list-table::
   :header-rows: 1

   * - stage
     - skew and CRPR (ps)
     - launch (ps)
     - gates, repeaters and wire (ps)
     - uncertainty and setup (ps)
     - slack (ps)
   * - 1, ``u_part0/rd_lanes[468]`` to ``u_merge.west_lanes[468]``
     - +153.6 and +19.8
     - 334.5 (the partition's clock pin to its output pin)
     - 601.2 (three ORs and eight repeaters)
     - 30.0 and 33.1
     - +7.9
   * - 2, ``u_merge.west_valid`` to ``u_merge.out_lanes[474]``
     - -87.4 and +24.9
     - 58.5
     - 633.2 (the merge gate's select and ten repeaters)
     - 30.0 and 35.4
     - +13.7

Stage 1 counts its skew from the partition's clock pin; its launching arc
holds the partition's own insertion delay of about 230 ps. In stage 2 the
output register's clock comes 87 ps before the half registers'.

Clocking
--------

- ``clk`` enters on the west edge. Each partition has its own tree, with the
  banks' port clock gates hung on the register tree and clocked near the mean
  arrival of the banks' writers; skew is bounded at 30 ps. The top's tree
  balances the partitions' clock pins, whose latency comes from their views,
  against its own registers.
- ``ring_clk`` clocks only the ring node, the monitor interface and the
  monitor, at the spine's west end.
- Clock gates are the kit's ICG behind ``scu_clock_gate``, with ``scan_en`` on
  their test enable. The flow copies each gate so that none drives more than
  24 registers. Each bank has one gate on its write clock, enabled by the ring
  write's registered ``write_enable``, and one on its read clock, enabled by
  the read-out's registered grant. The enables stay on the register file's own
  enable pins as well, so a bank clocked in scan shift reads or writes only
  when enabled.
- Full scan with muxed scan flops, inserted after synthesis. Each partition
  has eight core chains. Top chain *k* runs through chain *k* of partitions 0
  to 7 and then the top's own segment *k*; the ring domain has its own chain.
  The plan put the top's segment first, but then the flow rewires partition
  0's scan inputs, which the RTL ties to the scan input ports, and the
  equivalence of the top with its RTL fails on them.

Power
-----

- Rails on M1 and M2. Partition straps on M5 (a pair every 2.7 um) and M6
  (every 5.4 um), with the supply pins on M6. At 5.4 um a row that ends at a
  bank's halo could miss the M5 strap that falls in the halo (run P6). The top has M5 straps for its own cells and a mesh of 1.6 um M8 and M9
  straps, each rail every 5.4 um on both. Over each partition, M7 straps
  (0.544 um, a pair every 5.4 um) cross its M6 pins and join them to every M8
  strap. A VDD strap stands on the partition's vertical centre line with a
  VSS strap 0.736 um to either side, because sign-off draws the partition's
  current at the centre of its pins. The straps end 0.2 um beyond the
  partition's outermost supply pins, clear of its signal pins on both edges,
  and the top's own grid keeps 0.6 um off the partitions' north and south
  edges. The monitor's M5 pins meet the M8 straps by via stacks.
- Stacks from M5 to M8 are at most four cuts tall, because their M6 and M7
  pads take the size of the cut array and M6 may be no wider than 640 nm
  across its direction.
- The static drop is shared out: 1.0% inside a partition and 1.5% in the top,
  for 2.5% a rail, and 1.5% at the monitor's supply pins. Sign-off counts
  each bank at its Liberty power plus the 1.6 mW that the requirements give
  a bank, because the sign-off command can only add to a macro's Liberty
  power, so the addition never counts a bank below that figure. The monitor
  counts 0.4 mW. Sign-off feeds each rail at bump sites on
  M9, as points on the straps under each 16 um pad. The bumps form one array
  of 25 um columns and 50 um rows, and the rails alternate along both, so
  that each rail has a bump in every column.

Spare cells
-----------

Both levels carry clusters of spare cells, so that a later change of
function can be made in the metal layers alone on the base layers that a
release lays down. Every new base lays them down again with the rest of the
layout. They are sized for a fix of up to about 20 gates and 4 registers
anywhere in either level, and a register added this way stays on a scan
chain.

Mix
  Each cluster holds the same 19 cells (``flow/common/spares.mk``): an
  inverter at two drives (``INVx2``, ``INVx4``) and a buffer at two drives
  (``BUFx2``, ``BUFx4``), two ``NAND2x1`` and two ``NOR2x1``, one each of
  ``AOI21x1``, ``OAI21x1``, ``AOI22x1`` and ``OAI22x1``, one ``XOR2x1``, one
  ``AO22x1`` and one ``OA22x2``, two ``SDFHx1`` scan flops, and a ``TIEHIx1``
  and a ``TIELOx1``. The mix follows the fixes that this design is expected
  to need:

  - the port and credit logic of a stream (``scu_in_port``) and the
    descriptor and grant handshakes are conditions of a few terms: NAND, NOR,
    AOI and OAI gates with an inverter;
  - the merge and the retirement select choose between sources: ``AO22`` or
    ``OA22`` with an inverter is a 2:1 multiplexer, and the AOI and OAI gates
    make the select's terms;
  - tags and the ring's sequence bits are compared and toggled: ``XOR2``;
  - a bit delayed by a cycle, held, or registered again for timing, in the
    ring registers or the port logic, goes on a scan flop that can join a
    chain;
  - a buffer of either drive mends a longer wire that a fix adds, and the tie
    cells give a fix its constants.

  A fix of 20 gates or of four registers takes the spares of two
  neighbouring clusters.

  Release 1.1 had four plain ``DFFHQNx1`` flops in each cluster instead.
  Release 1.2 put four registers on them, and these stood off every chain.
  An ``SDFHx1`` whose scan pins stay tied does all that a plain flop does, so
  no plain flop is kept. Two a cluster keep the top at 779 spares, fewer
  than the 819 of release 1.1.

Placement
  The clusters are made when the outline, macros, taps and grid stand, before
  any cell is placed (``flow/common/spares.tcl``), each in three adjacent rows
  around a centre given in the level's flow settings. They are fixed, so the
  placer works round them. A centre must not lie on a macro, its halo or a
  placement blockage (the partitions and the monitor's 4 um keep-out among
  them), and the floorplan stops if one does. In the partition there are 15:
  four in the bank channels, where the bank pins face each other, two rows of
  four across the cell field north of the banks, each in line with a
  channel, and three in the read-out band under the banks. In the top there
  are 41: 15 along the middle of the spine at a pitch of 49.1 um, from the
  ring node at the west end to the output stage at the east, 10 in each edge
  band at 73.9 um, and one in each half of the three channels between the
  columns. Clusters ``c04`` and ``c05`` stand either side of the monitor,
  just north of its keep-out.

Coverage
  Every placed cell, taps, fill and other physical cells aside, must have a
  free spare of each of four kinds within 40 um, centre to centre: a
  ``NAND2``, a ``NOR2``, an inverter and a flop. A spare is free while each
  of its inputs is on its own cluster's ties and its output is open. The
  rule is kept for each kind because the nearest cluster can hold no free
  spare of the kind that a fix needs. After release 1.2 used 27 spares of
  the top, every cell was still within 40 um of a cluster with a free spare,
  but parts of the spine's west half were 88 to 127 um from a free
  ``NAND2``, ``NOR2`` or inverter.

Ties, clocks and scan
  Every input of a spare is tied to its own cluster's tie cells: ``TIEHI``
  for the NAND, AOI and AO22 gates, whose inputs idle high in use, and
  ``TIELO`` for the rest, the flops' ``D``, ``SE``, ``SI`` and ``CLK``
  included. Every output is open. The spare flops' clocks are tied low, not
  hung on the tree. They draw no clock power, and the tree builder sees no
  spare. The stitching after global placement, and the partition's
  restitching by clock leaf after the tree, pass over every ``spare_``
  instance, so no spare is on a chain. The scan checks count a flop whose
  clock a tie cell drives as an idle spare. A fix that
  uses a spare flop connects its clock pin to the nearest leaf net of its
  tree and splices it into a chain in metal (*Crewel-SCU integration notes*,
  Spare cells).

Kept by the flow
  Spares and their tie nets are marked do-not-touch when they are made, so
  no repair, resizing or buffering step moves, sizes or removes them. The
  ``SDF*`` entry of ``DONT_USE_CELLS`` keeps the repairs from choosing a scan
  flop, and does not apply to the spare script, which makes its cells
  itself.

Checks
  ``make check-spares`` (``scripts/check_spares.py``) holds each level's
  placed and final layouts to the mix, the ties and the coverage rule, and
  names the farthest cell for each kind. On the final layout it also holds
  the spares to 1 to 2% of the level's standard cells, taps and fill aside,
  and finds every spare of the placed layout in the same place, with the
  same master. ``make check-spares-placed`` runs the check on the placed
  layouts alone. ``make check-spares-bad`` cuts cells out of each level's
  placed layout. Without whole clusters (``c04`` and ``c08`` of the
  partition, ``c05`` of the top) the check must fail on coverage and on
  nothing else. Without only their flops it must fail on the coverage of
  flops, and may fail on the mix. One partition cluster alone is not enough,
  since its neighbours still cover every cell.

Placed layouts (``make check-spares-placed``)
  .. list-table::
     :header-rows: 1

     * - level
       - clusters
       - spares
       - share of placed cells
       - farthest from a free ``NAND2``
       - from a ``NOR2``
       - from an inverter
       - from a flop
     * - partition
       - 15
       - 285
       - 1.35%
       - 27.7 um (``output847``)
       - 28.4 um (``output847``)
       - 28.4 um (``output1078``)
       - 27.1 um (``output847``)
     * - top
       - 41
       - 779
       - 2.44%
       - 37.8 um (``load_slew16086``)
       - 37.6 um (``load_slew16086``)
       - 38.0 um (``load_slew16086``)
       - 37.9 um (``load_slew16083``)

  The top's farthest cells stand at a channel's mouth onto the spine. The
  share at placement is printed and not judged, because the clock tree and
  the repairs add their cells after it. Release 1.1's 819 spares were 1.90%
  of the top's final cells and its 273 were 1.12% of the partition's (run
  T14). The final share, the spares' area and their power at the workload
  come from ``make check-spares`` on the routed layouts, which have not been
  built on this base.

The spares stand in the layout only, not in the RTL. The sign-off command's
equivalence and RTL checks compare the outputs and registers that reach an
output, which no spare does. Its lvs, power and placement checks read the
final layout, spares included. The RTL, its bench, coverage and mutants never
see them.

Earlier releases
----------------

Releases 1.0 (commit a9a36a7), 1.1 (4760edb) and 1.2 (e1697cc) run at
1.0625 GHz, and each builds from its own commit with its own limits.
Release 1.2 added the trim lock, ``ID`` 0x5C02 and the release hold-off as a
metal-only revision of release 1.1's routed top, made on spare cells, so its
four new registers (``trim_refused`` and the three bits of
``holdoff_count``) sat on spare flops without scan. From release 2.0 the
function is in the RTL. The four registers are ordinary registers, which
synthesis makes scan flops, so no register stands off the chains.

Throughput
----------

Each partition accepts one beat a cycle at ``SCATTER_WIDTH`` = 16 while the
ring and descriptor queue have room. With eight streams at two survivors a
beat the output must run at one beat a cycle, which the select, the grant
timing and the output stage sustain for dense waves.
