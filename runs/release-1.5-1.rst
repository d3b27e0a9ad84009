First release build of 1.5
==========================

``make release`` ran on a fresh clone of commit ``5e3a374`` beside the
locked limits, with ``build/`` a link to a new, empty cache folder and
layout on 8 threads. It stopped after 143.5 minutes, with the sign-offs of
the spare-cell base's tile and 1.5's tile, which ran side by side on 7 and
8 jobs::

    SIGNOFF PASS dms_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dms_tile_fast: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dms_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS dms_top_fast: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS dms_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dms_tile_lp: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dms_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS dms_top_lp: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS dms_tile_spare: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL dms_tile_metal (not signed off): 25 passed; failed: gatesim, size, equiv, record; not applicable: macros, antenna, rebuilt, levels, faults

Cause. The four failures have one cause::

    ERROR size         0 of 1 items passed, 0 s
            error run: files.synth: there is no file build/dms_tile_metal/synth.v

``make metal`` built everything of 1.5 that sign-off reads but the patched
tile's synthesis, which the tile's configuration names as ``files.synth``.
The development builds had made it by hand (``make tile-metal-synth``)
before the first sign-off, so no earlier run showed the gap. ``make
metal`` now builds it (commit ``c699829``), and a clean release build is
to run again.

What the stopped build still shows. The eight reports of 1.0 to 1.3 and the
base tile's equal those of the release 1.4 build of ``a5c7258`` in every
figure and every check's item count, with one exception: the 1.0 top's
control mutants read 19 of 20 caught (95%) against 18 of 20 (90%) in 1.4's
build. Sign-off set control mutant 110 (``tile_index_r[3]`` of tile 9 stuck
at 1, a survivor in 1.4's build) aside by its rule this time and drew
another, which the bench caught. The RTL, bench, configuration and
sign-off version (1.6d) are the same, so this is sign-off's own variation,
and the figure stays well within the bar of 70%. The base tile's report,
run on 7 jobs beside 1.5's tile, equals its serial run of 1.4's build.
1.5's tile report equals its recording run in every figure that it
measured; the four figures that need ``files.synth`` were missing.
