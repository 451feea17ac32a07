P6: partition with gated bank clocks
====================================

The top's ir check in run T6 drew 76.2 mW for each partition, and 59.6 mW of
it was the banks'. The register file's Liberty charges 1.345 pJ on ``rclk``
and on ``wclk`` at every edge, whether or not the port is used, and the check
adds the limits' 1.6 mW a bank on top. Under the workload a bank is read
about one cycle in eight. Each bank's write clock is now gated by its write
enable and its read clock by the read enable, inside ``scu_sram``, and the
flow hangs the sixteen gates on the register tree as it hung the banks'
buffers before. The partition was rebuilt four times on the way to a clean
sign-off run. All figures are from whole sign-off runs of the partition in
its own build folder (``make signoff-partition``); none of them was recorded
in ``runs/signoff.csv`` except by the clean-checkout run named in the README.

P6a: gates as synthesized, bank row centred
-------------------------------------------

Every check passed but ``record``. Power fell from 76.2 to 36.1 mW, of which
the banks' from 59.6 to 20.0 mW (0.9 mW of Liberty power a bank plus the
1.6 mW). The review of the change (*Crewel-SCU design review*, bank clock
gates) then found that the RTL's ``ICGx1`` drove each bank clock pin with a
232 ps edge at SS and 150 ps at TT, beyond the register file's tables, and
clocked the banks 50 to 63 ps after the registers' mean. Sign-off's clocks
check does not count macros, so it passed. The flow now sizes each bank gate
to ``ICGx5_ASAP7_75t_L`` once it hangs on the tree. The floorplan of run P5,
with the bank row lowered, was taken in at the same time.

P6b: row lowered, gates sized
-----------------------------

The first run failed ``equiv``, ``rtl`` and ``gatesim``::

    FAIL  equiv        5 of 6 items passed, 361 s
            fail macros: 1 of 1168 macro inputs differ from the synthesised netlist: u_ring_bank0.u_macro/waddr_in[3]

A placement repair buffer (``load_slew3010``) on the last flop of scan chain
6 drove both ``scan_out[6]`` and bank 0's write address bit 3. The clock-tree
stage took it for the port's buffer, and restitching the chains by clock leaf
moved its input to the new chain end, so the bank's address came from a
wave-builder register. A port now counts as buffered only by a buffer that
drives it alone, and restitching stops (``FLW-0932``) when a scan output has
no such buffer; on this placement, with the old rule, it stopped there.

The rebuilt layout failed ``ir`` alone::

    FAIL  ir           1 of 2 items passed, 815 s
            fail drop/VSS: 1.1071 % (at most 1), 7.75 mV at clkbuf_2_2__f_clk (76.95, 36.18)

The rest of the partition stayed under 3.4 mV. The buffer stood at the east
end of a row in the pin channel of banks 2 and 3, where the row ends 2 um
short of bank 3's halo. The M5 strap at x = 78.0 um lies over the halo and
meets no rail, so the buffer's current ran 4.4 um along the rails to the
strap at 72.6 um. The core grid's M5 straps now stand every 2.7 um instead of
5.4 um.

P6: M5 straps every 2.7 um
--------------------------

Every check passed but ``record``, which compares with the figures of run
P4. The router left 0 violations.

.. list-table::
   :header-rows: 1

   * -
     - P4
     - P6a
     - P6b (second run)
     - P6
   * - power (mW)
     - 76.2
     - 36.1
     - 35.6
     - 35.8
   * - of which banks (mW)
     - 59.6
     - 20.0
     - 20.0
     - 20.0
   * - clock network (mW)
     - 3.95
     - 3.64
     - 3.56
     - 3.57
   * - static drop, worst rail
     - 0.95%
     - 0.61%
     - **1.11%**
     - 0.30%
   * - setup slack at SS (ps)
     - +33.6
     - +103.5
     - +86.3
     - +82.5
   * - hold slack at FF (ps)
     - +8.9
     - +6.7
     - +8.1
     - +7.9
   * - utilization
     - 48.27%
     - 48.74%
     - 47.03%
     - 47.36%
   * - placed cells
     - 26,294
     - 27,055
     - 24,100
     - 24,643
   * - signal wire (um)
     - 232,106
     - 230,911
     - 212,285
     - 213,460

Utilization fell by about a point because the sized gates clock the banks
before the registers again, and hold repair needed fewer buffers at the bank
pins. It stays within the 46% to 50% that ``make check-targets`` allows for
the 48% target, and the outline is the one declared at RTL freeze.

Not checked here: the drop of both levels and the monitor's pins, which
``make check-targets`` judges at the top, and flat timing.
