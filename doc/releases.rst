Di-muon selector: releases
==========================

Every release of the di-muon selector is one commit, and ``make release``
on a clean clone of it is the release build. The build starts from an empty
``build/`` folder, builds every release so far from its sources, runs
``signoff run --release`` on the tile and the top of each, and then runs
the project's own checks and the echo bench on each hand-off set. A new
release therefore adds a layout set beside the earlier ones, and each
release build repeats the earlier ones, which so far have come out the same
in every figure. Release 1.6 mends release 1.5's change in metal, so its set
takes the place of 1.5's, and 1.5 is built at its own commit.

=======  ===========  ==============  ===========  ===============
release  commit       configurations  build time   run record
=======  ===========  ==============  ===========  ===============
1.0      ``8318b5e``  2               52.2 min     ``release-1``
1.1      ``8924541``  4               107.8 min    ``release-1.1``
1.2      ``5781e6d``  6               122.8 min    ``release-1.2``
1.3      ``6e41513``  8               131.3 min    ``release-1.3``
1.4      ``a5c7258``  10              180.1 min    ``release-1.4``
1.5      ``5f73731``  12              177.0 min    ``release-1.5``
1.6      ``ec63491``  12              227.8 min    ``release-1.6``
=======  ===========  ==============  ===========  ===============

The README's targets table gives the figures of the newest release, and the
last section here gives those of the earlier ones.

Release 1.0
-----------

Release 1.0 is commit ``8318b5e``, signed off by its own release build (run
record ``release-1``, 52.2 minutes). It holds the RTL of both levels
(frozen at ``e8a9d15``), the reference model and the testbench, the
constraints of both modes, the flow that builds the tile and the top to
GDS, the sign-off configuration with the locked limits, and the hand-off
set in ``build/handoff/``, which contains the GDS, netlists, DEF,
parasitics and SDC for each mode and corner of both levels, and the tile's
LEF and Liberty at SS, TT and FF. Its layouts, which 1.1 starts from, come
out the same in every figure from the 1.1 build, where they drew 8.708 mW
a tile and 107.93 mW for the block at TT (run record ``release-1.1``).
Where its figures differ from 1.1's, the table in the last section gives
them in brackets. The integration notes describe how to use either set.

Release 1.1
-----------

Release 1.1 is commit ``8924541``. It adds one rule to the function: a
duplicate pair, two candidates within one step in eta and in phi, enters no
window (specification, Windows). It was made as an ECO on the 1.0 layouts,
with its RTL and bench changes as patches in ``eco/``, which
``eco/README.rst`` describes. The tile gained twelve cells in free sites,
and no cell of 1.0 moved. The top keeps its 1.0 layout over the 1.1 tile,
and only its GDS is merged again. The pins, outline, clocks, resets, scan
chains, register map and the tile's LEF are those of 1.0. ``make views``
writes the 1.1 hand-off set into ``build/handoff-1.1/``, beside the 1.0 set
in ``build/handoff/``.

Both releases are signed off from one build. ``make release`` on a clean
clone of ``8924541`` gave SIGNOFF PASS with the release bars for
``dms_tile``, ``dms_top``, ``dms_tile_eco`` and ``dms_top_eco``, and every
own check and the echo bench passed on both sets of layouts. It took 107.8
minutes from an empty folder. The 1.1 configurations freeze what 1.0 handed
over. Sign-off counted 12 cells added, 0 moved and 49 nets rerouted in the
tile, and nothing added, moved or rerouted in the top. The top's
``[frozen]`` start is the 1.0 DEF read into an OpenROAD database, because
sign-off refuses a start that equals the final layout byte for byte, and
the 1.1 top's final DEF is the 1.0 one. Nothing stood in
``signoff/pending`` (run record ``release-1.1``). The first measured column
of the table in the last section is 1.1's.

Release 1.2, speed grade 0.9 ns
-------------------------------

