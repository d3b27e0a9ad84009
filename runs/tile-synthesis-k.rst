Tile synthesis and the choice of PAIRS_KEPT
===========================================

The tile RTL was synthesized at the slow corner (LVT and RVT, 1.0 ns clock,
registers kept by name) at each allowed size of the window lists that we
could reach quickly.

=============  ======  =========
PAIRS_KEPT     cells   registers
=============  ======  =========
3              12,322  2,407
4              13,341  2,679
6              16,289  3,224
=============  ======  =========

The plan estimated 27,000 cells a tile at four kept pairs. The lanes came
out at about 3,250 cells each, the window lists at 3,470, the merge at 1,860
and the configuration staging at 1,250. The register count matches a hand
count of the architecture, so nothing was dropped. The estimate was high,
not the design small, and the specification sets the outline from the first
synthesis.

We set ``PAIRS_KEPT`` to 6, the allowed value nearest the planned size,
and padded nothing. With the flow's own synthesis settings (scan-ready flops,
barred cells) the tile at 6 is 16,895 cells and 2,397.6 um², and the top's
own logic 6,191 cells against the 12,000 planned, both recorded in the
placement records.
