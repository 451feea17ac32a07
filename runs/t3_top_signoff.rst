T3: first whole sign-off of the top
===================================

The whole run of the top was started on the layout of T2 and stopped after
40 minutes in drc, which had checked 67 of its 370 windows at about 2.4 a
minute. What it had reported by then:

- lock, design, coverage and bench passed;
- antenna, size, structure, placement, crossings, grid, parasitics, slack,
  corners, macros, power, lvs, routing, gatesim and ir passed, failing only
  on pending rows with nothing under them, which are removed;
- electrical was open on ``ring_scan_out``, which met logic with no port
  buffer; the flow now buffers it before the tree;
- equiv and rtl were open on the eight scan inputs of ``u_part0``, where the
  top's own chain segments sit in front of the partition; the configuration
  now counts them as inserted;
- drc had found 1,144 M6.W.2 markers where the grid's M5-to-M8 via stacks
  leave M6 pads 54 nm wide, and smaller groups (GCUT.AUX.1 100, M4.W.5 76,
  M2.A.1 7, V1.M2.EN.2 5) not yet located;
- clocks, sdc, constrained, exceptions, levels and record were not reached.

Drop at SS with the 525 bump feed points: VDD 3.02 mV (0.43%), VSS 3.13 mV
(0.45%) against the top's 1.5%, and at the monitor's pins 0.64 and 0.46 mV
(0.09% and 0.07%).

The via-stack markers need a change to the top's grid (wider M5 straps under
the stacks, or an M6/M7 step), which was not made, and a whole drc run of the
top takes about two and a half hours.
