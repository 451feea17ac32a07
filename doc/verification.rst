Crewel-SCU verification plan
============================

We verify ``crewel_scu`` with one self-checking testbench, ``crewel_scu_tb``,
written from *Crewel-SCU specification* and *Crewel-SCU interface*. The
testbench drives every port of the top. It sees nothing inside the design, so
each check below is a rule about the ports. A Python reference model gives
the expected output for every run, and the testbench runs unchanged on the
RTL, on the width-8 build and on netlists.

Reference model and case files
------------------------------

``model/scu_model.py`` packs survivors the way *Crewel-SCU specification,
Partition pipeline* describes it:

- the survivors of a beat fill the open wave of their stream in lane order,
- a wave that reaches 32 lanes closes as dense,
- a beat with ``end`` closes a non-empty open wave as partial, and an empty
  open wave is never closed,
- a wave carries the tag of the beat that closed it, and leaves as one output
  beat of up to 16 lanes or as two.

Waves leave in tag order. The engine issues tags from one counter, so the
model sorts waves by the index of their closing beat, with the dense wave
first when one beat closes two. This is the order the top must produce
whatever the timing, so the expected output does not depend on back-pressure,
alarms or the moment a beat reaches its port.

``model/gen_cases.py`` writes two files for each run into ``tests/cases``
(``make cases``). Both start with a line saying that they are generated.

- ``NAME_stim.hex`` holds the beats in issue order, one 32-bit word each:
  stream, ``end``, the alive mask and a gap (the least number of idle cycles
  before the stream sends the beat). The first word gives the tag of beat 0,
  and the tag of beat *i* is that plus *i*, modulo 4096. Segment words split
  the beats into steps with flags (below).
- ``NAME_expect.hex`` holds the expected output beats, one 64-bit word each:
  stream, the index of the closing beat, the lane count, ``last``, and the
  beat and lane of the first survivor.

Lane payloads are not stored. Lane *i* of a beat of stream *s* with tag *t*
carries a 32-bit mix of (*s*, *t*, *i*), computed the same way by the model
and the testbench, and the testbench walks the survivors of the stream from
the first one to build each expected beat. Dead lanes are driven with the
inverted payload, so a dead lane that reaches the output is a mismatch.

The ``trim`` and ``holdoff`` runs also read a script that one of the
model's two cycle models writes:

- ``RingNode`` holds the register map, the trim lock, ``ALARM`` bits 1 and
  2 and ``ID``, and gives ``trim_ring.hex``: ring words with their expected
  answers, ring resets and alarm pulses.
- ``AlarmPath`` models the core reset and the alarm path edge by edge, and
  gives ``holdoff_alarm.hex``: one row a core cycle with the alarm, the
  reset port, ``CTRL`` bit 1 and the credits that the row allows (none, one
  on every stream, or unchecked). With its hold-off turned off it models
  the path without one, and in each scenario marked for it the generator
  asserts that the hold-off releases the credits exactly 8 cycles later.

.. list-table:: Segment flags
   :header-rows: 1

   * - flag
     - testbench action
   * - ``DRAIN``
     - after the last beat, wait for every expected beat of the segment, then
       8 quiet cycles
   * - ``FRESH``
     - a core reset comes first (the model restarts with empty waves)
   * - ``CUT``
     - a core reset cuts the segment after *arg* mod 4096 beats (or where the
       run says), lasting *arg* / 4096 cycles (12 if zero), and its output is
       checked as a prefix of the expected beats
   * - ``MEASURE``
     - wave latency from the segment's first beat to its first output beat
   * - ``READY_LOW``
     - ``out_ready`` low until every beat is sent or no beat is sent for 150
       cycles
   * - ``HOLD``
     - the tag-window hold must stop the streams in this segment
   * - ``ALARM``
     - alarm raised *arg* cycles into the segment and lowered once the
       streams stop
   * - ``RATE``
     - no stream may wait for a credit while its next beat is due

Testbench
---------

The testbench reads outputs and drives inputs at the falling edge of
``clk``, half a cycle from every sampling edge, and the ring side does the
same on ``ring_clk``. The core period comes from ``+period_ns`` and the ring
clock runs at 5.0 ns from an offset start, so the two are asynchronous.

Engine and cull stages
  The testbench plays the shader engine and its eight cull stages. Each
  stream sends its beats in tag order, one beat for each credit, and spends a
  credit from the cycle after the one in which ``strmN_credit`` was high, as
  a cull stage that registers its credit input would. The cull stages share
  the core reset and restart at zero credits. They also drop credit pulses
  until the design has taken the reset at the fifth edge, because pulses
  launched before then belong to the state that the reset discards. That
  matters only in the ``resets`` run's core resets of one and two cycles,
  which are shorter than the five ``clk`` edges that the specification asks
  for. The engine issues tags only
  within 128 of ``strm_oldest_tag``, which it drives each cycle as the
  oldest issued tag that is not sent by the end of that cycle, or the next
  tag to issue. Within those limits every beat goes out as early as its
  credit and gap allow.

