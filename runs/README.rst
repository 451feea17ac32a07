Runs
====

One row a run that decided something. Setup figures are at SS with 5% OCV and
30 ps of uncertainty, hold at FF. Placed figures use wires estimated from
placement; routed ones use extracted parasitics. Areas are cell area with
macros and taps.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - P1
     - partition
     - detailed placement
     - -13.4
     - -373
     - -13.9 (no tree)
     - 
     - 
     - 6,612 (56.0%)
     - `p1_partition_place.rst`
   * - T1
     - top
     - detailed placement
     - -57.7
     - -635
     - 
     - 
     - 
     - 
     - `t1_top_place.rst`
   * - P2
     - partition
     - GDS, sign-off
     - +5.2
     - 0
     - +5.6
     - 0
     - 0
     - 7,582 (64.2%)
     - `p2_partition_signoff.rst`
   * - P3
     - partition
     - GDS, sign-off
     - +33.6
     - 0
     - +8.9
     - 0
     - 0
     - 7,116 (48.3%)
     - `p3_partition_48pct.rst`
   * - P4
     - partition
     - sign-off PASS
     - +33.6
     - 0
     - +8.9
     - 0
     - 0
     - 7,116 (48.3%)
     - `p4_partition_signoff_pass.rst`
   * - T2
     - top
     - GDS
     - +10.6
     - 0
     - +9.2
     - 1,159 edges at global route
     - 0 (router)
     - 6,848 top cells and taps
     - `t2_top_route.rst`
   * - T3
     - top
     - sign-off, stopped in drc
     - +8.4
     - 0
     - +8.7
     - 
     - 1,144 M6.W.2 and more (67 of 370 windows)
     - 
     - `t3_top_signoff.rst`
   * - T4
     - top
     - sign-off without drc, flat timing
     - +18.4
     - 0
     - +10.6
     - 
     - 0 (router)
     - 6,303 top cells and taps
     - `t4_top_signoff_nodrc.rst`
   * - T5
     - top
     - GDS, grid trials at the floorplan
     - +6.0 (flow), +21.5 (sign-off)
     - 0
     - +8.7
     - 
     - 0 (router), trials a to c 479 to 641
     - 
     - `t5_top_grid.rst`
   * - T6
     - top
     - whole sign-off (OPEN: ir), flat timing
     - +21.5
     - 0
     - +8.7
     - 
     - 0 (router), none beyond stock rules (drc)
     - 6,579 top cells and taps
     - `t6_top_signoff_whole.rst`
   * - P5
     - partition
     - detailed placement, four floorplans
     - +113.8
     - 0
     - -14.2 (no tree)
     - 0 (global route without a tree)
     - 
     - 6,516 (44.2%)
     - `p5_partition_floorplan.rst`
   * - T7
     - top
     - GDS; routing, slack, electrical, grid, lvs; ir at 38 mW a partition
     - +15.4
     - 0
     - +10.7
     - 
     - 0 (router)
     - 
     - `t7_top_grid_gated.rst`
   * - T8
     - top
     - GDS, sign-off of slack, clocks, electrical, routing and power
     - +18.2
     - 0
     - +5.0
     - 
     - 0 (router)
     - 
     - `t8_top_clock_trunk.rst`
   * - T9
     - top
     - flat timing against the top's port reference
     - +22.0 (flat)
     - 0
     - +8.3 (flat)
     - 
     - 
     - 
     - `t9_flat_port_reference.rst`
   * - P6
     - partition
     - whole sign-off, gated bank clocks (P6a, P6b, P6)
     - +82.5
     - 0
     - +7.9
     - 0
     - 0 (router), none beyond stock rules (drc)
     - 6,983 (47.4%)
     - `p6_partition_gated_banks.rst`
   * - T10
     - top
     - GDS; ir, slack, electrical, routing, power
     - +59.6
     - 0
     - +6.3
     - 
     - 0 (router)
     - 
     - `t10_top_gated_partitions.rst`
   * - T11
     - both
     - make signoff from a clean checkout: SIGNOFF PASS at both levels, own checks pass
     - +82.5 (partition), +59.6 (top)
     - 0
     - +7.9 (partition), +6.3 (top)
     - 
     - 0 (router), none beyond stock rules (drc, seeds in the record)
     - 6,983 (47.4%) partition
     - `t11_clean_signoff.rst`
   * - T12
     - both
     - release: one make signoff from a clean checkout, SIGNOFF PASS at both levels, own checks pass; release bars; third drc draw of the top
     - +82.5 (partition), +59.6 (top)
     - 0
     - +7.9 (partition), +6.3 (top)
     - 
     - 0 (router), none beyond stock rules (drc, three draws a level)
     - 6,983 (47.4%) partition
     - `t12_release.rst`
   * - T13
     - both
     - after release 1.0: flat timing at TT, scan shift of the routed netlists and the alarm wire, on the T12 layouts; make signoff with nine steps
     - +60.8 (flat, SS); +166.8 (flat, TT)
     - 0
     - +6.3 (flat, FF); +12.4 (flat, TT)
     - 
     - 
     - 
     - `t13_after_release.rst`
   * - T14
     - both
     - release 1.1: spare cells in both levels; make signoff with ten steps in the working checkout, SIGNOFF PASS at both levels, figures recorded
     - +115.5 (partition), +23.5 (top), +27.8 (flat)
     - 0
     - +8.0 (partition), +5.5 (top), +5.8 (flat)
     - 
     - 0 (router), none beyond stock rules (drc: each sign-off run's own draw, partition seeds 6 to 9, top seed 4)
     - 6,975 (47.3%) partition
     - `t14_spares.rst`
   * - T15
     - both
     - release 1.1: one make signoff from a clean checkout of 4760edb with the release bars, SIGNOFF PASS at both levels, record matched, own checks pass, the layouts of T14 again; make handoff; release 1.0 rebuilt from a clone of main
     - +115.5 (partition), +23.5 (top), +27.8 (flat)
     - 0
     - +8.0 (partition), +5.5 (top), +5.8 (flat)
     - 
     - 0 (router), none beyond stock rules (drc: each sign-off run's own draw)
     - 6,975 (47.3%) partition
     - `t15_release.rst`
   * - T16
     - top
     - metal revision 2 on release 1.1's routed top (27 spares, 49 nets), the top's sign-off in parts: frozen, equiv, rtl, function, timing, layout pass
     - +23.5
     - 0
     - +5.2
     - 
     - 0 (router)
     - 5,702 top cells, unchanged
     - `t16_metal_revision.rst`
   * - T17
     - both
     - release 1.2: make signoff from a clean checkout of 5752f48 with --record, SIGNOFF PASS at both levels (frozen at the top), base DEFs equal to T15's; the top's release bars on the same layout; make handoff
     - +115.5 (partition), +23.5 (top), +27.8 (flat)
     - 0
     - +8.0 (partition), +5.2 (top), +5.6 (flat)
     - 
     - 0 (router), none beyond stock rules (drc: the sign-off run's draw)
     - 6,975 (47.3%) partition
     - `t17_release.rst`
   * - T18
     - both
     - release 1.2: make signoff from a clean checkout of e1697cc with --record, all 12 steps passed (148 min), figures equal to T17's; release bars at both levels in the clone; make handoff; drc draws with seeds 6 and 7 of the patched top
     - +115.5 (partition), +23.5 (top), +27.8 (flat)
     - 0
     - +8.0 (partition), +5.2 (top), +5.6 (flat)
     - 
     - 0 (router), none beyond stock rules (drc: three draws of the patched top)
     - 6,975 (47.3%) partition
     - `t18_release.rst`
   * - T19
     - both
     - 1.2 GHz trial: partition to final and sign-off slack; top to global routes
     - +89.5 (partition, sign-off), -102.3 (top, global routes)
     - -12,609 (top)
     - +5.0 (partition), +6.0 (top)
     - 1,241 tracks (top)
     - 
     - 6,957 (47.2%) partition
     - `t19_grade_trial.rst`
   * - T20
     - top
     - read-out bus held to M4-M6, skid gates free of out_ready; detailed route
     - +27.5 (global routes)
     - 0
     - +6.2
     - 2 edges
     - 6,331 (router did not close)
     - 
     - `t20_spine_layers.rst`
   * - T21
     - both
     - long bus nets held to M4-M7, 6.48 um pin strip, new spares; detailed route
     - -158.1 (global routes)
     - -84,151
     - +6.2
     - 0 edges
     - 17,455 (router did not close)
     - 
     - `t21_long_nets.rst`
   * - T22
     - top
     - repair on global routes for failing paths alone, chains restitched by leaf
     - -27.2 (global routes)
     - -2,052
     - +6.2
     - 0 edges
     - 
     - 
     - `t22_repair_failing_paths.rst`
   * - T23
     - top
     - half registers placed where the spine stages balance
     - +8.8 (global routes)
     - 0
     - +6.1
     - 1 edge
     - 
     - 
     - `t23_half_registers.rst`
   * - T24
     - both
     - read-out budget 603 ps, east columns held, select-loop guide; edge capacity cut
     - -70.1 and -129.7 (global routes, unrepaired)
     - -11,661 and -29,417
     - +7.0 and +3.3
     - 0 edges
     - 
     - 7,009 (47.5%) partition
     - `t24_budget_and_guides.rst`
   * - T25
     - top
     - half registers placed, bus on the router's layers, repair of failing paths alone; routed
     - +7.9 (final report)
     - 0
     - +8.8
     - 0 edges
     - 0 (router)
     - 
     - `t25_grade_routed.rst`
   * - T26
     - both
     - sign-off at 833.33 ps with --record, flat timing and own checks; two further drc draws of the partition
     - +33.2 (partition), +4.5 (top), +3.0 (flat)
     - 0
     - +7.9 (partition), +8.6 (top), +7.9 (flat)
     - 
     - 0 (router), none beyond stock rules (three draws of the partition, one of the top)
     - 7,009 (47.5%) partition
     - `t26_grade_signoff.rst`
   * - T27
     - both
     - reference tag through the core reset (RTL); top laid out again, scan enable tree held and repaired to its slew limits; sign-off with --record and own checks
     - +33.2 (partition), +9.8 (top), +8.4 (flat)
     - 0
     - +7.9 (partition), +4.4 (top), +5.0 (flat)
     - 
     - 0 (router), none beyond stock rules (the sign-off draw of each level)
     - 7,009 (47.5%) partition
     - `t27_reference_tag_reset.rst`
   * - T28
     - both
     - a clean checkout with the alarm reset bench (no change to RTL or layout); make signoff without --record
     - +33.2 (partition), +9.8 (top), +8.4 (flat)
     - 0
     - +7.9 (partition), +4.4 (top), +5.0 (flat)
     - 
     - 0 (router), none beyond stock rules (the sign-off draw of each level)
     - 7,009 (47.5%) partition
     - `t28_alarm_reset_bench.rst`
