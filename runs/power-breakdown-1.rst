Power of release 1.1 by class and unit
======================================

This run splits sign-off's power of the release 1.1 layouts (``dms_tile_eco``
and ``dms_top_eco``) by cell class and by unit, ahead of any change for the
power recovery (architecture, Power recovery). Nothing was built or signed
off again. We read the release 1.2 build of commit ``5781e6d`` (run record
``release-1.2``) and ran the new ``scripts/power_breakdown.py`` on each
level's power folder, its final netlist and the activity file that the power
run read::

    python3 scripts/power_breakdown.py build/signoff/dms_tile_eco/power/instances.tsv \
        build/dms_tile_eco/final.v build/signoff/dms_tile_eco/activity/activity.tcl tile /tmp/tile-power.txt
    python3 scripts/power_breakdown.py build/signoff/dms_top_eco/power/instances.tsv \
        build/dms_top_eco/final.v build/signoff/dms_top_eco/activity/activity.tcl top /tmp/top-power.txt \
        --macro dms_tile=build/signoff/dms_tile_eco/report.json

Both exited 0 in 5 and 9 seconds. Every figure below is from their output.

What sign-off measured
----------------------

Sign-off prices each instance at TT with the extracted parasitics and the
toggle rates of the locked bench's ``workload`` run (seed 1, 320 crossings
back to back with random fields, 8,323 cycles at 1 ns). That run is a
simulation without cell delays, so glitch power is left out. The tile's
activity is that of tile 0, where the bench check places the netlist
(``dms_tb.dut.gen_tile[0].u_tile``). The reports' own lines::

    power/total: 8.711 mW on the run test=workload, mode func, corner TT
    power/total: 108 mW on the run test=workload, mode func, corner TT
    note: each dms_tile counts with the 8.711 mW of its own run

The top's ``power_mw`` is therefore its own cells plus twelve times the tile's
``power_mw``. Its instance table lists the tile macros at zero, and the
script puts the tile report's figure in their place, as sign-off does::

    12 x dms_tile at 8.711 mW each from its own report = 104.534 mW, sign-off macro_power_mw 104.534 mW; own cells 3.441 mW

