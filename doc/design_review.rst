Di-muon selector: design review
===============================

The plan of the di-muon selector (the control top ``dms_top`` with twelve
hardened ``dms_tile`` instances at 1.0 GHz) was reviewed before any design
work. The reviewers had no part in the plan and were given only the
customer's requirements and the architecture plan. They worked concrete
cases through it, recomputed its budgets and reported only faults that they
could show, each with its failing case. The table below keeps each finding
with the fix that followed and the test or run that covers it. Rows R1 to
R16 come from that review, C1 to C3 are the cases behind the later changes
to the reset and push rules, and F1 to F13 were found in the review of those
changes. Rows G1 to G8 come from the review of the specification's section
on the 0.9 ns speed grade, held with one reviewer who had no part in it, with
the requirements, the specification and the section. Rows P1 to P3 come from the
review of the power recovery plan against its budgets and the released
design. Rows Q1 to Q7 come from the review of the
specification's section on the power recovery, held with one reviewer who
had no part in it, with the requirements, the specification and the
section. Rows S1 to S5 come from the review of the spare-cell base plan
against the released 1.3 layout and what a later change in metal alone
needs, and rows T1 to T9 from the review of the specification's section on
the spare-cell base, held in the same way with one reviewer who had no part
in it. Rows M1 to M5 come from the review of the plan for the metal-only
change of release 1.5, and rows N1 to N9 from the review of the
specification's section on that change, held with one reviewer who had no
part in it, with the requirements, the specification and the section. In
the table t counts cycles of ``clk`` in one tile, with t = 0 the
cycle in which candidate 0 is in the tile's input register, and K stands for
``PAIRS_KEPT``.

