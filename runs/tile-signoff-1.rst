First whole sign-off of the tile
================================

``signoff run signoff/dms_tile.toml --record`` on the tile as built by the
Makefile, with the top's bench testing all twelve copies where they stand.
It took 12.7 minutes on 8 cores.

The run before it failed on two items. ``electrical`` found the four scan
outputs meeting logic with no buffer: the stitch had moved after the port
buffers, so the scan outputs were connected after ``buffer_ports``. The port
buffers now come after the stitch. ``record`` had no ``runs/signoff.csv`` to
compare with, so this run wrote it.

Excerpt of the report::

    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
            note: the design has 16895 of the 54000 cells planned
    PASS  lvs          7 of 7 items passed
    PASS  equiv        5 of 5 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        30 of 30 items passed
    PASS  clocks       10 of 10 items passed
    PASS  coverage     3 of 3 items passed
    PASS  power        3 of 3 items passed
    PASS  bench        14 of 14 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  drc          3 of 3 items passed
            note: 10947 markers lie in 9 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed
    PASS  rtl          6 of 6 items passed
    figures: bench_cycles_per_event=25 bench_first_word_latency_cycles=61
    synth_cells=16895 die_area_um2=5220.8 core_area_um2=4911.5 cell_area_um2=2790.6
    power_mw=8.7077 setup_slack_ns=0.033792 hold_slack_ns=0.007127
    SIGNOFF PASS dms_tile: 26 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, goals, faults, record

Three mutants survived, within the bars (26 of 30 and 14 of 20):

- a reset value of the staged ``CONE_R2`` (bit 13) in ``dms_cfg_stage``. The
  staged image is overwritten whole by every push before any apply, and the
  disabled settings judge no pair, so no sequence at the pins shows it.
- a reset value of the tile's ``out_cfg`` register (bit 5). The next tile
  takes a byte only with ``out_cfg_valid``, and tile 11's echo is compared
  only on valid bytes, so it is not seen at the block's pins.
- the partner stage's clock gate held closed during reset. The gate only
  saves power: the registers behind it carry no reset and are loaded again
  before use.

The bench has no test that shows any of them, and none can be written at
the block's pins. They stay listed here.