So every tile counts at tile 0's activity. Tile 0's lanes hold anchors 0 and
1, which pair with 23 and 22 later candidates, the most of any tile (tile
11's pair with 1 and 0). The recovery target is set on sign-off's figure, so
it is tile 0's power that must come down.

How the script splits it
------------------------

Classes come from the Liberty views that the power run read. Registers are
cells with a flip-flop or latch group (here only the scan flops ``SDFHx*``).
The clock network is every buffer, inverter and integrated clock gate reached
from ``clk`` before a register or tile clock pin. Logic is every other cell
with a signal pin. Fill, tap and decap cells have no signal pin and zero
power and count nowhere (a cell without pins that drew power would stop the
script). Leakage stands in its own column. At both levels the class totals
equal sign-off's own clock, sequential and combinational figures to the
microwatt.

Units. Registers go to a unit by their hierarchical name. A logic cell
follows its fan-out forward through logic to the first register inputs
(D, SE, SI), clock gate enables, tile macro inputs or output ports, and its
power is split evenly over the units that it reaches. A clock gate's
enable logic goes with the gate. These units are defined by what their logic
feeds:

* tables: logic that ends only at ``stage3_cosh`` and ``stage3_cos``, the two
  lookups.
* multiplier: logic that ends at the stage 5 partial products or the stage 6
  sum. The 9 by 9 pT product and the distance squares of stage 2 stay in
  stage 2.
* stage 8 logic: logic that ends only at the window lists' stage 8 registers
  and is fed by one lane's registers (window compares and mass code). The
  swap compare reads both lanes and stays with the lists.
* I/O buffers: the port buffers that the flow names ``inputN`` and
  ``outputN``.
* tile links: logic that ends at tile macro inputs (ties and buffers between
  tiles).

Clock. A clock gate and every buffer behind it go to the units that it
clocks, in proportion to the clock pins below each cell. The free tree is the
``clock tree`` row. At the top, buffers that reach a tile clock pin are the
``clock trunk`` and the rest is the ``strip clock tree``. The free tree is
also spread over units by clock pins in a column of its own (free tree mW),
which is not added to the unit's total.

Flop internal power is split by a least-squares fit over every flop of one
cell: internal = a × clock cycles + b × Q transitions + c × D transitions.
For ``SDFHx1`` it gives 1.24 fJ a clock cycle at both levels, 0.82 and 0.70
fJ a Q transition and 0.49 and 0.57 fJ a D transition, with 1.3% mean
error. Cells with fewer than 20 flops (the tile's 8 ``SDFHx4``, the top's 14
``SDFHx2`` and 2 ``SDFHx4``) take the fit over all flops of their level
(1.24 fJ a clock cycle at both). The clock pin and D pin columns are a and c
times each flop's rates.

The script fails on a missing input, a line that it cannot read, an instance
that gets no unit, a netlist that does not match the power table, and a total
more than 0.5% from ``power_mw``. Both levels came to 0.000%. It was run once
on each of four bad inputs, three of them a copy of the tile's power folder
with its table changed. Each run ended with exit 1 and wrote no output:

* the tile's table cut at 3,000,000 bytes:
  ``instances.tsv:59879: expected 6 fields, found 1``
* the table cut at line 60,000:
  ``34009 instances are in only one of the power table and the netlist``
* the window lists' rows set to zero:
  ``the instances add up to 11.27% off sign-off's power_mw``
* the top without ``--macro``:
  ``gen_tile[0].u_tile is a dms_tile macro, whose report was not given``

One tile cell reaches nothing. The tie cell ``_31036_`` drives a net with no
load. It is listed as ``unloaded logic`` (0.000 mW) and is not dropped.

Tile
----

Classes, in mW (leakage in uW):

=============  ======  ========  =========  =======  =====  =======
class          cells   internal  switching  leakage  total  share %
=============  ======  ========  =========  =======  =====  =======
clock network  154     0.538     1.097      0.4      1.636  18.8
registers      3,224   4.211     0.255      8.4      4.475  51.4
logic          14,973  0.959     1.637      4.1      2.601  29.9
all            18,351  5.709     2.990      12.9     8.711  100.0
=============  ======  ========  =========  =======  =====  =======

Lane units, lane 0 / lane 1. A stage's figure holds its registers, the logic
that feeds them and its share of the lane's clock gate and gated branch.
Edges and changes are per register in 25 cycles. Clock pin is the flops' own
clock pin power from the fit:

=============  =========  =============  ===========  ===========  ===========  =============
part           registers  mW             share %      edges in 25  Q changes    clock pin mW
=============  =========  =============  ===========  ===========  ===========  =============
anchor         47         0.081 / 0.078  0.9 / 0.9    20.0 / 18.4  0.46 / 0.44  0.046 / 0.043
stage 1        18         0.096 / 0.086  1.1 / 1.0    20.0 / 18.4  9.24 / 8.53  0.018 / 0.016
stage 2        69         0.299 / 0.285  3.4 / 3.3    20.0 / 18.4  7.95 / 7.33  0.068 / 0.063
stage 3        59         0.122 / 0.113  1.4 / 1.3    20.0 / 18.4  7.75 / 7.14  0.058 / 0.054
stage 4        47         0.116 / 0.111  1.3 / 1.3    20.0 / 18.4  7.30 / 6.73  0.047 / 0.043
stage 5        56         0.111 / 0.101  1.3 / 1.2    20.0 / 18.4  6.28 / 5.79  0.055 / 0.051
stage 6        38         0.075 / 0.068  0.9 / 0.8    20.0 / 18.4  6.60 / 6.06  0.038 / 0.035
stage 7        35         0.079 / 0.070  0.9 / 0.8    20.0 / 18.4  7.17 / 6.58  0.035 / 0.032
valid flags    8          0.021 / 0.020  0.2 / 0.2    25.0 / 25.0  5.99 / 5.63  0.010 / 0.010
tables         none       0.300 / 0.279  3.4 / 3.2
multiplier     none       0.218 / 0.193  2.5 / 2.2
stage 8 logic  none       0.061 / 0.058  0.7 / 0.7
whole lane                1.580 / 1.462  18.1 / 16.8
=============  =========  =============  ===========  ===========  ===========  =============

The tables hold 1,182 and 1,183 cells and the multipliers 747 and 730.

The other units:

=====================  =========  =====  =======  ===========  ==========  =========  =========
unit                   registers  mW     share %  edges in 25  Q changes   clock pin  free tree
                                                               in 25       mW         mW
=====================  =========  =====  =======  ===========  ==========  =========  =========
partner stage          60         0.189  2.2      23.2         9.68        0.069      0.001
window lists stage 8   64         0.149  1.7      25.0         7.75        0.079      0.033
window lists           768        1.556  17.9     25.0         0.54        0.951      0.399
merge work             222        0.388  4.5      25.0         1.95        0.275      0.115
merge bank             648        0.936  10.7     25.0         0.29        0.802      0.337
configuration staging  264        0.337  3.9      25.0         0.05        0.327      0.137
configuration active   231        0.292  3.4      25.0         0.00        0.286      0.120
apply token            7          0.009  0.1      25.0         0.01        0.009      0.004
chain input register   99         0.213  2.4      25.0         5.55        0.123      0.051
chain output register  95         0.245  2.8      25.0         7.17        0.118      0.049
counters and control   12         0.027  0.3      25.0         5.45        0.015      0.006
I/O buffers            none       0.066  0.8
clock tree (free)      none       1.263  14.5
=====================  =========  =====  =======  ===========  ==========  =========  =========

The window lists' logic holds 4,031 cells and 0.575 mW, and the bank's 1,557
cells and 0.112 mW. By cell name, the router's repair buffers (``rebuffer``,
533 cells) draw 0.359 mW, most of it in the lists (0.159) and the bank
(0.097), and the hold buffers (617 cells) draw 0.095 mW.

