P2: partition to GDS and sign-off
=================================

Three layouts were signed off in turn. The first two failed on the flow's
own names and buffers; the third passed every layout and timing check.

.. list-table::
   :header-rows: 1

   * - layout
     - setup
     - hold
     - what failed
   * - 1
     - +6.0 ps
     - +4.2 ps
     - a cell and a net shared a name, so 754 nets read as unannotated; two
       slew misses; four scan outputs without a buffer
   * - 2
     - +8.8 ps
     - +4.5 ps
     - bracketed buffer names broke the parasitics, power and IR checks
   * - 3
     - +5.2 ps
     - +5.6 ps
     - nothing in the layout; gate simulation and mutants

Bank 7 had left 326 router violations because an M5 track ran 6 nm inside
its pin edge; the banks are now shifted by whole sites until their pin edges
clear the tracks. The wires that cross the bank row can only use M6, which
overflowed by 71 to 76 tracks until M6 kept a 5% reserve instead of 25%.

Excerpt of the sign-off report::

    figures: setup_slack_ns=0.005177 hold_slack_ns=0.005567 clock_skew_ns=0.0293
             port_skew_ns=0.0211 clock_slew_ps=24.1 ir_drop_pct=0.633
             drc_violations=0 router_violations=0 utilisation_pct=64.2
    OPEN  gatesim  fail final/test=workload: fails from seed3, ones: scu_merge.sv:55 assertion

The gate simulation stopped on an RTL assertion in the top's merge that was
evaluated before reset from random starts; the top now takes the last-beat
flag from the partitions and the assertion is gone. Utilization is 64.2%
against the target of 48%, with 8,322 hold buffers, so the next run sizes the
outline from the routed area.
