First placed top
================

The top with the placed tile's views, two rows of six tiles and a 24 um
control strip, at SS with ideal clocks.

Floorplan. Every size comes from the tile's LEF. With the first tile outline
(83.16 × 66.96 um die) the block was 578.0 × 155.5 um, the column pitch
91.584 um (8.42 um channels), the row pitch 75.6 um (35 × 2.16 um) with an
8.64 um middle channel, and the return row mirrored (MY). All 2,448 chain
pins of the tiles sit on the top's M4 or M5 tracks in both rows. The strip
is placed by the data flow without fences: the candidate buffer's registers
average y = 133 um next to T0, the result path y = 29 um next to T11, and
the AXI logic lies between.

Synthesis gave 6,159 cells of the top's own (2,311 registers), against the
12,000 planned, and placement 7,321 with the scan flops, 1,067 buffers and
93 tie cells. Of the buffers, about 200 sat on tile outputs and 236 on
``scan_en``, which the layout tool had added against crosstalk. No limit asks
for that, and the back end turns it off.

==================  ========  ===
constraints         WNS       TNS
==================  ========  ===
layout              +50.1 ps  0
func                +54.4 ps  0
shift               +4.69 ns  0
==================  ========  ===

Global placement read -97 ps before repair. The worst functional path is
the 32-bit status counters (``u_status`` increments into ``counters``), an
OR carry chain of about 23 levels, at +54 ps. The result path had +189 ps,
the tile resets +206 ps and the configuration sender +210 ps. ``scan_en``
to the far tiles first missed the functional period by 300 ps with 45% of
the period as its input budget, so the scan ports take 20% (a scan port
only carries data in shift mode, where the period is 10 ns).