Release 1.2 is commit ``5781e6d``. It adds a speed grade: the 1.1 selector
laid out again at both levels with the core clock at 0.9 ns (1.11 GHz) and
``aclk`` at 1.8 ns, for a first result word 54.9 ns after the first
candidate instead of 61 ns. The function, the cycle counts, the pins, the
outlines and the port budgets in ps are those of 1.1, and the tile's
abstract equals 1.1's outside its obstructions. The grade closes by
threshold voltage. Synthesis runs at the new period over the released
floorplan, placement and trees, and SLVT logic cells go on the paths short
of the period, 4.8% of the tile's cells and 2.5% of the top's own, against
a limit of 25% (specification, Speed grade 0.9 ns). Its configurations are
``signoff/dms_tile_fast.toml`` and ``signoff/dms_top_fast.toml``, its build
folders ``build/dms_tile_fast``, ``build/dms_tile_fast_views`` and
``build/dms_top_fast``, and its hand-off set ``build/handoff-fast/``. The
flow runs the released stage scripts with the grade's settings in
``flow/dms_tile_fast`` and ``flow/dms_top_fast`` (see ``flow/grade/``), so
1.0 and 1.1 build exactly as before.

``make release`` on a clean clone of ``5781e6d`` gave SIGNOFF PASS with the
release bars for all six configurations, and every own check and the echo
bench passed on all three layout sets. It took 122.8 minutes from an empty
folder, with the grade's sign-offs on 7 jobs beside 1.0's on 8. Every figure
of the four 1.0 and 1.1 reports equals that of the serial 1.1 release build,
and every figure of the grade's reports equals that of its serial runs, so
running them side by side changed nothing (run record ``release-1.2``).
The commits after ``5781e6d`` changed the documents, the run records and
the grade's CI steps alone. The proof of its placed tile, which ``make
release`` does not run, now reads the SLVT views, and CI builds its tile's
views at every corner for the top's early run. The grade's figures are a
column of the table in the last section.

.. image:: dms_tile_fast.png
   :alt: Routed dms_tile of the 0.9 ns grade, made by make tile-fast-picture

Release 1.3, power recovery
---------------------------

Release 1.3 is commit ``6e41513``. It adds the power recovery: the 1.1
selector at 1.0 GHz with clock gates on the tile's registers that hold,
laid out again at both levels, at 4.804 mW a tile and 61.055 mW for the
block at TT on the locked bench's workload, against 8.711 and 107.97 mW for
1.1 and goals of 7.84 and 97.17 mW. The tile gains 22 clock gates, one for
each lane stage on the valid flag of the pair that enters it, and one for
each anchor, each window list, the stage 8 data, the merge bank, the
staging register and the active settings. Each is open while the core
reset is asserted and has its test enable on ``scan_en`` (specification,
Power recovery). The change is ``lp/rtl.patch`` on the 1.1 sources, which
``lp/README.rst`` describes. The function at the pins in ``func``, the
clocks, cycle counts, pins, outlines, port budgets and every locked limit
are those of 1.1, and the tile's abstract equals 1.1's outside its
obstructions. Its configurations are ``signoff/dms_tile_lp.toml`` and
``signoff/dms_top_lp.toml``, its build folders ``build/dms_tile_lp``,
``build/dms_tile_lp_views`` and ``build/dms_top_lp``, and its hand-off set
``build/handoff-lp/``. The flow runs the released stage scripts with the
settings in ``flow/dms_tile_lp`` and ``flow/dms_top_lp``, where the tile's
scan chains are stitched by clock branch, so 1.0, 1.1 and the grade build
exactly as before.

``make release`` on a clean clone of ``6e41513`` gave SIGNOFF PASS with the
release bars for all eight configurations, with both power goals met, and
every own check and the echo bench passed on all four layout sets. It took
131.3 minutes from an empty folder, with the recovered part's sign-offs on
7 jobs beside 1.1's on 8. Every figure of the six reports of 1.0, 1.1 and
the grade equals that of the release 1.2 build, and the recovered part's
reports equal its serial runs in every figure (run record ``release-1.3``).
Up to the spare-cell base, the commits after ``6e41513`` changed the
documents and the run records alone. The recovered part's figures are the
power recovery's column of the table in the last section.

