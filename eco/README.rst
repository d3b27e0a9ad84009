Release 1.1: duplicate pairs
============================

The global muon sorter can send one muon twice, when the overlap regions of
two track finders both report it. The two copies lie within one step of each
other in eta and in phi, so their pair has a small m2 and fills a low-mass
window with a pair that does not exist. From release 1.1 on, such a pair is a
duplicate and no window accepts it.

Rule
----

A pair is a duplicate when its cone distance is at most 2::

    duplicate = dist <= 2          (dist = deta^2 + fphi^2, as in the cone test)

Since deta and fphi are whole steps, this is the same as ``deta <= 1`` and
``fphi <= 1``. The phi fold applies, so phi 0 and phi 575 are one step apart.
A window accepts a pair only when it is valid, isolated and not a duplicate,
with the other three conditions of the specification unchanged. The rule is
fixed. It has no register and no configuration byte.

Everything else stays as in 1.0: the isolation result of every pair, the
ranking key, the pair word, the 61-cycle latency, one crossing every 25
cycles, the registers, the chain format, the pins and the reset behaviour. A
duplicate can still be isolated, and the cone test still uses its distance.
What a window reports changes only where a duplicate was among its best K
pairs. In particular ``res_window[w]`` is 0, and ``WIN_COUNT[w]`` does not
count, for a crossing in which every pair that window w accepted in 1.0 is a
duplicate.

A duplicate always has m2 = 0, because COSH and COS are both 1024 for
indices up to 2. So only a window with ``WIN_LOW`` = 0 ever accepted one in
1.0, and only such a window can show the rule.

Where the compare sits
----------------------

The compare is made in lane stage 3, beside the cone test, on the registered
``stage2_dist``. It clears the pair's valid flag on its way into the stage 3
register, together with the isolation result::

    distinct      = | stage2_dist[18:2]
    pair_valid[3] <= pair_valid[2] & isolated & distinct

A sum of two squares is never 3, so bits 1 and 0 of ``dist`` are never both
set, and dist > 2 is the same as dist >= 4, a set bit above bit 1. The RTL
is written in that form, because the gates can then be the same function and
the equivalence check has nothing to prove about which distances occur.

No register is added. A duplicate leaves the lane exactly as a pair that
fails isolation does: its valid flag is low from stage 3 on, so it sets no
window bit at stage 8 and is never inserted at stage 9, and the lane's clock
gate closes for it after stage 3 unless another pair is in flight. The data
registers of stages 4 to 7 hold whatever they last took, which nothing reads
while the valid flag is low.

In gates the compare is added beside each lane's ``stage2_dist`` flops. They
keep only QN, which holds the complement of the register, so ``distinct`` is
the NAND of the QN outputs of bits 18 to 2. Three AND5 take bits 18 to 4, an
AND3 joins them, a NAND3 adds bits 3 and 2, and an AND2 in front of the D pin
of the ``pair_valid[3]`` flop takes the flop's old input and ``distinct``.
That is six cells a lane, twelve a tile.

Timing. The compare's inputs are registers of stage 2 and its output joins
the path from the cone test, a 19-bit compare against ``CONE_R2`` that
arrives at about 935 ps of the 1,000 ps cycle at the slow corner, 140 to 170
ps before the D pin's setup time in 1.0. The compare settles far earlier, so
only the AND2 is added to that path. No tile port is near it.

How the ECO is built
--------------------

Release 1.0 stays as it is: its RTL, constraints and flow scripts are not
edited, make still rebuilds its databases, and its sign-off configurations
still judge them. The 1.1 changes are patches in this folder:

=====================  =====================================================
patch                  content
=====================  =====================================================
``rtl.patch``          the compare in the lane
``bench.patch``        the rule in the reference model, and a bench run with
                       duplicates and near-duplicates
=====================  =====================================================

The specification and the interface description give the rule as part of
1.1, and say that 1.0 lacks it.

make copies the sources into the build folder, applies the patches to the
copy, and synthesises the copy. The equivalence check, the benches and the
1.1 sign-off configurations read the copy.

The ECO is a stage of its own on the released tile's routed database. It adds
the new cells in free sites beside the flops that they join (a fill cell
gives way where one stands), moves no placed cell, and leaves the pins, the
outline and the clock tree alone. It routes the nets that it touched,
repairs only what the change broke, and fills the gaps again. The top is not
laid out again: its 1.0 database stays, the 1.1 tile's views and GDS go under
it, and its GDS is merged again.

Each level has a 1.1 sign-off configuration with the same locked limits as
its 1.0 configuration, a ``[frozen]`` table whose start is the 1.0 database,
and goals for the cells added, the cells moved and the nets routed again.
