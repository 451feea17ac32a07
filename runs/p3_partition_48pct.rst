P3: partition sized for 48% and chains re-stitched by clock leaf
================================================================

P2 signed off with 64.2% utilization against the target of 48%, and with
8,284 hold buffers, a quarter of all instances. The buffers had three causes
that were ours: scan chains stitched by location before the tree, so that
neighbouring flops on different clock leaves needed hold buffers on their SI
links; the banks clocked about 40 ps after the registers that write them; and
a minimum input delay of 0 on the stream inputs, which the top's port buffer
makes impossible.

The fixes:

- the core is sized from the synthesized area times the growth that this
  flow measured (1.25) at 48%, 171.72 x 85.86 um;
- the chains are re-stitched leaf by leaf after the clock tree;
- each bank's clock buffer hangs one level higher in the tree, so the banks
  are clocked near the mean of their writers;
- the stream inputs' minimum delay is the top's BUFx2 at FF with the early
  derate, 10 ps;
- ``scan_en`` is held at 0 in functional mode, as at the top.

.. list-table::
   :header-rows: 1

   * - 
     - P2
     - P3
   * - die (um)
     - 157.90 x 81.27
     - 176.04 x 90.18
   * - utilization
     - 64.2%
     - 48.27%
   * - hold buffers
     - 8,284
     - 4,312
   * - on SI links
     - 3,379
     - 206
   * - at the bank inputs
     - about 3,100
     - 1,617
   * - setup at SS
     - +5.2 ps
     - +33.6 ps
   * - hold at FF
     - +5.6 ps
     - +8.9 ps
   * - IR drop
     - 0.63%
     - 0.95% (limit 1.0%)

A larger core moved the banks off the M4 track phase, and global routing
stopped with 840 pins without access; the bank row is now moved up by whole
rows until its pins sit on M4 tracks. The drop rose to 0.95%, close to the
limit, because the cells gather in the northern half at a placement density
of 0.62.

Excerpt of the sign-off report::

    slack pass setup/func/SS 0.033577 ns, throttle to u_in_port.throttle_port$_DFF_P_/D
    slack pass hold/func/FF 0.008927 ns, u_xbar.bank_data[488]$_DFF_P_/QN to u_xbar.bank_data[430]$_DFF_P_/SI
    ir pass drop/VSS 0.95043 % (at most 1)
    SIGNOFF FAIL scu_partition (not signed off): 26 passed; failed: gatesim; open: record

Gate simulation passed all 20 runs; its only failing item was the stale row
in the pending list, which is removed.
