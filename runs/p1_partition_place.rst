P1: first placement of the partition
====================================

The first synthesis of the full partition gave 18,884 cells (7,686 flops,
1.7% SLVT), below the specification's estimate of 24,000. The outline was
sized from the synthesized area at 48%, 157.9 x 81.3 um, with the banks as
four facing pairs across the middle.

After detailed placement every functional path met the clock. The worst was
the FIFO read select through the head mux into the prefix sum, at +32.0 ps.
The only misses were ``scan_en`` into about 7,700 scan and clock-gate enables
within the 620 ps budget::

    scan_en -> SE                          -13.4 ps (all failing endpoints)
    FIFO read select -> slot_offsets       +32.0 ps
    tail loop                             +221.3 ps

Placed utilization was 56.0%, not 48%, because the swap to scan flops, taps
and repair add area after the outline is fixed. Both points were carried to
the tree stage: a buffer tree for ``scan_en``, and an outline sized from the
routed area (see P2 and later runs).

Not run: hold repair, clock tree, routing.
