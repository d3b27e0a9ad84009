First build of the spare-cell base
==================================

The spare-cell base is the recovered part of release 1.3 laid out again at
both levels with groups of spare cells (specification, Spare-cell base). The
tile's netlist is the recovered tile's synthesis, copied. A layout of the
tile took about 25 seconds from the floorplan to the final database and the
top about a minute, so each idea was judged on the placed and the routed
tile, and only the last layout went to sign-off.

Where the recovered tile grew
-----------------------------

The area of each stage of the routed 1.3 tile (build of release 1.3), read
from the stages' DEFs with the LEF sizes, fill left out, taps counted:

=========  ===========  ======================================================
stage      area, um²    what came in
=========  ===========  ======================================================
synthesis  2,380.1      plain flops
floorplan  2,638.9      taps (23.8) and the scan flops swapped in
global     2,722.5      66.0 from timing-driven placement, 17.9 port buffers
placed     2,717.0      repair after placement, less than it took out
clock      2,814.1      tree (58.3), 368 hold buffers, repair
routed     2,828.6      207 hold buffers on the global routes
=========  ===========  ======================================================

Against the floorplan netlist, the routed tile had 580 rebuffer cells (63.8
um²) and 121 remapped cells (13.2 um²), 185 cells taken out (16.6 um²),
575 hold buffers (45.2 um²), 294 clock buffers (58.3 um²) and cells sized
up by a net 10.5 um². The global stage's log shows where most of the
buffers came from::

    [INFO GPL-0107] Timing-driven: repair_design delta area: 61.659 um^2 (+2.36%)
    [INFO GPL-0107] Timing-driven: repair_design delta area: 4.345 um^2 (+0.16%)
    [INFO GPL-1014] Final placement area: 2681.16 (+2.52%)

The first pass buffers at an overflow of 0.35, with the cells still far
from their places, and the placement keeps what it put in.

Layout 1: spares with 1.3's settings
------------------------------------

The 24 groups went in at their grid points, each within 0.135 um, and the
rest of the flow was 1.3's. The placed tile had 2,752.2 um², 7.2 um² over
1.3's placed tile and the spares, and the routed tile 2,840.7 um² (57.84%),
under 58% by 8.0 um². The margin came from a smaller tree and fewer hold
buffers in this draw of the layout, not from any change.

The first placed tile went through sign-off's logic checks before any
routing (``signoff run signoff/dms_tile_spare.toml -D stage=placed --only
logic``)::

    PASS  size         2 of 2 items passed, 18 s
    PASS  structure    6 of 6 items passed, 18 s
    PASS  equiv        5 of 5 items passed, 36 s
    PASS  frozen       4 of 4 items passed, 37 s
    PASS  crossings    2 of 2 items passed, 38 s
    PASS  rtl          6 of 6 items passed, 274 s
            pass registers: 3224 of 3224 registers' next states proved equal to the synthesised netlist
            pass constant_output: 0 unlisted constant outputs
            pass clocked/func: 0 registers whose clock pin can switch and takes no clock of the SDC

The checks read the spares without an entry: the equivalence check pairs
the 3,224 registers of the RTL and leaves the unloaded spare flops out,
structure finds no constant output or undriven pin, and crossings sees the
spare flops' clock pins held constant. The flow's own constraint check
stopped the global stage, since check_setup names the 24 spare flops as
unclocked registers. The base's flow now leaves out of that report the
flops that are unused by their connections, and any other gap still stops
the run.

Layout 2: no buffers kept by the timing-driven placement
--------------------------------------------------------

The base's timing-driven placement weights nets by timing but leaves the
netlist alone (``-keep_resize_below_overflow 0``). The repair after
placement buffers on legal places, and put in 222 buffers for load and slew
(27.1 um²) where 1.3 had kept 580 from the placement:

==========================  =========  =========  =========
tile                        1.3        layout 1   layout 2
==========================  =========  =========  =========
placed, um²                 2,717.0    2,752.2    2,739.1
placed, setup at SS, ps     n/a        +52.7      +31.0
after the tree, um²         2,814.1    2,823.7    2,817.1
routed, um²                 2,828.6    2,840.7    2,833.8
utilization                 57.59%     57.84%     57.70%
hold buffers                575        515        549
==========================  =========  =========  =========

The routed tile of layout 2 has 18.5 um² less of repair buffers and cells
than 1.3 (net of what repair took out), 2.3 um² less of hold buffers, 3.1
um² less of clock tree and 1.3 um² more of upsized cells: 22.8 um² given
back against the 28.0 um² of the spares. The flow's own timing of the
final tile read +24.4 ps of setup at SS and +7.1 ps of hold at FF (1.3:
+20.6 and +6.2). Layout 2 is the base.

The top
-------

The top was laid out again over the base tile's views with the 16 groups
down the control strip, each within 0.135 um of its grid point. Its flow
is 1.3's, and its timing-driven placement keeps its own buffers as before,
since the top has no utilization limit. It took about a minute to the final
database. The spare check reads 9,276 cells of the strip within 15.04 um of
a group, and 525 cells in the channels, which no group reaches
(specification, Spare-cell base).

Sign-off
--------

The tile's first whole run failed only the record check, which had no row
for the new configuration. The run that recorded its figures, and the
top's, passed every check::

    SIGNOFF PASS dms_tile_spare: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dms_top_spare: 30 passed; not applicable: antenna, rebuilt, faults, record
    figures: ... cell_area_um2=2810.1 wire_length_um=95796 power_mw=4.6978 period_ns=1 setup_slack_ns=0.032387 hold_slack_ns=0.007026

==============================  ==============  ==============
figure                          1.3             spare-cell base
==============================  ==============  ==============
tile setup at SS / hold at FF   +32.2 / +6.2    +32.4 / +7.0 ps
top setup at SS / hold at FF    +55.1 / +5.9    +54.6 / +7.3 ps
tile power at TT                4.804 mW        4.698 mW
block power at TT               61.055 mW       59.810 mW
tile cells / area               18,094 /        18,194 /
                                2,804.9 um²     2,810.1 um²
top own cells / area            9,631 /         10,009 /
                                1,541.1 um²     1,565.3 um²
IR drop, tile / top             0.21% / 0.55%   0.20% / 0.54%
==============================  ==============  ==============

The own checks on the base's hand-off set (``make own-checks-spare``,
2 minutes 55 seconds) passed: the scan flush of every chain (806 flops each
in the tile, the 24 spare flops left out by their connections), the
four-state reset run, flat timing (+32.3 ps of setup at SS, +7.0 ps of
hold at FF), insertion and skew at every corner, clock slew, the SLVT
share, utilization (57.7%), the views within 7.0 ps of the routed tile, the
chain pins, the hand-off timing within 1.5 ps of sign-off, and the spare
check of both levels::

    pass groups: 24 complete, 312 spares at their listed cell, place and orientation
    pass reach: 17882 cells within 15.0 um of a group, the farthest u_window_lists.lower_pt_sum\[9\]$_DFF_P_ at 14.34 um
    pass utilization: 57.70% with the spares counted (limit 58%)
    pass reach: 9276 cells of the control strip within 16.0 um of a group, the farthest u_cand_buffer.gen_slot\[5\].slot_word\[61\]$_DFF_P_ at 15.04 um, 525 cells in the channels outside the rule

Not checked here: the base was not compared with the 1.3 layouts beyond
the frozen table and the own view check, and a change with a working
register on a spare flop was not tried (run record ``spare-trial-1``).
