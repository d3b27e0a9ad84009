Di-muon selector: integration notes
===================================

``dms_top`` is a hard block with every signal pin on its west edge and its
supply pins on M7. It routes on M2 to M7 inside its outline, so the chip's
router may cross it on M8 and above. The ports and their behaviour are in the
interface description, and the function and budgets in the specification.
This note covers what the chip's integrator has to set up around the block.

Figures below come from the release build of 1.0, in the run record
``release-1``: outlines and pins from the final DEF files, timing and IR
drop from that build's sign-off runs, and clock insertion and scan chains
from its own checks (``make own-checks``). The release build of 1.1 (run
record ``release-1.1``) gave the same figures for the 1.0 layouts, and
the 1.1 figures are in the last section.

Outline
-------

============  =================  ==========  ================================
level         die (um)           area (um²)  placement
============  =================  ==========  ================================
``dms_top``   562.464 × 151.200  85,045      origin at (0, 0)
``dms_tile``  80.568 × 64.800    5,221       lower left corners at x = 26.352
                                             + 88.992 n (n = 0 to 5), y =
                                             75.600 for T0 to T5 (N) and
                                             y = 2.160 for T11 to T6 (FN)
============  =================  ==========  ================================

The tiles are placed by the block and are not the integrator's to move. The
control strip fills x = 2.16 to 26.35 um. The block has no keep-out ring:
its own cells and wires stay inside the die, and the chip should keep its
own cells and M1 to M7 wires out of the outline.

Pins
----

All 259 signal pins are on M4 at the west edge (x = 0).
From north to south they come in this order:

=====================================  ==============
group                                  y (um)
=====================================  ==============
``cand_first``, ``cand0_data``,        102.9 to 148.0
``cand1_data``
AXI write channels (``s_axi_aw*``,     76.6 to 102.4
``s_axi_w*``, ``s_axi_b*``)
``rst_n``, ``clk``, ``scan_en``        70.3 to 72.3
``s_axi_aresetn``                      66.0
AXI read channels (``s_axi_ar*``,      35.2 to 65.3
``s_axi_r*``)
``axi_phase``                          34.6
``res_window``, ``res_last``,          8.1 to 33.9
``res_first``, ``res_valid``,
``res_data``
``scan_in``, ``scan_out``              3.2 to 7.5
=====================================  ==============

``clk`` at y = 71.292 um is level with the middle channel, where the block's
clock trunk starts.

Power
-----

VDD and VSS are pins on M7, 52 straps each, 0.544 um wide at a pitch of
10.8 um across the block, from y = 2.15 to 149.05 um, the VSS straps 0.8 um
west of the VDD straps. The chip connects them from M8. Inside, the straps
join the M6 grid and each tile's M5 straps.

The block's static IR-drop budget is 1.8% of the supply at its M7 pins, and
each tile takes 1.2% inside its own grid, 3% together. Sign-off of the
release build read 1.00% (VDD) and 0.93% (VSS) at the top, worst at T4, and
0.26% and 0.20% in the tile. The chip's grid must hold its own drop to the
block's pins within its share of the chip budget.

Clocks
------

``clk`` is the only clock pin. ``aclk`` is made inside the block and is not
a port. The chip's tree should treat ``clk`` as one sink with the block's
insertion, which is measured from the pin to the registers' clock pins with
5% OCV (the late arrival):

==========================  ==========  ========  ========  ========
path                        budget      SS        TT        FF
==========================  ==========  ========  ========  ========
``clk`` to every register   595 ps      388.8 ps  306.3 ps  262.7 ps
``clk`` to the tiles' pins  245 ps      201.2 to  153.2 to  126.5 to
                                        218.0 ps  179.4 ps  159.7 ps
``aclk`` registers          714 ps      361.9 ps  270.1 ps  219.9 ps
skew, ``clk`` / ``aclk``    100 ps      34.3 /    43.2 /    50.1 /
                                        2.8 ps    2.9 ps    3.4 ps
==========================  ==========  ========  ========  ========

The AXI master must run on a 500 MHz clock derived from the same source as
``clk`` and aligned to ``axi_phase``: an ``aclk`` rising edge follows every
``clk`` cycle in which ``axi_phase`` is high, and the master drives and
samples the ``s_axi_*`` ports on those edges. Where the resets overlap as the
specification's divider hold gives (Resets), which can happen even when the
two ports are never low together, the divider is held and ``axi_phase``
stays low. The first ``aclk`` edge then comes two ``clk`` edges after the
edge that samples ``rst_n`` high, and the master re-aligns to ``axi_phase``
after every hold. A hold that moves the phase shows as ``axi_phase`` low for
two cycles or more.