.. list-table::
   :header-rows: 1
   :widths: 4 40 7 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Crossings 25 cycles apart with a single bank of window lists. Tile
       0's lists for crossing A are final at t = 32 and window 3 is read out
       at t = 44 to 47, but the next crossing's first pair (0, 1) is
       inserted at t = 35. A's window-3 pair (0, 7) is lost, or the new pair
       is reported as A's. Tiles 0 to 6 are hit at K = 4 and tiles 0 to 10
       at K = 6.
     - high
     - The lists are copied into a merge bank at the edge that makes them
       final and cleared there, and the merge reads the bank. This costs 576
       flops a tile at K = 4 and 864 at K = 6, counted in the size.
     - Bench run with back-to-back crossings, one to three window pairs in
       tile 0 and the next crossing's best window-3 pair at (0, 1), against
       the reference model at K = 3, 4 and 6.
   * - R2
     - A read is accepted at an ``aclk`` edge and ``rst_n`` falls one
       ``clk`` cycle later. RVALID never rises, or falls before RREADY, and
       the master waits forever. Reset lengths of 16 and 17 cycles also
       restart ``aclk`` in opposite phases, 1 ns away from the master's
       clock.
     - high
     - The divider runs through either reset alone and is held only while
       both are asserted. The AXI handshake is reset by ``s_axi_aresetn``
       alone. During a core reset the READY outputs are low and owed B and
       R responses complete.
     - Bench run with an AXI protocol checker, ``rst_n`` pulsed at each
       ``clk`` offset of an outstanding read and write, and an access in the
       first cycle after the reset.
   * - R3
     - Both resets are held low for 100 cycles and released together. The
       push started by the core reset reads the register file one cycle
       before the stretched AXI reset clears it, so window 0's enable goes
       out as X and ``res_window[0]`` is X at the first crossing.
     - medium
     - One push follows the reset, and it starts only after ``rst_n`` and
       the stretched AXI reset have both ended.
     - Four-state reset simulation of the netlist with both resets released
       in one cycle and a crossing right after the push.
   * - R4
     - Push 1 sends its bytes in cycles 0 to 29, a new apply is written at
       cycle 10, push 2 starts at 30, and push 1's marked candidate leaves
       the top at 40. Push 2's first ten bytes reach a tile before that
       candidate, so a crossing is judged with window 1 = [100, 5000], which
       was not programmed.
     - medium
     - Each push sends a snapshot taken when it starts, and the next image
       waits until L + 1 cycles after the marked candidate has left the top.
     - Bench run with an apply written at each cycle of a running push and
       crossings at each offset after it. Each crossing must match the
       model under one of the two settings.
   * - R5
     - The lanes are idle and ``rst_n`` is pulsed. The lane clock gate stays
       closed, so the delayed settings and flags keep their old values, and
       a crossing in the first cycle after the reset reports window 0 pairs.
       In four-state simulation the gate enable is X and the lane stays X.
     - medium
     - Each clock gate is open while its domain's reset is asserted, and the
       lane's valid flags stay on the free clock.
     - Bench run with a core reset over idle lanes and a crossing in the
       first cycle after it, and the four-state reset simulation of the
       tile.
   * - R6
     - Lane stage 1 held the phi subtract (275 ps), the mod-576 fold
       (455 ps), the squares in one carry-save tree (460 ps) and a 19-bit
       add (320 ps), about 1,230 ps in LVT against about 810 ps left at SS
       after uncertainty, clock-to-Q, setup and derate. It is still 150 ps
       short in SLVT.
     - high
     - Stage 1 keeps only the differences and the fold. pt·pt and the cone
       distance move to stages 2 and 3 beside the tables, and L stays 9.
     - First placed tile at SS with scan flops, clock gates, 5% OCV and
       uncertainty, with the worst path into each lane stage reported.
   * - R7
     - A core of 5,412 um² (the 3,100 um² synthesized tile at 58%) grows by
       6.6% with the scan swap and by 8 to 24% with the tree and repair,
       which gives 66 to 76% utilization, or 71 to 81% with the merge bank.
     - medium
     - The core is sized from about 1.25 times the synthesized area (about
       6,700 um², some 92 × 73 um) and confirmed on the first routed tile
       before the outline is frozen.
     - Floorplan check in CI on the scan-swapped placed tile, and the
       utilization script on the routed tile.
   * - R8
     - The far tile taps are at x ≈ 523 um. Optimally repeated BUFx12f on
       minimum-width M6 gives 0.50 ps/um in RVT, about 305 ps with the tap
       buffer, against a share of 245 ps. The other taps are padded to
       match, and 245 + 350 = 595 ps leaves no margin.
     - medium
     - Double-width M6 with SLVT repeaters about every 130 um (about
       205 ps), the ``clk`` pin level with the middle channel, and LVT clock
       cells in the tile.
     - Trunk routed on the first top floorplan with tile abstracts, with
       the extracted SS latency reported at all twelve tile clock pins.
   * - R9
     - The latency table left out the hop from the chain head register into
       tile 0's input register and gave 60 cycles. The count is 61.
     - low
     - The table was corrected to 61 cycles (limit 64).
     - Latency figure of the sustained workload run.
   * - R10
     - An early tile captures the next crossing's anchor while the last pair
       of the current one is still in stage 7, so a lane that keeps its
       anchor in one register judges the late pairs with the new anchor. The
       lane gate must also open for the capture.
     - low
     - The anchor's fields travel down the lane with each pair, and the gate
       opens for the capture.
     - Bench run with back-to-back crossings and late pairs in tiles 0 to
       2.
   * - R11
     - The merge is a second single-cycle loop that the plan did not list,
       and the cone distance reaches 344,065, which needs 19 bits.
     - low
     - The merge loop is listed as a risk and placed beside the lists. The
       cone distance is 19 bits.
     - Placed tile timing, and crossings at the largest deta and dphi.
   * - R12
     - Status counters that count on ``aclk`` miss every second crossing,
       because the 25-cycle crossing period is 12.5 ``aclk`` cycles.
     - low
     - The counters count on ``clk`` and are read across the synchronous
       boundary.
     - Counter check after an odd number of crossings.
   * - R13
     - A ``cand_first`` that comes sooner than 25 cycles after the last one
       had no stated outcome.
     - low
     - It is ignored and counted in ``FRAMING_ERRORS``, and the crossing in
       progress goes on.
     - Framing bench run with ``cand_first`` at 24 and 25 cycles.
   * - R14
     - Phi codes 576 to 1023 index past the end of the cosine table after
       the fold.
     - low
     - Such a candidate is treated as invalid and counted in
       ``PHI_ERRORS``.
     - Bench run with out-of-range phi codes.
   * - R15
     - Gate simulation of the tile where it stands runs all twelve copies
       (about 324,000 cells), with unknown run time and memory.
     - low
     - No design change. Run time and memory are measured at the first
       netlist, and the tile gets a separate testbench if the top does
       not fit.
     - First netlist simulation of the top.
   * - R16
     - A row pitch that is not a multiple of 2.16 um puts the return row's
       chain pins off the top's M4 tracks.
     - low
     - The row pitch (tile height plus channel) is a multiple of 2.16 um.
     - Pin offset check of the floorplan.
   * - C1
     - Window 0 runs with pushed bounds 100 to 200. Software writes
       ``WIN_LOW[0]`` = 5000, has not yet written the upper bound and does
       not push, and ``rst_n`` alone is pulsed. The push after the reset
       took a new snapshot, so the next crossing is judged with 5000 to 200
       and window 0 stays silent.
     - medium
     - A core reset alone pushes the last pushed snapshot again. Only
       ``s_axi_aresetn`` returns the snapshot to the defaults.
     - Bench run with settings written but not pushed before ``rst_n``
       alone, with results checked against the last pushed settings.
   * - C2
     - Both resets are low with ``aclk`` stopped, and ``s_axi_aresetn`` is
       released first. No ``aclk`` edge exists to time the release, and a
       ``clk`` register would have 70 ps of the 900 ps budget left, so the
       divider hold and the AXI reset stretch can take the release on
       different edges or go metastable.
     - high
     - ``s_axi_aresetn`` enters the core domain through a two-flop
       synchronizer on ``clk``, and the divider hold and the stretch are
       driven from its output alone.
     - Bench run with both resets at the minimum length in either release
       order, with the releases at each ``clk`` offset.
   * - C3
     - ``aclk`` rises at 0, 2 and 4 ns with READY high from an ``aclk``
       register, and ``rst_n`` is sampled low at 1 ns. At 2 ns a waiting
       VALID is accepted, so a read of ``EVENT_COUNT`` can return the
       cleared value.
     - medium
     - READY is lowered at the next ``aclk`` edge and the core reset starts
       only after that edge. Gating READY with the reset directly would
       leave 40 ps for clock-to-Q, gate and output buffer.
     - Bench run for the core reset at each offset of an AXI transfer.
   * - F1
     - K = 4, one crossing, and the only window-0 pair is tile 11's pair
       (22, 23), with empty upstream words. The last insert lands at the end
       of t = 32 and the bank is loaded at that edge, but word 0 sits in the
       input register at t = 32 and is merged in that cycle against the old
       bank. Word 0 leaves empty, the pair comes out at rank 1 and
       ``res_window[0]`` stays 0. After an earlier crossing, one of its
       leftover bank entries can be sent instead.
     - high
     - A pair formed at t = n is in the lists from t = n + 9, so
       the last insert is written at the end of t = 31, into the bank, and
       the working lists clear at that edge. This matches the latency table
       (61 cycles). Moving word j to t = 33 + j would also work and costs
       one cycle (62).
     - Bench run with one crossing whose only window-0 pair is (22, 23), and
       back-to-back crossings that leave entries in the bank, against the
       model at K = 3, 4 and 6.
   * - F2
     - A push of window 0 = 100 to 200 is running. Software writes 5000 and
       6000 to window 0 and then ``CTRL.PUSH``, which gets OKAY and waits as
       a merged request (or its handshake falls on the ``aclk`` edge at
       which READY is lowered for a core reset). ``rst_n`` alone clears the
       push state with the request, the push after the reset sends 100 to
       200 again, and ``PUSH_BUSY`` falls with the committed settings not
       applied.
     - medium
     - A pending push request is kept through ``rst_n`` and
       cleared only when a push takes its snapshot. After a core reset the
       push takes a new snapshot if a request is pending and sends the last
       snapshot otherwise. ``PUSH_BUSY`` is 1 through the automatic push.
     - Bench run with ``CTRL.PUSH`` accepted at each ``aclk`` offset before
       and at a core reset, checking ``PUSH_BUSY`` and the settings that the
       following crossings are judged with.
   * - F3
     - Push 1's bytes enter tile 0 in cycles S to S + 32 and their echo is
       compared at the top from S + 24 to S + 56. A crossing takes the apply
       at S + 33, so push 2 may take its snapshot at S + 43. Echo bytes 19
       to 32 of push 1 are then compared with push 2's snapshot, and a
       change of ``ISO_CUT`` or ``CONE_R2`` counts an echo error on a sound
       chain.
     - medium
     - A following push also waits until the echo of the last
       byte has been compared (S + 57 here), and ``PUSH_BUSY`` stays 1 until
       then.
     - Bench run with two pushes as close as allowed that differ in bytes
       19 to 32, checking that ``ECHO_ERRORS`` stays 0.
   * - F4
     - ``s_axi_aresetn`` alone falls while a push is at byte 10. The
       snapshot returns to the defaults under the running push, so bytes 10
       to 32 go out as defaults, and the next crossing is judged with window
       0 as programmed and windows 1 to 3 disabled, an image that was
       not programmed. The echo of bytes 0 to 9 is compared with the defaults
       and counts an echo error.
     - medium
     - ``s_axi_aresetn`` leaves the snapshot alone and raises a
       push request (kept as in F2), so the defaults go out in a separate
       push after the running push and its echo.
     - Bench run with ``s_axi_aresetn`` alone at each byte of a running
       push and of its echo, checking each crossing under one programmed
       image or the defaults, and ``ECHO_ERRORS``.
   * - F5
     - ``rst_n`` is first sampled high at edge E and a crossing's
       ``cand_first`` is sampled at E + 1. The reset seen by the framing
       logic passes the sampling register and then the register that waits
       for the ``aclk`` edge and the top's distribution registers, which the
       minimum-length rule counts. It is still asserted in cycle E + 1, so
       the ``cand_first`` is ignored and, since candidates have no back
       pressure, the crossing is lost without a count.
     - medium
     - The framing logic leaves reset by the cycle in which the
       candidate input register first holds a word after the reset, and
       tile k leaves reset before candidate 0 reaches it (3 + 2k cycles
       later). The specification gives F + 1 as the first cycle in which a
       crossing is accepted.
     - Bench run for a crossing in the first cycle after ``rst_n`` ends, at
       both ``aclk`` phases.
   * - F6
     - At power-up the divider's phase register is X, so ``aclk`` is X. The
       core reset waits for an ``aclk`` edge and the divider hold waits for
       the AXI domain to take its reset on ``aclk`` edges, so in the
       four-state reset simulation the core reset, ``aclk`` and
       ``axi_phase`` stay X. The same loop appears in silicon when
       ``s_axi_aresetn`` falls first and the hold is taken from the sampled
       ``rst_n``. The hold removes the ``aclk`` edge that the core reset
       waits for, and the core is not reset until ``s_axi_aresetn`` rises.
     - medium
     - The hold is taken from ``clk`` registers alone, from the sampled
       resets, and clears the divider's phase register. While held, the
       divider's gate passes every ``clk`` pulse, so the AXI domain takes its
       reset even from an unknown phase, and the AXI reset and its stretch
       are counted on ``clk``. The core reset falls at a fixed two cycles
       after ``rst_n`` is sampled low and waits for no ``aclk`` edge.
     - Four-state reset simulation of the netlist from power-up, with both
       resets in either order.
   * - F7
     - Both resets are low with ``aclk`` stopped, and ``s_axi_aresetn`` is
       released just before a ``clk`` edge. The synchronizer takes the
       release on that edge or the next, so ``aclk`` restarts in either of
       two phases 1 ns apart. A master that aligned to ``axi_phase`` before
       the reset then samples the AXI ports 1 ns off.
     - low
     - When ``s_axi_aresetn`` ends first, the divider stays held
       until the core reset ends, so its release is timed from ``rst_n``.
       The interface description states that the master takes its phase
       from ``axi_phase`` again after any reset of both.
     - Bench run with ``s_axi_aresetn`` released at each ``clk`` offset
       before ``rst_n``, checking the first ``aclk`` edge against the stated
       count.
   * - F8
     - Three outcomes at the ports are tied to internal events. With the
       synchronizer, VALID and READY drop one or two ``aclk`` edges later
       than the first ``aclk`` edge of ``s_axi_aresetn`` that the interface
       description gives. The first handshake
       after that reset waits for the four-edge stretch, not the normal two
       cycles. The result outputs are zero "from the first cycle of the core
       reset", which starts one or two cycles after ``rst_n`` is sampled,
       depending on ``axi_phase``. A testbench written from the interface description fails
       on each.
     - low
     - Each is given as a count of ``clk`` edges from the edge that
       samples the reset pin, for both values of ``axi_phase``.
     - AXI protocol checker and result checker set to the stated counts, in
       the bench runs for each reset alone.
   * - F9
     - The locked 900 ps input budget on ``s_axi_*`` also matches
       ``s_axi_aresetn``, which now goes into a synchronizer on ``clk``, and
       ``axi_phase`` has no output budget. Timed as written, the path into
       the first synchronizer flop has 70 ps, and ``axi_phase`` is an
       unconstrained output.
     - low
     - The specification gives the clock and an asynchronous-input
       bound for ``s_axi_aresetn``, with its written reason, and an output
       delay for ``axi_phase``.
     - Timing sign-off of the port budgets and the check for unconstrained
       endpoints.
   * - F10
     - The rule that each clock gate is open while its domain's reset is
       asserted also covers the divider gate, which is held closed while
       both resets are low. Read literally during ``s_axi_aresetn`` alone,
       the gate would pass every ``clk`` pulse and ``aclk`` would run at
       1 GHz.
     - low
     - The divider gate is excluded from the rule, and the
       specification says that it passes every second pulse through either
       reset alone.
     - Bench run for ``s_axi_aresetn`` alone, checking that ``aclk`` and
       ``axi_phase`` keep their phase.
   * - F11
     - With the 73 um tile height and 8 um channels of the specification,
       the row pitch is 81 um, which is 37.5 times 2.16 um, so the return
       row's chain pins miss the top's M4 tracks.
     - low
     - A pitch of 38 × 2.16 = 82.08 um, for example a tile of
       91.8 × 73.44 um (272 rows of 0.27 um) and an 8.64 um channel.
     - Row pitch and pin offset check of the floorplan.
   * - F12
     - COSH[511] = round(1024 · cosh(5.557125)) = 132,649, but the
       specification gives 132,399 as the largest entry, so a check of the
       generated table against the stated range fails.
     - low
     - The range is 1024 to 132,649. COSH − COS is then at most
       133,673 and still fits 18 bits.
     - Check of the generated tables against the specification's formulas.
   * - F13
     - A read of ``CTRL`` (access W, "reads as 0") matches neither response
       rule of the interface description, so OKAY and SLVERR are both
       allowed.
     - low
     - ``CTRL`` is write-only, and the response rules name it: a read of
       it returns zero with SLVERR, as for any address that is not
       readable.
     - Register bench run that reads and writes each address.

