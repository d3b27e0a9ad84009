Release 1.5 top: the framing flag in metal
==========================================

The top of release 1.5 is the released 1.4 top with ``STATUS`` bit 1,
``FRAMING_ERROR``, made from spare cells of the control strip (``make
top-metal-final``: ``flow/metal/top_load.tcl`` and then
``flow/metal/top.tcl``), over the tile views written again from the changed
tile (``build/dms_tile_metal_views``). The patched RTL was synthesized
(``make top-metal-synth``), and the flag's cone and the read multiplexer's
bit 1 were read against the base netlist: the framing increment's register
(``u_status.increments_sampled[10]``, QN ``_02275_``), ``read_ready``,
``axi_reset_n``, ``axi_phase`` and ``core_reset_n`` (each by its QN), the
``STATUS`` decode as the AND of two existing terms of the read multiplexer
(``_03627_`` and ``_03673_``), and ``RDATA[1]``'s next state (``_03750_``).
Both stages checked the base digest first (``base digest, top: pass``).

The counters' load
------------------

The status counters had 54.6 ps of setup at SS in 1.4 (sign-off), below the
60 ps reach of a spare gate, so ``top_load.tcl`` timed the framing
increment on the released top and parasitics before the change, with the
OAI21's input and 8 um of wire added as a lumped load::

    metal: status counters' worst setup at SS through the framing increment: 51.0 ps, 38.0 ps with 2.14 fF more

The change went ahead since 38.0 ps keeps the flow's 10 ps. Routed and
extracted, the path has 42.0 ps in the flow's timer, and sign-off's worst
``clk`` setup at SS went from 54.6 to 49.3 ps, which is this path: the
hand-off reach table gives ``u_status`` 49.3 ps against 54.6 in 1.4.

The change
----------

::

    metal: sdfh             spare_g07_sdfh_1, 7.7 um from the status counter, 7.3 from RDATA[1]
    metal: oai21            spare_g07_oai21_1, 5.9 um from the status counter, 5.6 from RDATA[1]
    ...
    metal: 134 neighbour pairs on the free clock within 30.0 um of spare_g07_sdfh_1
    metal: spare_g07_sdfh_1 clocked from clknet_leaf_26_clock_strip_free_net
    metal: u_cfg_sender.snapshot\[46\]$_SDFFE_PP1P_     u_cfg_sender.snapshot\[48\]$_SDFFE_PP1P_        5.67      22.5      12.6
    metal: spare_g07_sdfh_1 goes between u_cfg_sender.snapshot\[46\]$_SDFFE_PP1P_ and u_cfg_sender.snapshot\[48\]$_SDFFE_PP1P_
    metal: 24 nets touched, 13 of them with wires taken off: _00721_, _02260_, _02261_, _02264_, _02275_, _02294_, _03627_, _03673_, _03750_, clknet_leaf_26_clock_strip_free_net, net364, ...

Spares used: group 07's flop, both NAND2s, both NOR2s, both INVs and its
OAI21, and group 08's NOR2, INV and OAI21 (11 cells). The first pair of
chain neighbours on the free clock met the 10 ps hold screen on both new
shift hops, so no HB1xp67 was used. The first attempt stopped at a Tcl
error (a lumped load on a net set with the ports' option), and the load
was first timed inside the change's own session, where it stayed on the
net for the rest of the run; it moved to a session of its own.

Timing of the new paths on the hand-off set (``make metal-paths``), the
worst through each kind of new path, in ``func``; ``shift`` gives the same
hold figures and over 9 ns of setup:

=============================================  ===========  ==========
path                                           setup at SS  hold at FF
=============================================  ===========  ==========
into the flag's D (decode, clear, next state)  507.0 ps     36.7 ps
into the flag's SI, from ``snapshot[46]``      854.4 ps     22.6 ps
flag's QN into ``snapshot[48]``'s SI           n/a          21.6 ps
flag's QN into ``RDATA[1]``                    745.1 ps     27.7 ps
group 08's read term into ``RDATA[1]``         291.6 ps     27.7 ps
=============================================  ===========  ==========

Sign-off
--------

=========================  ==============  ==============
figure                     1.4 (release)   1.5
=========================  ==============  ==============
setup at SS                +54.6 ps        +49.3 ps
hold at FF                 +7.3 ps         +7.3 ps
power at TT, block         59.810 mW       59.819 mW
IR drop                    0.54%           0.54%
wire length                61,205 um       61,372 um
cells added/removed        n/a             0 / 0
cells resized/moved        n/a             0 / 0
nets rerouted              n/a             24
=========================  ==============  ==============

The first whole sign-off on the changed tile's views passed 25 checks,
among them ``equiv`` and ``rtl``, which proved the hand-made gates equal to
the patched RTL, ``frozen`` and ``goals``. It failed the bench, coverage,
mutants and gate-level runs, which ran the 1.4 bench on the changed RTL,
``levels``, since the tile's report was still FAIL for the same reason,
and ``record``.

Own checks on ``build/handoff-1.5``: the scan flush passed through all four
chains, chain 0 now 10,250 flops long and no longer inverting; the spare
check saw 11 spares used at the top and 4 in each tile and held them to the
rules of the other cells; STATUS reads on the top netlist from x
(``check-reset-flag``) returned a known word with bit 1 clear after each
core reset, 192 reads, and failed when the flag's register was fed from
its own output.