Port timing
-----------

Budgets at the pins count from the mean clock arrival at the block's
registers: 450 ps on the candidate inputs and ``scan_in``, 400 ps on the
result outputs, ``axi_phase`` and ``scan_out``, 500 ps on ``rst_n``, 200 ps
on ``scan_en``, and 900 ps each way on the AXI ports (45% of the ``aclk``
period). ``s_axi_aresetn`` is synchronized inside the block, with its path
to the first stage bounded to one ``clk`` period and no hold check. Every
input is timed with a BUFx4 driver and every output with a 4 fF load.

The hand-off SDC gives these budgets as plain delays on the ideal clock
edge, one file for each mode and corner, since the mean arrival differs from
corner to corner. Each file names in its header the register whose arrival
it includes. Read into a fresh timing session with the hand-off netlists,
Liberty and parasitics, they give the worst setup and hold of sign-off
within 2 ps in both modes at every corner (the own check ``check-handoff``).

Resets
------

Both resets are active low and must each stay low for at least 16 ``clk``
cycles. ``rst_n`` is synchronous to ``clk`` and timed as an input.
``s_axi_aresetn`` may change at any time. At power-up both are asserted
together, with ``clk`` running, and may be released in either order. Once
both have ended, the block pushes its settings to the tiles by itself. A
crossing is accepted from the first ``cand_first`` after the ``clk`` edge
that ends the core reset. A core reset alone keeps the register file and
re-sends the last pushed settings, and an AXI reset alone returns the
settings to their defaults and pushes those. The master must share
``s_axi_aresetn`` or be reset with it, because a transfer that is open at an
AXI reset is dropped.

Test
----

With ``scan_en`` high every register shifts on ``clk`` in four chains from
``scan_in[i]`` to ``scan_out[i]``. The shift constraints time the chains at
a 10 ns period (100 MHz). ``scan_en`` must be low in functional operation.
Each flop inverts, so a chain of odd length inverts the pattern:

=======  ======  ========================
chain    flops   ``scan_out`` gives
=======  ======  ========================
0        10,249  the pattern inverted
1        10,250  the pattern as sent
2        10,249  the pattern inverted
3        10,250  the pattern as sent
=======  ======  ========================

That is 2,310 flops in the control strip and 3,224 in each tile, 40,998
in all. A chain runs from its ``scan_in`` through T0 to T5, across the east
turn, through T6 to T11, and through the strip's flops to its ``scan_out``.
In functional mode the shift constraints do not apply, and the scan ports
are timed as other ports of ``clk``.

Views
-----

``make views`` builds the hand-off set into ``build/handoff/``:

=========================================  ==========================================
file                                       for
=========================================  ==========================================
``dms_top/dms_top.gds``                    the block's layout, with the tile's
                                           layout in each of its twelve tile cells
``dms_top/dms_top.def``                    outline, pins, placement and routing
``dms_top/dms_top.v``                      netlist of the top, instantiating
                                           ``dms_tile`` twelve times
``dms_top/dms_top.spef``                   parasitics of the top's own nets
``dms_top/dms_top.MODE.CORNER.sdc``        constraints of ``func`` and ``shift`` at
                                           ``ss``, ``tt`` and ``ff``
``dms_tile/dms_tile.gds``                  the tile's layout
``dms_tile/dms_tile.lef``                  the tile's abstract, for the top's router
``dms_tile/dms_tile.CORNER.lib``           the tile's timing at SS, TT and FF, with
                                           its clock latency in the arcs
``dms_tile/dms_tile.def``                  the tile's layout as DEF
``dms_tile/dms_tile.v``                    netlist of the tile
``dms_tile/dms_tile.spef``                 parasitics of the tile, to be read once
                                           for each instance by its path
``dms_tile/dms_tile.MODE.CORNER.sdc``      the tile's constraints, for its own
                                           timing
``timing.txt``                             worst setup and hold that the set gives,
                                           by level, mode and corner
=========================================  ==========================================

For timing the block as a macro, read the tile's Liberty at the corner
beside the top's netlist and parasitics. For flat timing and gate-level
simulation, read the tile's netlist as well, and its parasitics once for each
of the twelve instances. The netlists leave out fill and tap cells, which
have no pins and no timing. They are in the DEF and GDS. The parasitics are
extracted from the final DEF with the kit's via resistances, as sign-off
extracts them.

Release 1.1
-----------

