Crewel-SCU protocol models
==========================

The credit link, the descriptor and grant protocol between the partitions and
the top, and the top's retirement pipeline are checked in two Murphi models
with the explicit-state checker rumur. Both are scaled down to the smallest
size at which requests still collide, and each run explores every reachable
state of that size. ``make model`` generates, compiles and runs both
verifiers under ``build/model/`` and fails when a verifier reports an error,
ends without "No error found", or runs past five minutes. It is not part of CI.

Tags are kept in both models as distances from the registered reference
tag, and ring positions as distances from the oldest unread wave. The design
cannot tell these rotations apart, and storing them relative keeps the state
count down.
Fields that are idle (an empty FIFO entry, an empty queue entry, an invalid
bound) are undefined, so that idle contents never split a state.

Deadlock freedom is checked as stuttering: a state in which every enabled
rule leaves the state unchanged is reported. Both models bound their
environment so that a protocol deadlock ends in such a state (the engine stops
when its issued tags reach the span past ``strm_oldest_tag``, and the droop
alarm rises at most once after the one that holds the reset). A livelock in
which the state keeps changing without progress is not detected.

Message model
-------------

``model/murphi/scu_messages.m`` models the two streams and their engine, two
partitions and the top as components that exchange messages. A message that a
state does not expect stops the run with an error: a beat into a full FIFO, a
credit beyond the FIFO depth, a descriptor into a full top queue, a
descriptor credit beyond the top queue size, a ring write to an unread slot,
and a grant for a wave other than the partition's oldest.

The stream side is asynchronous. The engine issues a tag to a stream while
the new tag is within the span of ``strm_oldest_tag``, the cull stage sends it
as a beat when it holds a credit, and the partition pops the beat when ring
and descriptor queue have room. Pop, slot allocation and wave closing are one
step. The top side moves on a clock edge rule: the top takes ``desc_*``,
``bound_*`` and ``strm_oldest_tag`` of one cycle together and registers the
reference tag. At the same edge it registers the throttle from the alarm and
from the distance between the registered engine tag and the registered
reference tag, and every partition that owes a credit and sees the throttle
low returns one. The select and the consumer of the output stage are separate
rules. A grant is read and returned at a later edge, in grant order, because
the return latency is fixed.

The tag-window hold of the design passes four registers (hold, broadcast,
partition port, credit) after the engine tag has been delayed to line up with
the bounds. The model folds them into its one throttle register, so credits
stop two edges after ``strm_oldest_tag`` crosses the window. In that time each
partition can still return one credit, its whole FIFO depth, and the cull
stages still send the beats they hold credits for. At full size the path lets
a partition return up to six of its eight credits, so the model takes the
hold at least as late, measured in credits, as the design.

.. list-table:: Sizes of the message model
   :header-rows: 1

   * - item
     - full size
     - model
   * - streams and partitions
     - 8
     - 2
   * - tag space, tag-window hold
     - 4096, 3584
     - 9, 2
   * - issued tags past ``strm_oldest_tag``
     - 128
     - 2
   * - registers from ``strm_oldest_tag`` to the credit gate
     - 7
     - 2
   * - credits (FIFO depth)
     - 8
     - 1
   * - lanes a beat, slots a wave, waves in the ring
     - 16, 32, 64
     - 2, 4, 2
   * - worst slots a beat
     - 47
     - 5
   * - partition queue, top queue and descriptor credits
     - 16, 4
     - 2, 1
   * - output stage
     - 8
     - 2

The tag space of 9 is the smallest for which no issued tag laps the
reference tag. With 8 the model fails, because at full rate the engine tag
moves two tags an edge while the reference tag follows it through two
registers. A beat of two lanes at an odd tail spills as a beat of sixteen
does at full size. Stream 1 sends no beat with exactly one survivor, so only
partition 0 reaches odd tails and spills.

.. list-table:: Checks of the message model
   :header-rows: 1

   * - property
     - check
   * - ownership
     - no FIFO, queue or output stage overrun; no ring write to an unread
       slot; stream credits (cull stage, FIFO, owed) and descriptor credits
       (partition, pulses, push register, top queue) conserved
   * - data
     - a grant reads the partition's oldest unread wave, at the rows that the
       wave was written to, and every filled lane is written before the read
   * - order
     - when a wave is retired, no unsent tag, beat, closed wave or queued
       wave anywhere is older; every live tag lies between the reference
       tag and the next tag; the engine never issues a tag that laps the
       reference tag
   * - deadlock
     - no stuttering state