Output checker
  Every beat that transfers is compared with the next expected beat, all
  fields and all 16 lanes. ``out_ready`` follows a pattern set by the run
  (always high, random at a given duty, toggling, or random bursts).

Ring driver
  Ring words are queued by the run and driven one a ring cycle. Each one is
  checked one ring cycle later against the word that the node must send on,
  under a mask where a field cannot be predicted.

Start-up
  Both resets are held for 24 core cycles with both clocks running. The core
  reset is released first, then the ring reset, so that the ring domain sees
  a cleared alarm count. No output is judged before the resets have acted,
  which lets the same runs start a netlist from any state.

Bank check
  In ``make bench`` each partition also carries a bound checker
  (``tb/scu_bank_check.sv``) that keeps a copy of the eight banks on the
  free-running clock. In every cycle it compares each bank's read data with
  the last row read, also while the bank's read clock is gated off, and it
  flags a row of any bank read and written at one edge. It looks inside the
  partition, so it is not part of the testbench that sign-off and the netlist
  runs use.

Checks
------

.. list-table::
   :header-rows: 1

   * - rule
     - how the testbench checks it
   * - output order and content
     - each transferred beat equals the next expected beat (stream, tag,
       ``last``, ``out_alive`` filled from lane 0, lanes, zero above the
       count)
   * - no lost or extra beat
     - a segment with ``DRAIN`` and the end of every run wait for every
       expected beat, and a beat with none expected fails
   * - credit link
     - no stream ever holds more than 8 credits, and every stream holds
       exactly 8 at the end of a run
   * - alarm hold
     - no credit from the fifth edge after the alarm rises until the 13th
       edge after it falls (5 for the alarm path and 8 for the release
       hold-off), while throttling is enabled; an alarm that rises again
       within a hold extends that hold
   * - core reset
     - no credit from the fifth edge after ``rst_n`` falls until it rises,
       and ``out_valid`` low from the fifth edge until the first credit
       after the reset (both levels take the reset through four registers)
   * - valid/ready
     - ``out_*`` hold while ``out_valid`` is high and ``out_ready`` low
   * - known values
     - ``out_valid``, ``strm*_credit`` and ``ring_out_valid`` are never
       unknown after the resets, nor any field of a transferred beat
   * - ring words
     - ``ring_out_valid`` and the word one ring cycle after each input word,
       and ``ring_out_valid`` low for a word during the ring reset
   * - live tag span
     - a beat that closes a wave is less than 4096 tags past the oldest wave
       that the top can still hold, taken as the wave nine beats into the
       expected output, or the engine's oldest tag if that is older
   * - tag-window hold
     - in a ``HOLD`` segment the streams must stop, and not before the
       engine's oldest tag is 3584 past the oldest waiting wave (the
       reference tag is no older than that wave)
   * - ended stream after an alarm
     - a stream that has sent all its beats holds 8 credits 40 cycles after
       the alarm falls
   * - access after a reset
     - every stream with a beat waiting sends it in the cycle after its first
       credit, and a ring word on the third ``ring_clk`` edge after
       ``ring_rst_n`` rises, the first edge at which the node serves, is
       served
   * - full rate
     - in a ``RATE`` segment a stream whose next beat is due always holds a
       credit, so every beat goes out in the cycle after the one before it
       (width 16 only)
   * - figures
     - the run fails when the slowest stream accepts less than one beat a
       cycle (half a beat at width 8), when the saturated output emits less
       than one beat a cycle, or when a dense wave takes more than 11 cycles
       (12 at width 8)

The engine rules hold by construction: the testbench never sends
without a credit and never issues a tag more than 128 past its oldest.

Runs
----

Each run is one ``+test=NAME`` entry. Its case files are
``tests/cases/NAME_stim.hex`` and ``NAME_expect.hex``.

