First placed tile
=================

The first placed tile at ``PAIRS_KEPT`` = 6, with scan flops, LVT clock
gates, 5% OCV and 30 ps of setup uncertainty, and ideal clocks.

The core was sized from the synthesized area: 1.25 × 2,392 / 0.58 =
5,155 um², set to 81.0 × 64.8 um (1,500 sites by 240 rows, 1.25:1), with a
die of 83.16 × 66.96 um. Utilization was 52.4% after detailed placement,
which leaves about six points for the clock tree and hold buffers.

Worst setup slack by lane stage, in ps:

=============  =====  ==============  =====
group          slack  group           slack
=============  =====  ==============  =====
stage 1        160    stage 5         47
stage 2        54     stage 6         55
stage 3        179    stage 7         618
stage 4        91     window lists    60
merge          109    chain in / out  263 / 150
=============  =====  ==============  =====

The worst path runs from ``stage4_diff`` into ``stage5_product_high``, the
upper partial product of the 18 × 18 multiply, then from ``stage1_deta`` to
``stage2_dist``. Both meet, so no RTL change followed. Hold was not judged,
since no clock tree exists yet.

A trial clock tree, not kept, showed 139 to 166 ps of insertion but the lane
registers behind their clock gates about 70 ps early, for 97 ps of spread
against the 80 ps limit. The clock stage has to balance the gated branches.
