Release build 1.0
=================

``make release`` on a fresh clone of commit ``8318b5e`` beside the locked
limits, whose ``build/`` was a link to a new, empty cache folder: both levels
from their sources to GDS, the hand-off set (``make views``), ``signoff run
--release`` on the tile and on the top (eight jobs each, one after the
other), ``make -k own-checks`` and ``make echo-bench``. The layout stages ran
on eight threads. The whole run took 52.2 minutes (3,133 s) and ended with
exit status 0. No stage, check or bench run failed.

Verdict and figures lines, with the release bars::

    figures: bench_cycles_per_event=25 bench_first_word_latency_cycles=61 synth_cells=16895 die_area_um2=5220.8 core_area_um2=4911.5 cell_area_um2=2790.6 wire_length_um=89095 power_mw=8.7077 period_ns=1 setup_slack_ns=0.033792 hold_slack_ns=0.007127 timed_endpoints=13100 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS dms_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    figures: bench_cycles_per_event=25 bench_first_word_latency_cycles=61 synth_cells=6078 die_area_um2=85045 core_area_um2=81980 cell_area_um2=1558.2 wire_length_um=60794 power_mw=107.93 period_ns=1 setup_slack_ns=0.053443 hold_slack_ns=0.004187 timed_endpoints=11754 exceptions=4 excepted_endpoints=4 max_delays_ns=11
    SIGNOFF PASS dms_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports carry ``"release": true``. Nothing stands in
``signoff/pending``, so nothing was open for the release. The layouts and
every figure equal those of ``clean-build-2``.

Hand-off set
------------

The hand-off SDC of each level, mode and corner was written from the final
layout and read into a fresh session on the hand-off netlist, parasitics,
Liberty and SDC alone. Its worst slacks against sign-off's (own check
``check-handoff``, excerpt)::

    pass handoff: dms_tile func ss setup 33.7 ps, sign-off 33.8 ps, difference -0.1 ps (limit 2)
    pass handoff: dms_tile func ff hold 7.1 ps, sign-off 7.1 ps, difference -0.0 ps (limit 2)
    pass handoff: dms_top func ss setup 53.4 ps, sign-off 53.4 ps, difference -0.1 ps (limit 2)
    pass handoff: dms_top shift ff hold 4.1 ps, sign-off 4.2 ps, difference -0.1 ps (limit 2)
    pass handoff: dms_top shift ss setup 4588.0 ps, sign-off 4586.5 ps, difference +1.5 ps (limit 2)
    hand-off timing: pass

All 24 comparisons are within 0.1 ps but the top's shift setup at SS, 1.5 ps
above sign-off's on a path with 4.6 ns of slack.

Own checks
----------

Every own check passed (excerpt)::

    scan: pass, 40998 flops on 4 chains
    reset: pass, every control output known from the end of the first reset on, in 863 cycles
    pass flat func ss setup: worst 33.7 ps, total 0.0 ps, 0 failing endpoints
    pass flat shift ff hold: worst 4.1 ps, total 0.0 ps, 0 failing endpoints
    pass clock: top clk insertion 388.8 ps (limit 595) at gen_tile[6].u_tile/g_lane[0].u_lane.anchor[2]$_DFFE_PP_/CLK, 40681 registers
    pass clock: top clk insertion 306.3 ps (limit 595) at gen_tile[5].u_tile/g_lane[0].u_lane.anchor[2]$_DFFE_PP_/CLK, 40681 registers
    pass clock: top clk insertion 262.7 ps (limit 595) at gen_tile[5].u_tile/g_lane[0].u_lane.anchor[2]$_DFFE_PP_/CLK, 40681 registers
    pass clock: top aclk insertion 361.9 ps (limit 714) at u_registers.settings[146]$_SDFFE_PP1P_/CLK, 317 registers
    pass views: 204 ports at ss, largest difference -7.8 ps at out_cand[10] setup (limit 10 ps)
    pass chain pins: 990 outputs line up with the next tile's inputs in both rows

The three insertion lines are SS, TT and FF. The echo bench passed both
seeds (20 faulty pushes counted in each).

Left unjudged: ``frozen``, ``rebuilt``, ``antenna`` and ``faults`` have
nothing to judge (no frozen or rebuilt view, no antenna rules in the kit, no
listed fault), and the tile has no macro and no lower level.