Release 1.1 adds one rule to the function: no window accepts a duplicate
pair, two candidates within one step in eta and in phi (see the
specification, Windows). It was made as an ECO on the released tile, which
gained twelve cells in free sites beside the lane logic that they join. No
cell of 1.0 moved. The top was not laid out again: its 1.0 database holds the
1.1 tile, whose LEF is unchanged, and only its GDS was merged again with the
1.1 tile's layout.

For the integrator nothing changes but the tile's contents and its timing
views. The pins, the outline, the supply pins and straps, the clocks, the
resets, the port budgets, the scan chains and the register map are those of
1.0. ``make views`` writes the 1.1 hand-off set into
``build/handoff-1.1/``, beside the 1.0 set and with the same files. The
tile's LEF is the same byte for byte, and the largest change of any timing
table in its Liberty views is small (run record ``release-1.1``, from
``view_changes.txt`` of the set):

======  =======================  =====================================
corner  largest change (ps)      where
======  =======================  =====================================
SS      0.75                     setup of ``in_cand[28]``
TT      0.49                     setup of ``in_cand[28]``
FF      0.35                     setup of ``in_cand[28]``
======  =======================  =====================================

In the 1.1 release build, sign-off gives the same worst setup and hold at
both levels as for 1.0 (tile +33.8 ps and +7.1 ps, top +53.4 ps and +4.2
ps), and so does flat timing (+33.7 ps at SS, +4.1 ps at FF). Clock
insertion is unchanged (388.8 ps for ``clk`` and 361.9 ps for ``aclk`` at
SS), and the block's ``clk`` skew is 34.4 ps against 34.3 ps. The tile's
power rises from 8.708 to 8.711 mW and the block's from 107.93 to 107.97 mW.
A chip that was timed with the 1.0 views needs no new margin, but it should
take the 1.1 set, because the netlist, parasitics and GDS of the tile
differ.

Speed grade 0.9 ns
------------------

The speed grade is the 1.1 selector laid out again at a core clock of 0.9
ns (1.11 GHz), for a first result word 54.9 ns after the first candidate
(see the specification, Speed grade 0.9 ns). ``make views`` writes its
hand-off set into ``build/handoff-fast/``, with the same files as the 1.0
and 1.1 sets. Every figure below is from the grade's sign-off and own checks
in the release build (run record ``release-1.2``).

What the integrator keeps. The block's outline, pins, pin layers and order,
supply pins and straps, resets, scan chains, register map, port budgets and
cycle counts are those of 1.1, and the tile's abstract equals the 1.1 one
outside its obstructions, which gain the SLVT implant layers. A floorplan
made for 1.1 takes the grade unchanged.

What changes. ``clk`` runs at 0.9 ns, and ``aclk``, still divided by two, at
1.8 ns (555.6 MHz). The AXI master must run at half the block's clock,
aligned to ``axi_phase`` as before, not on a free 500 MHz clock. The
sorter and the decision logic drive and take the candidate and result ports
on the grade's ``clk``, so a crossing arrives every 25 cycles of 0.9 ns. The
port budgets are the same absolute times: 450 ps on the candidates, 400 ps
on the results and 900 ps each way on AXI, which is half of the ``aclk``
period in the grade. The tile's Liberty views, netlists, parasitics, DEF and
GDS of both levels are new, and the block now holds SLVT logic cells (4.8%
of the tile's cells and 2.5% of the top's own). The GDS needs the kit's
SLVT cell layouts beside the LVT and RVT ones.

Clock insertion from the ``clk`` pin, with 5% OCV:

==========================  ==========  ========  ========  ========
path                        budget      SS        TT        FF
==========================  ==========  ========  ========  ========
``clk`` to every register   595 ps      381.7 ps  302.9 ps  261.5 ps
``clk`` to the tiles' pins  245 ps      201.7 to  153.0 to  126.3 to
                                        219.9 ps  179.7 ps  159.4 ps
``aclk`` registers          714 ps      360.2 ps  266.3 ps  214.6 ps
skew, ``clk`` / ``aclk``    100 ps      33.8 /    46.7 /    55.8 /
                                        1.9 ps    2.0 ps    2.2 ps
==========================  ==========  ========  ========  ========

Power and drop. At TT on the workload the block takes 120.7 mW, against
107.97 mW for 1.1 at 1.0 GHz, and each tile 9.742 mW against 8.711 mW. The
static drop at the block's M7 pins is 1.11% (VDD) and 1.04% (VSS), worst at
T4, and 0.33% and 0.25% inside the tile, within the 1.8% and 1.2% shares.
The chip's grid must hold the drop to the block's pins within its share at
the higher current.

