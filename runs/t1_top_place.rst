T1: first placement of the top
==============================

The top was placed with views of the placed partition, a 40.5 um spine and
the monitor a third of the way in from the west edge. After one repair round
the worst paths were in the output stage::

    out_ready -> skid_count adder            -57.7 ps
    output register -> out_lanes port        -41.2 ps
    retirement select loop                   +31.9 ps
    merge across the spine                   +80.9 ps

``out_ready`` arrives 470 ps into the cycle and passed an adder before the
count register. The RTL now forms both next counts from registers and lets
``out_ready`` select, in the output stage and in the select's count of beats
in flight. The output-register paths are left to placement of the output
stage at the east edge.

Not run: clock tree, routing.