.. list-table::
   :header-rows: 1
   :widths: 12 44 20 24

   * - run
     - stimulus
     - figure
     - covers
   * - ``workload``
     - All eight streams one beat a cycle while credits allow, 2.0
       survivors a beat on average (counts 0 to 4 shuffled in blocks of
       eight), no ``end``, then one ``end`` beat a stream. This run also
       gives the activity for power.
     - ``accept_ppm``, the slowest stream's beats over 1024 cycles from 128
       cycles after the first beat
     - throughput target
   * - ``saturate``
     - Dense waves of 16-survivor beats, issued so that western (streams 0
       to 3) and eastern (4 to 7) waves alternate in tag order, with
       ``out_ready`` high.
     - ``emit_ppm``, output beats over 1024 cycles from 64 cycles after the
       first, with at least 16 beats waiting throughout
     - R2
   * - ``latency``
     - For every stream and every tail from 16 to 31, the open wave is
       filled to the tail and drained, then one beat completes the wave with
       exactly the missing lanes or with 16 (248 measurements).
     - ``wave_latency_cycles``, worst over all of them, from the cycle the
       beat is on the port to the cycle the wave's first beat is on ``out_``
     - S5, latency target
   * - ``alarm``
     - Four alarms at different phases of the core clock under full credit
       traffic; an alarm with throttling disabled (``CTRL`` = 0); an alarm
       held across a core reset in mid-traffic, with tags near 100 after it;
       a pulse of 1.2 core periods between ring edges; the live and sticky
       bits over the ring.
     - ``alarm_latency_cycles``, rising edges from the alarm up to and
       including the first edge from which no ``strm*_credit`` is high,
       with throttling enabled
     - R6, R10, S3, C5, alarm target
   * - ``resets``
     - A core reset in mid-traffic; a core reset with ``out_ready`` low and
       the output stage full; a ring reset in mid-traffic with words during
       the reset and one on the third ``ring_clk`` edge after it ends; a core
       reset with a ring word in every ring cycle; core resets of one and of
       two cycles in mid-traffic, below the specified minimum of five ``clk``
       edges, with the bench's cull stages dropping the credits launched
       before the fifth edge. Ring registers keep their values across the core
       reset.
     -
     - C2, resets alone in mid-traffic, access after each reset
   * - ``backpressure``
     - Random traffic (gaps, ``end`` on 3% of beats) under ``out_ready``
       random at 50%, 10% and 90%, toggling every cycle, random bursts, and
       high, 300 cycles each.
     -
     - output stage and skid buffer
   * - ``partial``
     - Each stream alone sends 24 pairs of 16-survivor beats, the second
       with ``end``, at full rate (``RATE``): the ``end`` beat sits on an
       even tail and spills nothing, so the next beat must not wait.
       Tail 17 with 16 survivors and ``end``, then idle, then an immediate
       next beat; every tail with 16 survivors and ``end`` and a full beat at
       once; tail 48 with 16 survivors and ``end``, and all-culled ``end``
       beats after an aligned close; 16 survivors with ``end`` as the final
       beat at tails 1, 15, 17 and 31, then silence; waves of 1, 16 and 17
       lanes; random traffic with ``end`` on 20% of beats.
     -
     - R1, R7, S4
   * - ``order``
     - A lagging stream (gaps of 2 to 6 cycles, more survivors) among full
       rate streams; for every stream, five one-beat waves queued behind
       four dense waves of another stream under ``out_ready`` low, so that
       the first four are granted on consecutive cycles while the fifth
       still waits in the partition for a descriptor credit, and a newer
       one-beat wave of a third stream must not pass it; four dense waves
       held in the output stage by ``out_ready`` low while empty beats run
       4480 tags; 24 resumptions
       after ``end`` in which the resuming beat reaches the port after a
       newer tag's wave has closed; culled traffic of 4960 tags in which no
       wave closes; one stream alone for 4300 tags while the other
       partitions sit idle; a stream whose last beats and ``end`` are
       accepted during an alarm.
     -
     - R3, S1, S2, S3
   * - ``wrap``
     - Mixed traffic from tag 3900 through two wraps; every partition keeps
       an ungranted wave under ``out_ready`` low while sparse beats, and
       then beats of 8 survivors near the window edge, run into the
       tag-window hold; random traffic; then, with two heads held under
       ``out_ready`` low, culled beats carry the engine's tag toward 4096
       past them and a stream closes a wave whose tag would fall between
       the two heads modulo 4096; then each stream alone closes waves from
       tag 4000 across tag 0 while the other seven partitions are idle
       (culled beats on every stream bring the tag back to 4000 first).
     -
     - C1, tag compare and tag-window hold
   * - ``ring``
     - Reset values of every register and of unused addresses; writes,
       read-only fields and write-1-to-clear; 96 back-to-back words mixing
       other nodes, answered words and served reads; monitor enable, trim
       (written with the monitor disabled) and captured code; a ring reset.
     -
     - C4, ring node and monitor interface
   * - ``trim``
     - The ring script back to back: ``TRIM`` writes with the monitor
       enabled and disabled, the ``TRIM`` write in the ring word right after
       a ``CTRL`` write that clears or sets bit 0, writes of 1 to each
       ``ALARM`` bit, reads of ``ALARM`` after every write near the
       addresses and after words for other nodes or with the response bit,
       a ring reset and the first word after it, and ``ID``.
     -
     - the trim lock, the sticky bit's set and clear and its reset, the
       response bit of a refused word, ``ID`` 0x5C02
   * - ``holdoff``
     - Alarm scenarios from the alarm script, with the alarm driven a
       quarter period after an edge, so that a gap of *n* cycles is sampled
       low at exactly *n* edges: chatter with pulses of 1 to 3 cycles and
       gaps of 3, 5, 7 and 8 cycles; gaps of 9 cycles; the same chatter with
       ``CTRL`` bit 1 clear; bit 1 cleared 4 cycles after the fall (the ring
       write placed in a chosen core cycle, which the bench checks); a core
       reset with the alarm low and one with the alarm held through it;
       core resets of 5 and 10 cycles with ``CTRL`` bit 1 clear, no live
       wave and ``strm_oldest_tag`` held at 3900 (the traffic's tags end
       there).
     -
     - credits held through gaps of up to 8 cycles, exactly one credit on
       every stream in each gap of 9, the first credit 13 cycles (5 + 8)
       after the alarm port's last fall, the hold-off with throttling
       disabled, the credits after a core reset, and no tag-window hold
       after a core reset with the engine's tag 3584 or more past 0: the
       eight credits leave one a cycle from the ninth edge that samples
       ``rst_n`` high
   * - ``workload`` at width 8
     - The ``workload`` run on a build with ``SCU_SCATTER_WIDTH`` = 8
       (``make bench-w8``, outside CI).
     - ``accept_ppm`` of 500,000
     - R4