.. image:: dms_tile_lp.png
   :alt: Routed dms_tile of the power recovery, made by make tile-lp-picture

Release 1.4, spare-cell base
----------------------------

Release 1.4 is commit ``a5c7258``. It adds the spare-cell base, which is
the recovered part of release 1.3 laid out again at both levels with groups
of spare cells, so that a later change of function can be made in metal
alone. Each group is two NAND2xp5, two NOR2xp33, two INVx2, an AOI22xp5, an
OAI21xp5, an XOR2xp5, two HB1xp67 for the hold of new paths and an SDFHx1,
LVT, with every input on the group's tie-low cell and every output open.
The tile holds 24 groups on a 6 × 4 grid (28.0 um²), every cell within
15 um of one, and the top 16 down its control strip (18.7 um²), every cell
of the strip within 16 um (specification, Spare-cell base). The sources,
the testbench, the function, the pins, pin order and outlines are 1.3's,
held by a frozen table against 1.3's final layouts, and the tile's abstract
equals 1.3's outside its obstructions. The tile counts 57.7% of its core
with the spares, under 58%, because its timing-driven placement no longer
keeps buffers of its own, which gave back 22.8 um² against 1.3. Its
configurations are ``signoff/dms_tile_spare.toml`` and
``signoff/dms_top_spare.toml``, its build folders ``build/dms_tile_spare``,
``build/dms_tile_spare_views`` and ``build/dms_top_spare``, and its hand-off
set ``build/handoff-spare/``, which also lists every spare and the register
groups that a spare gate can reach. The flow runs the released stage
scripts with the settings in ``flow/dms_tile_spare`` and
``flow/dms_top_spare``, and the spares go in by ``flow/spare/insert.tcl``,
so 1.0 to 1.3 build exactly as before. ``make spare-trial`` makes a trial
change in metal alone on a copy of the base tile, which does not ship.

``make release`` on a clean clone of ``a5c7258`` gave SIGNOFF PASS with the
release bars for all ten configurations, with all four power goals met,
and every own check and the echo bench passed on all five layout sets. It
took 180.1 minutes from an empty folder, with the base's sign-offs alone
on 15 jobs. Every figure of the eight reports of 1.0 to 1.3 equals that of
the release 1.3 build, and the base's reports equal its recording runs in
every figure (run record ``release-1.4``). The base's figures are the last
column of the table in the last section. After ``a5c7258``, the release's README and
run record were finished in commits of documents alone.

.. image:: dms_tile_spare.png
   :alt: Routed dms_tile of the spare-cell base, made by make tile-spare-picture

Release 1.5, change in metal alone
----------------------------------

Release 1.5 is commit ``5f73731``. It is the first change of function
made on the spare-cell base, in metal alone at both levels: a close pair is
a duplicate only when both candidates have the same charge, so a close pair
of opposite charge is taken again by a window with ``WIN_LOW`` = 0, and
``STATUS`` bit 1 is ``FRAMING_ERROR``, a sticky flag set by every ignored
``cand_first`` and returned and cleared by a read of ``STATUS``
(specification, Metal-only change). Each tile takes a spare NAND2 and INV
of group 17 in each lane, and the control strip a spare flop and seven
gates of group 07 and three gates of group 08. No cell is added, removed,
moved or resized at either level, fill and taps included, which the
frozen tables keep against 1.4's final layouts, and each stage first checks
a committed digest of every instance of the released 1.4 layouts. The flag's
register lengthens chain 0 to 10,250 flops, which no longer inverts.

