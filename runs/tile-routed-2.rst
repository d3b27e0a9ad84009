Tile on the resized outline
===========================

The outline was cut from 81.0 × 64.8 um to 78.4 × 62.64 um of core (1,452
sites by 232 rows) so that the routed tile sits at the specification's 58%
(see the first routed tile's record). Nothing else changed. The whole tile
flow from synthesis to GDS reran in 26 s on 8 threads.

``signoff run signoff/dms_tile.toml --only
slack,electrical,clocks,placement,routing``::

    PASS  placement    4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  slack        30 of 30 items passed
    PASS  electrical   13 of 13 items passed
    PASS  clocks       10 of 10 items passed
    figures: die_area_um2=5220.8 core_area_um2=4911.5 cell_area_um2=2793.1
    setup_slack_ns=0.025728 hold_slack_ns=0.006192

==========================  ===============  ===============
figure                      first outline    resized
==========================  ===============  ===============
utilization                 53.7%            57.4%
placed cells                18,545           18,377
setup slack, SS             +33.7 ps         +25.7 ps
hold slack, FF              +6.9 ps          +6.2 ps
clock insertion (mean)      155 ps           151 ps
clock skew                  8.7 ps           9.8 ps
clock slew at TT            27.4 ps          27.8 ps
router violations           0                0
==========================  ===============  ===============

The denser placement cost 8 ps of setup slack and no hold. Both modes and all
three corners pass. Lock, function, logic, power, IR, DRC and LVS were not
part of this run.
