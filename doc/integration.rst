Di-muon selector: integration notes
===================================

``dms_top`` is a hard block with every signal pin on its west edge and its
supply pins on M7. It routes to M7 inside its outline, so the chip's router
may cross it on M8 and above. The ports and their behaviour are in the
interface description, and the function and budgets in the specification.
This note covers what the chip's integrator has to set up around the block.

The outlines below are read from the DIEAREA and COMPONENTS of the final
DEF files that ``make views`` writes:

============  =================  ==========  ================================
level         die (um)           area (um²)  placement
============  =================  ==========  ================================
``dms_top``   562.464 × 151.200  85,045      origin at (0, 0)
``dms_tile``  80.568 × 64.800    5,221       lower left corners at x = 26.352
                                             + 88.992 n (n = 0 to 5), y =
                                             75.600 for T0 to T5 (N) and
                                             y = 2.160 for T11 to T6 (FN)
============  =================  ==========  ================================

Views
-----

``make views`` builds the hand-off set into ``build/handoff/``:

==================  ==================================================
level               files
==================  ==================================================
``dms_tile``        GDS, LEF, Liberty at SS, TT and FF (with clock
                    latency), netlist, DEF, parasitics, SDC by mode
``dms_top``         GDS (with the tile's layout merged), netlist, DEF,
                    parasitics, SDC by mode
==================  ==================================================

The block's GDS holds the tile's layout in each of its twelve tile cells.
Its netlist instantiates ``dms_tile`` twelve times, so the tile's netlist
goes beside it for gate-level simulation and flat timing.

Clocks
------

``clk`` enters on the west edge level with the middle channel. Inside the
block it reaches every register within 595 ps at SS and the tiles' clock
pins within 245 ps, so the chip's tree should treat the pin as a sink with
that insertion. ``aclk`` is made inside the block and is not a port. The
AXI master must run on a 500 MHz clock derived from the same source as
``clk`` and aligned to ``axi_phase``: an ``aclk`` rising edge follows every
``clk`` cycle in which ``axi_phase`` is high. After a reset of both domains
the master aligns again, because the phase restarts at a fixed distance from
the ``rst_n`` release.

Budgets at the pins, against the mean clock arrival inside the block, are
450 ps on the candidate inputs, 400 ps on the result outputs and
``axi_phase``, 500 ps on ``rst_n`` and 900 ps each way on the AXI ports
(on ``aclk``). ``s_axi_aresetn`` is synchronized inside the block and needs
no timing relation. Every input is timed with a BUFx4 driver and every
output with a 4 fF load.

Resets
------

Both resets are active low and must stay low for at least 16 ``clk``
cycles. ``rst_n`` is synchronous to ``clk``. At power-up both are asserted
together. A core reset alone keeps the register file and re-sends the last
pushed settings, and an AXI reset alone returns the settings to their
defaults and pushes those. The master must share ``s_axi_aresetn`` or be
reset with it, because a transfer that is open at an AXI reset is dropped.

Test
----

In shift mode (``scan_en`` high) every register shifts on ``clk`` at up to
100 MHz in four chains from ``scan_in[i]`` to ``scan_out[i]``, about 10,250
flops each. Each flop inverts, so a chain of odd length inverts the pattern.
``scan_en`` must be low in functional operation.

Power
-----

VDD and VSS are on M7 straps over the whole block. The static IR-drop
budget of the block is 1.8% of the supply at its M7 pins, and each tile
takes 1.2% inside its own M5 grid, so the chip's grid must hold its own drop
to the block's pins within its share of the chip budget.
