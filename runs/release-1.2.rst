Release 1.2
===========

Release 1.2 adds the 0.9 ns speed grade to releases 1.0 and 1.1. Its release
build was ``make release`` on a fresh clone of commit ``5781e6d`` beside the
locked limits, with ``build/`` a link to a new, empty cache folder, layout
on 8 threads and nothing else running. It took 122.8 minutes (7,368 s) and
ended with exit 0. No stage, check or bench failed, so no fix and no second
run were needed.

The sign-offs ran in pairs, the grade's on 7 jobs beside 1.0's on 8, then
1.1's alone on 8, as ``make signoff`` orders them::

    SIGNOFF PASS dms_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dms_tile_fast: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dms_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS dms_top_fast: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS dms_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dms_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

All six reports have ``"release": true``, and ``signoff/pending`` is empty.

Side by side against serial runs. Every figure of the four 1.0 and 1.1
reports (86 to 95 figures each, the RTL simulation's seconds aside) equals
that of the serial release build of ``8924541``, and each check passed with
the same number of items but lock, which now also compares the grade's
locked files. Every figure of the grade's tile report equals that of its
serial run on 8 jobs (run record ``grade-build-1``). The grade's top report
equals its serial run on 7 jobs in every figure but the DRC counts, since
that run read the GDS that was streamed without the kit's LEFs. So running
two sign-offs side by side changed no result.

Frozen. Both grade levels keep the 1.1 ports, pin shapes, pin order and
outline (``[frozen]``, 4 of 4 items each). The tile's abstract equals the
1.1 abstract line for line outside its obstructions (``make
handoff-fast``). The 1.1 levels gave the frozen figures of release 1.1 again.

Own checks. They passed on all three hand-off sets: scan through the four
chains of the tile (3,224 flops) and of the block (40,998), the four-state
reset run of both levels, flat timing in both modes at SS and FF,
utilization, SLVT share, outline and chain pins, insertion and skew at every
corner, clock slew, the tile views against the routed tile, and hand-off
timing against sign-off. The echo bench passed both seeds on the 1.0
sources and on the patched sources, which the 1.1 and the grade's sets
share.

The grade against 1.1, from the release build:

===================================  ==================  ==================
figure                               1.1 (1.0 GHz)       grade (0.9 ns)
===================================  ==================  ==================
setup slack at SS, tile / top        +33.8 / +53.4 ps    +33.4 / +106.0 ps
hold slack at FF, tile / top         +7.1 / +4.2 ps      +6.4 / +6.9 ps
flat timing, SS setup / FF hold      +33.7 / +5.9 ps     +33.2 / +6.4 ps
clk insertion at SS, tile / block    178.7 / 388.8 ps    170.9 / 381.7 ps
aclk insertion at SS                 361.9 ps            360.2 ps
clk skew at SS, tile / block         10.5 / 34.4 ps      8.6 / 33.8 ps
SLVT share, tile / top               0% / 0.7%           4.8% / 2.5%
views against tile, SS / TT / FF     7.8 / 5.1 / 3.6 ps  6.8 / 4.6 / 2.9 ps
hand-off timing against sign-off     within 1.5 ps       within 0.3 ps
static IR drop, tile / top           0.26% / 1.00%       0.33% / 1.11%
power at TT, tile / block            8.711 / 107.97 mW   9.742 / 120.71 mW
leakage, tile / top's own            12.9 / 9.5 uW       23.2 / 11.4 uW
cell area, tile / top's own          2,792.0 / 1,558.2   2,790.8 / 1,529.9
                                     um²                 um²
cells placed, tile / top's own       18,351 / 9,963      18,342 / 9,592
cells synthesized, tile / top        16,842 / 6,102      17,016 / 6,087
die area, tile / block               5,220.8 / 85,044.6  5,220.8 / 85,044.6
                                     um²                 um²
===================================  ==================  ==================

Flat hold in the shift mode at FF is 4.1 ps for 1.1 and 6.4 ps for the
grade. The grade's mutant survivors are exactly those of 1.1 at both levels,
since it has the same sources and the same draw.

Not checked or left open. Sign-off's DRC ran on 36 of the tile's 63 windows
and 183 of the top's 912, and no other seed was drawn on the grade's
layouts. The grade's ``rtl`` check rests 123 of the tile's 9,767 compare
points on random cycles, as 1.1's does. No bench run spaces crossings 27 or
28 cycles apart (design review G2).
