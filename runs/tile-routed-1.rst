First routed tile
=================

The tile from its placed database through the clock tree, routing, the ECO
stage, fill and GDS, on the outline of the first placement (81.0 × 64.8 um
core).

Clock. The three clock gates (one for each lane and one for the shared
partner stage) are placed side by side just below the ``clk`` pin and
fixed, and the tree is built from LVT buffers with a skew bound of 25 ps.
Left free, the builder moved the gates into their lanes and upsized them.
Sign-off's clocks check on the extracted layout read 154.7 ps of insertion
at SS (174 ps with the late derate) against 350, 8.7 ps of skew against 80,
port registers 4.2 ps from the mean against 30, and 27.4 ps of clock slew at
TT against 60. The trial tree of the placement record, with the gated
registers 70 ps early, was not reproduced: the branch means after routing
were 155.9 ps (free), 153.6 and 155.4 ps (lanes) and 158.5 ps (partner
stage) at SS.

Timing, in ps:

==================================  ========  =======  =======
point                               setup SS  hold SS  hold FF
==================================  ========  =======  =======
clock stage, before repair          32.3      -21.1    -21.2
clock stage, after repair           32.1      22.3     5.8
global route, after repair          27.7      28.1     7.3
routed, extracted                   28.8      23.8     7.1
sign-off slack check                33.7      23.3     6.9
==================================  ========  =======  =======

Hold is repaired to 5 ps of margin, because flat timing of the top reads a
block's hold a few ps worse than the block alone. That took 686 hold
buffers (3.7% of the cells). Global route had no overflow and the router
ended with no violation. The ECO stage found nothing to repair. SLVT is 0%,
LVT 34.7% and RVT 65.3% of the cells.

``signoff run --only slack,electrical,clocks`` passed all three. A further
``--only placement,routing,drc,lvs`` run passed too, with 11,070 DRC markers
in rules that stock blocks also break.

Utilization of the routed tile was 53.7%. Scan, the tree and repair added
far less than the quarter that the outline was sized for, so the outline
is resized from this run (the next record).
