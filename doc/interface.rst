Crewel-SCU interface
====================

This note lists every port of ``crewel_scu`` and ``scu_partition``, the ring
word and its registers, and the outcome wherever two requests meet on one
resource. Behaviour and timing are in *Crewel-SCU specification*.

Top ports
---------

All ports of the core domain are sampled and launched on the rising edge of
``clk``, and the ring ports on the rising edge of ``ring_clk``. *N* runs from
0 to 7; streams 0 to 3 enter on the north edge and 4 to 7 on the south edge.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 833.33 ps (1.2 GHz)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     - 
     - ring clock, 5.0 ns
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``strmN_valid``
     - in
     - 1
     - clk
     - a beat is on the link (needs a credit)
   * - ``strmN_lanes``
     - in
     - 512
     - clk
     - lane *i* in bits 32 *i* + 31 to 32 *i*
   * - ``strmN_alive``
     - in
     - 16
     - clk
     - bit *i* set when lane *i* survived culling
   * - ``strmN_tag``
     - in
     - 12
     - clk
     - the beat's sequence tag
   * - ``strmN_end``
     - in
     - 1
     - clk
     - close the open wave after this beat
   * - ``strmN_credit``
     - out
     - 1
     - clk
     - one credit returned per cycle high
   * - ``strm_oldest_tag``
     - in
     - 12
     - clk
     - oldest tag the engine has issued and not yet sent
   * - ``out_valid``
     - out
     - 1
     - clk
     - an output beat is offered
   * - ``out_ready``
     - in
     - 1
     - clk
     - the consumer takes the beat at this edge
   * - ``out_lanes``
     - out
     - 512
     - clk
     - lane *i* in bits 32 *i* + 31 to 32 *i*; zero where not alive
   * - ``out_alive``
     - out
     - 16
     - clk
     - filled lanes, counted from lane 0
   * - ``out_tag``
     - out
     - 12
     - clk
     - the wave's tag (the tag of the beat that closed it)
   * - ``out_stream``
     - out
     - 3
     - clk
     - the stream that the wave came from
   * - ``out_last``
     - out
     - 1
     - clk
     - last beat of the wave
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - a ring word arrives
   * - ``ring_in_data``
     - in
     - 32
     - ring_clk
     - ring word
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - a ring word leaves
   * - ``ring_out_data``
     - out
     - 32
     - ring_clk
     - ring word
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - clk
     - core scan chains
   * - ``ring_scan_in``, ``ring_scan_out``
     - in, out
     - 1
     - ring_clk
     - ring-domain scan chain

Partition ports
---------------

``scu_partition`` has one parameter, ``SCATTER_WIDTH`` (16, or 8).

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronized core reset from the top, active low
   * - ``throttle``
     - in
     - 1
     - hold every credit (alarm or tag window)
   * - ``in_valid``, ``in_lanes``, ``in_alive``, ``in_tag``, ``in_end``
     - in
     - 1, 512, 16, 12, 1
     - stream beat, as ``strmN_*``
   * - ``in_credit``
     - out
     - 1
     - credit pulse
   * - ``desc_valid``
     - out
     - 1
     - descriptor push
   * - ``desc_tag``
     - out
     - 12
     - wave tag
   * - ``desc_count``
     - out
     - 6
     - lanes in the wave, 1 to 32
   * - ``bound_valid``, ``bound_tag``
     - out
     - 1, 12
     - oldest tag that can still close a wave here without a descriptor at the top
   * - ``desc_credit``
     - in
     - 1
     - one descriptor credit returned
   * - ``rd_grant``
     - in
     - 1
     - read one output beat
   * - ``rd_lanes``, ``rd_alive``, ``rd_last``
     - out
     - 512, 16, 1
     - the granted beat, three edges after the grant edge; zero otherwise
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - scan

Ring word
---------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:28
     - node number; this node is 3
   * - 27
     - 1 for a write, 0 for a read
   * - 26
     - response: set by the node that served the word
   * - 25:24
     - zero
   * - 23:16
     - register address
   * - 15:0
     - data

