First build of the 0.9 ns grade
===============================

Both levels built from the 1.1 sources with the grade's constraints and
settings (commits ``861a304`` to ``0b1d4dd``), in the working build folder,
then signed off one after the other: the tile on 8 jobs with ``--record``,
the top on 7. Synthesis at 0.9 ns gave 17,016 tile cells (2,414.7 um²,
-70.1 ps by its own estimate with ideal clocks) and 6,099 top cells.

The SLVT swap found little to do, because the resizer took SLVT cells itself
once their views were read. Ahead of the placed stage's repair the swap
changed 2 cells and found 1,191 SLVT already, and ahead of the tree's repair
1 cell, with 916. At the top it changed none (90, 154 and 177 SLVT at the
placed, clock and routed stages). Fill failed at first on the tile
(``DPL-0050``, no filler for the SLVT implant), and the grade's fill stage now
adds the SLVT fillers to the released list.

================================  ======================  ======================
figure (SS unless named)          tile                    top
================================  ======================  ======================
setup slack, flow after fill      +28.2 ps                +99.0 ps
setup slack, sign-off             +33.4 ps                +106.0 ps
hold slack at FF, sign-off        +6.4 ps                 +6.9 ps
flat timing, func, SS / FF                                +33.2 / +6.4 ps
SLVT share (own check)            884 of 18,342 (4.8%)    241 of 9,592 (2.5%)
clk insertion / skew              170.9 / 8.6 ps          381.7 / 33.8 ps
aclk insertion / skew                                     360.2 / 1.9 ps
trunk to the tile clk pins                                201.7 to 219.9 ps
views against the routed tile     6.8 / 4.6 / 2.9 ps      (SS / TT / FF)
static IR drop, VDD / VSS         0.33 / 0.25%            1.11 / 1.04%
power at TT                       9.742 mW                120.7 mW
cell area                         2,790.8 um²             1,529.9 um²
================================  ======================  ======================

Sign-off of the tile gave SIGNOFF PASS with 28 checks. The top's run gave
28 passes and two failures, drc and lvs::

    fail gds/wires: 181153 wires, vias or pins of the database are missing from the GDS
    fail gds/cells: 327658 cells differ between the GDS and the database

Cause. The grade's top GDS was streamed with two ``--lef`` options, the kit's
LEFs and then the tile's abstract, and the second replaced the first, so the
stream had no technology LEF and dropped the vias (``Invalid via name:
VIA34``). Fix: one list of LEFs, as the released top has. On the new GDS,
``signoff run --only lvs`` passed. The drc check was not run again here, and
the release build judges both.

The project's own checks on the grade's hand-off set all passed: scan
through the four chains of the tile and of the block, the reset from x,
flat timing in both modes at SS and FF, the targets above, clock slew, the
chain pins, and hand-off timing within 0.3 ps of sign-off. The tile's
abstract equals the 1.1 abstract outside its obstructions, which gain the
SLVT implant layers.
