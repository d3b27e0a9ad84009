Release 1.1 timed at 0.9 ns
===========================

The first run of the 0.9 ns grade builds nothing. It times the routed
layouts of release 1.1, from the release build of commit ``8924541``, with
the grade's constraints: ``clk`` at 900 ps, ``aclk`` at 1.8 ns, the top's
port budgets as absolute times and the tile's chain ports at 0.54 ns. Sign-off
ran its slack, sdc, clocks, electrical and constrained checks on both levels
(``signoff run --only``, with configurations that point the grade's files at
the 1.1 build), and ``scripts/path_groups.tcl`` split the setup slack by
endpoint group on sign-off's own extraction at SS.

Sign-off's verdict lines::

    fail setup/func/SS: -0.066208 ns (at least 0), g_lane[1].u_lane.stage5_product_high[0]$_DFF_P_/QN
         to g_lane[1].u_lane.stage6_mass_wide[26]$_DFF_P_/D; 97 of 6451 endpoints miss, by 1.907 ns in all
    figures: period_ns=0.9 setup_slack_ns=-0.066208 hold_slack_ns=0.007127 timed_endpoints=13100

    fail setup/func/SS: -0.046557 ns (at least 0), u_status.counters[224]$_SDFF_PP0_/QN
         to u_status.counters[255]$_SDFF_PP0_/D; 32 of 5790 endpoints miss, by 0.3261 ns in all
    fail min_period/func/SS: -0.070393 ns (at least 0), gen_tile[0].u_tile/clk; 12 of 12 endpoints miss
    figures: period_ns=0.9 setup_slack_ns=-0.046557 hold_slack_ns=0.004187 timed_endpoints=11754

The sdc, clocks, electrical and constrained checks passed on both levels,
so the grade's constraints hold the budgets that the locked limits give.

Tile, worst setup slack by group and the worst path of each, in ps (cell and
wire delay of the data path, setup time, capture less launch clock latency,
and the path's cells as LVT / RVT / SLVT):

======================  =====  =======  =====  =====  =====  =====  =======
group                   timed  failing  worst  cells  wires  skew   flavour
======================  =====  =======  =====  =====  =====  =====  =======
chain input registers   94     0        145.5  117.2  17.4   -26.8  0/2/0
lane stage 1            36     0        32.9   799.5  2.6    -18.7  5/11/0
lane stage 2            138    10       -56.0  888.9  3.4    -9.7   20/3/0
lane stage 3            118    0        45.4   782.2  11.2   -8.3   2/14/0
lane stage 4            94     2        -11.1  853.6  1.8    -9.4   18/4/0
lane stage 5            112    39       -61.1  898.7  3.1    -4.8   7/9/0
lane stage 6            76     13       -66.2  911.9  2.9    -6.1   25/0/0
window lists            832    27       -37.8  864.7  5.1    -15.2  11/12/0
merge                   870    6        -7.9   835.5  4.9    -14.4  19/3/0
chain output registers  95     0        12.2   795.4  17.6   -14.9  18/3/0
output ports            99     0        113.7  208.2  9.7    1.6    2/1/0
======================  =====  =======  =====  =====  =====  =====  =======

The anchors, stage 7, the partner stage and the configuration have 140 ps
or more. Top, the same way:

====================  =====  =======  =====  =====  =====  ======  =======
group                 timed  failing  worst  cells  wires  skew    flavour
====================  =====  =======  =====  =====  =====  ======  =======
candidate buffer      1327   0        127.0  171.9  2.6    -51.8   0/4/0
result path           102    25       -12.0  288.9  17.3   -47.9   1/6/0
status counters       265    7        -46.6  882.8  4.3    -12.8   22/2/0
registers             232    0        418.4  352.4  11.8   -31.0   1/4/0
AXI slave             85     0        208.6  560.3  14.4   -31.5   1/10/0
configuration sender  279    0        89.8   731.8  15.6   -14.4   3/9/0
resets and divider    13     0        106.2  195.0  4.8    -48.1   0/5/0
tile inputs           1176   0        111.2  86.7   23.3   -182.7  0/2/0
output ports          89     0        232.9  218.2  19.5   0.6     1/3/0
====================  =====  =======  =====  =====  =====  ======  =======

Cause. Every failing path is cell delay: 850 to 910 ps of cells against 2 to
5 ps of wire, with the clock skew small or helping. The tile's are the
multiplier rows and ripple adders of lane stages 2, 4, 5 and 6, and the
compares of the window lists and the merge, already mostly LVT. The top's are
the 32-bit increments of the status counters, and the result registers'
reset from ``rst_n``, whose 500 ps budget leaves 400 ps inside at 0.9 ns.
The 1.1 tile's view carries the tile's own reg-to-reg minimum period, 70 ps
over 0.9 ns, which the top reads at each tile's clock pin.

Trial. In the same session, every LVT or RVT logic cell whose worst output
slack was negative was swapped for its SLVT twin, flops, clock gates and
clock buffers aside, and the timer run again. One round closed both:

=====  ================  ==============  ===============
level  cells swapped     setup after     SLVT share
=====  ================  ==============  ===============
tile   320               +0.03 ps        1.7% of 18,351
top    16                +0.50 ps        0.9% of 9,975
=====  ================  ==============  ===============

Fix. Threshold voltage closes the grade with a small share of SLVT, far
inside the 25% limit, so the plan keeps the released floorplan, placement,
trees and repair, synthesizes the 1.1 sources at 0.9 ns, and swaps logic
cells short of setup to SLVT ahead of each setup repair (specification,
Speed grade 0.9 ns). The trial was not signed off, and its hold at FF after
the swap was not timed.
