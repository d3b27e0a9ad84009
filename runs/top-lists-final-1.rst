Survivor 105 of the top: tile 9's lists_final without its reset
================================================================

The mutants check of ``signoff/dms_top.toml`` leaves this control mutant
surviving:

::

    105,control,survived,,"rtl/dms_tile.sv:114: gen_tile[9].u_tile.reset_n stuck at 1
    in 'if (!reset_n) begin', in the logic of gen_tile[9].u_tile.lists_final"

In tile 9 alone ``lists_final`` then takes ``tail_count == LANE_STAGES - 1``
at every edge, reset or not, while ``tail_count`` is still cleared. We looked
for a sequence at the pins that shows it and found none. The bench is
unchanged.

Why no pin can differ
---------------------

The mutant changes ``lists_final`` only at the tile's first reset edge, where
it takes the old ``tail_count``. From the second reset edge on
``tail_count`` is 0, so ``lists_final`` is 0 as in the design. It feeds the
window lists (cleared on ``!reset_n || lists_final``), the merge's
``running``, ``slot``, ``window``, ``work`` and ``bank``, and through
``merge_active`` the tile's ``out_pair`` register. Every one of them is
reset, and the reset comes before ``lists_final`` in each. The registers
without a reset (input register, stage 8 sums and codes, lane data) do not
read it. So whenever the tile's reset lasts two edges or more, the one cycle
with ``lists_final`` high falls while everything that reads it is being
cleared, and after the second edge the two designs hold the same state.

The core reset reaches every tile at the same edge, not offset along the
chain: both row registers take ``rst_n | rst_sampled | rst_sampled_before``,
and each tile adds its own register. A tile is in reset at edge e + 2 for
every edge e at which ``rst_n`` has been sampled low at e - 2, e - 1 and e,
so ``rst_n`` low for L samples gives L - 2 tile reset edges. The
specification's minimum of 16 cycles gives 14. With cand_first sampled at
edge c, tile 9's ``tail_count`` is 8 after edge c + 52 and ``lists_final``
rises at c + 53. ``rst_n`` first sampled low at c + 49 makes c + 53 tile 9's
first reset edge.

Only a pulse of exactly three samples, below the minimum, gives a single tile
reset edge. The mutant's tile 9 then starts a merge pass in the next cycle.
It sends the word that its input register took from tile 8 before the reset,
then 23 zero words, because tile 8 was reset at the same edge and sends
zeros until its own next lists are final, at least 32 cycles later. Tile 10
was reset at that edge too, its merge is idle for the same 32 cycles, and an
idle merge's output register sends zero, so the word goes no further. The
pass ends after 24 cycles with the merge's counters, ``work`` and ``bank``
at zero, as in the design, before tile 9 can finish a crossing of its own.
The mutant is therefore equivalent at the pins. The check's proof on the
whole top did not finish within its limit (``pdr`` was still running at
57 s in ``spread105.log``), so it stays a survivor.

What was run
------------

Scratch copies of ``rtl/``, ``tb/`` and ``model/`` were built with Verilator
5.046 (``--binary --timing``) as the sign-off builds the bench. In one copy
``lists_final`` skips its reset when ``tile_index`` is 9. The bench's eleven
runs pass on both copies, so the mutant survives them as in sign-off (1.7 s
and 1.5 s of simulator time for all eleven).

A probe run, kept in the scratch copies only because it reads nets inside
the design, enabled all four windows over the whole mass range, sent two
crossings back to back and lowered ``rst_n`` for 3, 4 or 16 cycles with its
first low sample at offsets 46 to 56 from the first crossing's cand_first,
with a crossing in the first cycle after the reset. Every output pin was
printed at every edge and the two copies compared, for seeds 11 to 15:

===========  ==========================================  ===============
``rst_n``    inside the design at offset 49              pins, 5 seeds
===========  ==========================================  ===============
3 cycles     tile 9 sends one valid word (``f7436efff``  equal
             for seed 11) and runs a 24-cycle pass,
             tile 10's and 11's outputs zero
4 cycles     ``lists_final`` high one cycle in reset     equal
16 cycles    ``lists_final`` high one cycle in reset     equal
===========  ==========================================  ===============

The trace of tile 9 in the mutant at the three-cycle pulse (values before
each edge):

::

    INT 1148 rst9 0 lf9 0 tc9 8 run9 0 out9 000000000 lf10 0 out10 000000000
    INT 1149 rst9 1 lf9 1 tc9 0 run9 0 out9 000000000 lf10 0 out10 000000000
    INT 1150 rst9 1 lf9 0 tc9 0 run9 1 out9 f7436efff lf10 0 out10 000000000

The unchanged bench passes sign-off on the checkout:

::

    PASS  design       14 of 14 items passed, 17 s
    PASS  bench        14 of 14 items passed, 158 s
    figures: bench_cycles_per_event=25 bench_first_word_latency_cycles=61
    SIGNOFF PARTIAL dms_top (not signed off): 2 passed

The mutants check was not run again, since neither the RTL nor the bench
changed. The last clean build's check caught 27 of 30 over all modules and
18 of 20 in control logic, with 105 among the two control survivors. This is
a known weakness of the draw and not of the bench: the reset of
``lists_final`` repeats the reset of every register that reads it, so it is
redundant logic that no test at the pins can reach.