Clock branches. The free tree has 123 cells and clocks 2,426 flops and the
three gates. Each gate counts in its own branch:

===================  =====  =====  ==========  =================  ==============
branch               cells  mW     clock pins  GCLK transitions   edges in % of
                                               a cycle            cycles
===================  =====  =====  ==========  =================  ==============
free tree            123    1.263  2,426       2.0000             100.0
lane 0 gate          12     0.159  369         1.5985             79.9
lane 1 gate          12     0.150  369         1.4721             73.6
partner stage gate   7      0.064  60          1.8553             92.8
===================  =====  =====  ==========  =================  ==============

Top
---

Classes, in mW (leakage in uW). Own % is the share of the top's own 3.441 mW:

=============  =====  ========  =========  =======  =======  =======  =====
class          cells  internal  switching  leakage  total    share %  own %
=============  =====  ========  =========  =======  =======  =======  =====
clock network  234    0.540     0.526      2.0      1.069    1.0      31.1
registers      2,310  1.766     0.064      6.4      1.836    1.7      53.4
logic          7,419  0.282     0.253      1.1      0.536    0.5      15.6
tile macros    12     68.502    35.876     154.7    104.534  96.8
all            9,975  71.090    36.720     164.2    107.975  100.0
=============  =====  ========  =========  =======  =======  =======  =====

Units. The chain head is ``chain_cand`` and ``chain_first`` with the read
mux that feeds them. The configuration chain's head registers stay in the
configuration sender:

======================  =========  =======  =====  ===========  =========  =========  =======  =========
unit                    registers  mW       own %  edges in 25  Q changes  clock pin  D pin    free tree
                                                                in 25      mW         mW       mW
