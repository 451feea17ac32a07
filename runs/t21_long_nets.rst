T21: long bus nets only, a wider pin strip, new spares
======================================================

Three changes on top of run T20, with the partition laid out again for its
new spare clusters:

- Only the long read-out nets are kept to the west-east layers, now M4 to
  M7: the western partitions' read-out nets and the OR chains, 4,250 nets
  in all (the half registers' outputs were meant to be among them, but a
  name pattern that did not allow for escaped brackets left them out).
- The cell-free strip along each partition's spine edge grows from 2.16 to
  6.48 um, so that the bus runs clear of the pins' via stacks.
- The spare clusters of both levels are laid again with scan flops among
  them (*Crewel-SCU specification*, Spare cells).

Global routes
-------------

Setup repair on the global routes started at -135.7 ps, reached +16.7 ps
with sizing alone, and then, in its final step, sized and buffered the
whole design together: 36,016 cells resized, 21,084 buffers added, -65.1
ps at the end (the router's lines are in *tools/README.rst*, Log excerpts).

The 21,084 buffers went onto the read-out bus, a BUFx2 every 20 to 30 um
(a repair against coupling between neighbours, which no limit asks for), and
the top came out at -158.1 ps with 76,328 cells against 53,792 in T20.

Detailed routing
----------------

The router stopped after one start with 17,455 violations. They lie where
T20's did: 98% within 15 um of the spine's edges, on M4, M6 and V4, between
x = 150 and 400 um, on the bus's repeater nets. The wider strip moved the
bus's cells off the pins but not its wires off the edge.

Next: the final step of the repair is left out (run T22), and the half
registers get a place of their own (run T23).
