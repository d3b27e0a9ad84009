Release 1.5 tile: the charge test in metal
==========================================

The tile of release 1.5 is the released 1.4 tile with the duplicate rule's
charge test made from spare cells (``make tile-metal-final``,
``flow/metal/tile.tcl``). The patched RTL was synthesized first
(``make tile-metal-synth``) and its lane cone read against the base
netlist: the valid flag into stage 3 is an OR4 of the isolation miss, the
duplicate term, the inverted stage 2 flag and the reset, and the change
needs the duplicate term to hold only while ``stage2_opposite`` is low.

Base
----

The stage writes the opened database as a DEF and compares its instance
digest with ``flow/spare/dms_tile.base.txt``::

    base digest, tile: pass

Given the 1.3 tile as its start instead, the stage stopped before any
edit::

    FAIL instances: 93174 in build/dms_tile_metal_badbase/start.def, 92949 released
    FAIL digest: 9730800...ee3f6c in build/dms_tile_metal_badbase/start.def, 9069...9d00 released
    metal: the start of tile is not the released base

The change
----------

::

    metal: lane 0 takes spare_g17_nand2_2 (19.3 um from the AND5, 16.0 from stage2_opposite) and spare_g17_inv_2 (13.0 um from the OR4)
    metal: lane 1 takes spare_g17_nand2_1 (16.6 um from the AND5, 13.6 from stage2_opposite) and spare_g17_inv_1 (12.8 um from the OR4)
    metal: 9 nets touched, 5 of them with wires taken off: _03219_, _03220_, _06031_, _16155_, spare_g17_inv_1_out, spare_g17_inv_2_out, spare_g17_nand2_1_out, spare_g17_nand2_2_out, spare_g17_tie

Group 17 is the nearest group to both lanes' cones with two NAND2s and two
INVs free. The incremental route ended with no violation, and the first
try ran clean once the stage estimated parasitics ahead of its constraint
check (the flow's check stops on an unestimated design).

Timing of the new paths on the hand-off set (``make metal-paths``), worst
through each used spare:

=====  ======  ==============================  =============  ==============
mode   corner  check                           lane 0         lane 1
=====  ======  ==============================  =============  ==============
func   SS      setup, NAND2 and INV            581.5 ps       575.9 ps
func   FF      hold, NAND2 and INV             46.3 ps        47.5 ps
shift  SS      setup                           9,581.5 ps     9,575.9 ps
shift  FF      hold                            46.3 ps        47.5 ps
=====  ======  ==============================  =============  ==============

Sign-off
--------

``signoff run --only size,structure,equiv,rtl,crossings,frozen`` on the
changed tile (own ``--out``) passed all six before the whole run. The
equivalence check compared the changed netlist with the patched RTL's
synthesis and found no difference, with no setting for the spares; the
frozen check kept ``base_layers``, ports, pins, pin order and outline. The
proof by the equivalence checker of the changed tile against the patched RTL
(``make tile-metal-equivalence``) and of the patched synthesis
(``make tile-metal-synth-equivalence``) both passed.

=========================  ==============  ==============
figure                     1.4 (release)   1.5
=========================  ==============  ==============
setup at SS                +32.4 ps        +32.4 ps
hold at FF                 +7.0 ps         +7.0 ps
power at TT                4.698 mW        4.698 mW
cell area                  2,810.1 um²     2,810.1 um²
wire length                95,796 um       95,878 um
cells added/removed        n/a             0 / 0
cells resized/moved        n/a             0 / 0
nets rerouted              n/a             9
=========================  ==============  ==============

The first whole sign-off of the changed tile passed 24 checks and failed
the bench, coverage, mutants and gate-level runs, which ran the 1.4 bench
on the changed RTL (the 1.1 duplicate run and the STATUS reads expected
the old rules), and the record check, which wants a recorded run.

With the bench patch (``eco/metal/bench.patch``) in the sources, the whole
run with ``--record`` on 8 jobs gave::

    SIGNOFF PASS dms_tile_metal: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

Its figures equal those of the first run, and its mutants caught 29 of 30
and 16 of 20 of the control draw, with the survivors of 1.3 and 1.4 (the
reset value of bit 13 of ``CONE_R2``, three gate-enable reset terms that
change power alone, and ``cand_active`` stuck on in lane 0's pair slot,
which no pin sequence shows, as ``eco/metal/README.rst`` explains).