Timing. Sign-off gives +33.4 ps of setup at SS and +6.4 ps of hold at FF in
the tile, +106.0 ps and +6.9 ps at the top, and flat timing of the block
+33.2 ps and +6.4 ps. A chip that integrates the grade must take the whole
``build/handoff-fast/`` set, since no view of 1.0 or 1.1 holds for it.

Power recovery
--------------

The recovered part is the 1.1 selector at 1.0 GHz with clock gates on the
tile's registers that hold, laid out again at both levels (see the
specification, Power recovery). ``make views`` writes its hand-off set into
``build/handoff-lp/``, with the same files as the other sets. Every figure
below is from the recovered part's sign-off and own checks (run record
``lp-build-1``).

What the integrator keeps. The function at the pins in ``func``, the
clocks (``clk`` at 1.0 GHz, ``aclk`` at 500 MHz), the block's outline, pins,
pin layers and order, supply pins and straps, resets, port budgets, register
map, cycle counts, scan ports and chain count, and the tile's abstract
outside its obstructions are those of 1.1. A floorplan made for 1.1 takes
the recovered part unchanged, and no mode or setting is added.

What changes. The block draws 61.055 mW at TT on the workload, against
107.97 mW for 1.1, and each tile 4.804 mW against 8.711 mW. The current that
the chip's grid must carry falls with it: the static drop at the block's M7
pins is 0.55% (VDD) and 0.52% (VSS), worst at T4, and 0.21% and 0.16% inside
the tile. The tile's Liberty views at SS, TT and FF, the netlists,
parasitics, DEF and GDS of both levels are new, and the tile's clock
insertion is about 42 ps longer at SS, which the top's strip follows. The
scan chains keep their ports and length but take a new order, so test
patterns must be generated for the recovered netlists. Every cell is LVT or
RVT as in 1.1, with SLVT only in the top's clock trunk.

Clock insertion from the ``clk`` pin, with 5% OCV:

==========================  ==========  ========  ========  ========
path                        budget      SS        TT        FF
==========================  ==========  ========  ========  ========
``clk`` to every register   595 ps      434.7 ps  341.1 ps  292.0 ps
``clk`` to the tiles' pins  245 ps      201.3 to  152.6 to  126.0 to
                                        221.5 ps  182.5 ps  162.5 ps
``aclk`` registers          714 ps      401.5 ps  298.9 ps  242.2 ps
skew, ``clk`` / ``aclk``    100 ps      44.6 /    51.8 /    57.9 /
                                        3.8 ps    4.5 ps    5.1 ps
==========================  ==========  ========  ========  ========

Timing. Sign-off gives +32.2 ps of setup at SS and +6.2 ps of hold at FF in
the tile, +55.1 ps and +5.9 ps at the top, and flat timing of the block
+28.3 ps and +5.9 ps. The hand-off set reproduces sign-off's worst slacks
within 2 ps in both modes at every corner when it is timed in OpenSTA, and
the top's worst setup in ``shift`` at SS sits at that limit (2.0 ps). In
``shift``, OpenSTA passes no rising edge through a clock gate whose test
enable is held at 1, so the gated registers go untimed. Our hand-off timing
sets the gates' test enable pins to 0 in ``shift`` (the clock's arc through
each gate then times the registers, as the open gate does), and an
integrator's own run needs the same step.

Spare-cell base
---------------

The spare-cell base is the recovered part of release 1.3 laid out again
with groups of spare cells at both levels, so that a later change of
function can be made in metal alone (see the specification, Spare-cell
base). ``make views`` writes its hand-off set into ``build/handoff-spare/``,
with the same files as the other sets and three more: ``dms_tile/spares.csv``
and ``dms_top/spares.csv`` list every spare with its group, kind, cell, place
and orientation, and ``dms_tile/spare_reach.txt`` gives the tile's register
groups with their worst setup slack at SS and whether a spare gate can reach
them.

What the integrator keeps. Everything of 1.3 at the pins: the function in
``func``, the clocks, the block's outline, pins, pin layers and order,
supply pins and straps, resets, port budgets, register map, cycle counts,
scan ports and chain count, and the tile's abstract outside its
obstructions. A floorplan made for 1.3 takes the base unchanged.

What changes. The netlists, parasitics, DEF, GDS and the tile's Liberty
views are new. Each tile holds 24 groups (312 cells, 28.0 um²) and the
control strip 16 (208 cells, 18.7 um²); none of them switches, so they add
leakage alone. A metal-only change of a later release keeps every cell of
this base in its place, and the integrator's floorplan, power grid and
blockages stay as they are for it. The scan chains keep their ports, count and
length (806 flops each in a tile) and are stitched as in 1.3, but on the
base's own placement, so their order is new and test patterns must be
generated for the base's netlists. The spare flops are on no chain. A later
change that uses one lengthens a chain by a flop and turns its output's
polarity, and its patterns are generated for that change's netlist.

