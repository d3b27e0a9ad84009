First clean build of both levels
================================

``make signoff`` on a fresh clone of commit ``0392e54`` whose ``build/`` was
a link to a new, empty cache folder: both levels from their sources to GDS,
the hand-off views, ``signoff run`` on the tile and on the top (eight jobs
each, one after the other), then ``make -k own-checks``. The layout stages
ran on eight threads. The whole run took 47.0 minutes (2,819 s) and ended
with exit status 0. Nothing had to be fixed: every stage and check passed on
the first attempt.

Verdict and figures lines::

    figures: bench_cycles_per_event=25 bench_first_word_latency_cycles=61 synth_cells=16895 die_area_um2=5220.8 core_area_um2=4911.5 cell_area_um2=2790.6 wire_length_um=89095 power_mw=8.7077 period_ns=1 setup_slack_ns=0.033792 hold_slack_ns=0.007127 timed_endpoints=13100 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS dms_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    figures: bench_cycles_per_event=25 bench_first_word_latency_cycles=61 synth_cells=6078 die_area_um2=85045 core_area_um2=81980 cell_area_um2=1558.2 wire_length_um=60794 power_mw=107.93 period_ns=1 setup_slack_ns=0.053443 hold_slack_ns=0.004187 timed_endpoints=11754 exceptions=4 excepted_endpoints=4 max_delays_ns=11
    SIGNOFF PASS dms_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Both ``goals`` checks passed against the outlines in the locked limits
(5,220.8 of at most 5,221 um² and 85,045 of at most 85,045 um²). The
layouts, and every figure above, are the same as in ``tile-signoff-1`` and
``top-signoff-1``, so the flow repeats exactly from an empty folder at eight
threads.

==========================  ==============================  =================
check                       dms_tile                        dms_top
==========================  ==============================  =================
coverage, lines / branches  100% / 100%                     99.3% / 99.2%
mutants, all / control      28 of 30 / 19 of 20             27 of 30 / 18 of 20
longest check               mutants, 836 s                  mutants, 1,758 s
==========================  ==============================  =================

The top's survivors are 8 (the phi fold of anchor 23), 9 (tile 0's
candidate counter end constant), 14 (bit 4 of the ``ECHO_ERRORS`` sum) and,
in control logic, 105 and 110 in tile 9. ``top-function-echo-1`` gives the
reasoning for 9 and the bench that catches 14 outside sign-off.

Own checks, all passing (excerpt)::

    scan: pass, 3224 flops on 4 chains
    scan: pass, 40998 flops on 4 chains
    reset: pass, every control output known from the end of the first reset on, in 863 cycles
    pass flat func ss setup: worst 33.7 ps, total 0.0 ps, 0 failing endpoints
    pass flat func ff hold: worst 5.9 ps, total 0.0 ps, 0 failing endpoints
    pass flat shift ff hold: worst 4.1 ps, total 0.0 ps, 0 failing endpoints
    pass clock: top clk insertion 388.8 ps (limit 595) at gen_tile[6].u_tile/g_lane[0].u_lane.anchor[2]$_DFFE_PP_/CLK, 40681 registers
    pass clock: top clk skew 34.3 ps (limit 100), arrivals 325.1 to 359.5 ps
    pass views: 204 ports at ss, largest difference -7.8 ps at out_cand[10] setup (limit 10 ps)

Not checked in this run: the clone had no locked limits beside it, so the
``lock`` check of both levels reported N/A (the limits in ``signoff/`` are
a copy taken in the commit built here). The echo bench was not yet part of
``make signoff``. The ``frozen``, ``rebuilt``, ``antenna`` and ``faults``
checks have nothing to judge here (no frozen view, no rebuilt view, no
antenna rules in the kit, no listed fault).