The testbench, the model and the case files are release 1.2's, but for the
``holdoff`` run's three case files, which end the traffic at tag 3900 and add
the two core resets with ``CTRL`` bit 1 clear. On release
1.1's RTL, which has neither the trim lock nor the release hold-off and
reads ``ID`` 0x5C01, release 1.2's testbench failed the runs ``alarm``, ``order``,
``resets``, ``ring``, ``trim`` and ``holdoff``. On the RTL before the reference
tag took the delayed engine tag in the core reset, the ``holdoff`` run fails
both new resets: every stream's third credit comes a cycle late.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - goal
     - specification
     - measured on the RTL at 833.33 ps
   * - ``accept_ppm``
     - ``workload``
     - at least 1,000,000
     - 1,000,000
     - 1,000,000
   * - ``emit_ppm``
     - ``saturate``
     - at least 1,000,000
     - 1,000,000
     - 1,000,000
   * - ``wave_latency_cycles``
     - ``latency``
     - at most 12
     - 11
     - 11
   * - ``alarm_latency_cycles``
     - ``alarm``
     - at most 6
     - 5
     - 5

The twelve runs take about 2.0 s together in the simulator at full size,
for about 50,000 core cycles (``make bench``). The top's RTL with its
partitions is release 1.2's but for one comment, and on it the top's
sign-off in run T16 measured 100% line and branch coverage of the twelve
runs (530 lines, 192 branches). The partition's figure is older: before
its banks' clocks were gated, ahead of release 1.0, the ten runs covered
100% of its lines (248) and branches (82). The sign-off command's coverage
check has not been run on the mainline at 833.33 ps.

Mutants
-------

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic for each configuration, and runs the twelve runs on each. It
draws from the whole RTL, the trim lock and the release hold-off included.
In the partition's configuration a mutant changes the module
``scu_partition``, and so all eight partitions of the top at once. In the
top's configuration it sits in one instance (for example
``u_part1.u_ring_write``), so runs in which every stream carries traffic are
needed to reach it.

.. list-table::
   :header-rows: 1

   * - configuration
     - all modules
     - control logic
     - bars
     - measured on
   * - ``scu_partition``
     - 29 of 30
     - 19 of 20
     - 26 of 30, 14 of 20
     - the ten runs, before the banks' clocks were gated (ahead of
       release 1.0)
   * - ``crewel_scu``
     - 27 of 30
     - 19 of 20
     - 26 of 30, 14 of 20
     - the RTL and layout of run T27 with the twelve runs

In the top's draw of run T27 the survivors are the two ``u_retire.queue_tail``
mutants and the ``u_part1.reset_n`` mutant listed below, and one in the alarm
count's Gray-to-binary logic (``u_alarm.count_binary`` with
``alarm_count[2] ^ alarm_count[1]`` stuck at 0). The twelve runs raise the
alarm too seldom to reach that one; ``make alarm-burst`` on a copy with it
missed 672 of its 2,000 bursts (run T26), so that check catches it.

Three survivors of earlier runs are now caught by the segments named here.

.. list-table::
   :header-rows: 1

   * - mutant
     - what goes wrong at the ports
     - caught by
   * - ``u_slot_alloc.spill_block`` with ``tail[0]`` stuck at 1
     - the slot stage holds the next beat back after every ``end`` beat of
       16 survivors, not only after one that spills
     - ``partial``, full-rate segments: the stream waits for a credit
   * - ``u_wave_builder.bound_tag_next`` with ``queue_filled && !push``
       stuck at 0
     - the bound skips the one closed wave that waits for a descriptor
       credit, so the top sees no bound for a cycle
     - ``order``, five one-beat waves of one stream: a newer wave of another
       stream leaves before the fifth
   * - ``u_retire.oldest`` with ``!candidate_valid[q]`` stuck at 0 (partition
       2 against partition 6)
     - an idle partition's stale candidate tag of 0 counts as older than a
       head past tag 0, and the select stops
     - ``wrap``, stream 6 alone across tag 0: the expected waves never come

A lost reset of ``u_alarm.alarm_previous`` (``scu_alarm``) is not in the
sign-off command's draw, and the twelve runs pass with it: after a core
reset that ends with the alarm low, the first edge counts an alarm edge and
``ALARM``'s sticky bit sets with no alarm. ``make alarm-reset`` catches it
after both such resets (see Alarm counter across core resets).

The survivors below change nothing at the ports. The equivalence proof of
the sign-off check does not settle them on a design of this size, so we
leave them, with the reason.

