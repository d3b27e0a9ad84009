Runs
====

One row for each run that decided something. Slacks are at SS (0.63 V,
100 °C) with 5% OCV and the specification's uncertainty, in ps; hold is at
FF once a clock tree exists. Area is the cell area without fill, in um².
The records beside this file give the paths, the diagnosis and the fix.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells
     - area
   * - `tile-synthesis-k`_
     - dms_tile
     - synthesis at K = 3, 4, 6
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 12,322 / 13,341 / 16,289
     - n/a
   * - `tile-placed-1`_
     - dms_tile
     - detailed placement, ideal clocks
     - +47.1
     - 0
     - not run
     - not run
     - not run
     - 16,895 synthesized
     - 2,397.6 synthesized, 52.4% placed

   * - `tile-routed-1`_
     - dms_tile
     - routed, filled, GDS
     - +33.7
     - 0
     - +6.9 (FF)
     - 0
     - 0 router, stock-only deck markers
     - 18,545 placed
     - 2,796.6, 53.7% of the core

   * - `tile-routed-2`_
     - dms_tile
     - routed on the resized outline
     - +25.7
     - 0
     - +6.2 (FF)
     - 0
     - 0 router
     - 18,377 placed
     - 2,793.1, 57.4% of the core

   * - `tile-signoff-1`_
     - dms_tile
     - sign-off, SIGNOFF PASS
     - +33.8
     - 0
     - +7.1 (FF)
     - 0
     - 0 (stock-only markers aside)
     - 18,339 placed
     - 2,790.6, 57.3% of the core

   * - `top-placed-1`_
     - dms_top
     - detailed placement, ideal clocks
     - +54.4
     - 0
     - not run
     - not run
     - not run
     - 7,321 own
     - see record

   * - `top-routed-1`_
     - dms_top
     - routed, merged GDS
     - +55.2
     - 0
     - +3.6 (FF)
     - 0
     - 0 router
     - 9,474 own
     - see record

   * - `top-signoff-1`_
     - dms_top
     - sign-off, one check failing (mutants)
     - +53.4
     - 0
     - +4.2 (FF, shift)
     - 0
     - 0 (stock-only markers aside)
     - 9,963 own placed, 208,753 all levels
     - 1,558.2 own, die 562.5 × 151.2 um

   * - `top-function-echo-1`_
     - dms_top
     - function checks, RTL only
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a

   * - `clean-build-1`_
     - both
     - ``make signoff`` from an empty build folder, SIGNOFF PASS at both levels
     - +33.8 / +53.4
     - 0
     - +7.1 / +4.2 (FF)
     - 0
     - 0 (stock-only markers aside)
     - 18,339 tile / 9,963 top own placed
     - 2,790.6 / 1,558.2

   * - `clean-build-2`_
     - both
     - ``make signoff`` from an empty build folder, SIGNOFF PASS at both levels
     - +33.8 / +53.4
     - 0
     - +7.1 / +4.2 (FF)
     - 0
     - 0 (stock-only markers aside)
     - 18,339 tile / 9,963 top own placed
     - 2,790.6 / 1,558.2

   * - `release-1`_
     - both
     - ``make release`` from an empty build folder, SIGNOFF PASS at both levels with the release bars
     - +33.8 / +53.4
     - 0
     - +7.1 / +4.2 (FF)
     - 0
     - 0 (stock-only markers aside)
     - 18,339 tile / 9,963 top own placed
     - 2,790.6 / 1,558.2

   * - `top-lists-final-1`_
     - dms_top
     - function probe of one mutant survivor, RTL only
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a

   * - `eco-1.1-1`_
     - both, release 1.1
     - ECO on the 1.0 release databases; tile SIGNOFF PASS, top frozen and goals failing on their start
     - +33.8 / +53.4
     - 0
     - +7.1 / +4.2 (FF)
     - 0
     - 0 (stock-only markers aside)
     - 18,351 tile / 9,963 top own placed
     - 2,792.0 / 1,558.2

   * - `release-1.1`_
     - both, releases 1.0 and 1.1
     - ``make release`` from an empty build folder, SIGNOFF PASS in all four configurations with the release bars
     - +33.8 / +53.4
     - 0
     - +7.1 / +4.2 (FF)
     - 0
     - 0 (stock-only markers aside)
     - 18,351 tile / 9,963 top own placed (1.1)
     - 2,792.0 / 1,558.2 (1.1)

   * - `grade-baseline-1`_
     - both, 1.1 layouts at 0.9 ns
     - routed 1.1 layouts timed with the grade's constraints, no build
     - -66.2 / -46.6
     - -1,907 / -326
     - +7.1 / +4.2 (FF)
     - n/a
     - n/a
     - 18,351 tile / 9,963 top own placed (1.1)
     - 2,792.0 / 1,558.2 (1.1)

   * - `grade-build-1`_
     - both, 0.9 ns grade
     - first build and sign-off: tile PASS, top drc and lvs failed on a GDS without the kit's LEFs, fixed
     - +33.4 / +106.0
     - 0
     - +6.4 / +6.9 (FF)
     - 0
     - 0 (stock-only markers aside) tile, top failed then
     - 18,342 tile / 9,592 top own placed
     - 2,790.8 / 1,529.9

   * - `release-1.2`_
     - both, releases 1.0 and 1.1 and the 0.9 ns grade
     - ``make release`` from an empty build folder, SIGNOFF PASS in all six configurations with the release bars
     - +33.4 / +106.0 (grade)
     - 0
     - +6.4 / +6.9 (FF, grade)
     - 0
     - 0 (stock-only markers aside)
     - 18,342 tile / 9,592 top own placed (grade)
     - 2,790.8 / 1,529.9 (grade)

   * - `power-breakdown-1`_
     - both, 1.1 layouts
     - sign-off's TT power of the 1.1 layouts split by class and unit, no build
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 18,351 tile / 9,963 top own (1.1)
     - n/a

   * - `lp-build-1`_
     - both, power recovery
     - three stitches of the recovered tile to its routed layout; the last signed off at both levels, 4.804 mW a tile and 61.055 mW for the block
     - +32.2 / +55.1
     - 0
     - +6.2 / +5.9 (FF)
     - 0
     - 0 (stock-only markers aside)
     - 18,094 tile / 9,631 top own placed
     - 2,804.9 / 1,541.1

   * - `release-1.3`_
     - both, releases 1.0, 1.1, the 0.9 ns grade and the power recovery
     - ``make release`` from an empty build folder, SIGNOFF PASS in all eight configurations with the release bars
     - +32.2 / +55.1 (recovered)
     - 0
     - +6.2 / +5.9 (FF, recovered)
     - 0
     - 0 (stock-only markers aside)
     - 18,094 tile / 9,631 top own placed (recovered)
     - 2,804.9 / 1,541.1 (recovered)

   * - `spare-build-1`_
     - both, spare-cell base
     - the recovered part laid out again with spare groups: 1.3's settings, then a timing-driven placement that keeps no buffers of its own; the second signed off at both levels
     - +32.4 / +54.6
     - 0
     - +7.0 / +7.3 (FF)
     - 0
     - 0 (stock-only markers aside)
     - 18,194 tile / 10,009 top own placed
     - 2,810.1 (57.70% with spares and taps) / 1,565.3

   * - `spare-trial-1`_
     - dms_tile, spare-cell base
     - a change in metal alone on a copy of the base tile: a spare NOR2 and INV on a live net and a spare flop on a chain, routed incrementally; frozen with base layers passes
     - +32.4
     - 0
     - +7.0 (FF)
     - 0
     - 0 router violations
     - 18,194, none added
     - 2,810.1

   * - `release-1.4`_
     - both, releases 1.0 to 1.3 and the spare-cell base
     - ``make release`` from an empty build folder, SIGNOFF PASS in all ten configurations with the release bars
     - +32.4 / +54.6 (base)
     - 0
     - +7.0 / +7.3 (FF, base)
     - 0
     - 0 (stock-only markers aside)
     - 18,194 tile / 10,009 top own placed (base)
     - 2,810.1 / 1,565.3 (base)

   * - `metal-tile-1`_
     - dms_tile, release 1.5
     - the charge test from group 17's NAND2 and INV in each lane, on the released 1.4 tile in metal alone; the base digest checked first; SIGNOFF PASS with the bench patch
     - +32.4
     - 0
     - +7.0 (FF)
     - 0
     - 0 (stock-only markers aside)
     - 18,194, none added, moved or resized
     - 2,810.1 (57.70% with spares and taps)

   * - `metal-top-1`_
     - dms_top, release 1.5
     - the sticky framing flag from groups 07 and 08 on the released 1.4 top over the changed tile's views, the flop clocked from a free leaf and stitched into chain 0; SIGNOFF PASS with the bench patch
     - +49.3
     - 0
     - +7.3 (FF)
     - 0
     - 0 (stock-only markers aside)
     - 10,009 own placed, none added, moved or resized
     - 1,565.3

   * - `release-1.5-1`_
     - both, releases 1.0 to 1.5
     - ``make release`` from an empty build folder at ``5e3a374``: nine configurations SIGNOFF PASS, then 1.5's tile failed size, equiv, gatesim and record for a synthesis that ``make metal`` did not build; fixed, to run again
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a

   * - `release-1.5`_
     - both, releases 1.0 to 1.5
     - ``make release`` from an empty build folder at ``5f73731``, SIGNOFF PASS in all twelve configurations with the release bars
     - +32.4 / +49.3 (1.5)
     - 0
     - +7.0 / +7.3 (FF, 1.5)
     - 0
     - 0 (stock-only markers aside)
     - 18,194 tile / 10,009 top own placed (1.5, none added, moved or resized)
     - 2,810.1 / 1,565.3 (1.5)

   * - `metal-handshake-1`_
     - dms_top, release 1.6
     - the AXI handshakes from groups 05 and 09 in a second stage on the flag's top, with the top's own SDC for s_axi_arvalid into the flag; 30 checks passed and record failed on the new exception figures, which --record renewed
     - +49.4
     - 0
     - +7.3 (FF)
     - 0
     - 0 (stock-only markers aside)
     - 10,009 own placed, none added, moved or resized
     - 1,565.3

   * - `release-1.6`_
     - both, releases 1.0 to 1.4 and 1.6
     - ``make release`` from an empty build folder at ``ec63491``, SIGNOFF PASS in all twelve configurations with the release bars
     - +32.4 / +49.4 (1.6)
     - 0
     - +7.0 / +7.3 (FF, 1.6)
     - 0
     - 0 (stock-only markers aside)
     - 18,194 tile / 10,009 top own placed (1.6, none added, moved or resized)
     - 2,810.1 / 1,565.3 (1.6)

