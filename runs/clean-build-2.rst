Second clean build of both levels
=================================

``make signoff`` on a fresh clone of commit ``8908442`` beside the locked
limits, whose ``build/`` was a link to a new, empty cache folder: both levels
from their sources to GDS, the hand-off views, ``signoff run`` on the tile
and on the top (eight jobs each, one after the other), ``make -k
own-checks`` and ``make echo-bench``. The layout stages ran on eight
threads. The whole run took 51.2 minutes (3,069 s) and ended with exit
status 0, with no stage or check failing.

Verdict and figures lines::

    figures: bench_cycles_per_event=25 bench_first_word_latency_cycles=61 synth_cells=16895 die_area_um2=5220.8 core_area_um2=4911.5 cell_area_um2=2790.6 wire_length_um=89095 power_mw=8.7077 period_ns=1 setup_slack_ns=0.033792 hold_slack_ns=0.007127 timed_endpoints=13100 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS dms_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    figures: bench_cycles_per_event=25 bench_first_word_latency_cycles=61 synth_cells=6078 die_area_um2=85045 core_area_um2=81980 cell_area_um2=1558.2 wire_length_um=60794 power_mw=107.93 period_ns=1 setup_slack_ns=0.053443 hold_slack_ns=0.004187 timed_endpoints=11754 exceptions=4 excepted_endpoints=4 max_delays_ns=11
    SIGNOFF PASS dms_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

With the locked limits beside the clone, ``lock`` passed at both levels (the
two locked files equal their copies in ``signoff/``), which the first clean
build could not judge. ``goals`` passed on both outlines (5,220.8 of at most
5,221 um², 85,045 of at most 85,045 um²). Every figure equals the first
clean build's, so the layouts repeat exactly.

==========================  ==============================  ===================
check                       dms_tile                        dms_top
==========================  ==============================  ===================
coverage, lines / branches  100% / 100%                     99.3% / 99.2%
mutants, all / control      28 of 30 / 19 of 20             27 of 30 / 18 of 20
==========================  ==============================  ===================

The echo bench passed both seeds (``bench: seed 1, 7721 cycles, 20 faulty
pushes counted, 18 crossings judged, 9 not judged``). The own checks all
passed, with the same figures as in ``clean-build-1``: scan shift through
the 4 chains of 10,249 and 10,250 flops, every control output known after
reset, flat timing (setup +33.7 ps at SS, hold +4.1 ps at FF), insertion
388.8 ps and skew 34.3 ps at the top, and the tile views within 7.8 ps of
the routed tile.

Left unjudged: ``frozen``, ``rebuilt``, ``antenna`` and ``faults`` have
nothing to judge (no frozen or rebuilt view, no antenna rules in the kit,
no listed fault), and the tile has no macro and no lower level. The
hand-off set of this commit still copied the project's SDC, which sources a
procedure of the sign-off install; the release build replaces it.