The RTL, model and bench changes are patches in ``eco/metal/`` applied to a
copy of the base's sources, and the layouts are the released 1.4 databases
changed by ``flow/metal/tile.tcl`` and ``flow/metal/top.tcl``, so 1.0 to 1.4
build as before. Its configurations are ``signoff/dms_tile_metal.toml`` and
``signoff/dms_top_metal.toml``, its build folders ``build/dms_tile_metal``,
``build/dms_tile_metal_views`` and ``build/dms_top_metal``, and its hand-off
set ``build/handoff-1.5/``, which also times every path through a used
spare. The change's run records are ``metal-tile-1`` and ``metal-top-1``.

``make release`` on a clean clone of ``5f73731`` gave SIGNOFF PASS with the
release bars for all twelve configurations, with all six power goals met,
and every own check and the echo bench passed on all six layout sets. It
took 177.0 minutes from an empty folder, with the base's sign-offs on 7
jobs beside 1.5's on 8. Every figure of the ten reports of 1.0 to 1.4
equals that of the release 1.4 build, and 1.5's reports equal its
recording runs in every figure (run record ``release-1.5``). Against 1.4,
the top's worst setup at SS falls from +54.6 to +49.3 ps, as the flag's
load slows the status counters, and the block draws 59.819 mW at TT
against 59.810; every other timing, clock and drop figure is 1.4's but
the aclk insertion at SS, 399.9 against 400.0 ps. The
first release build of 1.5, of ``5e3a374``, had stopped on 1.5's tile for
want of the patched synthesis, which ``make metal`` now builds (run record
``release-1.5-1``). The last section's table gives 1.5's figures. After
``5f73731``, the commits up to release 1.6 changed the documents, the run
records and the sharing of CI's steps among its lanes, and then 1.5's
change itself, which 1.6 mends, so 1.5 is built at ``5f73731``.

Release 1.6, handshakes in metal
--------------------------------

Release 1.6 is commit ``ec63491``. It is release 1.5 with the AXI slave's
handshakes mended at the top, in metal alone: a read loads ``RDATA``, raises
``RVALID`` and clears the framing flag, and a write reaches the register
file and raises ``BVALID``, only where the VALIDs are high at the ``aclk``
edge that ends the READY cycle. 1.5 took the READY cycle itself as the
handshake, so a master that dropped ARVALID under an AXI reset in the
ARREADY cycle of a ``STATUS`` read lost the flag (specification, Metal-only
change). The tile is 1.5's. The top takes four more spares, a NAND2 and an
INV of group 05 and a NAND2 and a NOR2 of group 09, in a second stage on the
flag's layout (``flow/metal/handshake.tcl``), and has its own functional
SDC, which gives the path from ``s_axi_arvalid`` into the flag two ``clk``
cycles; the own check ``check-handshake-gate`` shows the gating that allows
it. No cell is added, removed, moved or resized against 1.4.

The patches of ``eco/metal/`` and the stages of ``flow/metal/`` carry both
changes, so the build makes 1.6 in the place of 1.5, under 1.5's
configurations ``signoff/dms_tile_metal.toml`` and
``signoff/dms_top_metal.toml`` and build folders, and writes its hand-off
set into ``build/handoff-1.6/``. The change's run record is
``metal-handshake-1``.

``make release`` on a clean clone of ``ec63491`` gave SIGNOFF PASS with the
release bars for all twelve configurations, with all six power goals met,
and every own check and the echo bench passed on all six layout sets. It
took 227.8 minutes from an empty folder. Every figure of the ten reports
of 1.0 to 1.4 equals its recorded figure, and 1.6's reports equal its
development runs (run record ``release-1.6``). Against 1.5, the top's worst
setup at SS reads +49.4 against +49.3 ps, its ``aclk`` insertion at SS
400.1 against 399.9 ps, and 38 nets are routed again against 24; every
other figure of the targets table is 1.5's. The README's targets table
gives 1.6's figures.

Targets and results of earlier releases
---------------------------------------

