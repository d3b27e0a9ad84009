Release 1.1 ECO, first build
============================

Release 1.1 makes a duplicate pair (cone distance at most 2) invisible to
every window. The RTL change is ``eco/rtl.patch``: each lane's valid flag
into stage 3 also needs ``distinct``, a set bit among bits 18 to 2 of
``stage2_dist``. The ECO stage (``flow/dms_tile/duplicate_eco.tcl``) ran on
the released tile's ``final.odb`` of the 1.0 release build.

Tile
----

The stage added six cells a lane, each in the nearest run of sites that held
only fill, beside the flops that it reads::

    eco: 12 cells added, 53 fill cells gave way

The twelve cells cover the sites of 53 fill cells, which were removed. After
routing, 11 new fill cells closed the parts of those runs that the new cells
left free. The router connected the 48 touched nets in two passes and ended
with no violation. The first plan of the gates had a seventh cell a lane for
bits 1 and 0 of the distance, which can never be set together; the review of
the plan showed it, and the RTL and the gates were both written without it.

Equivalence. ``make tile-eco-equivalence`` proved the ECO'd tile equal to
the patched RTL::

    Verdict: EQUIVALENT (exit 0)

The same netlist against the 1.0 RTL, run once by hand with the same job
settings, gave ``Verdict: NOT-EQUIVALENT (exit 1)``, so the proof does see
the change.

Bench. The ``duplicates`` run fails on the 1.0 RTL with the 1.1 model and
bench (28 of its 41 crossings differ)::

    BENCH FAIL: edge 342: crossing of edge 259: result matches no allowed settings
               first difference at word 8 (window 1 rank 2): seen (22,23) pt_sum 961 mass 0.0, expected (0,22) pt_sum 932 mass 1656.9
    BENCH FAIL: 28 failures

On the 1.1 RTL all twelve runs pass. With the 1.1 model the ``workload``,
``function`` and ``pipeline`` runs also fail on the 1.0 RTL, because their
random crossings hold duplicates.

Sign-off of ``signoff/dms_tile_eco.toml`` (eight jobs, with ``--record``)::

    PASS  frozen       6 of 6 items passed
    figures: ... cell_area_um2=2792 wire_length_um=89205 power_mw=8.7111 period_ns=1 setup_slack_ns=0.033792 hold_slack_ns=0.007127 ...
    SIGNOFF PASS dms_tile_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

The ``[frozen]`` figures were cells_added 12, cells_moved 0, cells_removed 0,
cells_resized 0 and nets_rerouted 49: the 48 nets of the change and one
neighbour whose M2 patch the router shifted by 36 nm. The mutants check drew
one mutant from the new compare (bit 4 of ``stage2_dist`` stuck at 1), and
the ``duplicates`` run caught it. It caught 28 of 30 over all modules and 19
of 20 in control logic, as at 1.0, with the same three survivors.

==============================  ==========  ==========
tile figure                     1.0         1.1
==============================  ==========  ==========
setup slack at SS (ps)          +33.8       +33.8
hold slack at FF (ps)           +7.1        +7.1
cell area (um²)                 2,790.6     2,792.0
wire length (um)                89,095      89,205
power (mW)                      8.708       8.711
cells synthesized               16,895      16,842
==============================  ==========  ==========

The synthesized count is that of the patched RTL, which sign-off's
equivalence check compares with; the layout is the 1.0 layout plus twelve
cells.

Views. The 1.1 LEF equals the 1.0 LEF byte for byte. The largest change of
any table in the Liberty views (``scripts/compare_views.py``) is 0.75 ps at
SS, 0.49 ps at TT and 0.35 ps at FF, all on the setup arc of
``in_cand[28]``.

Top
---

The top kept its released database. ``build/dms_top_eco/final.def`` is a
copy of the 1.0 final DEF, and its GDS was merged again from the top's own
1.0 stream and the 1.1 tile's GDS. The patched top sources were synthesised
again against the 1.1 tile views for the equivalence check (6,102 cells,
against 6,078 at 1.0, with the tile as a black box).

The first sign-off of ``signoff/dms_top_eco.toml`` (eight jobs, with
``--record``) failed in two checks::

    ERROR frozen       0 of 1 items passed, 11 s
            error run: frozen.start is the final layout itself
    SIGNOFF FAIL dms_top_eco (not signed off): 28 passed; failed: frozen, goals

``[frozen]`` had the 1.0 final DEF as its start, and sign-off will not
compare a layout with a byte-identical copy of itself. The goals on
cells_added, cells_moved and nets_rerouted failed with it, since those
figures come from ``frozen``. An OpenROAD database of the same 1.0 DEF could
not stand in for the router's own ``final.odb``, which OpenROAD cannot read
(schema 0.139 against 0.129), so ``make top-eco-final`` now also writes
``build/dms_top_eco/released.odb`` from the 1.0 DEF with OpenROAD
(``scripts/def_to_odb.tcl``), and that is the start. ``--only frozen`` then
passed with every item, ports, netlist, clock tree, placement, base layers,
pins, pin order, outline and the wires of M1 to M9 with their vias::

    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=0

Every other check passed in that first run, among them ``levels`` on the
1.1 tile's own sign-off report, and the figures equal those of 1.0 but for
power (107.97 mW against 107.93) and the synthesized count::

    figures: ... cell_area_um2=1558.2 wire_length_um=60794 power_mw=107.97 period_ns=1 setup_slack_ns=0.053443 hold_slack_ns=0.004187 ...

The top's mutants check caught 27 of 30 and 18 of 20, with the survivors of
1.0.