The changes to the reset and push rules were reviewed in the same way, from
the customer's requirements, the specification and the interface
description. We worked each reset alone and both together, in either release
order and at the minimum length of 16 ``clk`` cycles, through the push,
snapshot, apply and echo sequence with crossings and requests at each
offset, through framing at 24 and 25 cycles, and through the chain and merge
timing for K = 3 to 6 against the 25-cycle period. The latency count of 61
cycles, the insertion split (245 + 350 = 595 ps), the IR-drop split (1.2% +
1.8% = 3%), the chain hop (0.6 ns of input and of output delay in a 1.0 ns
period), the tile outline and the block size of about 630 × 160 um all hold,
apart from the row pitch of F11. The fixes in rows F1 to F13 have been taken
into the specification and the interface description.

The bench runs that carry these cases are described in ``tb/README.rst``:
``pipeline`` covers R1 and F1, ``reset_transfer`` R2 and C3,
``both_resets`` R3, C2 and F7, ``config`` R4 and F3, ``core_reset`` R5, C1,
F2 and F5, and ``axi_reset`` F4, F8 and F10. ``workload``, ``registers`` and
``function`` cover the lesser findings on latency, counters, framing and phi
codes. The four-state reset check on the netlists (``make check-reset-x``)
covers R3 and F6, and the layout rows (R6 to R8 and F11) are covered by the
runs recorded in ``runs/``. Three cases are not run exactly as written:
F1's crossing whose only window-0 pair is (22, 23), F3's two pushes that
differ in bytes 19 to 32 (``config`` reads ``ECHO_ERRORS`` after pushes of
random settings), and F4 at every byte of a running push (``axi_reset``
resets at every ``clk`` offset of a transfer and with a push waiting for its
apply).