The reviewed cases are all reachable at this size: culled beats with no wave
closing across the tag window while an older tag of the other partition
holds the reference tag, a stream that sends ``end`` and resumes, a
stream that ended and is owed credits after the alarm, and a beat with two
survivors at an odd tail and ``end`` (the spill of a final beat) followed by
an idle stream.

Retirement pipeline model
-------------------------

``model/murphi/scu_retire_pipe.m`` fires one rule per clock edge. Each rule
chooses, per stream, whether the engine issues a tag, the stream sends its
pending tag as a beat, or nothing happens, and chooses ``out_ready``. The
rule then computes every register of the next cycle from the current ones.

.. list-table:: Tables of the retirement pipeline model
   :header-rows: 1

   * - table
     - registers
   * - partition
     - input FIFO, popcount register (edge 2), descriptor queue, ``desc_*``
       and ``bound_*`` registers, descriptor credits and their port
       register, ``rd_grant`` port register, bank read, read-out register
   * - top inputs
     - descriptor queue per partition (written from ``desc_*``), bound
       register per partition
   * - engine tag
     - ``strm_oldest_tag`` sample and two delay registers
   * - reference tag
     - computed from the registered heads, bounds and delayed engine tag
   * - grant sequencer
     - second beat of a two-beat wave, ``rd_grant`` register, ``desc_credit``
       register
   * - in flight
     - stream and ``last`` carried beside the read path, edges *g* + 1 to
       *g* + 4
   * - output stage
     - occupancy, with ``out_ready`` chosen each cycle

A beat is abstracted to the waves that it closes: none, one of one beat, one
of two beats, or a dense wave of two beats followed by a partial one of one
beat. The model has no ring, no credit link and no alarm; those are in the
message model. The engine stands in for the tag-window hold by issuing no
tag more than two past the reference tag.

.. list-table:: Sizes of the retirement pipeline model
   :header-rows: 1

   * - item
     - full size
     - model
   * - partitions
     - 8
     - 2
   * - tags issued past the reference tag
     - fewer than 4096
     - 3
   * - input FIFO
     - 8
     - 2
   * - partition queue, top queue and descriptor credits
     - 16, 4
     - 4, 1
   * - output stage
     - 8
     - 6

.. list-table:: Checks of the retirement pipeline model
   :header-rows: 1

   * - property
     - check
   * - order
     - when a wave is selected, no unsent tag, beat (FIFO or popcount
       register), closed wave, pushed wave or queued wave is older
   * - timing contract
     - every beat and wave of a partition that is not yet in the top queue
       is at or after that partition's registered bound at the top or the
       delayed engine tag
   * - output stage
     - occupancy plus beats in flight plus a pending second beat never
       exceed the output stage; no arrival into a full stage
   * - lost beat
     - a partition's read-out register is set exactly when the top's
       carried beat for edge *g* + 3 names that partition, and never for two
       partitions at once
   * - ownership
     - no overrun of the partition or top descriptor queue; descriptor
       credits conserved
   * - deadlock
     - no stuttering state

Results
-------

Runs of ``make model`` with four threads, compiled with ``cc -O2 -mcx16``.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - ``scu_messages``
     - 15,074,305
     - 64,539,700
     - 106 s
     - no error
   * - ``scu_retire_pipe``
     - 2,002,824
     - 11,908,886
     - 67 s
     - no error

Each check was seen to fail on a broken copy of a model (the copies are made
by hand and not kept):

.. list-table::
   :header-rows: 1

   * - model
     - change
     - failing check
     - states to the error
   * - ``scu_messages``
     - retire without the bound check
     - retired before an older beat
     - 6,004
   * - ``scu_messages``
     - spill written only with the next beat
     - lane read before it was written
     - 265,758
   * - ``scu_messages``
     - no tag-window hold (throttle from the alarm only)
     - issued tag laps the reference tag
     - 10,961,264
   * - ``scu_messages``
     - no tag-window hold, tag space of 12
     - issued tag laps the reference tag
     - 20,678,269
   * - ``scu_messages``
     - tag space of 8
     - issued tag laps the reference tag
     - 1,636,324
   * - ``scu_messages``
     - hold never released once raised
     - deadlock
     - 200,866
   * - ``scu_retire_pipe``
     - retire without the bound check
     - retired before an older closed wave
     - 33,482
   * - ``scu_retire_pipe``
     - engine tag delayed by one register less
     - retired before an older beat in the slot stage
     - 45,278
   * - ``scu_retire_pipe``
     - grant without counting beats in flight
     - beats in flight fit the output stage
     - 1,074,886
   * - ``scu_retire_pipe``
     - pop counting only the popped beat, partition queue of 3
     - partition descriptor queue overrun
     - 89,833

