Release build 1.1
=================

``make release`` on a fresh clone of commit ``8924541`` beside the locked
limits, whose ``build/`` was a link to a new, empty cache folder. It built
both levels from their sources to GDS, the 1.1 ECO on the tile and the 1.1
top, both hand-off sets (``make views``), and then for each release
``signoff run --release`` on the tile and on the top (eight jobs each, one
after the other), ``make -k own-checks`` on that release's hand-off set and
the echo bench on that release's sources. The layout stages ran on eight
threads. Nothing else ran on the machine. The whole run took 107.8 minutes
(6,467 s) and ended with exit status 0. No stage, check or bench run failed,
so no fix was needed and the run was not repeated.

=============================================  ==========
step                                           wall time
=============================================  ==========
both levels to GDS, ECO, both hand-off sets    3.1 min
sign-off of ``dms_tile``                       15.3 min
sign-off of ``dms_top``                        30.9 min
own checks and echo bench, 1.0                 3.3 min
sign-off of ``dms_tile_eco``                   19.2 min
sign-off of ``dms_top_eco``                    33.0 min
own checks and echo bench, 1.1                 2.9 min
=============================================  ==========

Verdicts
--------

With the release bars, from ``build/signoff-NAME.txt``::

    SIGNOFF PASS dms_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dms_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS dms_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dms_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

All four reports carry ``"release": true``. Nothing stands in
``signoff/pending``, so nothing was open. The 1.0 figures equal those of
``release-1`` in every digit, so the 1.0 layouts repeat exactly. ``record``
passed at every configuration: each main figure lies within 2% of
``runs/signoff.csv``.

This is the first whole run of ``signoff/dms_top_eco.toml`` with the
released DEF, read into an OpenROAD database, as the start of its
``[frozen]`` table. Sign-off refuses a start that is the final layout byte
for byte, and the 1.1 top's final DEF is a copy of the 1.0 one, since the
top was not laid out again. The check compared the whole layout::

    PASS  frozen       25 of 25 items passed, 86 s
    PASS  goals        6 of 6 items passed, 0 s

Frozen figures
--------------

==============  ================  ===============
figure          ``dms_tile_eco``  ``dms_top_eco``
==============  ================  ===============
cells added     12                0
cells removed   0                 0
cells resized   0                 0
cells moved     0                 0
nets rerouted   49                0
==============  ================  ===============

The tile's items (ports, pins, pin order, outline, placement, clock tree)
have 0 changes each. The 49 rerouted nets are the 48 nets of the compare and
one neighbour, as in ``eco-1.1-1``, within the goal of 52. At the top, the
ports, netlist, clock tree, placement, base layers, pins, pin order, outline
and every layer from M1 to M9 with its vias have 0 changes: the top's layout
is that of 1.0.

Own checks and echo bench
-------------------------

Every own check passed on both hand-off sets, and the echo bench passed
both seeds on the 1.0 and on the patched sources (``bench: seed 1, 7721
cycles, 20 faulty pushes counted, 18 crossings judged, 9 not judged``, and
the same for seed 2). Excerpt of the 1.1 set::

    scan: pass, 3224 flops on 4 chains
    scan: pass, 40998 flops on 4 chains
    reset: pass, every control output known from the end of the first reset on, in 863 cycles
    pass flat func ss setup: worst 33.7 ps, total 0.0 ps, 0 failing endpoints
    pass flat shift ff hold: worst 4.1 ps, total 0.0 ps, 0 failing endpoints
    pass SLVT 0 of 18351 cells, 0.0% (limit 25%)
    pass views: 204 ports at ss, largest difference -7.8 ps at out_cand[10] setup (limit 10 ps)
    pass chain pins: 990 outputs line up with the next tile's inputs in both rows
    pass clock: top clk insertion 388.8 ps (limit 595) at gen_tile[6].u_tile/g_lane[0].u_lane.anchor[2]$_DFFE_PP_/CLK, 40681 registers
    pass clock: top clk skew 34.4 ps (limit 100), arrivals 325.1 to 359.5 ps
    pass handoff: dms_tile func ff hold 7.1 ps, sign-off 7.1 ps, difference -0.0 ps (limit 2)
    hand-off timing: pass