.. list-table::
   :header-rows: 1

   * - configuration
     - mutant
     - reason
   * - ``scu_partition``
     - the reset write of bank 4's lane mask (``u_ring_write.half_write``)
       goes to bank 0
     - The mask acts only while the bank's write enable is high. The enable
       is cleared by the reset, and from the first edge after the reset the
       mask is written at every edge together with the enable, so the bank
       contents never differ.
   * - ``crewel_scu``
     - ``u_part1.reset_n`` inverted at the reset of the lane masks
       (``u_ring_write.half_write``)
     - As above. The masks keep their value through the reset instead of
       clearing, while every write enable is low.
   * - ``scu_partition``
     - ``u_slot_alloc.slot_end`` loaded with 1 in every cycle without an
       issue
     - Both uses of ``slot_end`` (the partial close and the spill hold-back)
       are ANDed with ``slot_valid``, which is low exactly in the cycle after
       a cycle without an issue.
   * - ``crewel_scu``
     - ``u_retire.queue_tail`` of partition 5, entry 3, set whenever entry 3
       is free
     - The extra bit writes the arriving descriptor into entry 3, or into
       entry 2 on a shift, only while that entry is free after the edge, and
       a free entry may take any value.
   * - ``crewel_scu``
     - ``u_retire.queue_tail`` of partition 4, entry 3, stuck at 1 in the
       shift path
     - On a select with an arrival, entry 2 then always takes the arriving
       descriptor. This differs only when all four entries are held at an
       arrival. A partition has at most four descriptors between the push
       and the return of their credits, and the held entries and the arrival
       register are among them, so that case never occurs.

Checks seen to fail
-------------------

Each check was seen to fail once. We wrapped the top in a shim outside the
repository that corrupts one port behaviour at a time, and ran the run named
below. Three thresholds were tried with a changed copy of the testbench, and
the full-rate check failed on a mutant of the sign-off check.

.. list-table::
   :header-rows: 1

   * - fault
     - run
     - failure reported
   * - one lane bit flipped
     - ``workload``
     - lane mismatch on output beat 33
   * - one tag bit flipped
     - ``backpressure``
     - tag mismatch on output beat 35
   * - one stream number changed
     - ``latency``
     - stream mismatch on output beat 20
   * - one ``out_alive`` bit flipped
     - ``saturate``
     - ``out_alive`` mismatch
   * - one ``out_last`` flipped
     - ``partial``
     - ``last`` mismatch
   * - one beat taken from the design but hidden from the testbench
     - ``partial``
     - mismatch on the next beat
   * - a beat offered after the last expected one
     - ``latency``
     - extra output beat
   * - one extra credit pulse
     - ``workload``
     - a stream holds 9 credits
   * - stream 2 credits delayed by two cycles during the alarm
     - ``alarm``
     - credit 5 cycles after the alarm rose
   * - lane changed while ``out_ready`` is low
     - ``backpressure``
     - ``out_*`` changed while held
   * - ring answer with one data bit flipped
     - ``ring``
     - ring word mismatch
   * - ``out_valid`` forced during the core reset
     - ``resets``
     - ``out_valid`` high during the core reset
   * - credit forced during the core reset
     - ``resets``
     - credit during the core reset
   * - a copy of ``scu_sram`` whose read gate takes the write enable
     - every run, bank check
     - 73 read-data mismatches in partition 0 from the first read
   * - ``ring_out_valid`` forced during the ring reset
     - ``resets``
     - ``ring_out_valid`` high for a dropped word
   * - credits of stream 6 suppressed for 400 cycles
     - ``workload``
     - no progress for 6000 cycles
   * - credits of stream 7 suppressed after the alarm falls
     - ``order``
     - ended stream holds 2 credits after the alarm
   * - all credits stopped after 200 cycles of ``out_ready`` low
     - ``wrap``
     - streams stopped with the engine 1639 tags past the oldest wave
   * - expected wave latency set to 10
     - ``latency``
     - wave latency 11 cycles
   * - live tag span set to 3800
     - ``wrap``
     - closing beat 3801 tags past a held wave
   * - first beat expected two cycles after the first credit
     - ``resets``
     - first beat one cycle after the first credit
   * - slot stage held one cycle after every ``end`` beat of 16 survivors
       (a mutant of the sign-off check)
     - ``partial``
     - stream 0 waits for a credit with beat 18 ready in a full-rate segment

Flow checks
-----------

Four short checks hold the netlists and the constraints to the RTL between
sign-off runs. They read what synthesis and the flow through global placement
wrote, and each one fails when it cannot run: a missing tool or file, a
report without its verdict, a crash or a time-out.

.. list-table::
   :header-rows: 1

   * - target
     - design
     - passes when
   * - ``ci-equivalence``
     - ``scu_partition`` after global placement, chains stitched
     - the equivalence checker proves the netlist equal to the RTL
   * - ``ci-early``
     - placed DEF of the partition, synthesized netlist of the top
     - the early sign-off run ends in ``SIGNOFF PARTIAL`` at both levels
   * - ``four-state``
     - RTL of the top, synthesized netlist of the partition
     - no control output is unknown once the reset has acted
   * - ``scan-shift``
     - the partition after global placement, the top after placement
     - every chain passes a random pattern after exactly its traced length

