Own checks on the final layouts
===============================

``make -k own-checks`` on the final tile and top of commit ``974ca0c``, with
the parasitics of both sign-off runs. Every check passed, in 2.5 minutes.

- Scan shift: the tile's four chains of 806 flops and the top's chains of
  10,249 and 10,250 flops (2,310 in the strip and 3,224 in each tile) shift
  the pattern as their lengths predict.
- Reset from unknown: every control output of both levels is known after
  both resets released together and after each alone, at 16 cycles. The
  check first failed on the top's netlist, whose divider hold and AXI reset
  stretch were counted on ``aclk`` from an unknown phase; the RTL fix is in
  the reset unit's history.
- Flat timing, both netlists with their parasitics: setup +33.7 ps at SS,
  hold +27.5 ps at SS and +5.9 ps at FF in ``func``, +4.1 ps at FF in
  ``shift``.
- Clocks: tile insertion 178.7 ps and skew 10.5 ps, block insertion
  388.8 ps and skew 34.3 ps, ``aclk`` 361.9 ps, tile clock pins 201.2 to
  218.0 ps. No SDC limits clock-path slew; the worst is 49.2 ps at SS.
- Tile views against the routed tile: largest difference 7.8 ps at SS,
  5.1 ps at TT and 3.6 ps at FF, all at ``out_cand[10]``.
- Outline and pins: tile utilization 57.3%, SLVT 0% in the tile and 0.7% in
  the top, 99 chain outputs on M4 at their inputs' offsets, 990 tile outputs
  aligned with the next tile's inputs in both rows.