Findings on the built design
----------------------------

Reading the built design and its records against the plan gave four more
findings. The plan's sizes above are estimates from before the layout. The
built tile is 80.568 × 64.8 um and the block 562.464 × 151.2 um, as the final
DEF files give them (see the specification, Floorplan).

.. list-table::
   :header-rows: 1
   :widths: 4 40 7 30 19

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - B1
     - No bench run makes a tile's echo differ from the snapshot, so
       ``ECHO_ERRORS`` and the mismatch branch of the echo compare are never
       exercised, and the mutant on bit 4 of that count survives.
     - medium
     - A second bench top, ``dms_echo_tb``, forces chain nets of
       ``dms_top`` for the cycles of one push (the echo link, a byte's
       ``cfg_valid``, a bit of an intermediate link) and checks the count
       past 16, ``STATUS.PUSH_BUSY`` and the results. The RTL is unchanged.
       Sign-off's mutants check cannot build a bench that names nets inside
       ``dut``, so under sign-off the bit 4 mutant stays a survivor.
     - ``make echo-bench`` in CI and in ``make signoff``; run record
       ``top-function-echo-1``.
   * - B2
     - The mutant that moves the end of tile 0's candidate count from 23 to
       31 survives.
     - low
     - None needed. Tile 0's input holds only zero words after candidate
       23, the next ``cand_first`` restarts the count, and no index from 24
       to 31 is an anchor of tile 0, so no sequence at the pins shows it.
       This is reasoning, not a proof.
     - Run record ``top-function-echo-1``.
   * - B3
     - The integration notes gave the block as about 578 × 156 um, the size
       of the first placed top, while the specification and the floorplan
       give 562.464 × 151.2 um.
     - low
     - The integration notes give both outlines and the tile origins as
       read from the final DEF files.
     - The ``goals`` check on ``die_area_um2`` at both levels.
   * - B4
     - CI took 23 minutes on a clean clone, against an aim of about 20.
     - low
     - CI runs the top's function checks on seven jobs beside the rest on
       eight cores at most, with no check dropped: 15.7 to 16.5 minutes on
       a clean clone.
     - The CI timing in the README, Building and testing.
   * - B5
     - The control mutant of tile 9 that drops the core reset of
       ``lists_final`` survives.
     - low
     - None needed. The mutant differs only at the tile's first reset edge,
       and every register that reads ``lists_final`` is reset at that edge
       too. Only a three-cycle ``rst_n`` pulse, below the minimum of 16,
       gives a single reset edge, and the stale word that tile 9 then sends
       is dropped by tile 10's idle merge. This is reasoning with a probe
       run, not a proof.
     - Run record ``top-lists-final-1``.

Review of release 1.1
---------------------

Release 1.1 makes a pair whose cone distance is at most 2 a duplicate that
no window accepts, as an ECO on the released layouts. Its plan was reviewed
in the same way as the first plan, from the customer's requirements, the
specification, the interface description and the architecture plan, before
the patch was written. The review found one fault in the plan's description
of the gates and four lesser points.

