T9: flat timing against the top's port reference
================================================

In the top's sign-off the partitions are macros, so the helper that places
the port budgets picks, for each clock, the top's own register whose clock
arrival lies nearest the mean arrival of the top's own registers. Flat
timing read the same constraints on the flat netlist, where the partitions'
registers are sinks of the tree as well. The helper then counted all 67,653
registers of ``clk``, whose mean lies later (569.7 ps at SS and 362.0 ps at
FF, against 558.0 ps and 350.5 ps for the top's own registers, measured by
the helper in a session of the top alone with the partitions' views). The
ports' clock moved with it, and three merge outputs missed hold at FF in the
T6 run::

    Startpoint: u_merge.out_lanes[422]$_DFF_P_
    Endpoint: out_lanes[422] (output port clocked by clk)
                                  -2.3   slack (VIOLATED)

The flat script judged register-to-register paths only, so it passed.

Reference
---------

We keep one reference for the block: the pin that the top's sign-off
chooses. The constraints of both modes take it from the helper as before,
unless ``port_reference`` is set, which only the flat script does. The flat
script reads the pins from the top's sign-off run (the constraints as read,
``timing/MODE/CORNER/effective.sdc``), fails when a clock has no single
reference there, when the pin is missing from the flat netlist or when it
lies in a partition, and passes the pins to the constraints. Every path is
now judged, ports included, with the same rule of no negative slack, and
the report gains four sections with the worst paths from input ports and to
output ports.

The pins of the current layout, the same in func and shift:

.. list-table::
   :header-rows: 1

   * - clock
     - SS
     - FF
   * - ``clk``
     - ``u_merge.g_skid[6].entry_lanes[154]$_DFF_P_/CLK``
     - ``u_merge.g_skid[5].entry_lanes[193]$_DFF_P_/CLK``
   * - ``ring_clk``
     - ``u_ring_node.monitor_trim[5]$_DFFE_PP_/CLK``
     - ``u_mon_if.code_value[5]$_DFFE_PP_/CLK``

The top's sign-off was run again with the changed constraints on the T6
layout (``--only slack``). Its constraints as read are identical, byte for
byte, to those of T6 in both modes and all three corners, and its figures
are unchanged (setup +21.5 ps, hold +8.7 ps). The audit of the constraints
(``--only clocks,sdc,constrained,exceptions``, 53 minutes) passes too::

    PASS  exceptions   3 of 3 items passed, 3171 s
    PASS  clocks       16 of 16 items passed, 3172 s
    PASS  constrained  19 of 19 items passed, 3172 s
    PASS  sdc          23 of 23 items passed, 3179 s

Results
-------

``make flat-timing`` on the T6 netlists and parasitics, worst slack with
ports included (register to register is unchanged):

.. list-table::
   :header-rows: 1

   * - session
     - setup before (ps)
     - setup after (ps)
     - hold before (ps)
     - hold after (ps)
   * - func SS
     - +9.4
     - +22.0
     - +16.7
     - +25.2
   * - func FF
     - +194.3
     - +207.3
     - -2.3
     - +8.3
   * - shift SS
     - +229.8
     - +242.4
     - +16.7
     - +25.2
   * - shift FF
     - +501.8
     - +514.7
     - -2.3
     - +8.3

No path misses under the reference, so the layout was left as it is and the
top was not rebuilt. ``out_lanes[422]`` now holds by +23.1 ps at FF. The
worst port paths are ``strm2_valid`` into a clock gate of ``u_part2`` for
setup at SS (+22.0 ps) and ``ring_in_data[6]`` into
``u_ring_node.ring_out_data[6]`` for hold at FF (+8.3 ps, against +8.7 ps in
the top's sign-off)::

    func  SS  setup WNS 22.0 ps (register to register 25.8 ps)  hold WNS 25.2 ps (register to register 25.2 ps)  unannotated 0, partly 0  PASS
    func  FF  setup WNS 207.3 ps (register to register 396.8 ps)  hold WNS 8.3 ps (register to register 8.9 ps)  unannotated 0, partly 0  PASS
    shift SS  setup WNS 242.4 ps (register to register 809.6 ps)  hold WNS 25.2 ps (register to register 25.2 ps)  unannotated 0, partly 0  PASS
    shift FF  setup WNS 514.7 ps (register to register 857.4 ps)  hold WNS 8.3 ps (register to register 8.9 ps)  unannotated 0, partly 0  PASS
    FLAT TIMING PASS

``make flat-timing-bad`` adds a session on the routed top whose ``clk``
reference is moved to ``u_part0/u_in_port.fill[0]$_DFF_P_/CLK``, one of
the last registers that the clock reaches (612 ps at SS). It fails as it
should, on the reference and on the port paths::

    func  SS  setup WNS -33.3 ps (register to register 25.8 ps)  hold WNS -26.1 ps (register to register 25.2 ps)  unannotated 0, partly 0  FAIL port reference u_part0/u_in_port.fill[0]$_DFF_P_/CLK lies in u_part0, setup, hold

The other four bad sessions still fail for their own reasons.

Not checked
-----------

- Flat timing runs at SS and FF only, and the TT reference is not used.
- A flat run now needs a top sign-off run newer than the top's final DEF.
  A dry run, which has none, still counts ports from the helper's choice
  among all registers.
- The pins of a rebuilt top will differ. They are read afresh from each
  sign-off run, and no pin is written into the constraints.
