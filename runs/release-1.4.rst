Release 1.4
===========

Release 1.4 adds the spare-cell base to releases 1.0 to 1.3. Its release
build was ``make release`` on a fresh clone of commit ``a5c7258`` beside
the locked limits, with ``build/`` a link to a new, empty cache folder,
layout on 8 threads and nothing else running. It took 180.1 minutes
(10,803 s) and ended with exit 0. No stage, check or bench failed, so no
fix and no second run were needed.

The sign-offs ran as ``make signoff`` orders them: the grade's on 7 jobs
beside 1.0's on 8, the recovered part's on 7 beside 1.1's on 8, then the
base's tile (11 minutes) and top (23 minutes) alone on 15 jobs::

    SIGNOFF PASS dms_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dms_tile_fast: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dms_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS dms_top_fast: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS dms_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dms_tile_lp: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dms_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS dms_top_lp: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS dms_tile_spare: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dms_top_spare: 31 passed; not applicable: antenna, rebuilt, faults

All ten reports have ``"release": true``, and ``signoff/pending`` is
absent. The four power goals hold: 4.804 and 61.055 mW for the recovered
part (at most 7.84 and 97.17 mW), and 4.698 and 59.810 mW for the base (at
most 4.90 and 62.28 mW).

Against earlier runs. Every figure of the eight reports of 1.0 to 1.3 (86
to 95 figures each, the RTL simulation's seconds aside), and every check
with its item count, equals that of the release 1.3 build of ``6e41513``.
Every figure of the base's two reports (91 and 95) equals that of their
recording runs (tile on 8 jobs, top on 15; run record ``spare-build-1``),
whose record check was not applicable then and passed here. The base's
final DEFs are byte for byte those of the recording builds, and its hand-off
spare lists equal the committed lists.

Own checks. They passed on all five hand-off sets, 172 items on each of the
first four and 181 on the base's: scan through the four chains of the tile
(3,224 flops) and of the block (40,998), with the spare flops left out by
their connections, the four-state reset run of both levels (431 and 863
cycles), flat timing in both modes at SS and FF, utilization, SLVT share,
outline and chain pins, insertion and skew at every corner, clock slew, the
tile views against the routed tile, hand-off timing against sign-off, and
on the base the spare check of both levels::

    pass groups: 24 complete, 312 spares at their listed cell, place and orientation
    pass reach: 17882 cells within 15.0 um of a group, the farthest u_window_lists.lower_pt_sum\[9\]$_DFF_P_ at 14.34 um
    pass utilization: 57.70% with the spares counted (limit 58%)
    pass groups: 16 complete, 208 spares at their listed cell, place and orientation
    pass reach: 9276 cells of the control strip within 16.0 um of a group, ... at 15.04 um, 525 cells in the channels outside the rule

The echo bench passed both seeds on the 1.0, 1.1 and recovered sources,
and on the base's, which are the recovered ones. ``make handoff-spare``
found the base tile's abstract equal to 1.3's outside its obstructions.

The base against 1.3, from the release build:

=====================================  =====================  =====================
figure                                 1.3                    spare-cell base
=====================================  =====================  =====================
setup at SS, tile / top                +32.2 / +55.1 ps       +32.4 / +54.6 ps
hold at FF, tile / top                 +6.2 / +5.9 ps         +7.0 / +7.3 ps
flat timing, func SS setup / FF hold   +28.3 / +5.9 ps        +32.3 / +7.0 ps
tile insertion, SS / TT / FF           220.8 / 163.0 /        208.7 / 152.9 /
                                       132.4 ps               123.0 ps
tile skew, SS / TT / FF                13.5 / 11.4 / 11.0 ps  10.7 / 8.0 / 9.0 ps
block insertion, SS / TT / FF          434.7 / 341.1 /        421.3 / 329.2 /
                                       292.0 ps               281.1 ps
block skew, SS / TT / FF               44.6 / 51.8 / 57.9 ps  39.8 / 48.1 / 54.5 ps
aclk insertion, SS / TT / FF           401.5 / 298.9 /        400.0 / 295.0 /
                                       242.2 ps               237.7 ps
cells placed, tile / top's own         18,094 / 9,631         18,194 / 10,009
cell area, tile / top's own            2,804.9 / 1,541.1 um²  2,810.1 / 1,565.3 um²
tile utilization, spares counted       57.6%                  57.7%
hold buffers in the tile               575                    549
power, tile / block                    4.804 / 61.055 mW      4.698 / 59.810 mW
IR drop, tile / top                    0.21% / 0.55%          0.20% / 0.54%
spares, tile                           none                   24 groups, 312 cells,
                                                              27.99 um²
spares, top                            none                   16 groups, 208 cells,
                                                              18.66 um²
=====================================  =====================  =====================

The repair buffers that 1.3's timing-driven placement kept (specification,
Spare-cell base) are the area given back: 22.8 um² against 1.3, with 14.8
um² left under 58%.

Not run. No other DRC window draw was made on the base's layouts (36 of the
tile's 63 windows and 183 of the top's 912). The trial change in metal
alone (run record ``spare-trial-1``) is not part of the release build.
