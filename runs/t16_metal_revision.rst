T16: metal revision 2 on release 1.1's top
==========================================

Release 1.2 changes the top's function (trim lock, ``ID`` 0x5C02, alarm
release hold-off; *Crewel-SCU specification*, Metal revision 2) in metal
alone, on the routed top of release 1.1. These runs built the revision in
the working checkout, on the base layouts of run T15 (the same DEF files,
which ``make check-base`` holds to their SHA-256), and judged it with the
sign-off command in parts. Run T17 then made the whole ``make signoff`` from
a clean checkout.

Cones and spares
----------------

The changed cones (``eco/r2/cones.sv``), synthesized onto the spare masters
alone, are 23 gates and 4 flops, with a tie and a buffer for the constant
that takes ``ID`` bit 0's term away, which fold into the nearest cluster's
``TIEHI``. The ring node's 13 gates and flop need four inverters and four
``NOR2``, more than one cluster holds, and the hold-off's 10 gates need six
``NAND2`` where one cluster holds two, so the mapping took:

.. list-table::
   :header-rows: 1

   * - cluster
     - where
     - spares taken
     - farthest from its anchor
   * - ``c00``
     - spine, 21 um east of the ring node
     - INVx2, INVx4, 2 NAND2, 2 NOR2, AOI21, OAI21, AOI22, DFFHQN (``trim_refused``)
     - 24.9 um
   * - ``c01``
     - spine, 57 um east of ``c00``
     - INVx2, INVx4, 2 NOR2
     - 81.4 um
   * - ``c02``
     - spine, 57 um west of ``c03``
     - 2 NAND2
     - 59.6 um
   * - ``c03``
     - spine, beside ``alarm_previous`` and ``throttle``
     - INVx4, 2 NAND2, NOR2, OAI21, AO22, 3 DFFHQN (``holdoff_count``)
     - 3.9 um
   * - ``c04``
     - spine, 57 um east of ``c03``
     - 2 NAND2
     - 54.9 um

The flops hang on ``clknet_leaf_0_ring_clk`` (``c00``) and
``clknet_leaf_50_clk`` (``c03``), the leaves nearest to them, which also
clock ``monitor_enable`` and ``alarm_previous``. 88 pins were connected and
49 nets touched.

Routing and masks
-----------------

Four ways of routing the touched nets were tried on the same connections.

.. list-table::
   :header-rows: 1

   * - routing
     - nets routed anew
     - router violations
     - nets changed on M6 / M7
   * - every touched net loses its wires, the flow's layers
     - 49
     - 0
     - 17 / 10
   * - the same, global routes held below M4 (layers M4 to M7 closed), the touched nets routed first and without timing
     - 49
     - 0
     - 11 / 3
   * - the router's top layer at M3
     - all 24,921 nets with wire above M3
     - stopped: no access to the partitions' pins (DRT-0073)
     -
   * - global routes held below M4; only the 12 nets that lost a pin lose their wires, the 37 that only gained one keep theirs
     - 12
     - 0
     - 11 / 5

The router leaves its guides for some nets whatever the global route says,
and a clock leaf must climb to its trunk on M4 and above, so every way that
ran changed M1 to M7 and V1 to V6. We kept the last: it leaves the wires of
the clock leaves and of the long ring-node nets in place but for their new
branches, for two more nets on M7. The sign-off command's ``frozen`` check
holds V7, M8, V8, M9, V9 and ``Pad``:

.. code-block:: text

   PASS  frozen       14 of 14 items passed, 406 s
           note: clock_tree: frozen.except allows 4 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=49

The patched top's final DEF, made again after the layer settings were
restored at the end of the stage, has the same SHA-256
(``f1f02fc53fde13e5``).

Timing
------

The flow's report on the router's parasitics gives the patched top the
base's worst setup slack at SS, +13.5 ps, and +5.9 ps of hold at FF against
the base's +6.0 ps. The revision's own report
(``build/eco/r2/final/revision_timing.rpt``) gives the new registers and
the pins that the revision drives:

.. list-table::
   :header-rows: 1

   * - register
     - clock arrival, SS / FF (ps)
     - setup in / out (ps)
     - hold in / out (ps)
   * - ``spare_c00_16`` (``trim_refused``)
     - 145.4 / 91.9
     - +2488.0 / +4677.0
     - +57.2 / +69.4
   * - ``spare_c03_15`` (``holdoff_count[1]``)
     - 484.6 / 304.4
     - +230.9 / +292.6
     - +85.7 / +90.5
   * - ``spare_c03_17`` (``holdoff_count[2]``)
     - 484.6 / 304.4
     - +558.8 / +419.6
     - +36.2 / +36.2
   * - ``spare_c03_18`` (``holdoff_count[0]``)
     - 484.6 / 304.4
     - +394.6 / +230.9
     - +49.0 / +113.1

The registers that they talk to are clocked within 0.5 ps of them:
``monitor_enable`` 145.5 / 91.9 ps, ``ring_out_data[2]`` 145.8 / 92.3 ps,
the ring reset synchronizer 145.6 / 92.2 ps, ``alarm_previous`` 484.3 /
304.1 ps, the alarm synchronizer 484.2 / 304.0 ps and ``throttle`` 484.1 /
303.9 ps. Through the throttle's new alarm term the worst setup slack is
+395.0 ps and hold +52.3 ps; through the ring node's three changed inputs
at least +2463.3 ps and +38.5 ps. Bit 0's ``ID`` term is now a constant and
has no path.

Sign-off in parts
-----------------

Two runs of the sign-off command on the patched top, beside each other:

- layout and logic (``--only`` frozen, equiv, rtl, structure, crossings,
  placement, macros, grid, routing, antenna, lvs, corners, parasitics,
  slack, clocks, electrical): all passed (antenna N/A, as the kit has no
  antenna rules), ``equiv`` against the synthesis of the revised RTL and
  ``rtl`` against that RTL among them. Setup slack at SS is +23.5 ps
  (release 1.1: +23.5 ps) and hold at FF +5.2 ps (release 1.1: +5.5 ps);
  the clock audit alone took 83 minutes;
- function and power (lock, design, bench, coverage, mutants, gatesim,
  size, power, ir): all passed. The twelve runs pass on the revised RTL,
  on its synthesis and on the patched netlist from three random starts and
  all ones; coverage is 100% of lines (530) and branches (192); the drawn
  mutants are caught 28 of 30 and 19 of 20, with the same three survivors
  as release 1.1; power at the workload is 305.8 mW, and the top's drop is
  0.84% on VDD and 0.87% on VSS.

``make eco-mutants`` caught 42 of the 43 line mutants on its first run and
could not apply the 43rd, whose line stands three times in the ring node;
the list now names the second, and that mutant alone was then caught by the
``trim`` run.

Before the top's sign-off had timed the revision, ``make flat-timing`` read
the router's parasitics and no port reference. Its register-to-register
figures were +13.5 ps of setup at SS and +6.9 ps of hold at FF, and it
failed on the missing reference, as it must. Run T17 times it on the
sign-off run's netlists.
