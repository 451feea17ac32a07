Crewel-SCU integration notes
============================

Crewel-SCU is delivered as one hardened block, ``crewel_scu``, with the eight
partitions and the monitor inside it. These notes give what chip integration
must provide and what it gets. Port timing and behaviour are in
*Crewel-SCU interface* and *Crewel-SCU specification*.

What the engine must do
-----------------------

- Send a beat on ``strmN_*`` only with a credit, and count credits from zero
  after every core reset. The cull stages share ``rst_n`` with the block.
- Give every beat its own tag from one 12-bit counter, and send each stream's
  beats in tag order.
- Drive ``strm_oldest_tag`` with the oldest tag issued and not yet sent on any
  link by the end of the cycle, never moving backwards, and keep every issued
  tag within 128 of it. The block retires no wave newer than this tag, so a
  stalled engine output stalls retirement.
- End a stream's work with ``end`` when it goes idle. A wave that is left open
  waits for the stream's next beat; it does not block other streams.

What the monitor must do
------------------------

- Hold the droop alarm high for at least one core period (1 ns). A shorter
  glitch may be missed by the core-domain synchronizer.
- Meet the data sheet's arcs on the ring clock: setup 120 ps and hold 40 ps
  on ``enable`` and ``trim``, clock to output 300 ps on ``code`` and
  ``code_valid``. The same figures are used at every corner, because the data
  sheet gives one set.

Clocks and resets
-----------------

- ``clk`` at 1.0625 GHz and ``ring_clk`` at 200 MHz are asynchronous. Both run
  at 10 ns in scan shift.
- ``rst_n`` and ``ring_rst_n`` may be asserted and released at any time, but
  the clock of the domain must run while the reset is low, for at least four
  cycles. The block does nothing on a reset without a clock.

Physical view
-------------

- Stream inputs 0 to 3 enter on the north edge and 4 to 7 on the south edge,
  each group over its partition. ``out_*`` leaves on the east edge. Clocks,
  resets, the ring and scan are on the west edge.
- Signals use M1 to M7. M8 and M9 carry power only. The block is fed at bump
  sites on M9, in one array of 25 um columns and 50 um rows in which VDD and
  VSS alternate along both. The feed points used for sign-off are listed in
  ``flow/crewel_scu/bump_sources.toml``.
- The static drop is shared out between the levels: 1.0% inside a partition
  and 1.5% in the top, for 2.5% a rail; 1.5% at the monitor's supply pins.

Scan
----

- Eight core chains run from ``scan_in[k]`` through chain *k* of partitions 0
  to 7 and then the top's own segment *k* to ``scan_out[k]``. The top's
  segment comes last so that every partition's scan inputs keep the nets
  that the RTL gives them, which lets the equivalence check compare them.
  The ring domain has one chain from ``ring_scan_in`` to ``ring_scan_out``.
- The kit's scan flop has only an inverted output, so each chain inverts at
  every flop; the test patterns must allow for it.
- ``scan_en`` is held at 0 in functional mode and at 1 in shift mode by the
  constraints, so its own transitions are not timed at the top. The tester
  must let it settle for a shift period before the first capture or shift
  edge.

Hand-off views
--------------

``make handoff`` writes the block's GDS, LEF abstract, Liberty at SS, TT and
FF, netlist, SPEF and SDC of each mode, the monitor's views and the
partition's port budgets. Figures that rest on the register file's
typical-only Liberty or on the monitor's data-sheet arcs are estimates.