.. _tile-synthesis-k: tile-synthesis-k.rst
.. _tile-placed-1: tile-placed-1.rst
.. _tile-routed-1: tile-routed-1.rst
.. _tile-routed-2: tile-routed-2.rst
.. _tile-signoff-1: tile-signoff-1.rst
.. _top-placed-1: top-placed-1.rst
.. _top-routed-1: top-routed-1.rst
.. _top-signoff-1: top-signoff-1.rst
.. _top-function-echo-1: top-function-echo-1.rst
.. _clean-build-1: clean-build-1.rst
.. _clean-build-2: clean-build-2.rst
.. _release-1: release-1.rst
.. _top-lists-final-1: top-lists-final-1.rst
.. _eco-1.1-1: eco-1.1-1.rst
.. _release-1.1: release-1.1.rst
.. _grade-baseline-1: grade-baseline-1.rst
.. _grade-build-1: grade-build-1.rst
.. _release-1.2: release-1.2.rst
.. _power-breakdown-1: power-breakdown-1.rst
.. _lp-build-1: lp-build-1.rst
.. _release-1.3: release-1.3.rst
.. _spare-build-1: spare-build-1.rst
.. _spare-trial-1: spare-trial-1.rst
.. _release-1.4: release-1.4.rst
.. _metal-tile-1: metal-tile-1.rst
.. _metal-top-1: metal-top-1.rst
.. _release-1.5-1: release-1.5-1.rst
.. _release-1.5: release-1.5.rst
.. _metal-handshake-1: metal-handshake-1.rst
.. _release-1.6: release-1.6.rst