All 24 comparisons of the 1.1 hand-off set with sign-off lie within 0.3 ps
but the top's shift setup at SS, 1.5 ps above sign-off's on a path with
4.6 ns of slack, as at 1.0. The largest change of any table in the 1.1
Liberty views against 1.0 (``view_changes.txt``) is 0.75 ps at SS, 0.49 ps
at TT and 0.35 ps at FF, all on the setup arc of ``in_cand[28]``, and the
1.1 LEF equals the 1.0 LEF.

Before and after
----------------

Setup slack is at SS and hold slack at FF, the worst of both modes. Placed
cells are as sign-off counts them.

=============================================  ===================  ===================
figure                                         1.0                  1.1
=============================================  ===================  ===================
tile setup / hold slack (ps)                   +33.8 / +7.1         +33.8 / +7.1
top setup / hold slack (ps)                    +53.4 / +4.2         +53.4 / +4.2
flat setup / hold slack (ps)                   +33.7 / +4.1         +33.7 / +4.1
tile insertion / skew at SS (ps)               178.7 / 10.5         178.7 / 10.5
top clk insertion / skew at SS (ps)            388.8 / 34.3         388.8 / 34.4
top aclk insertion / skew at SS (ps)           361.9 / 2.8          361.9 / 2.8
tile views against routed tile, SS/TT/FF (ps)  7.8 / 5.1 / 3.6      7.8 / 5.1 / 3.6
tile / top power (mW)                          8.708 / 107.93       8.711 / 107.97
tile / top own cell area (um²)                 2,790.6 / 1,558.2    2,792.0 / 1,558.2
tile / top own placed cells                    18,339 / 9,963       18,351 / 9,963
tile / top synthesized cells                   16,895 / 6,078       16,842 / 6,102
tile / top die area (um²)                      5,220.8 / 85,045     5,220.8 / 85,045
=============================================  ===================  ===================

The synthesized counts are those of each release's RTL, which sign-off's
equivalence check compares with. The patched tile RTL synthesizes to 53
fewer cells than the 1.0 RTL, although it adds a compare; the cause was not
analysed, and the 1.1 layout is the 1.0 layout plus twelve cells. The top's
power holds the twelve tiles' power from their views, which is where its
rise of 0.04 mW comes from.

What the sign-off notes say
---------------------------

Three notes of the sign-off reports bound what was checked, at 1.0 and 1.1
alike. They are not failures, and they were not recorded for 1.0:

- ``drc`` runs the flow's KLayout deck on a sample of 10 um windows: 36 of
  the tile's 63 and 183 of the top's 912 in this run, as sign-off does for
  every ASAP7 die of more than 36 windows. After the run, ``signoff run
  --only drc`` drew other windows of the 1.1 layouts of this build with
  ``--seed`` 2, 3 and 4 on ``dms_tile_eco`` and 2 and 3 on ``dms_top_eco``,
  each with its own ``--out``. Every draw passed (``PASS  drc  3 of 3 items
  passed``). Which windows the draws shared was not counted, so some
  windows, the top's above all, may still be unchecked.
- ``rtl`` on the tile rests 123 of its 9,767 compare points on 20,000 random
  cycles instead of a proof, among them bits 10 to 12 of ``stage2_dist``,
  the cone distance. ``equiv``, which compares the final netlist with the
  synthesized one, carries no such note. In the same build, the equivalence check proved
  the 1.1 tile's final netlist equal to the patched RTL (``make
  tile-eco-equivalence``: ``Verdict: EQUIVALENT (exit 0)``).
- The mutants checks keep the survivors listed in the README: three in the
  tile's draw, three in the top's and two in its control draw, the same at
  1.0 and 1.1.

CI
--

After the release run, ``.ci/run`` was timed on a clean clone of
``8924541`` with nothing else running: 23.7 minutes (1,419 s), all ten
steps passing. The tile lane, on three jobs, ended 255 s after the slower
top lane. With that lane on five jobs, so that the three lanes take the 15
cores, a clean clone of ``4ed8e7c`` took 19.3 minutes (1,160 s) alone, all
ten steps passing, with the top lanes at 1,087 s and 1,160 s and the tile
lane at 1,023 s. No check was dropped.
