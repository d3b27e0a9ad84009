First build of the recovered part
=================================

The recovered tile is the 1.1 tile with the 22 clock gates of
``lp/rtl.patch`` (specification, Power recovery), laid out again from its
synthesis by the released stage scripts. The top is the 1.1 top laid out
again over the recovered tile's views. Each layout of the tile took about
35 seconds to the final database and the top about a minute, so we judged
each layout on the routed tile and went on to sign-off only with the last.
Three layouts of the tile were made, which differ only in the scan stitch.

Layout 1: the released stitch
-----------------------------

The released stitch cuts the scan flops into four bands by y and runs each
chain up and down columns of 4 um from west to east. With 26 clock branches
in place of 4, half of the chain hops now crossed from one gate's registers
to another's, and hold repair in ``shift`` put a buffer on nearly every such
hop. A short script that was not kept counted, on each final netlist, the
hops whose launch and capture flops hang under different gates or the free
clock::

    dms_tile_lp hops {'cross': 1613, 'same': 1596} hold buffers on them {'cross': 1599, 'same': 21}
    dms_tile_eco hops {'same': 2891, 'cross': 322} hold buffers on them {'same': 130, 'cross': 309}

A typical hop, ``u_merge.work[4]`` (free clock, 103.5 ps at FF) into
``u_window_lists.g_list[0].held[0]`` (list gate, 124.0 ps), took two hold
buffers. The tile had 1,841 hold buffers against 617 in 1.1, and the flow's
cell area rose to 2,933 um², 60% of the core, over the 58% limit.

Layout 2: whole branches in turn
--------------------------------

The recovered tile's own stitch (``flow/dms_tile_lp/stitch.tcl``, sourced in
place of the released one by ``flow/dms_tile_lp/place.tcl``) took one branch
after another within each band, in the order of the branches' mean x. Only
64 hops crossed branches, the tile had 492 hold buffers and 2,824 um² of
cells (57.5%). Sign-off's power run on it read 4.768 mW, and a whole
sign-off passed every check but the record. The floorplan and scan check of
CI then failed it on a clean clone, since a chain that ends one branch in
the east and starts the next in the west steps back against the west to
east order::

    FAIL scan: chain 0 steps back west by 29.6 um
    FAIL scan: chain 3 steps back west by 34.3 um

The check allows a fifth of the core's width, 15.7 um.

Layout 3: branches within strips
--------------------------------

The stitch now cuts each band into strips of 12 um and takes the branches in
turn within a strip, their order reversed in every other strip so that a
strip often begins on the branch that ended the one before it::

    scan: 146 hops between clock branches
    pass scan: chains of 806 806 806 806 flops, every flop on one, steps back west at most 10.5 10.1 10.2 10.4 um

The tile has 575 hold buffers, 122 of them on the 143 hops that cross
branches. Its sign-off:

============================  ===============  ===============
figure                        1.1 (release)    recovered
============================  ===============  ===============
power at TT, workload         8.711 mW         4.804 mW
clock / registers / logic     1.636 / 4.475 /  1.103 / 1.877 /
                              2.601 mW         1.824 mW
setup at SS / hold at FF      +33.8 / +7.1 ps  +32.2 / +6.2 ps
cells placed / synthesized    18,351 / 16,842  18,094 / 16,505
cell area, utilization        2,792.0 um²,     2,804.9 um²,
                              57.3%            57.6%
clock latency / skew at SS    157.3 / 10.5 ps  196.9 / 13.4 ps
IR drop                       0.26%            0.21%
mutants, all / control        28 of 30 /       29 of 30 /
                              19 of 20         16 of 20
============================  ===============  ===============

The verdict line of the recording run::

    SIGNOFF PASS dms_tile_lp: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

Power by unit, from ``scripts/power_breakdown.py`` on both sign-off runs
(1.1 from the release build of ``5781e6d``), in mW:

=========================  =====  =========
unit                       1.1    recovered
=========================  =====  =========
window lists               1.556  0.602
free clock tree            1.263  0.545
lane 0 / lane 1            1.580  1.054
                           1.462  0.949
merge bank                 0.936  0.371
merge work                 0.388  0.392
configuration staging      0.337  0.008
configuration active       0.292  0.004
chain input / output       0.213  0.195
                           0.245  0.218
partner stage              0.189  0.197
window lists, stage 8      0.149  0.127
=========================  =====  =========

The lists' gates open in 5% to 23% of cycles, the bank's in 20%, the
staging gate in 1.1% and the settings gate in 0.4%. Lane 0's stage gates
open in 56.9% (stages 1 to 3) and 33.9% (stages 4 to 7) of cycles, and its
anchor gate in 3.8%. Stages 1 to 7 of both lanes now take 25.7 edges a cycle
without a pair, against 246.6, all of them in stage 3, whose gate opens on
``pair_valid[2]`` ahead of the isolation cut.

Mutants. Five drawn mutants survive, all within the bars: the reset value of
bit 13 of ``cone_r2`` (as in 1.1), ``~reset_n`` stuck in the enable of a
lane stage gate, of the staging gate and of the partner stage's gate (as in
1.1), and ``cand_active`` stuck at 1 in lane 0's ``pair_slot``. The gate
enables change power alone. ``pair_slot`` stuck on makes a slot in the idle
25th cycle of a crossing, which the partner's valid bit, low in that cycle
on every run of the locked bench, keeps from counting. The bench is locked,
so no test was added for it.

Not checked. The floorplan and scan check was not run on layout 2 before its
sign-off, which cost one sign-off run. A proof of the recovered tile against
the 1.1 tile (the equivalence tool with registers free, 836 s) found no
relation between their registers and ended undecided, so it proves nothing.