Equivalence
  The router writes the placed database of the partition as Verilog and
  DEF. The proof runs in functional mode with ``scan_en`` held at 0, and
  ``scan_out`` is taken off the reference and off a copy of the netlist,
  because the RTL ties it low. The banks are compared at their pins and the
  tap cells are left out. Synthesis runs once more to write its inner stages
  as hints for the search. It gives the same netlist byte for byte, so the
  hints fit the placed netlist. Only a proof passes. A difference, no answer
  within the budget of 900 s or a run that stops all fail.

Early sign-off
  CI places no top, so the top's early run reads its synthesized netlist,
  which is built on views of the partition's detailed placement. Its taps
  are then not judged.

Four-state reset
  ``tests/four_state`` holds two small testbenches for the simulator, which
  starts every register at X. Both resets are held low from time zero for
  24 core cycles with both clocks running and every input at 0. The core
  reset is released first and the ring reset 8 cycles later, and the run
  goes on for 200 core cycles. Checks start at the sixth ``clk`` edge and
  the fourth ``ring_clk`` edge, after the resets have acted. The partition's
  own testbench does the same for its synthesized netlist with one reset.

  .. list-table::
     :header-rows: 1

     * - level
       - signals
       - rule in every checked cycle
     * - top
       - ``out_valid``, ``strm0_credit`` to ``strm7_credit``, ``ring_out_valid``
       - known
     * - each partition
       - ``in_credit``, ``desc_valid``, ``bound_valid``
       - known
     * - each partition
       - ``rd_lanes``, ``rd_alive``, ``rd_last``
       - zero

  Every stream must also return eight credits after the reset, which shows
  that the core has left it.

Scan shift
  ``scripts/scan_chains.py`` traces each chain in the netlist from its scan
  input through the SI pins, buffers and inverters to its scan output. At
  the top a chain also passes the partitions' own chains. Every scan flop
  must lie on exactly one chain. The testbench then holds ``scan_en`` at 1,
  runs both clocks from one 10 ns clock and shifts random bits into every
  chain from an unknown start. The output turns known when the chain is
  flushed, and from then on it must repeat the input after exactly the
  traced length. The kit's SDFH flops have QN only, so a chain with an odd
  number of flops inverts.

  ``make scan-shift`` runs on the placed netlists. After the clock tree the
  flow restitches the chains by clock leaf, so ``make scan-shift-routed``
  traces and shifts the chains again in the netlists that each level's
  sign-off run wrote of its final layout (``layout/final.v``). It needs both
  sign-off runs and fails with ``SCAN FAIL`` when either netlist is
  missing. Both targets are steps of ``make signoff``. The bank clock gates
  are ``ICGx5`` there, which gets the same model as ``ICGx1``.

  .. list-table:: Chain lengths (flops), after placement
     :header-rows: 1

     * - chain
       - partition
       - top, through the eight partitions
     * - 0, 4
       - 957, inverting
       - 8443, inverting
     * - 1, 2, 3, 5, 6
       - 958
       - 8451, inverting
     * - 7
       - 958
       - 8452
     * - ring
       -
       - 65, inverting

Seen to fail
  Each check failed once on a bad input that ``make checks-bad`` makes again
  from the current netlists. The routed case needs both sign-off runs'
  netlists.

  .. list-table::
     :header-rows: 1

     * - check
       - bad input
       - failure reported
     * - equivalence
       - placed netlist with one ``AND2x2`` changed to ``OR2x2``
       - not equivalent, first at ``desc_count[1]``
     * - early sign-off
       - placed DEF without its tap cells
       - ``FAIL placement``, ``SIGNOFF FAIL``
     * - four-state reset
       - stream port with the reset of ``in_credit`` removed
       - ``strm0_credit`` to ``strm7_credit`` unknown during the reset
     * - scan shift
       - placed netlist with one SI pin tied low
       - the trace breaks on chain 7, 958 flops are on no chain, and the
         shift finds no length for chain 7
     * - scan shift of the routed netlists
       - routed partition with one SI pin tied low; a missing top netlist
       - the trace breaks on chain 7, 953 flops are on no chain, and the
         shift finds no length for chain 7; ``SCAN FAIL`` for the missing
         netlist (run T13)
     * - placement checks of CI
       - the partition's func constraints with the clock made virtual, so
         that it reaches no register
       - ``CHECK FAIL constraint gaps in func mode``, every register but the
         spares unclocked (run T14)
     * - spare cells
       - each level's placed DEF without one cluster (the partition's
         ``c00``, the top's ``c13`` in the south band)
       - ``FAIL spread``: a tap cell 57.1 um from a cluster in the partition
         and 109.7 um in the top, against 40 um (run T14)

  The capture cycle between shifts and test patterns are not simulated,
  and the four-state runs start no traffic.

Not covered
-----------

- Scan shift is not simulated here (``scan_en`` stays 0). The scan chains
  have their own shift simulation.
- The simulator is two-state, so the unknown-value checks only act in a
  four-state simulator. The short four-state simulation of the top covers
  the control outputs after reset.
- Gaps between a beat and the next on a stream are set by the case files,
  so the testbench does not search for the worst timing on its own. The
  random segments vary gaps, survivor counts, ``end`` and ``out_ready``
  instead.

Running
-------