.. list-table::
   :header-rows: 1
   :widths: 4 40 7 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The plan's gates were an AND of the ``stage2_dist`` flops' QN
       outputs fed through one AND into the valid flag's D pin. With QN the
       complement of the register, that AND is the duplicate condition
       itself, so pair (0, 1) at deta 0 and fphi 1 would be accepted and a
       pair at dist 400 rejected.
     - high
     - The compare in gates is ``distinct``, the NAND of the QN outputs,
       and the AND2 in front of the D pin takes ``distinct``. The ECO'd
       tile is proved equal to the patched RTL before sign-off, and shown
       unequal to the 1.0 RTL.
     - ``make tile-eco-equivalence``; sign-off's equiv and rtl checks of
       ``dms_tile_eco``; the ``duplicates`` bench run on the final netlist
       (gatesim).
   * - E2
     - Every pair with deta ≤ 2 and fphi ≤ 2 has m2 = 0, because COSH and
       COS are both 1024 there. A duplicates run whose windows start above
       0 passes with or without the rule.
     - medium
     - The ``duplicates`` run uses windows with ``WIN_LOW`` = 0, with
       OPPOSITE set and clear, and accepted pairs at dist 4, 5 and 8 beside
       duplicates at dist 0, 1 and 2, in both lanes of several tiles.
     - Bench run ``duplicates``, which fails on the 1.0 RTL.
   * - E3
     - A sum of two squares is never 3, so bits 1 and 0 of ``dist`` are
       never both set. A compare written as ``dist > 2`` has a term that no
       input can exercise, its mutant from 2 to 3 cannot be caught, and
       gates that leave the term out are not equal to it.
     - low
     - The RTL and the gates both test for a set bit among bits 18 to 2,
       which is dist ≥ 4, the same as dist > 2 for every reachable value.
       The ``duplicates`` run has an accepted pair for each of those bits.
     - Bench run ``duplicates``; the equivalence check.
   * - E4
     - The plan said that ``WIN_COUNT`` changes only where a duplicate was
       a window's only pair. With two muons each sent twice, window 0 set
       to m2 = 0, 1.0 accepts two pairs and 1.1 none, so ``res_window[0]``
       falls although neither pair was alone.
     - low
     - The rule is stated as: a window's words change wherever a duplicate
       was among its best K pairs, and ``res_window[w]`` and
       ``WIN_COUNT[w]`` change for every crossing in which all pairs that
       window w accepted in 1.0 are duplicates.
     - The specification, Windows; bench run ``duplicates``.
   * - E5
     - The plan listed patches for the RTL and the bench only, so the
       specification and the interface description would still describe
       1.0.
     - low
     - Both documents give the rule as part of release 1.1 and say that
       1.0 lacks it.
     - The specification, Windows; the interface description.
   * - G1
     - The grade divides ``aclk`` from a 0.9 ns clock, so AXI runs at
       555.6 MHz, while the requirements and the integration notes give
       500 MHz. A master on a free 500 MHz clock drifts 0.2 ns a cycle
       against ``aclk``.
     - high
     - The specification states 555.6 MHz for the grade and that the master
       runs at half the block's clock, aligned to ``axi_phase``. The
       integration notes say so for the grade.
     - The specification, Speed grade 0.9 ns; sign-off's sdc check with
       ``aclk`` at 1.8 ns from the grade's limits.
   * - G2
     - The section did not say which clock the neighbours run on. A 25 ns
       bunch spacing is 27.8 cycles at 0.9 ns, so crossings would come 27
       or 28 cycles apart.
     - medium
     - The specification states that the candidate and result ports are
       synchronous to ``clk``, so the sorter and the decision logic run on
       the grade's clock, with a crossing every 25 cycles (22.5 ns). A
       bench run with 27- and 28-cycle spacing was not added, since the
       bench does not change for the grade, and stays open.
     - The specification, Speed grade 0.9 ns; the bench's 25-cycle runs.
   * - G3
     - The section said that the tile's abstract is the 1.1 one, while the
       grade's abstract adds the SLVT implant layers to its obstructions,
       and it did not name the grade's new Liberty views.
     - medium
     - The specification says that the abstract equals 1.1's outside its
       obstructions and replaces it, and that the new views at SS, TT and
       FF are held within 10 ps of the routed tile.
     - ``make handoff-fast`` (abstract against 1.1's); the own checks on
       the grade's hand-off set (views against the routed tile).
   * - G4
     - The reason given for keeping XOR2 and XNOR2 out of SLVT was false:
       the kit's SLVT views of those cells have every arc. XNOR2x2 ends the
       worst stage-6 path.
     - low
     - The true reason is given in the specification and the flow: the
       grade keeps the released cell set for those functions. Freeing them
       is left for a run that needs it.
     - The specification, Speed grade 0.9 ns; ``flow/grade/slvt.tcl``.
   * - G5
     - The baseline paragraph gave 850 to 910 ps of cell delay and under
       4 ps of wire, and called the paths mostly LVT, while the record shows
       835.5 to 911.9 ps, up to 5.1 ps of wire and stage 5 and the window
       lists mostly RVT. SLVT leakage is some 45 times RVT's, not seven.
     - low
     - The figures are corrected, and the leakage is stated against both
       flavours.
     - Run record ``grade-baseline-1``; the grade's power in sign-off.
   * - G6
     - The 15 ps swap rule reaches the tile's chain output registers
       (12.2 ps) and endpoints outside the named groups (3.0 ps), which the
       section did not name.
     - low
     - The specification names them.
     - The specification, Speed grade 0.9 ns.
   * - G7
     - The port table gave 450 and 400 ps for the scan ports and 200 ps for
       ``scan_en``, while sign-off holds the scan ports to 200 ps in
       ``func`` and ``func`` holds ``scan_en`` at 0. The reset bound scales
       with the period, against the table's heading.
     - low
     - The specification says which figures are the constraints' and which
       sign-off's, that ``scan_en``'s budget is the layout's, and states the
       reset bound apart from the table.
     - The specification, Speed grade 0.9 ns; sign-off's sdc check.
   * - G8
     - The hold argument named no figure, and the trial swap's hold at FF
       was not timed.
     - low
     - The specification quotes the 1.1 figures (7.1 ps in the tile alone,
       4.1 ps in flat timing), and the grade's sign-off and flat timing
       judge hold after the swap.
     - The grade's sign-off of both levels and its flat timing.
   * - P1
     - Gating on idle pairs was dismissed on the rate of invalid candidates
       alone (1 in 12). With the workload's settings a candidate is taken
       11/12 × 0.99 × 14/16 = 79% of the time, so a lane slot holds a
       counted pair in about 63% of cycles while lane 0's gate is open in
       about 83%, and stages 1 to 7 clock on the rest, some 240 edges a
       cycle in tile 0.
     - high
     - The specification gives the measured rates (a pair reaches stage 2
       in 57% and 50% of cycles in lanes 0 and 1, stage 3 and later in 34%
       and 32%, lane 0's gate open in 80%, 247 idle edges a cycle), and the
       recovered lane has a gate per stage on the valid flag of the pair
       that enters it, open during reset, with test enable on ``scan_en``.
     - Run record ``power-breakdown-1``; the power of the recovered tile in
       its sign-off.
   * - P2
     - A sparser tile tree raising tile insertion from 178.7 to 250 ps at
       SS moves the tiles' registers 71 ps later while the strip's stay at
       about 329 ps, so block skew goes from 34.3 to about 105 ps. At FF
       it is already 50.1 ps.
     - medium
     - Tile insertion may rise by at most about 60 ps unless the strip's
       delay moves with it, whose buffers count against the top's own
       power. The recovered tile keeps the released tree and its gates
       under the clock pin, and the top's flow balances the strip to the
       tiles. Block skew is checked at SS, TT and FF, and the tile's chain
       port registers stay within 25 ps of the mean arrival.
     - The own insertion and skew checks at every corner on the recovered
       hand-off set; sign-off's skew at port registers.
   * - P3
     - The plan named the anchor registers as a register that only holds,
       but they already sit on the lane's gated clock with capture as
       their enable, so a gate of their own saves some 74 edges a cycle,
       not 94.
     - low
     - The specification describes the released gating and counts only the
       difference (37.6 and 34.6 edges a cycle in lanes 0 and 1 for 1.8
       captures each).
     - Run record ``power-breakdown-1``.
   * - Q1
     - The section let twelve tiles at 7.84 mW leave 3.09 mW for the top's
       own logic, but the top is not gated further and drew 3.441 mW in
       1.1, so tiles exactly at their goal give 97.52 mW, over 97.17 mW,
       before the longer strip tree. "Far inside" cited no figure.
     - medium
     - The block's goal stands on its own in the top's sign-off, with its
       own figure. The specification quotes the recovered tile's and the
       block's sign-off figures and the top's own power.
     - The sign-off of ``dms_top_lp`` (goal on ``power_mw``).
   * - Q2
     - No named check shifted through the 22 new gates or the new chain
       order: the benches hold ``scan_en`` at 0 and the equivalence check
       compares only with ``scan_en`` = 0. A gate whose test enable were
       tied low would pass them all.
     - medium
     - The specification names the own scan shift simulation of every
       chain on the recovered hand-off netlists, and hold in ``shift`` at
       FF is judged by sign-off on the recovered layouts.
     - The own checks on the recovered hand-off set (scan); sign-off's
       slack check in ``shift``.
   * - Q3
     - Insertion, skew, hold, IR drop, the SLVT share and the views were
       claimed at every corner but quoted at SS or not at all, and the
       60 ps allowed for the tile's insertion could not be derived from
       the quoted block skew.
     - medium
     - The specification gives each figure at SS, TT and FF from the own
       checks and sign-off of the recovered set, and drops the 60 ps,
       since the strip moves with the tiles.
     - The own checks on the recovered hand-off set; sign-off of both
       recovered levels.
   * - Q4
     - "A mutant that only changes when a gate opens shows at no port" is
       false: a list gate without its ``lists_final`` term leaves the list
       uncleared, and the next crossing sends the last crossing's entries
       again. Several ``~reset_n`` terms can never be caught.
     - low
     - The specification says that only a gate held open is invisible,
       names the enable terms that no port can show, and the run record
       lists the survivors of the recovered tile's mutants.
     - Sign-off's mutants check of ``dms_tile_lp``; run record
       ``lp-build-1``.
   * - Q5
     - The savings table did not reproduce: stage 3 opens on
       ``pair_valid[2]``, not ``pair_valid[3]``, the 247 idle edges are
       both lanes', the lane stages' own rule gives 0.77 mW, not 0.5, and
       the new gates were not priced.
     - low
     - The table is recomputed with the enables as built, as totals of
       each group, with the gates' own cost.
     - The specification, Power recovery; run record ``lp-build-1``.
   * - Q6
     - Function in every cycle does not hold in ``shift``: the chain order
       is new and the held registers unload other values, so scan patterns
       of 1.1 do not apply.
     - low
     - The specification limits the claim to ``func`` and says that the
       chain order is new.
     - The specification, Power recovery.
   * - Q7
     - Nothing compares the recovered tile with the 1.1 tile: every check
       compares it with its own RTL or with the reference model.
     - low
     - A proof of the recovered tile against the 1.1 tile, registers free,
       ended undecided and proves nothing. It stays open, and the benches'
       comparison of both with the model at the pins stands in.
     - Run record ``lp-build-1``.
   * - S1
     - A later change has no cell to fix hold with. A used spare flop
       clocked from one branch and stitched next to flops of another makes
       two shift hops across branches, and at FF the SDFHx1's clock-to-Q
       of about 35 to 47 ps does not cover the hold time, 10 ps of
       uncertainty and 5% OCV on the unshared tree. 1.3 needed 122 hold
       buffers on such hops, and metal alone adds no cell.
     - high
     - Each group holds two HB1xp67 in place of the plan's BUFx4
       (1.166 um² a group). A used flop is clocked and stitched within its
       own branch, and both new hops are timed for hold at FF before a
       spare is chosen.
     - The trial change (``make spare-trial``: 16.4 and 11.9 ps of hold at
       FF on the hops); the spare check's group content.
   * - S2
     - A spare gate cannot reach a signal on a near-critical path: a
       NAND2xp5 14 um from its net costs 50 to 60 ps at SS with its wire
       and the load on the original driver, against +32.2 ps of worst tile
       slack, and the tightest stages are where a selector fix is likely.
     - medium
     - The spare logic cells are LVT. The specification states the reach
       as 60 ps of setup slack at SS, and the hand-off set lists the
       register groups below it (lane stages 2, 4, 5 and 6 and the window
       lists).
     - The trial change's timing (57.6 ps through a NOR2 and an INV); the
       hand-off set's ``spare_reach.txt``.
   * - S3
     - The area that makes room for the spares has no shown source. 58% of
       4,911 um² is 2,848.4 um², 1.3 counts 2,826.3 to 2,831.2 um², so 28.0
       um² of spares need 6 to 11 um² back, and the hold buffers on branch
       hops total only 7.1 um² and fix real violations.
     - medium
     - The figure is worked from 1.3's exact counted area (2,828.64 um²,
       7.97 um² to give back). The source is the timing-driven placement's
       own buffering, which 1.3 kept (66.0 um²); the base's placement keeps
       none, and the routed tile counts 2,833.84 um² (57.70%) with the
       spares, 22.8 um² given back against 1.3. No hold buffer was taken
       out.
     - Run record ``spare-build-1``; the spare check's utilization with
       the spares counted.
   * - S4
     - Own checks that find spares by name break after a later change: a
       change that uses ``spare_g07``'s flop and a NAND2 fails the floorplan
       check for inputs not tied, while a scan check that sets the flop
       apart by name passes it off every chain, and full scan is lost
       unseen.
     - medium
     - The own checks tell a spare by its connections (inputs on a tie net,
       outputs open). A used spare is held to every other cell's rules, and
       the groups are counted by kind and place against the released spare
       list.
     - ``make check-spares-bad``: a used spare flop left off every chain
       fails the scan flush and the spare check; a missing spare, a moved
       spare and a missing group fail the spare check.
   * - S5
     - Spare names collide within a group: ``spare_<group>_<cell>`` names a
       group's two NAND2xp5, two NOR2xp33 and two INVx2 alike, the database
       refuses the second of each, and the group is incomplete.
     - low
     - Names carry the kind and an index (``spare_g07_nand2_1``).
     - The spare check's group count (24 and 16 groups complete).
   * - T1
     - The section said the top's own cells sit in the control strip, but
       525 stand in the channels east of it, 279 of them not clock, hold or
       tie cells, and 111 of those are more than 16 um from every group (a
       candidate buffer flop at 20.3 um, link buffers up to 460 um). The
       spare check skips every cell east of the strip, so it passed.
     - high
     - The specification names the 525 channel cells by kind and module,
       says that no group reaches them and that a change there is made at
       the strip's cells that feed or read them or needs a new base. The
       spare check prints their count beside the strip's rule. No group
       goes into the channels, as the plan requires.
     - The specification, Spare-cell base; the top's spare check.
   * - T2
     - The method for a later change stopped at the frozen check, and the
       trial ran only frozen, placement and goals. Its configuration names
       a GDS that nothing writes, and for a change of function the
       equivalence checks would compare with the old netlist. The steps
       left out the RTL patch, the new reference, the new views and the
       top.
     - high
     - The method now starts from a patch on the base's sources and its
       synthesis, and ends with a whole sign-off of the changed tile, new
       views and the top's sign-off over them. The trial's make target adds
       sign-off's slack check, and the specification says which steps the
       trial went through and which checks did not run on it (no patch, no
       GDS, so no equivalence, DRC, LVS or antenna check). A whole change
       through every step is not shown.
     - Run record ``spare-trial-1``; the specification, Spare-cell base.
   * - T3
     - The cited run record did not exist, so the column with 1.3's
       settings and the trial's figures before the change had nothing
       behind them.
     - medium
     - Run records ``spare-build-1`` and ``spare-trial-1`` give the report
       lines. The trial's figures are stated as the slack lost, measured on
       the base and on the trial with one script.
     - Run records ``spare-build-1`` and ``spare-trial-1``.
   * - T4
     - The drop-in claim left out the Liberty views: the base's tile is
       clocked 11.9 ps earlier than 1.3's in the views at SS (9.6 at TT,
       9.0 at FF), more than the 10 ps within which a view must match.
     - medium
     - The specification says that the tile's views are new and that the
       base is timed with its own. The own view check holds them within 10
       ps of the routed tile (7.0 ps at SS).
     - The own view check on the base's hand-off set.
   * - T5
     - The reach list was incomplete: the merge (66.1 ps) was marked as
       reachable although a NOR2 or XOR2 needs about 80 ps, the top had no
       list while its status counters have 54.6 ps, and a spare can sit up
       to 1.9 um from its group's middle.
     - medium
     - The hand-off set gives each level's register groups against both
       reaches (60 ps for a NAND2 or INV, 80 ps for a NOR2 or XOR2), and
       the specification's table names the tile's lane stages 2, 4, 5 and
       6, window lists and merge, and the top's status counters and result
       path.
     - ``dms_tile/spare_reach.txt`` and ``dms_top/spare_reach.txt`` of the
       base's hand-off set.
   * - T6
     - Step 2 gave no rule for the clock branch of a new register: 2,765 of
       the tile's 3,224 flops sit behind 22 gates, a register that loads in
       every cycle needs the free clock, and the free clock's nearest sinks
       are 20.9 and 21.4 um from groups 07 and 13. The trial's flop kept
       its D input tied.
     - medium
     - The method says that a new register takes the clock of the registers
       it works with, the free clock for one that loads in every cycle, and
       that a longer clock wire is covered by the hold screen. A register
       with a working D input was not tried; that stays open for the first
       real change.
     - The specification, Spare-cell base.
   * - T7
     - The requirements ask that every cell serve the function, and the
       spares add none.
     - medium
     - The specification gives the reason: the spares serve a later change
       of the function without new base layers, and they are listed,
       counted and checked apart from the logic, about 1% of each level's
       cell area.
     - The specification, Spare-cell base.
   * - T8
     - The itemized area added up to 22.6 um² against the 22.8 um² given
       back, and the trial's hold figure of 17.1 ps before the change was
       the estimate that chose the hop.
     - low
     - The port buffers (0.2 um²) are named among the items, and the
       trial's table lists the screened estimates as such.
     - Run record ``spare-build-1``.
   * - T9
     - No bad input made the utilization rule fail, and none ran at the
       top.
     - low
     - Three more bad inputs: the tile over 58% with the spares counted,
       and at the top a spare missing and a group missing. Each fails the
       spare check.
     - ``make check-spares-bad``.

   * - M1
     - ``FRAMING_ERROR`` as first planned was cleared by the next accepted
       ``cand_first``. An ignored ``cand_first`` 12 cycles after an
       accepted one sets the flag at A + 14, the regular crossing at A + 25
       clears it at A + 27, and a monitor polling every 1 us sees an
       isolated fault with a chance of 2.4% at most.
     - high
     - The flag is sticky: set by an ignored ``cand_first``, returned and
       cleared by a ``STATUS`` read at the edge where the read takes its
       data, the set winning over that clear, 0 after a core reset and
       kept through an AXI reset alone.
     - The bench run ``+test=framing_flag`` (the flag kept through accepted
       crossings and further ignored ones until a read, and a count on the
       read's own edge); sign-off's ``equiv`` and ``rtl`` on the changed top.
   * - M2
     - The AXI-reset test could not show that the flag is kept: an accepted
       crossing cleared the flag before the read after the reset, so the
       read returned 0 whether the AXI reset kept it or not, and a mutant
       clearing the flag on the AXI reset survived.
     - medium
     - With M1 the flag holds until a read, and the test lets no
       ``cand_first`` through between the AXI reset and the read.
     - The bench run ``+test=framing_flag`` (``s_axi_aresetn`` alone, then a
       read that must return 1 unless the read under the reset took its
       data).
   * - M3
     - The reset tests missed the requirements' rules for the new state:
       a flag cleared one register early differs from the right one only
       when the core reset's first sampling edge falls on a ``STATUS``
       read's handshake edge, and the spare SDFHx1 has no reset pin, so its
       start state is random.
     - medium
     - A core reset at its minimum length with its first sampling edge in
       each cycle of a ``STATUS`` read with the flag set, the same for the
       AXI reset, both resets from a random start, and a read in the first
       cycle after each reset.
     - The bench run ``+test=framing_flag``; the own check
       ``check-reset-flag`` (STATUS reads on the top netlist from x after
       each core reset).
   * - M4
     - The frozen check compares with the 1.4 database that the same build
       made, so a rebuild that put one of the 549 hold buffers on another
       site would pass 1.4's checks while no longer matching the 1.4 masks.
     - medium
     - A committed digest of every instance of the released 1.4 layouts at
       both levels (``flow/spare/dms_tile.base.txt``, ``dms_top.base.txt``,
       written by ``scripts/base_digest.py``); each stage of the change
       writes the database that it opened as a DEF and stops on a digest
       that differs.
     - ``make metal-base-bad`` (a hold buffer moved by one site, a fill
       cell removed); the tile's stage given the 1.3 tile as its start
       (run record ``metal-tile-1``).
   * - M5
     - The tile and block power goals disagreed: 12 × 4.75 + 3.43 = 60.43
       mW, over the block's 60.41 mW before the flag is counted.
     - low
     - Tile goal 4.74 mW.
     - The goals of both configurations (tile 4.698 mW, block 59.819 mW in
       run records ``metal-tile-1`` and ``metal-top-1``).
   * - N1
     - The model and the bench were not yet patched when the section was
       read: the 1.1 duplicate run and every ``STATUS`` read of the 1.4
       bench fail on the 1.5 RTL, and nothing at the pins tested the flag.
     - high
     - ``eco/metal/bench.patch``: both rules in the model, the duplicate
       run extended to opposite-charge pairs, and the run
       ``+test=framing_flag``.
     - The function checks of both new configurations.
   * - N2
     - The interface description still gave the 1.1 duplicate rule, and
       did not say that ``ID`` is unchanged, so software cannot tell 1.4
       from 1.5, on which bit 1 reads 0.
     - medium
     - The interface gives the 1.5 rule with an example, the unchanged
       ``ID``, and that firmware for both releases watches
       ``FRAMING_ERRORS``.
     - The interface description, Results and Registers.
   * - N3
     - The change of the top's scan chain was not documented: chain 0
       grows to 10,250 flops and no longer inverts, so 1.4 patterns fail.
     - medium
     - The specification and the interface give the chain, its length,
       the flop's place in it and the polarity.
     - The own scan check on ``build/handoff-1.5`` (chain 0, 10,250 flops,
       the pattern as sent).
   * - N4
     - The flag clears when a read takes its data, not when the master
       takes the response: an AXI reset that drops an owed R response
       loses the flag that it carried.
     - medium
     - The behaviour is the one the requirements give. The interface states
       the case and tells software to compare ``FRAMING_ERRORS`` where a
       fault must not be missed across an AXI reset.
     - The interface description, Registers.
   * - N5
     - Firmware can misread ``STATUS``: a whole-word poll for
       ``PUSH_BUSY`` can loop while bit 1 is set again, a debugger's read
       clears the flag, and the table's reset of 0 hides that bit 1 keeps
       its value through an AXI reset.
     - low
     - The register table marks bit 1 cleared by every read and reset by
       ``rst_n`` alone, and the interface tells software to mask bit 0
       when polling.
     - The interface description, Registers.
   * - N6
     - The section did not say what was run: no whole sign-off of the top
       had run, the top's gates were proved by nothing yet, and the
       routed figures of the new paths were not given.
     - medium
     - The section gives the sign-off figures of both levels, the proofs
       (``equiv`` and ``rtl`` of both levels, the equivalence checker on the tile) and the
       new paths' routed timing.
     - Run records ``metal-tile-1`` and ``metal-top-1``.
   * - N7
     - The status counters' figures mixed two timers (54.6 ps from sign-off,
       51.0, 38.0 and 42.0 ps from the layout flow), the stop at 10 ps was
       not given, and the change made that path the top's worst.
     - low
     - The section names the timer of each figure and the stop, and gives
       sign-off's 49.3 ps after the change; the hand-off reach table of
       1.5 lists ``u_status`` at 49.3 ps.
     - The specification, Metal-only change; ``build/handoff-1.5/dms_top/spare_reach.txt``.
   * - N8
     - The section counted nine nets that pins left or joined at the top;
       the log lists eleven.
     - low
     - Eleven.
     - The specification, Metal-only change.
   * - N9
     - The section did not say that the base was released as 1.4, and its
       note on ranking suggested that rank depends on m2.
     - low
     - Both sentences corrected.
     - The specification, Pairs and Metal-only change.

