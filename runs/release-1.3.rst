Release 1.3
===========

Release 1.3 adds the power recovery to releases 1.0, 1.1 and 1.2. Its
release build was ``make release`` on a fresh clone of commit ``6e41513``
beside the locked limits, with ``build/`` a link to a new, empty cache
folder, layout on 8 threads and nothing else running. It took 131.3 minutes
(7,875 s) and ended with exit 0. No stage, check or bench failed, so no fix
and no second run were needed.

The sign-offs ran in pairs as ``make signoff`` orders them: the grade's on 7
jobs beside 1.0's on 8, then the recovered part's on 7 beside 1.1's on 8::

    SIGNOFF PASS dms_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dms_tile_fast: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dms_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS dms_top_fast: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS dms_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dms_tile_lp: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dms_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS dms_top_lp: 31 passed; not applicable: antenna, rebuilt, faults

All eight reports have ``"release": true``, and ``signoff/pending`` is
empty. Both power goals hold: 4.804 mW for the tile (at most 7.84 mW) and
61.055 mW for the block (at most 97.17 mW).

Side by side against serial runs. Every figure of the six 1.0, 1.1 and 1.2
reports (86 to 95 figures each, the RTL simulation's seconds aside) equals
that of the release 1.2 build of ``5781e6d``, with the same checks and item
counts. Every figure of the two recovered reports (91 and 95) equals that of
their serial recording runs on 8 jobs (run record ``lp-build-1``), whose
record check was not applicable then and passed here. So the earlier
releases repeat in every digit, and pairing the sign-offs changed nothing.

Own checks. They passed on all four hand-off sets, 172 items on the
recovered one: scan through the four chains of the tile (3,224 flops) and
of the block (40,998), the four-state reset run of both levels (431 and 863
cycles), flat timing in both modes at SS and FF, utilization, SLVT share,
outline and chain pins, insertion and skew at every corner, clock slew, the
tile views against the routed tile, and hand-off timing against sign-off,
which the recovered set runs in OpenSTA. The echo bench passed both seeds on
the 1.0 sources, on the 1.1 sources, which the grade shares, and on the
recovered sources. ``make handoff-lp`` found the recovered tile's abstract
equal to 1.1's outside its obstructions.

The recovered part against 1.1, from the release build:

=====================================  =====================  =====================
figure                                 1.1                    recovered
=====================================  =====================  =====================
power, tile / block                    8.711 / 107.975 mW     4.804 / 61.055 mW
tile clock / registers / logic         1.636 / 4.475 /        1.103 / 1.877 /
                                       2.601 mW               1.824 mW
tile leakage                           12.9 uW                14.7 uW
top's own clock / registers / logic    1.069 / 1.836 /        1.051 / 1.832 /
                                       0.536 mW               0.520 mW
setup at SS, tile / top                +33.8 / +53.4 ps       +32.2 / +55.1 ps
hold at FF, tile / top                 +7.1 / +4.2 ps         +6.2 / +5.9 ps
flat timing, func SS setup / FF hold   +33.7 / +5.9 ps        +28.3 / +5.9 ps
flat timing, shift SS setup / FF hold  +4,588.0 / +4.1 ps     +4,582.1 / +5.9 ps
tile insertion, SS / TT / FF           178.7 / 131.5 /        220.8 / 163.0 /
                                       106.0 ps               132.4 ps
tile skew, SS / TT / FF                10.5 / 8.7 / 8.0 ps    13.5 / 11.4 / 11.0 ps
block insertion, SS / TT / FF          388.8 / 306.3 /        434.7 / 341.1 /
                                       262.7 ps               292.0 ps
block skew, SS / TT / FF               34.4 / 43.2 / 50.1 ps  44.6 / 51.8 / 57.9 ps
aclk insertion, SS / TT / FF           361.9 / 270.1 /        401.5 / 298.9 /
                                       219.9 ps               242.2 ps
cells placed, tile / top's own         18,351 / 9,963         18,094 / 9,631
cells synthesized, tile / top          16,842 / 6,102         16,505 / 6,061
cell area, tile / top                  2,792.0 / 1,558.2 um²  2,804.9 / 1,541.1 um²
tile utilization                       57.3%                  57.6%
IR drop, tile / top                    0.26% / 1.00%          0.21% / 0.55%
=====================================  =====================  =====================

Power by unit in the tile, in mW (``scripts/power_breakdown.py`` on both
release reports):

=========================  =====  =========
unit                       1.1    recovered
=========================  =====  =========
window lists               1.556  0.602
free clock tree            1.263  0.545
lane 0                     1.580  1.054
lane 1                     1.462  0.949
merge bank                 0.936  0.371
merge work                 0.388  0.392
configuration staging      0.337  0.008
configuration active       0.292  0.004
chain output register      0.245  0.218
chain input register       0.213  0.195
partner stage              0.189  0.197
window lists, stage 8      0.149  0.127
I/O buffers                0.066  0.108
=========================  =====  =========

In the top's own 3.403 mW (3.441 mW in 1.1), the strip's clock tree draws
0.591 mW against 0.582 mW, since the strip's registers follow the tiles'
later clock, and the trunk 0.315 mW against 0.313 mW. The rest is within
0.02 mW of 1.1 unit by unit, as the top's sources are the 1.1 ones.

Not run. No proof compares the recovered tile with the 1.1 tile (run record
``lp-build-1``). No other DRC window draw was made on the recovered layouts
(36 of the tile's 63 windows and 183 of the top's 912).
