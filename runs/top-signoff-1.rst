First whole sign-off of the top
===============================

``signoff run signoff/dms_top.toml --record`` on the top as built by the
Makefile, with the tile's passing run beside it for the ``levels`` check. It
took 28.6 minutes on 8 cores. 28 checks pass and one fails.

The runs before it failed on three causes, each fixed in the flow:

- The netlist could not be read, because each trunk buffer had the name of
  the net that it drives. The trunk's nets now take a ``_net`` suffix.
- ``equiv`` and ``rtl`` found T0's scan inputs on other nets than in the
  RTL, since the strip's scan flops stood between ``scan_in`` and T0. They
  now follow T11.
- ``slack`` found 18 AXI inputs missing hold in shift mode at FF by up to
  3.9 ps. In that mode they count from the mean arrival of ``clk``, some
  40 ps before the AXI registers', so the layout now times their hold
  against ``clk`` as well. ``structure`` needed the response bits that are
  always 0 and the unread address, data and strobe bits listed with their
  reasons.

Excerpt of the report::

    PASS  structure    6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  lvs, macros, placement, routing, grid, clocks, sdc, constrained, exceptions
    PASS  bench, coverage, power, gatesim, ir, drc
    FAIL  mutants      1 of 2 items passed
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved
            equivalent, 1 set aside)
    PASS  levels
    PASS  goals
    figures: bench_cycles_per_event=25 bench_first_word_latency_cycles=61
    synth_cells=6078 die_area_um2=85045 cell_area_um2=1558.2 power_mw=107.93
    setup_slack_ns=0.053443 hold_slack_ns=0.004187
    SIGNOFF FAIL dms_top (not signed off): 28 passed; failed: mutants

Slack at SS is +53.4 ps, hold +7.4 ps at FF in ``func`` and +4.2 ps at FF in
``shift``. IR drop is 1.0% against the top's 1.8%, and the tile's own is
0.26% against 1.2%. Coverage is 99.3% of lines and 99.2% of branches.
Control mutants are 18 of 20 caught (90%, bar 70%).

The six survivors of the draw over all modules: the cone distance of anchor
15 (tile 7, bit 1 of deta stuck at 0), bit 16 of the staged ``CONE_R2`` in
tile 11, the phi fold of anchor 23 (which forms no pair, so it is not seen
at the pins), the end constant of tile 0's candidate counter, bit 4 of the
status counters' sum, and bit 17 of a word that tile 10's merge inserts into
its bank. The bench did not read every counter after it passed 16, put late
anchors' pairs ahead of every upstream pair in the merge, or sweep the cone
boundary for every anchor. The miss stands in ``signoff/pending``.

After this run two tests were added to the bench: a cone sweep in the
``function`` run (every anchor paired just inside and just outside six
values of ``CONE_R2``, bit 16 set in two of them, with isolation decided by
the cone) and crossings in the ``pipeline`` run whose late tiles' pairs win
the merge against upstream words of every partner index. ``signoff run
--only lock,design,bench,coverage,mutants`` then caught 27 of 30 (90%) and
18 of 20 in control logic, and the pending row was removed. The three
survivors are not seen at the pins: bit 4 of the echo-error counter's sum
(no sequence at the pins makes the echo differ, so it stays 0), tile 0's
candidate counter running on to 31 (the chain carries only invalid words
then), and the fold of anchor 23, which forms no pair. A whole run of the
top with the new bench has not been made.