The review also checked, and found to hold: that dist ≤ 2 is exactly deta ≤
1 and fphi ≤ 1, with the phi fold (phi 0 and 575 are one step apart) and
the eta sign; that a duplicate in the same cycle as a pair of the other lane
orders and inserts as a pair that fails isolation does in 1.0; that a
``CONE_R2`` switch cannot affect the rule; that the lane and partner clock
gates close earlier without starving another pair; that no register is added,
so scan, reset, latency, throughput and pins are unchanged; and that the
valid flag's D pin has 140 to 170 ps of setup slack at the slow corner in
1.0, ahead of the one AND2 that the ECO adds.

The review of the grade also checked, and found to hold: the latency of 61
cycles, 54.9 ns; the budgets left inside (450, 500, 400 and 840 ps); the
chain hop's 0.54 ns outside and 0.36 ns inside, and the quoted port slacks,
recomputed from their paths; insertion and skew, which do not depend on the
period; the failing endpoint counts; the SLVT shares against the 20% cap and
the 25% limit; the power and IR-drop estimates; and the die areas,
uncertainties, corners and shift period against the grade's limits.

The review of the spare-cell base plan also checked, and found to hold: the
group's row length and area; the tile's and the top's spare areas and worst
distances (14.4 and 15.3 um); the power ceilings (4.900 and 62.28 mW)
against the spares' leakage; one tie cell driving a group's inputs (about
14 fF); and that sign-off's structure, constraint and equivalence checks
read unloaded spares without an entry. The review of the section also
checked, and found to hold: the group of 80 sites, 4.32 um and 1.1664 um²;
the pitches and every group within 0.135 um of its point; the tile's reach
of 14.34 um and the strip's of 15.04 um from the final DEFs; the area
columns of 1.3 and the base against the stages' DEFs, and the hold buffers
(575 and 549); the power goals; the tile's sign-off; the flow's constraint
check, which leaves out exactly the 24 spare clock pins; the released spare
lists against the hand-off lists; and the trial's nets, frozen result,
timing and its chain of 807 flops.

The review of the metal-only change plan also found sound: that
``stage2_opposite`` is on the same gated stage as the pair it belongs to,
so one gate term per lane does the tile rule; the new gate's endpoints'
slack of 102 ps or more; that the rule changes only windows with
``WIN_LOW`` = 0; that the flag's next state fits one group; that the flag's
read path is ``clk`` to ``aclk`` with 1 ns, like the counters'; and that
``aclk`` is derived from ``clk``, so there is no new crossing. The review of
the section also checked, and found to hold: the tile's gates and nets
against the log for both lanes and their timing; the examples table; the
top's gates against the patched RTL case by case, with the decode exactly
0x004; the set winning on the read's edge; that the clear and the
``RDATA`` load use ``axi_reset_n`` alike; the flag through the core reset,
the AXI reset and the divider hold; the flag's clock leaf and the clock
report against the base; that every input of the flag is synchronous to
``clk`` or ``aclk``; and the base digest check.