======================  =========  =======  =====  ===========  =========  =========  =======  =========
candidate buffer input  126        0.414    12.0   25.0         10.04      0.157      0.029    0.086
candidate buffer slots  1,152      0.619    18.0   1.0          0.48       0.059      0.320    0.008
chain head              49         0.173    5.0    25.0         11.19      0.061      0.012    0.033
configuration sender    279        0.351    10.2   25.0         0.01       0.346      0.000    0.190
settings registers      232        0.243    7.1    12.5         0.00       0.144      0.000    0.000
AXI slave               85         0.090    2.6    12.5         0.03       0.053      0.000    0.000
status counters         272        0.346    10.1   25.0         0.07       0.338      0.000    0.185
result path             102        0.216    6.3    25.0         6.27       0.127      0.015    0.069
reset and divider       13         0.022    0.6    25.0         3.84       0.016      0.001    0.009
tile links              none       0.011    0.3
I/O buffers             none       0.062    1.8
strip clock tree        none       0.582    16.9
clock trunk             none       0.313    9.1
tiles                   12 macros  104.534
all                     2,310      107.975
======================  =========  =======  =====  ===========  =========  =========  =======  =========

The AXI registers run on ``aclk``, behind the divider's gate, whose share
(0.131 mW with 17 buffers behind it) they carry. The strip's free tree has
62 cells for 841 flops and the 13 gates, and the trunk 55 cells for the 12
tile clock pins. The twelve slot gates open in 4.1% of cycles (0.0819 GCLK transitions
a cycle), and the ``aclk`` gate in 50.1%. The 3,063 hold buffers draw
0.227 mW, most of it ahead of the candidate buffer's input registers (0.160)
and slots (0.041).

Toggle rates
------------

Rates are in transitions a cycle (the activity's rate over 10\ :sup:`9`).

Control inputs over the 8,323 cycles of the run. ``in_first`` is high in 320
cycles (once a crossing), ``in_cfg_valid`` in 66 (two pushes of 33 bytes),
``in_cfg_apply`` in 2, and ``rst_n`` is low for 20. At the top
``s_axi_awvalid`` is high in 64 cycles and ``s_axi_arvalid`` in 36.

Valid flags. Stages 1 and 2 hold a counted pair while ``pair_valid[1]`` and
``pair_valid[2]`` are high, and stages 3 to 7 while ``pair_valid[3]`` to
``pair_valid[7]`` are high, after the isolation and duplicate checks:

==================  ==============  ==============
register            lane 0          lane 1
==================  ==============  ==============
anchor_valid        0.0054, 91.3%   0.0068, 88.3%
pair_valid[1..2]    0.2744, 56.6%   0.2396, 50.1%
pair_valid[3..7]    0.2727, 33.7%   0.2629, 32.3%
==================  ==============  ==============

The percentages are cycles with Q high. The plan expected a counted pair in
about 63% of cycles and lane 0's gate open in about 83% (design review, Power
recovery plan, P1). The workload gives 56.6% and 79.9%.

Edges a cycle in each lane stage, against the edges that load a counted pair:

=========  =========  ============  ===========  ============  ===========
stage      registers  lane 0 edges  with a pair  lane 1 edges  with a pair
=========  =========  ============  ===========  ============  ===========
1          18         14.4          10.2         13.2          9.0
2          69         55.1          39.0         50.8          34.5
3          59         47.2          19.9         43.4          19.1
4          47         37.6          15.8         34.6          15.2
5          56         44.8          18.8         41.2          18.1
6          38         30.4          12.8         28.0          12.3
7          35         28.0          11.8         25.8          11.3
no pair               129.0                      117.5
anchor     47         37.6          1.8          34.6          1.8
=========  =========  ============  ===========  ============  ===========

Stages 1 to 7 take 246.6 edges a cycle without a pair, which is 0.306 mW on
their clock pins at the fitted energy. The plan named some 240. The anchors
take 37.6 and 34.6 edges a cycle for 1.8 captures each, so a gate of their
own would remove nearly all of their edges (design review, P3).

