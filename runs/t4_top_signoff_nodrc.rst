T4: top sign-off without drc, and flat timing
=============================================

The top was rebuilt with its scan segments after the partitions' chains and
with a buffer on ``ring_scan_out``, and signed off with every check but drc,
which takes about two and a half hours at this size. The partition's
sign-off run had passed by then, so each partition counted at the top with
the 76.2 mW of that run.

Results:

- lock, design, bench, coverage, mutants, gatesim, size, structure,
  crossings, placement, macros, grid, routing, lvs, power, corners,
  parasitics and slack pass; equiv and rtl pass since the scan segments moved
  (their only failing items were pending rows with nothing under them);
- electrical is open on one net of the ``scan_en`` tree in the spine;
- ir fails;
- clocks, sdc, constrained, exceptions and levels pass after 52 minutes of timing audit; goals pass.

Excerpts::

    figures: ... die_area_um2=1.831e+05 cell_area_um2=6068.4 wire_length_um=1.0637e+06
             power_mw=631.02 period_ns=0.94117 setup_slack_ns=0.018368 hold_slack_ns=0.010578
    SIGNOFF FAIL crewel_scu (not signed off): 19 passed; failed: equiv, rtl, ir, clocks,
             sdc, constrained, exceptions, levels; open: electrical

Of the failed checks, all but ir failed only on pending rows with nothing
under them, which are removed.

    PASS  slack        36 of 36 items passed, 358 s
    OPEN  electrical   11 of 13 items passed, 357 s
            fail slew/func/SS: 5 pins over; worst max_length63849/A 0.3592 ns (at most 0.32)
    FAIL  ir           0 of 2 items passed, 996 s
            fail drop/VDD: 11.872 % (at most 1.5), 83.1 mV at u_part7 (649.62, 52.035)
            fail drop/VSS: 10.736 % (at most 1.5), 75.2 mV at u_part6 (462.804, 52.419)

The slew net is ``scan_en_tree_3_2`` and its four loads, 0.359 ns against
0.32. The flow repairs no slew on ``scan_en``, because the constraints hold
it constant in both modes; an ECO on the routed top has to rebuffer it.

The drop is the top's grid into the partitions. T3 read 0.43% because no
partition had a passing run then and the partitions drew only what their
views state; with 76.2 mW a partition (59.6 mW of it in the banks, from the
register file's Liberty, which is far above the 1.6 mW a bank that the
specification assumes) the block draws about 0.7 W, some 3.8 W/mm2 against
the 1.5 W/mm2 that the grid was sized for. The partitions' M6 pins are
joined to the M9 straps only where M9 crosses them, through single via
stacks, and the worst drop lies at those pins of the lower row. The grid
needs M7 straps over the partitions, so that M6 meets M7 at every crossing,
and denser M9, which was not built in this session. Whether the bank power
that the register file's typical-only Liberty gives is right is an open
question too.

Flat timing of the assembled block (``make flat-timing``) passed in every
mode and corner::

    func  SS  setup WNS 26.1 ps   hold WNS 25.2 ps  PASS
    func  FF  setup WNS 378.1 ps  hold WNS 8.9 ps   PASS
    shift SS  setup WNS 822.7 ps  hold WNS 25.2 ps  PASS
    shift FF  setup WNS 858.0 ps  hold WNS 8.9 ps   PASS

The first flat run failed on two things that were the script's: the scan
hops between partitions, which the top's constraints cut at pins that are
hierarchical in the flat netlist (-484 ps), and 41 drivers without
parasitics, which were unused half-adder outputs with no load.

``make check-targets`` on these reports: partition utilization 48.3%,
widest channel 10.82 um, SLVT 0.1% in the partition, 16.2% in the top and
3.2% in the block, drop at the monitor's pins 0.73%, all passing; the drop
of both levels adds to 12.82% against 2.5% and fails.