SS is 0.63 V and 100 °C with 5% OCV. The 1.1 column is release 1.1 from its
release build of commit ``8924541`` (run record ``release-1.1``). That
build ran ``make release`` on a clean clone, built both levels from their
sources, applied the 1.1 ECO, ran ``signoff run --release`` on the tile and
the top of both releases, and then the project's own checks and the echo
bench on each release's layouts. Where 1.0 differs, its figure follows in
brackets. The grade's column is the 0.9 ns speed grade of release 1.2, from
its release build of commit ``5781e6d`` (run record ``release-1.2``), which
built and signed off all three. The power recovery's column is the
recovered 1.0 GHz part of release 1.3, from its release build of commit
``6e41513`` (run record ``release-1.3``), which built and signed off all
four. The spare-cell base's column is release 1.4, from its release build
of commit ``a5c7258`` (run record ``release-1.4``), which built and signed
off all five. The last column is release 1.5, from its release build of
commit ``5f73731`` (run record ``release-1.5``), which built and signed off
all six. Every target was met in each, and at 1.1 the
tile was about 16,800 cells and the top about 6,100 of its own, well under
the requirements' estimates, with nothing padded.

.. csv-table::
   :header: "target", "limit", "measured, 1.1 (1.0)", "measured, 0.9 ns grade", "measured, power recovery", "measured, spare-cell base", "measured, 1.5"
   :widths: 15, 13, 15, 14, 14, 15, 14

   "core clock, tile (setup at SS)", "1.0 GHz", "+33.8 ps slack", "+33.4 ps slack at 1.11 GHz", "+32.2 ps slack", "+32.4 ps slack", "+32.4 ps slack"
   "core clock, top (setup at SS)", "1.0 GHz", "+53.4 ps slack", "+106.0 ps slack at 1.11 GHz", "+55.1 ps slack", "+54.6 ps slack", "+49.3 ps slack"
   "AXI clock, scan shift", "500 MHz, 100 MHz", "met in sign-off's slack check, both modes", "555.6 MHz and 100 MHz, met in both modes", "met in both modes", "met in both modes", "met in both modes"
   "hold at FF, tile / top", "10 ps uncertainty", "+7.1 ps / +4.2 ps slack", "+6.4 ps / +6.9 ps", "+6.2 ps / +5.9 ps", "+7.0 ps / +7.3 ps", "+7.0 ps / +7.3 ps"
   "flat timing across the hierarchy", "no negative slack", "setup +33.7 ps at SS, hold +4.1 ps at FF", "setup +33.2 ps at SS, hold +6.4 ps at FF", "setup +28.3 ps at SS, hold +5.9 ps at FF", "setup +32.3 ps at SS, hold +7.0 ps at FF", "setup +32.3 ps at SS, hold +7.0 ps at FF"
   "port budgets", "450 ps in, 400 ps out, 900 ps AXI", "sign-off's sdc and constrained checks pass", "the same times, sdc and constrained checks pass", "sdc and constrained checks pass", "sdc and constrained checks pass", "sdc and constrained checks pass"
   "insertion, tile", "350 ps", "178.7 ps", "170.9 ps", "220.8 ps", "208.7 ps", "208.7 ps"
   "insertion, block / aclk", "595 ps / 714 ps", "388.8 ps / 361.9 ps", "381.7 ps / 360.2 ps", "434.7 ps / 401.5 ps", "421.3 ps / 400.0 ps", "421.3 ps / 399.9 ps"
   "trunk to each tile clk pin", "245 ps", "201.2 to 218.0 ps", "201.7 to 219.9 ps", "201.3 to 221.5 ps", "201.5 to 220.4 ps", "201.5 to 220.4 ps"
   "skew, tile / block", "80 ps / 100 ps", "10.5 ps / 34.4 ps (34.3 ps)", "8.6 ps / 33.8 ps", "13.5 ps / 44.6 ps", "10.7 ps / 39.8 ps", "10.7 ps / 39.8 ps"
   "SLVT share, tile / top", "25%", "0% / 0.7%", "4.8% / 2.5%", "0% / 0.7%", "0% / 0.7%", "0% / 0.7%"
   "tile utilization, aspect", "58%, 1.25:1", "57.3%, 1.252:1", "57.3%, 1.252:1 (the 1.1 outline)", "57.6%, 1.252:1 (the 1.1 outline)", "57.7% with the spares counted, 1.252:1 (the 1.3 outline)", "57.7% with the spares counted, 1.252:1 (the 1.3 outline), no cell added, removed, moved or resized against 1.4"
   "channels between tiles", "12 um", "8.424 um (rows 8.64 um)", "8.424 um (rows 8.64 um)", "8.424 um (rows 8.64 um)", "8.424 um (rows 8.64 um)", "8.424 um (rows 8.64 um)"
   "static IR drop, tile / top", "1.2% / 1.8% (3% together)", "0.26% / 1.0%", "0.33% / 1.11%", "0.21% / 0.55%", "0.20% / 0.54%", "0.20% / 0.54%"
   "tile views against the routed tile", "10 ps", "7.8 ps (SS), 5.1 ps (TT), 3.6 ps (FF)", "6.8 ps (SS), 4.6 ps (TT), 2.9 ps (FF)", "7.0 ps (SS), 4.4 ps (TT), 2.8 ps (FF)", "7.0 ps (SS), 4.4 ps (TT), 2.6 ps (FF)", "7.0 ps (SS), 4.4 ps (TT), 2.6 ps (FF)"
   "chain outputs on their inputs' layer and offset", "every port", "99 of 99 on M4, 990 of 990 aligned at the top", "99 of 99 on M4, 990 of 990 aligned at the top", "99 of 99 on M4, 990 of 990 aligned at the top", "99 of 99 on M4, 990 of 990 aligned at the top", "99 of 99 on M4, 990 of 990 aligned at the top"
   "throughput", "25 cycles a crossing", "25", "25", "25", "25", "25"
   "first result word", "64 cycles", "61", "61 (54.9 ns)", "61", "61", "61"
   "size, tile / top", "about 27,000 / 12,000 cells (estimate)", "16,842 / 6,102 (16,895 / 6,078) synthesized at ``PAIRS_KEPT`` = 6", "17,016 / 6,087 synthesized", "16,505 / 6,061 synthesized", "16,505 / 6,060 synthesized at ``PAIRS_KEPT`` = 6 (sign-off's count), and 24 / 16 spare groups", "16,478 / 6,069 synthesized from the patched RTL at ``PAIRS_KEPT`` = 6; the layouts are 1.4's with 4 and 11 spares used"
   "hand-off set against sign-off", "2 ps", "worst setup and hold within 1.5 ps in both modes at every corner", "within 0.3 ps", "within 2.0 ps (timed in OpenSTA)", "within 1.5 ps (timed in OpenSTA)", "within 0.6 ps (timed in OpenSTA)"
   "sign-off, tile", "SIGNOFF PASS", "SIGNOFF PASS with the release bars, 29 checks (28)", "SIGNOFF PASS with the release bars, 29 checks", "SIGNOFF PASS with the release bars, 29 checks", "SIGNOFF PASS with the release bars, 29 checks", "SIGNOFF PASS with the release bars, 29 checks"
   "sign-off, top", "SIGNOFF PASS", "SIGNOFF PASS with the release bars, 31 checks (30)", "SIGNOFF PASS with the release bars, 31 checks", "SIGNOFF PASS with the release bars, 31 checks", "SIGNOFF PASS with the release bars, 31 checks", "SIGNOFF PASS with the release bars, 31 checks"
   "power at TT on the workload, tile / block", "7.84 mW / 97.17 mW (power recovery)", "8.711 mW / 107.97 mW", "9.742 mW / 120.71 mW", "4.804 mW / 61.055 mW", "4.698 mW / 59.810 mW", "4.698 mW / 59.819 mW"