.. code-block:: sh

   make cases      # regenerate tests/cases from the model
   make bench      # build in build/bench and run the twelve runs at 833.33 ps
   make bench-w8   # width-8 build, workload run

A run passes when its last line is ``BENCH PASS``. Each run prints its
figure as ``FIGURE name N`` and ``FIGURE cycles N``, and each failure as a
``BENCH FAIL`` line with the cycle and the expected and seen values.

Flat timing
-----------

Sign-off times the top against the partition's Liberty view, so a path that
starts or ends inside a partition is timed by the view's arcs and not by the
partition's own layout. We therefore also time the assembled block flat
(``make flat-timing``). The top's routed netlist is linked with the
partition's routed netlist as a module, and each of the eight copies reads
the partition's SPEF under its own instance path (``u_part0`` to
``u_part7``). The top reads its own SPEF. The monitor and the register file
are timed by their Liberty. The committed constraints of each mode are read
with the clock tree taken as built, and the clocks are propagated. The
register file has only a typical view, so it gets the same 10% derate as in
the partition's constraints.

There is one session for each mode (func, shift) and corner (SS, TT, FF),
and each session loads only that corner's Liberty. Setup and hold are read
in every session. A level's netlist and SPEF
come from its sign-off run when that run finished after the level's final
DEF was written. Otherwise they come from the router's last step. The kit has
one set of extraction rules, so that SPEF serves every corner. The top's
final DEF must be newer than the partition's, or the top was built on an
older abstract.

A session fails when:

- an input file is missing;
- a cell or module is not found at the link, or a leaf cell has no Liberty
  cell (tap, fill and decap cells aside);
- fewer than eight partitions are linked;
- more than 20 drivers have no parasitics or only part of them;
- the timer reports that a later SPEF replaced a net that an earlier one gave
  in part, because one level's wires are then lost;
- the top's sign-off names no port reference for the session's mode and
  corner, or one that the flat netlist lacks or that lies in a partition;
- one of its twelve path sections is empty;
- setup or hold slack of any path is negative, ports included.