A word for node 3 without the response bit is served: a write stores the
data and a read returns the register in the data field. Both leave with the
response bit set, one ``ring_clk`` cycle later. Every other word leaves
unchanged one cycle later.

Ring registers
--------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - meaning
   * - 0x00
     - ``CTRL``
     - 0: monitor enable; 1: alarm throttling enable
     - RW
     - 0x0002
     - 
   * - 0x01
     - ``TRIM``
     - 7:0
     - RW
     - 0x0080
     - monitor trim; a write while ``CTRL`` bit 0 is 1 is refused
   * - 0x02
     - ``CODE``
     - 9:0 code; 15: a code was captured since the ring reset
     - RO
     - 0x0000
     - last code from the monitor
   * - 0x03
     - ``ALARM``
     - 0: live (RO); 1: sticky alarm; 2: trim refused (1 and 2: write 1 to clear)
     - RW1C
     - 0x0000
     - droop alarm and trim lock status
   * - 0x04
     - ``ID``
     - 15:0
     - RO
     - 0x5C02
     - node identity; the low byte is the function revision (2: trim lock
       and release hold-off), the same at every clock grade

Bits that the table does not list read 0 and ignore writes. Other addresses
read as zero and ignore writes; the word still gets its response bit.

Monitor pins
------------

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - width
     - timing
   * - ``clk``
     - in
     - 1
     - ``ring_clk``
   * - ``enable``
     - in
     - 1
     - setup 120 ps, hold 40 ps
   * - ``trim``
     - in
     - 8
     - setup 120 ps, hold 40 ps
   * - ``code``
     - out
     - 10
     - clock to output 300 ps
   * - ``code_valid``
     - out
     - 1
     - clock to output 300 ps
   * - ``alarm``
     - out
     - 1
     - asynchronous level, no arc
   * - ``VDD``, ``VSS``
     - inout
     - 
     - on M5

Conflicts and their outcome
---------------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - two heads with the same tag at the select
     - the engine never sends one; if it does, the lower partition number wins
   * - two waves closed by one beat
     - both carry the beat's tag; the dense one leaves first
   * - a bank row read and written at one edge
     - never issued (the read follows the wave's last write by at least one
       edge); the testbench's bank check flags one in any bank, since the
       SRAM model's X reaches the output only in live lanes
   * - a spill and the next beat in one bank
     - written together when the beat starts at the spill's row; otherwise
       the spill is written alone and the beat waits one cycle
   * - credits during the alarm
     - held and owed; returned one a cycle after ``throttle`` falls, 8 core
       cycles after the synchronized alarm falls
   * - the alarm rises again within those 8 cycles
     - ``throttle`` stays high, and the 8 cycles start again when it falls
   * - ``CTRL`` bit 1 cleared within those 8 cycles
     - throttling ends once the bit reaches the core domain; the count runs on
   * - credits during the core reset
     - none; with ``CTRL`` bit 1 set, eight are returned, one a cycle, from 8
       core cycles after the synchronized alarm is seen low after the reset
   * - ring word during the ring reset
     - dropped, and so is a word on either of the first two ``ring_clk``
       edges after ``ring_rst_n`` rises; ``ring_out_valid`` is low
   * - ring access during the core reset
     - served; the live bit follows the alarm, and the sticky bit is set
       once when the reset clears a non-zero alarm edge counter
   * - a ring read of ``CODE`` at the edge that captures a new code, or of
       ``ALARM`` at the edge that sets the sticky bit
     - the read returns the value from before that edge
   * - alarm edge and a write of 1 to ``ALARM`` bit 1 in one ring cycle
     - the edge wins and the sticky bit stays set
   * - a write of ``TRIM`` while ``CTRL`` bit 0 is 1
     - refused: ``TRIM`` keeps its value, ``ALARM`` bit 2 is set, and the
       word leaves with its response bit
   * - a write of ``TRIM`` in the ring cycle after a write of ``CTRL`` that
       clears bit 0
     - taken
   * - a read of ``ALARM`` at the edge that refuses a ``TRIM`` write
     - cannot happen: one word is served a ring cycle
   * - ``out_ready`` low with beats in flight
     - the skid buffer holds them; grants stop when it would overflow
