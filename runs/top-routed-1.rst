First routed top
================

The top from its placed database through the clock trunk, the strip's tree,
routing to M7, the ECO stage, fill and the merged GDS, with the routed
tile's views.

Trunk. An SLVT root beside the ``clk`` pin drives a riser on M7 up the strip
to the north trunk and, through a matching delay, the middle trunk. Each
trunk has four SLVT repeaters about 121 um apart on M6, and each tile has one
SLVT tap in the channel row above its ``clk`` pin. The kit's M6 widths jump
from 0.032 to 0.16 um, so a double-width trunk could not be drawn: the trunk
is 0.16 um wide at double spacing, which took the far tap from about 207 to
195 ps in a trial route. The eight near taps are padded by two to six
buffers. The strip's own tree (free registers, the twelve buffer-slot gates
and the divider gate) is built by the tree builder on the strip's nets only,
and the quicker branches are padded to the slowest.

Extracted latency at the twelve tile clock pins, in ps:

====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
      T0     T1     T2     T3     T4     T5     T6     T7     T8     T9     T10    T11
====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
SS    188.9  188.4  188.1  187.9  188.8  185.9  186.3  184.6  188.1  185.7  188.8  189.4
FF    117.6  119.2  118.7  120.5  123.8  122.5  121.7  119.6  119.5  116.9  118.3  116.9
====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

The spread is 4.8 ps at SS and 6.9 ps at FF, and the latest late arrival is
202.2 ps, against 245. Strip registers see 329 ps at SS (limit 595) and the
AXI registers 329 ps (limit 714). Block skew, with each tile's own insertion
from its view, is 25.3 ps at SS and 31.2 ps at FF against 100.

Timing (flow's extraction): setup +48.0 ps on ``clk`` and +283 ps on
``aclk`` at SS, hold +27.2 ps at SS and +8.0 ps at FF. Global route had no
overflow and the router ended with no violation. ``signoff run --only
slack,clocks,electrical,routing`` passed all four: setup +55.2 ps at SS,
hold +3.6 ps at FF, clock skew 19.7 ps. The top has 9,474 cells of its own,
65 of them SLVT (0.7%).

Hold took 2,462 buffers. 1,416 of them sit on scan hops (QN to SI) across
the buffer-slot gates' branches, and about 150 input ports need some 70 ps
each at SS, since every port is timed against the mean arrival with its
early derate.