``build/targets/flat_timing.txt`` begins with one summary line per session
(setup and hold WNS, the register-to-register WNS beside each, and the
drivers without parasitics). The port references and their clock arrival
follow. Then come the worst register-to-register paths through the
partitions' inputs and outputs, the worst paths from input ports and to
output ports, the worst paths from the stream inputs alone (which the other
inputs' paths can crowd out of the input section), and the worst paths
overall, each for setup and hold. The last
line reads ``FLAT TIMING PASS`` only when all six sessions pass.

A net across a partition port is joined from both levels' SPEF. It is
counted as partly annotated when one level lacks its side, which is the case
for every such net in a dry run.

The port budgets count from one register of the top for each clock and
corner. It is the top's own register whose clock arrival lies nearest the
mean arrival of the top's own registers, as the sign-off command's helper
finds it in the top's sign-off, where the partitions are macros. In a flat
session the helper would also count the partitions' registers, which the
clock reaches later. The flat session therefore takes the pins from the
top's sign-off run, from that run's constraints as read
(``timing/MODE/CORNER/effective.sdc``), and passes them to the constraints
in ``port_reference``. The top's sign-off never sets that variable. A flat
run needs a top sign-off run that finished after the top's final DEF was
written, and fails without one.

Before the top is routed, ``make flat-timing-dry-run`` writes the top's
netlist from its latest database and times it without the top's parasitics.
Its ports count from the helper's own choice among all registers, since no
top sign-off exists yet. Its last line reads ``FLAT TIMING DRY RUN``, and it
is never a sign-off result.

Alarm wire
----------

The constraints bound the wire from the monitor's alarm pin to the core's
and the ring's synchronizer first stages by one core period (833 ps), but
the pin has no timing arc and OpenSTA takes it for no start point, so the
sign-off command times nothing there. ``make alarm-wire`` reads the top's
routed netlist and parasitics at SS with the committed functional
constraints, gives ``u_tvmon/alarm`` a start point of its own (an input
delay of 0 on a virtual clock whose period is ten times the bound, which no
other constraint names), and checks that:

- the alarm reaches exactly two registers, both synchronizer first stages;
- each path is timed by the constraints' own ``set_max_delay``, not by the
  clocks' edges;
- each path meets that bound.

The bound is read from the constraints, so the check follows a change
there. ``build/targets/alarm/alarm_wire.txt`` gives each path's arrival,
required time and slack, and the worst path in full. It is a step of
``make signoff``.

Alarm bursts
------------

The ring domain's sticky bit must catch every alarm that the core domain
saw, however short the gaps between alarms. The locked testbench has no run
with several alarm pulses inside one ring period, so ``make alarm-burst``
drives the alarm path (``scu_alarm``, ``scu_mon_if`` and their
synchronizers) alone: 2,000 bursts of four pulses, each one core period high
and one low at 833.33 ps, against a ring clock of 5.01 ns, 0.2% slow. Each
burst starts at the first core edge after a delay behind a ring edge that
steps by 2.5 ps through a ring period, so the first counted edge passes
every phase of the ring clock in steps finer than the 10 ps by which six
core periods fall short of a ring period. Every burst must set the sticky
bit, which the check reads four ring cycles later and then clears. It is a
step of CI and of ``make signoff``.

``make alarm-burst-bad`` builds a copy whose edge count has two bits, as
release 1.2's had, and must see it miss some bursts: it misses 4 of the
2,000.

Alarm counter across core resets
--------------------------------

The locked testbench never reads ``ALARM``'s sticky bit between a core
reset and the next clear of that bit (a write of 1 to bit 1, or a ring
reset), so no run of it sees an alarm edge that the core domain counts as a
reset ends. ``tests/alarm_reset`` is a bench of
``crewel_scu`` at its ports: the streams stay idle, and it reads ``ALARM``
over the ring after each step, once the counter has had eight ring cycles
to cross:

- both resets, the core reset ending first (checked three ring cycles
  after the ring reset): ``ALARM`` is 0;
- a core reset of 12 cycles with the alarm low and the edge counter at 0:
  no bit is set;
- an alarm pulse of three core cycles (sticky set, then cleared), then a
  core reset: the sticky bit is set once while ``rst_n`` is still low, as
  the reset clears the counter; cleared there, it is still clear after the
  reset ends with the alarm low;
- the alarm high through a core reset: the live bit stays set, the sticky
  bit set by the reset's clear is cleared, and it stays clear after the
  reset ends (an alarm already high counts no edge); the alarm's fall
  clears the live bit, and the next pulse sets the sticky bit.

``make alarm-reset`` runs it in the four-state simulator, every register
starting at X, and passes only when the simulator exits 0 and the last
``BENCH`` line is ``BENCH PASS``. It is a step of CI and of ``make
signoff``. The top's sign-off configuration names it as an extra bench, so
the sign-off command's coverage and mutant checks run it in Verilator
beside the twelve runs (its bench check runs the twelve alone); at a
release those two checks count the locked bench alone.

``make alarm-reset-bad`` builds a copy of ``scu_alarm`` whose
``alarm_previous`` keeps its value through the core reset and must see the
bench fail after both resets that end with the alarm low (it reads
``ALARM`` as 0x0002 there, where 0 is due). It is a step of CI.

Targets outside sign-off
------------------------

``make check-targets`` checks the layout against the block's targets that
sign-off does not measure. Each check prints one line with PASS or FAIL, the
figure and the file that it came from. A file that is missing or can't be
parsed fails its check. A sign-off report counts only when every build file
that it names is unchanged since the run.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured from
   * - partition utilization
     - 46% to 50% (48% planned)
     - ``utilisation_pct`` of the partition's sign-off report
   * - plain channel
     - at most 12 um wide
     - gaps between neighbouring partitions of a row, from the top's final
       DEF and the partition's LEF. A channel that the monitor's keep-out
       reaches into is not plain, and overlapping partitions fail.
   * - SLVT share
     - at most 35% of cells
     - ``*_SL`` cells in each level's final netlist, and in eight partitions
       and the top together. Tap, fill and decap cells are not counted.
   * - supply drop at the monitor
     - at most 1.5%
     - the top's sign-off voltage files for VDD and VSS, at the points of
       ``u_tvmon``'s supply pins, found from its LEF and placement. The
       supply is taken from the report's own drop in mV and in percent.
   * - supply drop of both levels
     - at most 2.5%
     - ``ir_drop_pct`` of the partition's and the top's sign-off reports,
       added

Own checks seen to fail
-----------------------

``make check-targets-bad`` runs the check three times. The first run reads
small inputs in ``tests/cases`` (``targets_bad_*``), each of which breaks one
target (a partition at 63.9%, a 13.02 um channel, two thirds of the cells in
SLVT, 2.01% of drop at the monitor and 2.8% for both levels). The second run
names files that don't exist, and the third gives each input a file of the
wrong kind. Every check must fail in every run.

``make alarm-wire-bad`` runs the alarm check twice: with a copy of the
constraints that lacks the bound, where both paths are timed by their
clocks and fail, and with constraints that don't exist. Both must fail.

``make flat-timing-bad`` runs a functional session at SS five times: with
a missing SPEF, with a partition netlist in which one cell's master is
unknown, with constraints that have no clock together with parasitics that
name none of the top's nets, with a 600 ps clock, and on the routed top with
the core clock's port reference moved to a register in ``u_part0``. Each
session must fail for its own reason.

Timing exceptions inside one clock
----------------------------------

The top's functional constraints cut the paths from each partition's
``scan_out`` to the next partition's ``scan_in``. They are false in functional
mode for these reasons, which were checked as stated:

- The partition's RTL leaves ``scan_in`` without a load (the lint run
  reports it as unused), so after scan insertion it reaches only the scan
  input (SI) of the first flop of its chain, which the stitch script
  connects and ``make scan-shift`` traces.
- Functional mode holds ``scan_en`` at 0, so every scan flop takes its D
  input and SI cannot change the next state of any register.

Shift mode times these hops at 10 ns. Every other exception of both levels
is a bound on a clock-domain crossing or an asynchronous input, with its
reason written beside it in the constraints.