Power and timing. The block draws 59.810 mW at TT on the workload, against
61.055 mW for 1.3, and each tile 4.698 mW against 4.804 mW. The static drop
at the block's pins is 0.54% and 0.20% inside the tile. The tile's clock
reaches its registers about 11 ps sooner at SS than in 1.3, which its new
Liberty views carry, so the base is timed with its own views and not with
1.3's. Sign-off gives +32.4 ps of setup at SS and +7.0 ps of hold at FF in
the tile, +54.6 ps and +7.3 ps at the top, and flat timing of the block
+32.3 ps and +7.0 ps. Clock insertion from the ``clk`` pin is 421.3, 329.2
and 281.1 ps at SS, TT and FF (budget 595 ps), the tiles' ``clk`` pins are
reached in 201.5 to 220.4 ps at SS (245 ps), ``aclk`` in 400.0 ps (714 ps),
and the block's skew is 39.8, 48.1 and 54.5 ps (100 ps). As for 1.3, the
hand-off timing sets the clock gates' test enable pins to 0 in ``shift``.

Release 1.5
-----------

Release 1.5 changes the spare-cell base in metal alone: a close pair of
opposite charge is no longer a duplicate, and ``STATUS`` bit 1 is the
sticky ``FRAMING_ERROR`` flag (see the specification, Metal-only change,
and the interface description). Its hand-off set is built at its commit,
``5f73731``, into ``build/handoff-1.5/``, with the files of the base's set
and ``metal_paths.txt``, the setup and hold of every path through a used
spare in both modes.

What the integrator keeps. Every cell of 1.4 in its place, fill and taps
included, and every layer below the first metal; the outline, pins, pin
layers and order, supply pins and straps, port budgets, clocks, resets,
register map and cycle counts; the tile's abstract outside its
obstructions. A floorplan, power grid and blockages made for 1.4 take 1.5
unchanged.

What changes. The netlists, parasitics, DEF, GDS and the tile's Liberty
views are new, and the spare lists show 4 spares used in each tile (group
17) and 11 in the control strip (groups 07 and 08). Chain 0 holds one more
flop, the flag's register between ``u_cfg_sender.snapshot[46]`` and
``snapshot[48]`` in the strip: 10,250 flops, and its ``scan_out`` gives the
pattern as sent, so the chain table under Test reads 10,250 for chain 0
from 1.5 on, and patterns are generated for 1.5's netlists.

Power and timing. The block draws 59.819 mW at TT on the workload and each
tile 4.698 mW (run records ``metal-tile-1`` and ``metal-top-1``). The
tile's timing is 1.4's (+32.4 ps setup at SS, +7.0 ps hold at FF), and the
top's setup at SS is +49.3 ps against 1.4's +54.6 ps, on the status
counters that the flag loads; hold is +7.3 ps. The tile's views match the
routed tile within 7.0, 4.4 and 2.6 ps at SS, TT and FF, and its clock
insertion is 1.4's (208.7 ps at SS).

Release 1.6
-----------

Release 1.6 is 1.5 with the AXI slave's handshakes mended at the top, in
metal alone: a read or a write takes place only where its VALIDs are high
at the ``aclk`` edge that ends the READY cycle, so a master that drops them
under ``s_axi_aresetn`` makes no transfer and gets no response (the
interface description, AXI4-Lite transfers). The tile is 1.5's. ``make
views`` writes the hand-off set into ``build/handoff-1.6/``, with the files
of 1.5's set.

What the integrator keeps. All that 1.5 keeps, the tile's views and GDS
included, the port timing at the pins and the scan chains' lengths and
order.

What changes. The top's netlist, parasitics, DEF and GDS, and its
constraints: the top has its own functional SDC
(``constraints/dms_top_metal.func.sdc``), which adds a two-cycle setup from
``s_axi_arvalid`` to the ``clk`` registers, the framing flag's, since
``axi_phase`` gates that path at the ``clk`` edge in the middle of an
``aclk`` cycle. The hand-off SDCs carry it with its reason. The spare lists
show 15 spares used in the control strip, group 05's NAND2 and INV and
group 09's NAND2 and NOR2 beside 1.5's eleven. Two flops of the strip take
their scan input from a READY register's output directly instead of
through two inverters, with the same polarity.