Without the hold the shortest failure at a tag space of 9 needs no blocked
wave at all, because the window of 2 is no wider than the tags that two
streams send in one edge. With a tag space of 12 that lag alone cannot lap,
and the failure is counterexample 1: an older beat waits in partition 0 and
holds the reference tag while stream 1 sends culled beats past it.

What the models leave out
-------------------------

- Eight streams, deep FIFOs and the full tag space. Collisions between two
  partitions, and between the hold and the reference tag, are kept.
- The message model collapses the partition pipeline (pop, allocation and
  closing in one step) and has no width-8 mode, no throttle enable and no
  reset in mid-traffic. The cycle timing of the alarm path is not modelled.
- The hold path of the message model is one register, and the engine tag is
  sampled once. The margin is set by the credits returned while the hold
  travels (see *Message model*), not by the number of registers.
- The engine of the message model holds at most one issued tag a stream.
- Partition 1 of the message model never spills.
- The retirement pipeline model has no ring, no lane data and no credit
  link; the engine's window stands in for the hold.
- With a partition queue of four, the pop rule lets a beat follow a beat in
  the popcount register only while the queue is empty.
- Liveness (every wave eventually leaves) is not checked, because rumur's
  liveness pass did not finish within the time limit at these sizes; only
  stuck states are.

Decisions
---------

These points were open when the models were first written and are now
stated in the specification:

- One tag-window hold for the whole block, registered from the delayed
  engine tag and the reference tag and ORed into ``throttle``
  (counterexample 1).
- Every beat carries its own tag, so tags on one stream strictly increase.
- Both select compares are strict: a bound equal to *h* does not block, and
  the delayed engine tag must be newer than *h*.
- A wave is selected only when the output stage has room for all of its
  beats besides the beats in the grant register, on the read path and in
  the stage, so the two grants of a wave are on consecutive cycles.
- The bound register loads on the same edge as ``desc_*``, and a beat
  written into the FIFO at an edge is in the bound at the next edge.
- The reference tag is computed from the registered heads, bounds and
  delayed engine tag, before that edge's select and queue writes.
- A descriptor credit reaches the partition's count two edges after the
  wave's last grant.
- The descriptor-queue pop counts two entries for every beat not yet past
  wave closing (counterexample 2).

The models still fix these points themselves:

- The hold register resets to the throttled value, as the alarm path does.
- The message model takes the engine's span as a limit on the newest
  issued tag (no issued tag two or more past ``strm_oldest_tag``).

Counterexamples for the testbench
---------------------------------

Counterexample 1, a culled stream laps the tag space.
  Found by the message model without the tag-window hold. An older tag
  waits in one partition and holds the reference tag, while another stream
  keeps sending beats with no survivor. Each such beat passes wave closing
  at once, so nothing of that stream holds the reference tag, and its tags
  run past the older tag + 4096. A per-partition hold that applies only while
  the partition is live fails the same way.

  Testbench case: hold ``out_ready`` low; on stream 0 send four dense waves
  (eight beats with sixteen survivors) to fill the output stage, then one
  beat with sixteen survivors and ``end`` (tag *T*), which stays in the top
  queue. On stream 1 send beats with ``alive`` = 0 and no ``end``, one each
  time a credit is held, with consecutive tags from *T* + 1, for 4200 beats.
  Keep the other streams idle and ``strm_oldest_tag`` at the next tag.
  Expect the credits of every stream to stop within eight cycles after
  ``strm_oldest_tag`` reaches *T* + 3584, no accepted tag to reach *T* +
  4096, and the credits to stay stopped while ``out_ready`` is low. Then
  raise ``out_ready`` and expect the five waves of stream 0 in order, ending
  with tag *T*, before stream 1's credits resume.

Counterexample 2, the partition descriptor queue overruns.
  Found by the pipeline model with a pop rule that counts only the popped
  beat and a queue of three. With one entry queued and no descriptor credit
  in hand, a beat that closes one wave is in the popcount register. The next
  beat, which closes a dense and a partial wave, is popped in the same cycle
  because the queue still shows two free entries. The first beat closes its
  wave at the next edge and the second beat closes two more, one beyond the
  queue.

  Testbench case: hold ``out_ready`` low on a full output stage so that the
  top queue of partition 0 fills (four descriptors) and no descriptor credit
  returns. Then send on stream 0 waves until its descriptor queue holds 13
  entries, a beat that closes one wave, and on the next cycle a beat at tail
  17 with sixteen survivors and ``end``, which closes two. Expect the second
  beat to wait in the FIFO until descriptors are pushed, then every wave of
  stream 0 to leave in order with no descriptor lost once ``out_ready``
  rises.