Registers that hold. A register group's clock edges against how often its
RTL loads a new value, and how often a bit changes on the workload. Median
bits, in transitions a cycle, are 0.34 to 0.39 in lane 0's stages 1 to 7,
0.0137 in the lists (``lists[417]``), 0.0685 in the merge work register,
0.0053 in the bank, 0.0018 in staging and 0.0001 in the active settings:

=========================  ======================================  ===========  ==============
group                      loads a new value                       edges in 25  bit changes
                                                                                in 25
=========================  ======================================  ===========  ==============
lane stages 1 to 7         every gated edge                        20.0 / 18.4  5.79 to 9.24
lane anchor                at capture, once a crossing             20.0 / 18.4  0.46 / 0.44
window lists               every cycle, changed by a hit or clear  25.0         0.54
merge work                 every cycle, changed while merging      25.0         1.95
merge bank                 lists final and 4 window ends, 5 of 25  25.0         0.29
configuration staging      each byte, 66 cycles of the run         25.0         0.05
configuration active       the apply token, 2 cycles of the run    25.0         0.00
candidate buffer slots     once a crossing, behind its gate        1.0          0.48
configuration sender       a software push                         25.0         0.01
status counters            every cycle, changed by an event        25.0         0.07
=========================  ======================================  ===========  ==============

In the tile, the free-running groups that change less than once in 25 cycles
(window lists, merge bank, both configuration images, apply token) are 1,918
of the 3,224 flops::

    1918 flops, 2.435 mW in the flops, 2.374 mW of it on clock pins, 0.997 mW of free tree, 3.131 mW in all with their logic

At the top they are the configuration sender and the status counters::

    551 flops, 0.689 mW in the flops, 0.684 mW of it on clock pins, 0.375 mW of free tree, 0.697 mW in all with their logic

What the breakdown points at
----------------------------

The tiles are 96.8% of the block figure, so most of the 10% must come from
the tile. Half of the tile (4.475 mW) is in its flops, and most of that is
clock pin power of flops that hold. The window lists (1.556 mW) and the
merge bank (0.936 mW) are the two largest units apart from the clock tree,
and neither is among the plan's candidates. Both sit on the free clock. The lists load
every cycle while a bit changes 0.54 times in 25, and the bank loads in 5 of
25 cycles. Gates on their loads could recover most of their clock pin power
(0.951 and 0.802 mW) and part of their free tree (0.399 and 0.337 mW). Note
that the lists take ``lists_next`` every cycle, so their gate needs an enable
in the RTL (a hit or the clear), a change that the plan would have to add. The
configuration images, which the plan names, draw 0.337 mW (staging) and
0.292 mW (active) plus 0.137 and 0.120 mW of free tree, and load in 66 and 2
cycles of the whole run.

A gate per lane stage on the valid flag would remove 246.6 edges a cycle,
0.306 mW on clock pins. It would also hold the operands of the tables and
multipliers (0.300 and 0.218 mW of logic in lane 0) in idle slots, a saving
that this breakdown cannot measure.

At the top, 3.441 mW must come down to 3.09 mW. The strip's tree draws
0.582 mW and the trunk 0.313 mW. The configuration sender's snapshot and the
status counters hold on the free clock (0.697 mW with their logic). The
candidate slots draw 0.619 mW while clocked once a crossing, because every
slot's D pins follow the input registers each cycle (0.320 mW of D pin
power). The hold buffers add 0.227 mW.

Not checked
-----------

Glitch power is not in sign-off's figure. Each tile counts at tile 0's
activity. The split of shared logic is a rule (even shares), not a
measurement. The clock pin and D pin columns rest on the fit, not on the
Liberty power tables. The free tree share counts pins and not wire. No other
corner, seed or workload was looked at, and no layout, synthesis or
sign-off run was made.
