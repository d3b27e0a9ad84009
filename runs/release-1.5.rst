Release 1.5
===========

Release 1.5 adds the change in metal alone on the spare-cell base to
releases 1.0 to 1.4. Its release build was ``make release`` on a fresh clone
of commit ``5f73731`` beside the locked limits, with ``build/`` a link to a
new, empty cache folder, an empty ``HOME``, layout on 8 threads (the metal
stages on 4) and nothing else running but document edits. It took 177.0
minutes (10,617 s) and ended with exit 0. No stage, check or bench failed,
so no fix and no second run were needed. The first release build of 1.5,
of ``5e3a374``, had stopped on 1.5's tile for want of the patched
synthesis (run record ``release-1.5-1``).

The sign-offs ran as ``make signoff`` orders them: the grade's on 7 jobs
beside 1.0's on 8, the recovered part's on 7 beside 1.1's on 8, then the
base's on 7 beside 1.5's on 8, tiles first. The last pair took 17 minutes
for the tiles and 36 for the tops::

    SIGNOFF PASS dms_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dms_tile_fast: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dms_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS dms_top_fast: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS dms_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dms_tile_lp: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dms_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS dms_top_lp: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS dms_tile_spare: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dms_tile_metal: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dms_top_spare: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS dms_top_metal: 31 passed; not applicable: antenna, rebuilt, faults

All twelve reports have ``"release": true``, and ``signoff/pending`` is
absent. The six power goals hold: 4.804 and 61.055 mW for the recovered
part (at most 7.84 and 97.17 mW), 4.698 and 59.810 mW for the base (at most
4.90 and 62.28 mW), and 4.698 and 59.819 mW for 1.5 (at most 4.74 and
60.41 mW).

Frozen, from the 1.5 reports: at each level 0 cells added, 0 removed, 0
resized and 0 moved against the released 1.4 layouts, 9 nets rerouted in
the tile and 24 in the top, and ports, pins, pin order, outline and
``base_layers`` with 0 changes. Each metal stage first compared its start
with the committed digest of the released 1.4 layouts and printed ``base
digest, tile: pass`` or ``base digest, top: pass``.

Against earlier runs. Every figure of the ten reports of 1.0 to 1.4 (86 to
95 figures each, the RTL simulation's seconds aside), and every check with
its verdict and item count, equals that of the release 1.4 build of
``a5c7258``. The 1.0 top's control mutants read 90% as in the 1.4 build:
the 95% of the first 1.5 build, where sign-off set mutant 110 aside (run
record ``release-1.5-1``), did not recur. Every figure of 1.5's two reports
(91 and 95) equals that of their recording runs, made one level at a time
with nothing beside them (run records ``metal-tile-1`` and
``metal-top-1``), whose record check was not applicable then and passed
here; so the side-by-side runs on 7 and 8 jobs gave what the serial runs
gave. The final DEFs of 1.0, 1.4 and 1.5 at both levels are byte for byte
those of the earlier builds (1.0 and 1.4 against the 1.4 release build, 1.5
against the recording builds).

Own checks. They passed on all six hand-off sets, 172 items on each of the
first four, 181 on the base's, and 181 and the framing flag's reset check
on 1.5's. Those of the first five sets print the same lines as in the 1.4
release build, and 1.5's the same lines as its development run. On 1.5's
set the spare check, the scan flush through the lengthened chain 0 and the
flag's four-state reset run read::

    pass use: 284 spares unused (inputs tied, outputs open), 4 used and held to the rules of the other cells
    pass use: 181 spares unused (inputs tied, outputs open), 11 used and held to the rules of the other cells
    scan: chain 0 has 10250 flops and shifts the pattern as sent
    scan: pass, 40999 flops on 4 chains
    flag: pass, 192 STATUS reads after the core resets, each known with FRAMING_ERROR 0

The paths through the used spares (``build/handoff-1.5/metal_paths.txt``)
read setup 575.9 and 581.5 ps at SS and hold 46.3 and 47.5 ps at FF in the
tile, and in the top setup 507.0 ps into the flag's flop, 745.1 ps from it
and 854.4 ps on its scan input at SS, and hold 21.6 ps at FF in both modes.
The echo bench passed both seeds on each of the six layout sets' sources.
``make handoff-metal`` found the 1.5 tile's abstract equal to 1.4's outside
its obstructions.

1.5 against 1.4, from the release build:

==================================  ========================  ========================
figure                              1.4                       1.5
==================================  ========================  ========================
tile setup at SS / hold at FF       +32.4 / +7.0 ps           +32.4 / +7.0 ps
top setup at SS / hold at FF        +54.6 / +7.3 ps           +49.3 / +7.3 ps
flat setup at SS / hold at FF       +32.3 / +7.0 ps           +32.3 / +7.0 ps
tile insertion SS / TT / FF         208.7 / 152.9 / 123.0 ps  208.7 / 152.9 / 123.0 ps
tile skew SS / TT / FF              10.7 / 8.0 / 9.0 ps       10.7 / 8.0 / 9.0 ps
block insertion SS / TT / FF        421.3 / 329.2 / 281.1 ps  421.3 / 329.2 / 281.1 ps
block skew SS / TT / FF             39.8 / 48.1 / 54.5 ps     39.8 / 48.1 / 54.5 ps
aclk insertion SS / TT / FF         400.0 / 295.0 / 237.7 ps  399.9 / 295.0 / 237.7 ps
power at TT, tile / block           4.698 / 59.810 mW         4.698 / 59.819 mW
IR drop, tile / top                 0.20% / 0.54%             0.20% / 0.54%
spares used, tile / top             0 / 0                     4 / 11
spares left, tile / top             288 / 192                 284 / 181
top chains 0 to 3 (flops)           10,249 / 10,250 /         10,250 / 10,250 /
                                    10,249 / 10,250           10,249 / 10,250
==================================  ========================  ========================

The spares counted are the gates and flops; each group's tie cell is not
counted, and 24 of the tile's 312 listed cells and 16 of the top's 208 are
ties.

Not run. No DRC window draw beyond sign-off's own was made on 1.5's
layouts. CI was not run within this build. Measured alone on a clean
clone, it took 26.3 minutes (1,580 s) on ``c699829``, whose checks the
release commit keeps, and 25.1 minutes (1,505 s) on ``f34162c``, which
only spreads the same 39 steps over the lanes in another way (README,
Building and testing).
