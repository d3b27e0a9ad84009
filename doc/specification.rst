Di-muon selector: specification
===============================

The di-muon selector sits between the global muon sorter and the decision
logic of the Level-1 muon trigger. Every bunch crossing (25 cycles of the
1.0 GHz core clock) it receives 24 muon candidates, forms all 276 pairs,
computes each pair's invariant mass squared and isolation, and reports the
best pairs in four programmable mass windows. It is built in ASAP7 as one
hardened tile, ``dms_tile``, placed twelve times under a control top,
``dms_top``. The requirements of the customer are the higher document and win
wherever this one disagrees with them.

The ports and registers, and every outcome that software or the neighbouring
logic can see, are given in the interface description (``doc/interface.rst``).
This document gives the function, the timing, the structure and the derived
sizes.

Names
-----

===================  =====================================================
item                 name
===================  =====================================================
levels               ``dms_top`` (block), ``dms_tile`` (hardened, 12 copies)
clocks (SDC)         ``clk`` (core, port ``clk``), ``aclk`` (AXI, generated
                     at the output of the divider's clock gate)
modes                ``func``, ``shift``
top port groups      ``cand*`` candidates, ``res_*`` results, ``s_axi_*``
                     AXI4-Lite
sizing parameter     ``PAIRS_KEPT`` in ``dms_pkg``, planned 4, allowed 3 to 6,
                     never overridden at an instance
===================  =====================================================

In what follows K stands for ``PAIRS_KEPT``.

Candidates
----------

A bunch crossing brings two streams of twelve 48-bit words each, in parallel
on ``cand0_data`` and ``cand1_data``, on twelve consecutive cycles. The first
cycle is marked by ``cand_first``. Candidate index n (0 to 23) is stream 0
word n for n < 12, and stream 1 word n - 12 otherwise.

======  =========  ==================================================
bits    field      meaning
======  =========  ==================================================
8:0     pt         transverse momentum, unsigned, 0.5 GeV a step
17:9    eta        pseudorapidity, two's complement, 0.010875 a step
27:18   phi        azimuth, unsigned, 2π/576 a step, 0 to 575 legal
28      charge     0 positive, 1 negative
32:29   quality    unsigned
40:33   iso        isolation sum, unsigned
46:41   deposit    own deposit, unsigned
47      valid      the word holds a candidate
======  =========  ==================================================

A candidate takes part in pairs only when it is valid, its phi is below 576,
and its quality is at least ``QUALITY_MIN``. A valid candidate with phi of 576
or more is out of range. It is counted in ``PHI_ERRORS`` and treated as
invalid (the top clears its valid bit before the chain).

Pairs
-----

Pair (a, b) with a < b is formed for every two candidates of one crossing,
276 in all. Candidate a is the anchor and b the partner. The pair is valid
when both candidates take part.

Differences::

    deta = | eta_a - eta_b |                        0 to 511
    dphi = | phi_a - phi_b |                        0 to 575
    fphi = dphi > 288 ? 576 - dphi : dphi           0 to 288

Tables, each with 10 fractional bits and rounded to nearest::

    COSH[d] = round(1024 * cosh(d * 0.010875))      d = 0 .. 511, 18 bits unsigned
    COS[f]  = round(1024 * cos(f * 2 * pi / 576))   f = 0 .. 288, 12 bits signed

COSH runs from 1024 to 132,649 and COS from -1024 to 1024. Both are written
by ``scripts/gen_tables.tcl`` into ``rtl/dms_tables_pkg.sv``.

Mass squared, in steps of 0.25 GeV²::

    m2 = min( (pt_a * pt_b * (COSH[deta] - COS[fphi])) >> 9 , 2^24 - 1 )

The difference COSH - COS is never negative and fits 18 bits, so the product
fits 36 bits before the shift. The shift truncates.

Cone and isolation::

    dist   = deta^2 + fphi^2                        19 bits, 0 to 344,065
    inside = dist <= CONE_R2
    iso_a' = inside ? max(iso_a - deposit_b, 0) : iso_a
    iso_b' = inside ? max(iso_b - deposit_a, 0) : iso_b
    isolated = iso_a' <= ISO_CUT and iso_b' <= ISO_CUT

Windows. Window w (0 to 3) accepts a pair when all of these hold::

    valid pair, isolated
    not a duplicate                          (release 1.1 on)
    WIN_CTRL[w].ENABLE = 1
    WIN_LOW[w] <= m2 <= WIN_HIGH[w]          (both bounds inclusive, 24 bits)
    WIN_CTRL[w].OPPOSITE = 0, or charge_a != charge_b

One pair can be accepted by several windows.

Duplicates. The global muon sorter can send one muon twice, when the overlap
regions of two track finders both report it. The two copies then lie within
one step of each other in eta and in phi. From release 1.1 on, such a pair is
a duplicate and no window accepts it::

    duplicate = dist <= 2          (that is, deta <= 1 and fphi <= 1)

Release 1.0 lacks this rule and treats a duplicate like any other pair. The
rule is fixed, with no register or configuration byte, and it changes nothing
else: a duplicate keeps its isolation result, and every other pair keeps its
rank and word. A window's words change only where a duplicate was among its
best K pairs, and ``res_window[w]`` falls for a crossing in which every pair
that window w accepted under release 1.0 is a duplicate. Since COSH and COS
are both 1024 for indices up to 2, a duplicate always has m2 = 0, so only a
window with ``WIN_LOW`` = 0 can see the rule. A sum of two squares is never
3, so the lane tests for a set bit among bits 18 to 2 of ``dist``, which is
dist > 2 for every distance that can occur.

Duplicates of one charge. Two copies of one muon carry one charge. From
release 1.5 on, a close pair is a duplicate only when both candidates have
the same charge, and a close pair of opposite charge is two muons, which a
window accepts again under its other rules::

    duplicate = dist <= 2 and charge_a = charge_b

The test stays on the valid flag into lane stage 3, and it uses the charge
comparison that the lane registers at stage 2 for the windows' ``OPPOSITE``
bit, so a pair is now kept into stage 3 when ``dist`` has a set bit among bits
18 to 2 or the charges differ. Every other rule, the ranking, the words and
the latency are those of 1.4. As before, only a window with ``WIN_LOW`` = 0
can see the difference, since a close pair has m2 = 0. Some examples, each
with both candidates valid and isolated and window 0 enabled with
``WIN_LOW[0]`` = 0:

================================  ======  ========  =================================
pair (eta, phi, charge)           dist    1.4       1.5
================================  ======  ========  =================================
(100, 200, 0) and (100, 200, 0)   0       dropped   dropped
(100, 200, 0) and (100, 200, 1)   0       dropped   accepted, ``OPPOSITE`` 0 or 1
(100, 200, 1) and (101, 200, 0)   1       dropped   accepted, ``OPPOSITE`` 0 or 1
(100, 575, 0) and (101, 0, 1)     2       dropped   accepted, across the phi fold
(100, 575, 1) and (101, 0, 1)     2       dropped   dropped
(100, 200, 0) and (102, 200, 1)   4       accepted  accepted
================================  ======  ========  =================================

An accepted close pair of opposite charge has m2 = 0 and ranks by its pT
sum and indices like every other pair.

Ranking. Each window keeps its best K accepted pairs. Pairs are ranked by the
sum pt_a + pt_b, the larger first. On equal sums the pair with the lower index
comes first, comparing the anchor index and then the partner index. As a
20-bit key, larger is better::

    key = { pt_a + pt_b (10 bits), ~a (5 bits), ~b (5 bits) }

Since (a, b) is unique within a crossing, the order is total.

Pair word (36 bits):

======  ===========  ===============================================
bits    field        meaning
======  ===========  ===============================================
35      valid        a pair is held; an empty slot is all zeros
34:25   pt_sum       pt_a + pt_b, 0.5 GeV a step
24:20   anchor       index a
19:15   partner      index b
14:11   exponent     e = max(bit length of m2 - 11, 0), 0 to 13
10:0    mantissa     m2 >> e, truncated
======  ===========  ===============================================

For m2 below 2048 the exponent is 0 and the mantissa is m2 itself. Above
that the mantissa's top bit is set, so m2 lies in [mantissa·2^e,
(mantissa + 1)·2^e).

Results
-------

For every accepted crossing the top sends 4·K pair words on consecutive
cycles with ``res_valid`` high: window 0 best first, then the rest of window
0, then windows 1, 2 and 3. ``res_first`` marks the first word and
``res_last`` the last. ``res_window[w]`` is valid on the ``res_last`` cycle
and is 1 when window w's best word is valid. ``res_data`` and ``res_window``
are zero on every other cycle on which they are not valid.

Latency is counted in rising edges of ``clk``, from the edge that samples
``cand_first`` to the edge that first samples ``res_first`` high. It is 61
cycles for every crossing, against the limit of 64.

===================================================  ======
step                                                 cycles
===================================================  ======
input register, buffer, chain head, tile 0 input     4
chain to tile 11 (2 a tile), candidate 23 reached    22 + 23
lane pipeline from the tile input to the final list  9
merge into tile 11 output, top return and output     3
total                                                61
===================================================  ======

Framing
-------

Crossings must start at least 25 cycles apart. A ``cand_first`` sampled fewer
than 25 cycles after the last accepted one is ignored: it is counted in
``FRAMING_ERRORS``, the crossing in progress goes on unchanged, and no result
is sent for it. The first ``cand_first`` after a core reset is always
accepted. Candidate words are read only on the twelve cycles that start at an
accepted ``cand_first``. ``EVENT_COUNT`` counts accepted crossings.

From release 1.5 on, ``STATUS.FRAMING_ERROR`` tells a monitor that a
``cand_first`` was ignored since its last read of ``STATUS``. The flag is set
at the ``clk`` edge at which ``FRAMING_ERRORS`` counts, and it is returned
and cleared by a read of ``STATUS`` at the ``clk`` edge at which that read
takes its data (the ``aclk`` edge that ends the ``s_axi_arready`` cycle,
with ``s_axi_arvalid`` high at it).
Where the set and a read's clear fall on one edge, the set wins: the read
returns the flag as it was before that edge, and the flag is 1 after it, so
no ignored ``cand_first`` is lost between two reads. A core reset clears the
flag with the counters, and an AXI reset alone keeps it. The interface
description gives the register and its timing.

Structure
---------

The top registers both streams, writes them into a 24-entry flop buffer and
reads one word per cycle, in index order, into the head of the tile chain.
The chain thus carries candidate n exactly n cycles after candidate 0.

Tiles are numbered 0 to 11 in chain order. Every chain word goes from a
tile's input register to its output register and into the next tile's input
register in exactly two cycles:

===========  ====  =============================================
chain word   bits  meaning
===========  ====  =============================================
cand         48    candidate, index order
first        1     with candidate 0
pair         36    pair words of the crossing, window by window
cfg          8     configuration byte
cfg_valid    1     cfg holds a byte
cfg_apply    1     with candidate 0 of the crossing that switches
===========  ====  =============================================

Let t = 0 be the cycle in which candidate 0 of a crossing is in tile k's input
register. Candidate n is there at t = n.

Lanes. Tile k holds two pair lanes, for anchors 2k and 2k+1 (``tile_index``
gives k). Lane a captures candidate a at t = a and pairs it with every later
candidate n as it passes, at t = n, one pair a cycle. Lane 2k sees 23 - 2k
pairs. The anchor's fields travel down the lane with each pair, because an
early tile captures the next crossing's anchor before the last pair of the
current one has left the lane.

=====  ============================================================
stage  work
=====  ============================================================
0      the tile's input register
1      deta, dphi and its fold, nothing else
2      pt_a·pt_b and pt_a + pt_b, dist, both isolation compares
       (iso ≤ ISO_CUT + deposit, the same test as the floored
       difference against the cut)
3      COSH and COS lookups from the registered indices, the cone
       test and the isolation result, and from release 1.1 the
       duplicate test, which clears the valid flag with them
4      COSH - COS
5      two 18 × 9 partial products
6      their sum and the shift by 9
7      saturation to 24 bits
8      window compares, key, mass code, the two lanes' pairs
       ordered by key
9      two-pair insert into the four window lists
=====  ============================================================

Each setting switches as candidate 0 of the marked crossing passes the stage
that reads it: ``QUALITY_MIN`` at stage 1, ``ISO_CUT`` at stage 2,
``CONE_R2`` at stage 3 and the windows at stage 8.

Stage s of a pair formed at t = n works in cycle t = n + s - 1 and its
register holds the result at t = n + s. The insert of stage 9 is written at
the edge that ends t = n + 8, and the pair is in its window lists from
t = n + 9.

Window lists. Each of the four windows holds K entries, sorted by key. In one
cycle both lanes' pairs can be inserted. Since the two pairs are ordered in
stage 8, the insert is a parallel compare of each new pair against every held
entry and a select of one of five sources for each slot. The last pair of a
crossing (lane 2k+1 with candidate 23) is written at the edge that ends
t = 31, so the lists are final from t = 32. At that edge the final contents go
into a merge bank and the working lists are cleared, because the next
crossing's first pairs are written from the edge that ends t = 34 in tile 0
(pair (0, 1) of a crossing 25 cycles later).

Merge. Pair word j (0 to 4K - 1) of a crossing is in tile k's input register
at t = 32 + j, and belongs to window j / K. The tile outputs the best K of
the incoming K words and its own K entries for that window, in key order:
each cycle it sends the larger of the incoming word and the head of its
bank, and when the bank's head wins, the incoming word is inserted into the
rest of the bank. The bank holds the final lists from t = 32, when word 0
is in the input register. The output register holds word j at t = 33 + j, and the
next tile's input register at t = 32 + j of its own time. The top feeds tile
0 an all-zero pair stream and takes the result from tile 11.

Clock gates. A lane's data registers sit behind a clock gate that is open
while a pair is in flight, while the anchor is captured, and always while the
core reset is asserted. The lane's valid flags stay on the free clock.

Configuration
-------------

The settings (the registers ``WIN_LOW``, ``WIN_HIGH``, ``WIN_CTRL``,
``ISO_CUT``, ``CONE_R2`` and ``QUALITY_MIN``) reach the tiles as an image of
33 bytes on the configuration chain, one byte a cycle, byte 0 first:

==========  ===================================================
bytes       content
==========  ===================================================
7w + 0..2   ``WIN_LOW[w]``, least significant byte first
7w + 3..5   ``WIN_HIGH[w]``, least significant byte first
7w + 6      bit 0 ENABLE, bit 1 OPPOSITE of ``WIN_CTRL[w]``
28          ``ISO_CUT``
29..31      ``CONE_R2``, least significant byte first
32          ``QUALITY_MIN`` in bits 3:0
==========  ===================================================

A push goes as follows:

1. The top takes a snapshot of the settings registers when the push starts.
2. It sends the 33 bytes of the snapshot on the chain with ``cfg_valid``.
   Each tile shifts every byte that passes into its staging register, so
   after the image has passed, the staging register holds it.
3. It marks candidate 0 of the first crossing that enters the chain after
   the last byte with ``cfg_apply``.
4. At that crossing every tile switches to its staged image. Each lane stage
   switches as candidate 0 of that crossing passes it, so every pair and
   every anchor of the marked crossing is judged with the new image, and
   every one of the crossing before with the old image.
5. Tile 11's cfg output returns to the top, which compares each byte with
   the snapshot. A push with any differing byte adds one to ``ECHO_ERRORS``.
6. A push is finished when its last echo byte has been compared and its
   marked candidate left the top 8 cycles before, so that the next image
   enters the chain head 10 cycles (L + 1) after that candidate. Only then
   may the next push start, so no tile's staged image is overwritten
   before it is applied and no echo is compared with the next snapshot.

Requests. A write of 1 to ``CTRL.PUSH`` asks for a push with a new snapshot.
The request is kept until a push starts, so requests that arrive while a
push runs are merged into one push, which starts after the running one is
finished. Only ``s_axi_aresetn`` clears a software request, and ``rst_n``
keeps it. The snapshot is reset to the defaults by ``s_axi_aresetn`` alone,
and is otherwise only ever written by the start of a push that a software
request asked for.

After either reset the top starts one push by itself, once both resets have
ended. With a software request pending it takes a new snapshot as usual.
Otherwise it sends the snapshot that it holds: after a core reset alone this
is the last image that software committed, never register values that were
written but not pushed, and after an AXI reset it is the defaults. An AXI
reset drops a running push together with its pending apply and its echo
compare. The bytes already sent are never applied, because the next push
sends a whole image before its apply. The 10-cycle guard after an apply
that was already sent keeps running.

``STATUS.PUSH_BUSY`` is 1 while a push is requested or runs, up to the
moment that it is finished.

Until the first apply after a core reset, the tiles use the disabled
settings: every window is disabled, so every result word is zero. The first
image after a core reset alone enters the chain head as its 33 bytes at F + 2
to F + 34 (F as in Resets), so it is applied to the first crossing whose
``cand_first`` is sampled at F + 33 or later, and the crossings before it get
the disabled settings.

Clocks
------

``clk`` runs at 1.0 GHz. ``aclk`` is made by a clock gate that passes every
second ``clk`` pulse, so it runs at 500 MHz, high for the first half of each
``clk`` cycle in which it is enabled. It is synchronous to ``clk``. The
output ``axi_phase`` is a registered core-clock output that is high in the
``clk`` cycle before each ``aclk`` rising edge, so the AXI master can align to
the block. Status counts on ``clk`` and is read across the synchronous
boundary.

In shift mode (``scan_en`` = 1) every clock gate is open, so every register
shifts on ``clk`` at 100 MHz, and no clock mux is needed.

Resets
------

Both resets are active low. ``rst_n`` is synchronous to ``clk`` and sampled
on every rising edge. ``s_axi_aresetn`` is taken into the core domain through
a two-flop synchronizer on ``clk``, because it can be released while ``aclk``
is held, when ``aclk`` has no fixed phase to time it against. Every reset
decision below is made by ``clk`` registers from the sampled ``rst_n`` and
the synchronized ``s_axi_aresetn``, so that the reset logic leaves an
unknown state on ``clk`` edges alone, before ``aclk`` has a known phase.

Core reset. Let E be the edge that first samples ``rst_n`` low. The AXI READY
outputs go low at the first ``aclk`` edge after E (E + 1 or E + 2). A
transfer whose handshake falls on that edge is the last one before the
reset and completes with data from before it. The core reset registers
fall at E + 2, so the core is in reset from the edge after that one, and
the tiles one cycle later through their own reset register. The core reset
ends at the edge F that first samples ``rst_n`` high, where the reset
registers take the port directly. A ``cand_first`` sampled at F or later
is accepted, and the tiles are out of reset before candidate 0
reaches them.

AXI reset. The AXI domain is in reset while the synchronized
``s_axi_aresetn`` is low, and it stays in reset until ``aclk`` has given four
rising edges after the synchronized signal has gone high. The AXI registers
are still reset at the fourth of these edges, so a waiting transfer has its
handshake at the sixth (R + 12 or R + 13 for a port first sampled high at
R), and the same count follows a hold. Its READY and VALID
outputs are low from the first ``aclk`` edge after the synchronized signal
goes low (two or three ``clk`` edges after the edge that samples the port
low, plus up to one for the ``aclk`` phase).

Divider hold. The divider is held from edge Y + 2 until F, where Y is an
edge that samples ``s_axi_aresetn`` low and ``rst_n`` is sampled low at Y + 1
and Y + 2, so also when ``rst_n`` is first sampled low at the edge that first
samples ``s_axi_aresetn`` high. In the hold its phase register is cleared and
its gate passes every ``clk`` pulse, so the AXI domain takes its reset even
where the divider's phase is unknown, as at power-up, and ``axi_phase`` stays
low. Nothing in the AXI domain but its reset acts then, since the hold keeps
the AXI domain in reset and the core is in reset too. The first ``aclk``
rising edge of the divided clock after the hold is at F + 2, and
``axi_phase`` is high in the cycle before it. The AXI domain then leaves its
reset four ``aclk`` edges after both the hold and the synchronized
``s_axi_aresetn`` have ended. A master re-aligns to ``axi_phase`` after every
hold. A hold that moves the phase shows as ``axi_phase`` low for two cycles
or more.

=====================  ==================================================
reset                  effect
=====================  ==================================================
``rst_n`` alone        The AXI side lowers READY first, as above.
                       Pipelines, lists, the buffer, the chain, status
                       counters, ``STATUS.FRAMING_ERROR`` (release 1.5
                       on) and the push engine clear, and the tiles
                       return to the disabled settings. ``aclk`` keeps
                       running in phase. The register file, a pending
                       software request and the snapshot are kept. The
                       AXI side completes every B and R response it owes
                       and accepts no new transfer until the core reset
                       has ended. After the reset one push follows, of
                       the last snapshot or, with a request pending, of a
                       new one.
``s_axi_aresetn``      The AXI handshake, the register file and the
alone                  snapshot return to their defaults, and a running
                       push is dropped. Crossings go on, and the status
                       counters and ``STATUS.FRAMING_ERROR`` are kept.
                       The defaults are pushed after the reset.
both                   Where they overlap as the divider hold below
                       gives, the divider is held until the core reset
                       ends, with its phase cleared.
                       One push of the defaults follows, after both have
                       ended.
=====================  ==================================================

Every clock gate of a register domain is open while that domain's reset is
asserted, so that a synchronous reset reaches the gated registers. The
divider's gate is not one of them: through either reset alone it goes on
passing every second pulse, and it passes every pulse only in the hold.

Minimum lengths. ``rst_n`` must stay low for at least 16 ``clk`` cycles and
``s_axi_aresetn`` for at least 16 ``clk`` cycles. The first covers the
sampling register, the wait of up to two cycles for the ``aclk`` edge that
lowers READY, and the core reset's distribution registers in the top and the
tiles (at most three), with margin. The second covers the synchronizer, the
wait for the ``aclk`` edge and four ``aclk`` edges of reset. After either reset ends, the first transfer or crossing may start
in the next cycle. A crossing is accepted as stated above. A transfer is held
off with READY low until the AXI domain is out of reset and the core reset
has ended, and is then accepted in the normal two ``aclk`` cycles, so none is
lost half-done.

Test
----

Full scan, four chains. Each chain starts at the top's ``scan_in[i]``,
passes through every tile west to east (tiles 0 to 5, the east turn, tiles
6 to 11), then through the control strip's registers, and ends at the
top's ``scan_out[i]``. The strip's flops come after the tiles rather than
before them, so that every tile input keeps the net that the RTL gives it
and the equivalence of the tiles' inputs holds. Clock gates are ICG cells behind the wrapper
``dms_clock_gate``, with their test enable on ``scan_en``. Flops are swapped
for scan flops after the floorplan and stitched by location after the first
global placement. ASAP7's scan flop has only an inverted output, so the
chains invert from flop to flop.

In the RTL the scan ports are declared and the scan outputs of the tile are
tied low. The top's ``scan_out`` is driven by tile 11's, and the flow puts
the strip's chain in between.

Floorplan
---------

.. code-block:: text

    west                                               east
    +-----+------+------+------+------+------+------+--+
    |     |  T0  |  T1  |  T2  |  T3  |  T4  |  T5  |  |  forward row, R0
    | ctl +------+------+------+------+------+------+  |  middle channel
    |     | T11  | T10  |  T9  |  T8  |  T7  |  T6  |  |  return row, MY
    +-----+------+------+------+------+------+------+--+

The tile's chain inputs are on M4 at its west edge and its outputs on M4 at
its east edge, at equal offsets, so a straight wire joins neighbours and a
mirrored tile lines up. ``clk``, ``rst_n``, ``scan_en`` and ``tile_index`` are
on its north edge. Tiles route on M2 to M5, with M1/M2 rails and M5 straps as
their supply pins. The top routes to M7, with M6 and M7 straps over the tiles
joined to their M5 straps, and its supply pins on M7. The control strip holds
the candidate buffer next to T0, the result path next to T11 and the AXI
logic between, with the block's pins in that order down the west edge.

Tile size. The plan estimated 27,000 cells a tile at K = 4, about
3,100 um² as synthesized, and a core of 1.25 × 3,100 / 0.58 ≈ 6,700 um²
for 58% on the routed tile, since the scan swap, the merge bank, the clock
tree and repair were expected to add about a quarter. The first synthesis
gave 13,341 cells at K = 4 and 16,289 at K = 6, so K is 6, the allowed
value nearest the plan. At K = 6 the tile synthesizes to 16,895 cells and
2,392 um², and the first core (1.25 × 2,392 / 0.58 = 5,155 um²) routed at
only 53.7%, because scan, the tree and repair added 17% rather than 25%.
The outline was then set from the routed cell area of 2,797 um²: at least
2,797 / 0.58 = 4,822 um², which on the grid at 1.25:1 is a core of
1,452 sites by 232 rows, 78.408 × 62.64 um (4,911 um²). With a 1.08 um
margin the tile's die is 80.568 × 64.8 um. Its height is 30 × 2.16 um and
its width an odd multiple of 0.216 um, so its M4 and M5 tracks fall on the
top's tracks in both orientations. The routed tile holds 2,791 um² of cells,
57.4% of its core.

Block size. The row pitch (tile height plus channel) must be a multiple of
2.16 um, so both rows' chain pins sit on the top's M4 tracks. With a middle
channel of 8.64 um the pitch is 73.44 um, 34 × 2.16. The die is derived
from the tile's:

=======================================  ==========  ==========
part                                     x (um)      y (um)
=======================================  ==========  ==========
margin, west or south                    2.160       2.160
control strip                            24.192
six tiles (80.568 × 64.8 um each)        483.408     2 × 64.80
five channels between tiles / middle     5 × 8.424   8.640
channel
east channel (chain turn) / north        8.424       8.640
channel (clock trunk)
margin, east or north                    2.160       2.160
die                                      562.464     151.200
=======================================  ==========  ==========

The block's die is 562.464 × 151.2 um, 85,045 um², of which the twelve
tiles take 62,650 um² (74%) at 58% utilization inside each tile.

RTL freeze
----------

The RTL is frozen at commit ``e8a9d15``, after the first whole pass of both
levels to GDS. A later change to ``rtl/`` needs a reason from a report, a
review or a failing test, given in its commit.

Budgets
-------

=========================  =====================  ===================
item                       top                    tile
=========================  =====================  ===================
insertion                  595 ps from the block  350 ps from the tile
                           ``clk`` pin (714 ps    ``clk`` pin
                           on ``aclk``)
share of the insertion     245 ps to each tile    350 ps
                           pin
skew                       100 ps across the      80 ps
                           block
static IR drop, each rail  1.8%                   1.2%
SLVT cells                 at most 25%            at most 25%
=========================  =====================  ===================

The IR-drop limit of 3% a rail is shared between the levels, because their
drops add. The insertion splits as 245 ps in the top's trunk to each tile pin
and 350 ps inside the tile, which together make the 595 ps limit.

Chain hop. A tile output register drives the next tile's input register
through one channel, in one cycle. The tile is constrained with 0.6 ns of
input and of output delay on its chain ports, which leaves each side 0.4 ns
of the 1.0 ns period for its own wire and buffering.

Timing is closed at SS (0.63 V, 100 °C) with 5% OCV, 30 ps of setup
uncertainty (60 ps on ``aclk``) and 10 ps of hold, and hold is also closed at
FF. Port budgets, against the mean clock arrival, are 450 ps on candidate
inputs, 400 ps on result outputs and 900 ps each way on AXI (on ``aclk``),
all in ``func``. ``rst_n`` has 500 ps of input delay on ``clk`` and
``axi_phase`` 400 ps of output delay on ``clk``, as the results.
``s_axi_aresetn`` is an asynchronous input: its path to the first
synchronizer stage is bounded at one ``clk`` period, with its clock latency
ignored, because the port can change while the divider is held. Scan shift
runs at 100 MHz.

Speed grade 0.9 ns
------------------

The speed grade is the selector of release 1.1 at a core clock of 0.9 ns
(1.11 GHz), for lower latency: the first result word leaves 61 cycles, 54.9
ns, after the first candidate, against 61 ns at 1.0 GHz. Its function is that
of release 1.1, from the 1.0 sources with the 1.1 patch applied; the RTL is
not changed for it. Both levels are laid out again from a synthesis at the
new period. The tile keeps the released outline (80.568 × 64.8 um), pins,
pin layers and pin order, so that the integrator's abstract of the tile is
the 1.1 one, and the top keeps its outline (562.464 × 151.2 um), pins, rows
and channels. Sign-off holds both to the 1.1 layouts by a ``[frozen]``
table of ports, pin shapes, pin order and outline. The grade's abstract of
the tile equals the 1.1 abstract line for line outside its obstructions,
which gain the SLVT implant layers, so it replaces the 1.1 abstract in
place. Its Liberty views at SS, TT and FF are new, written from the grade's
routed tile, and are held within 10 ps of that tile at every port and corner
by the project's own checks.

Clocks. ``clk`` has a period of 0.9 ns in ``func`` and 10 ns in ``shift``.
``aclk`` is divided from it as in the released part, at 1.8 ns, so the AXI
interface runs at 555.6 MHz in the grade, not at the released 500 MHz. The
AXI master must run at half the block's clock, aligned to ``axi_phase`` as
before. The candidate and result ports are synchronous to ``clk``, so the
sorter and the decision logic run on the grade's clock too, and a crossing
arrives every 25 of its cycles, 22.5 ns. Uncertainty,
derates and corners are unchanged: 30 ps of setup uncertainty (60 ps on
``aclk``) and 10 ps of hold, SS at 0.63 V and 100 °C with 5% OCV, and hold
also at FF, in both modes.

Port budgets. The block's budgets are absolute times that do not scale with
the period. The released constraints write them as shares of the period; the
grade's constraints write the times themselves:

==========================  ===========  ===========  ===================
port                        1.0 GHz      0.9 ns       left inside
==========================  ===========  ===========  ===================
candidate inputs            450 ps       450 ps       450 ps
result outputs, axi_phase   400 ps       400 ps       500 ps
``rst_n``                   500 ps       500 ps       400 ps
AXI, each way (``aclk``)    900 ps       900 ps       840 ps of 1.8 ns
``scan_in``, ``scan_out``   450, 400 ps  450, 400 ps  450, 500 ps
==========================  ===========  ===========  ===================

The table gives the figures of the constraints. Sign-off holds the scan ports
to at least 200 ps in ``func``, as in release 1.1, and ``scan_en``, which
``func`` holds at 0, keeps its 200 ps in the layout's constraints only.
``s_axi_aresetn`` is not a budget: its path to the synchronizer stays bounded
at one ``clk`` period, 0.9 ns in the grade. Shift mode at 10 ns keeps the
released constraints and budgets.

Chain hop. The hop from a tile's output register to the next tile's input
register is one cycle, split as at 1.0 GHz: each side is constrained with 0.6
of the period outside, 0.54 ns of input and of output delay on the tile's
ports, which leaves each side 0.36 ns for its own wire and buffering. At the
1.1 layout, timed at 0.9 ns, the tile's chain input registers had 145.5 ps
to spare and its output ports 113.7 ps, and flat timing of the whole block
judges the real hop.

Timing of the 1.1 layouts at 0.9 ns (run record ``grade-baseline-1``). The
routed 1.1 tile misses setup at SS by 66.2 ps on 97 endpoints, all in lane
stages 2, 4, 5 and 6, the window lists and the merge: ripple adders,
multiplier rows of full adders and compares, 835 to 912 ps of cell delay
with at most 5 ps of wire. The worst paths of stages 2, 4 and 6 and of the
merge are mostly LVT already, those of stage 5 and of the window lists
mostly RVT. The top misses by 46.6 ps on 32 endpoints, all
in the status counters' 32-bit increments and the result registers' reset
from ``rst_n``, and the 1.1 tile's view gives a minimum period 70 ps over
0.9 ns. Hold holds at FF by 7.1 ps in the tile and 4.2 ps at the top.

Threshold plan. The cause is cell delay, so the grade spends threshold
voltage, not placement. The released levels use LVT and RVT and SLVT only in
the top's clock trunk. In the grade every logic cell may take its SLVT twin,
which has the same footprint and pins; flops, latches, clock gates and the
clock buffers keep their flavour, so the trees, the scan chains and the
clock targets stay as released. XOR2 and XNOR2 keep the released cell set
for those functions, LVT only, since the released flow bars their RVT twins,
whose fast views lack an arc of their slow views. Their SLVT views have the
full arcs, so they can be freed in a later run, which the first build did
not need. Ahead of each setup repair the flow swaps every logic cell whose
worst output slack is under 15 ps for its SLVT twin, and the repair then
sizes and buffers what is left. The resizer may also pick SLVT cells itself.
On the 1.1 layouts, swapping only the cells of failing paths closed the tile
with 320 SLVT cells (1.7%) and the top with 16. Under the 15 ps rule the
tile's chain output registers (12.2 ps) and some of the 3,255 endpoints
outside the named groups (worst 3.0 ps) take SLVT as well, and at the top the swapped
cells lie on the status counters and on the ``rst_n`` fan-out into the
result registers. SLVT is at most 25% of each level's cells, counted by the
project's own checks on the hand-off set (and by the top's fill stage); the
flow's swap stops at 20% of its own.

Sizing, placement and the tree. Synthesis maps to LVT and RVT against the
0.9 ns constraints, so its netlist is structured for the new period.
Placement densities, the tile's clock-gate row under its clock pin, the
trees, their buffer lists and the skew bound, hold repair with its 5 ps
margin and the ECO rounds are the released ones. Insertion stays at most
350 ps in the tile and 595 ps at the block (714 ps on ``aclk``), skew at
most 80 ps in a tile and 100 ps across the block: the trees carry no
period, and neither changes with the faster logic.

AXI at 1.8 ns. The AXI paths run on ``aclk`` with 900 ps outside each way,
so 900 ps of its 1.8 ns period, less 60 ps of uncertainty, are left inside,
against 1.1 ns at 1.0 GHz. At the 1.1 layout timed so, the AXI slave's
worst path had 208.6 ps to spare and the register file's 418.4 ps. The
paths from ``clk`` registers into ``aclk`` registers and back keep a full
``clk`` period or more, as the divider's phase gives them.

Hold at FF. SLVT cells are faster at every corner, and a swapped cell on a
path that also ends a short path could take hold away there. The swap is
made only on cells whose setup is short, and hold is repaired at FF after
it with the released margin of 5 ps. At release 1.1 that margin left 7.1 ps
of hold in the tile alone and 4.1 ps in flat timing of the block, so flat
timing read hold inside a tile up to 3 ps worse than the tile alone. The
grade's sign-off and flat timing judge hold at FF after the swap.

IR drop and power. Dynamic power grows with the frequency, by about 11%, and
SLVT adds leakage on the cells that take it, about six times their LVT
leakage at SS and some 45 times their RVT leakage, a few microwatts for the
share planned. With 8.71 mW for the 1.1 tile at 1.0 GHz, the grade's tile is
expected near 9.7 mW and the block near 120 mW. Static drop grows with the
current: from 0.26% to about 0.3% in the tile and from 1.0% to about 1.1% at
the top, against 1.2% and 1.8%. Sign-off measures both on the grade's
layouts at the signed-off period.

What the grade keeps. Throughput (25 cycles a crossing), latency in cycles
(61, against 64), two cycles through each tile, the register map, resets,
clock gates, scan chains and the tile's LEF are those of release 1.1.

Power recovery
--------------

The recovered part is the selector of release 1.1 at 1.0 GHz with at least
10% less power at both levels: at most 7.84 mW a tile and 97.17 mW for the
block, at TT on the locked bench's workload, as sign-off measures it (1.1:
8.711 and 107.97 mW). Its function at every port and in every cycle, its
clocks, port budgets, pins, pin order and outline are those of release 1.1,
and every limit of the released part applies. The change is a set of clock
gates in the tile, written as ``lp/rtl.patch`` on the 1.1 sources, and both
levels are laid out again from those sources. The levels are ``dms_tile_lp``
and ``dms_top_lp``. The top's own sources are the 1.1 ones.

Where the power goes. Sign-off's power of the 1.1 layouts, split by class
and unit (run record ``power-breakdown-1``), puts half of the tile's
8.711 mW in its flops (4.475 mW) and 1.636 mW in the clock network. Most of
the flops' power is clock pin power of registers that hold. The window lists
(768 flops, 1.556 mW with their logic) load ``lists_next`` on every edge,
while a list changes only when a pair hits its window or the lists are
cleared. The merge bank (648 flops, 0.936 mW) loads in 5 cycles of 25. The
staging register and the active settings (495 flops, 0.629 mW) change only
on a push. Together with the apply token these registers are 1,918 of the
3,224 flops and draw 3.131 mW, and by pin count they hang on about 1.0 mW of
the free tree's 1.263 mW. In the lanes, a candidate is taken about 79% of
the time, but a slot reaches stage 2 with a counted pair in only 57% (lane
0) and 50% (lane 1) of cycles, and stages 3 to 7, after the isolation and
duplicate cuts, in 34% and 32%. The lanes' single gates of 1.1 are open in
80% and 74% of cycles, so stages 1 to 7 of both lanes take 247 clock edges a
cycle without a pair (0.306 mW on their clock pins), and the tables and
multipliers switch on those slots too. The tiles are 96.8% of the block figure, and the top's own
logic draws 3.441 mW.

Clock gates. Each group of registers that holds gets a gate of its own,
which opens only in the cycles in which the group can take a new value:

=========================  =====  ==============================================  ==========
registers, per tile        flops  gate opens                                      expected
                                                                                  saving
=========================  =====  ==============================================  ==========
four window lists, one     768    hit in window w, clear, reset                   1.2 mW
gate a window
merge bank                 648    lists final, end of each window, reset          0.9 mW
staging register           264    a configuration byte, reset                     0.45 mW
active settings            231    the apply token on a loading stage, reset       0.4 mW
lane stages 1 to 7, one    644    ``pair_valid[s-1]`` for stage s, reset          0.77 mW
gate a stage and lane
two lane anchors           94     capture of a valid candidate, reset             0.085 mW
window lists, stage 8      56     ``pair_valid[7]`` of either lane, reset         0.065 mW
=========================  =====  ==============================================  ==========

The expected savings are the breakdown's clock pin power and free-tree
share of each group, less the edges that remain. Stage 3 takes its slots on
``pair_valid[2]``, before the isolation cut, so its edges fall only to 57%
and 50% of cycles, and the stages' clock pins save 0.276 mW. The lane
stages also hold the operands of the tables and multipliers in idle slots,
counted at half of those units' 0.990 mW of logic power. The 22 new gates
and the buffers of their branches draw a few tens of microwatts. In all,
about 3.8 mW of the tile's 8.711 mW, so the tile was expected near 5 mW
before layout. The
partner stage keeps its 1.1 gate, and the merge's work register, which
merges in 24 cycles of 25, stays on the free clock. A tile has 25 gates,
against 3 in 1.1. Every gate is the ``dms_clock_gate`` wrapper around the
kit's integrated clock gate, open while the core reset is asserted, with its
test enable on ``scan_en``. Nothing else in the tile changes: no register,
port or cycle is added or removed.

Equivalence with 1.1. The tile's outputs equal those of the 1.1 tile in
every cycle after a reset, and so do the block's. The lists, the bank, the
staging register and the active settings hold exactly the 1.1 values in
every cycle, because each gate opens in every cycle in which 1.1 loaded a
new value. The anchor, the lane data registers of stages 1 to 7 and the
window lists' stage 8 data registers do not: where 1.1 loaded the data of a
slot without a counted pair, they keep their last pair. Nothing reads them
then, since ``pair_valid[0]`` needs a valid anchor, the window hits of stage
8 need ``pair_valid[7]``, and the stage 9 insert reads the stage 8 data only
for a window whose hit flag is set. The locked bench, the echo bench and the
four-state reset simulation run on the recovered sources, and the
equivalence check proves each recovered netlist equal to the recovered RTL.
No check compares the recovered tile with the 1.1 tile directly: the benches
compare both with the reference model at the pins. The claim holds in
``func``. In ``shift`` the chains take a new order (see Scan), and the held
registers unload other values than 1.1's, so scan patterns and unload maps
of 1.1 do not apply to the recovered part.

Mutants. A mutant that holds a gate open changes power alone and shows at no
port. So does ``~reset_n`` stuck at 0 in the enable of the 17 lane and stage
8 gates, whose registers have no reset, of the bank's gate, since the bank is
loaded at ``lists_final`` before it is read, and of the staging gate, since a
whole image passes before any apply. A mutant that narrows an enable does
show: without its ``lists_final`` term a list is not cleared, and the next
crossing sends the last crossing's entries again. The recovered tile's sign-off
drew five survivors, within the bars: two such reset terms, the partner
stage's gate during reset and the reset value of ``cone_r2`` as in 1.1, and
``cand_active`` stuck on in lane 0's ``pair_slot``, which only makes a slot
in the idle cycle of a crossing, where the partner is never valid on the
locked bench (run record ``lp-build-1``).

Scan. Registers behind a gate shift through it, since ``scan_en`` opens
every gate. A chain hop from one gate's registers to another's sees the skew
between two gated subtrees, and with the released stitch by location about
half of the 3,224 hops crossed branches and each took a hold buffer in
``shift`` (1,841 hold buffers in all). The recovered tile cuts each band of
the released stitch into strips of 12 um and stitches each strip branch by
branch, the branches in the order of their registers' mean x and reversed
in every other strip. A chain then steps back west by at most 10.5 um,
inside the floorplan check's fifth of the core (15.7 um), 146 hops cross
branches, and the tile has 575 hold buffers against 617 in 1.1. Stitching
whole branches in turn took the crossings down to 64, but stepped back west
by up to 34 um. The chains keep
their ports, their count and their length of 806 flops, and their order is
new. The own scan shift simulation runs every chain of the recovered
hand-off netlists, through every gate, with ``scan_en`` high.

Budgets spent. The figures are those of the recovered part's sign-off and
own checks (run record ``lp-build-1``), beside release 1.1's:

==============================  =============  ==================  ===========
item                            limit          1.1                 recovered
==============================  =============  ==================  ===========
tile cells, utilization         58%            2,792.0 um², 57.3%  2,804.9 um²,
                                                                   57.6%
tile insertion, SS / TT / FF    350 ps         178.7 / 131.5 /     220.8 /
                                               106.0 ps            163.0 /
                                                                   132.4 ps
tile skew, SS / TT / FF         80 ps          10.5 / 8.7 /        13.5 / 11.4
                                               8.0 ps              / 11.0 ps
tile port registers to mean     50 ps (25 ps   4.1 / 2.9 /         6.6 / 6.4 /
arrival, SS / TT / FF           planned)       2.2 ps              6.4 ps
block insertion, SS / TT / FF   595 ps         388.8 / 306.3 /     434.7 /
                                               262.7 ps            341.1 /
                                                                   292.0 ps
block skew, SS / TT / FF        100 ps         34.4 / 43.2 /       44.6 / 51.8
                                               50.1 ps             / 57.9 ps
``aclk`` insertion, SS          714 ps         361.9 ps            401.5 ps
hold at FF, tile / top / flat   0              +7.1 / +4.2 /       +6.2 / +5.9
                                               +5.9 ps             / +5.9 ps
hold in ``shift`` at FF, tile   0              n/a                 +6.2 / +5.9
/ top                                                              ps
IR drop, tile / top             1.2% / 1.8%    0.26% / 1.0%        0.21% /
                                                                   0.55%
SLVT share, tile / top          25%            0% / 0.7%           0% / 0.7%
views against the routed tile   10 ps          7.8 ps              7.0 ps
==============================  =============  ==================  ===========

The gates add 22 cells and the anchor loses its load mux. They stand in the
row under the tile's clock pin, as the released three do, so every gated
subtree starts at the root, and the tile's registers are clocked about 42
ps later than in 1.1 at SS. The top's flow balances the strip's registers
to the tiles' arrival, so the strip moves with them, and the block's skew
stays well inside 100 ps at every corner. Those strip buffers count against
the top's own power. Hold is repaired in the tile as in 1.1, with the same
5 ps margin, and flat timing of the block reads +5.9 ps at FF, the top's own
figure.

Power. The recovered tile draws 4.804 mW at TT on the workload, 44.8% below
1.1's 8.711 mW, and the block 61.055 mW, 43.5% below 107.97 mW: twelve tiles
at 4.804 mW and 3.403 mW of the top's own logic (3.441 mW in 1.1). The
block's goal is judged on its own figure in the top's sign-off. Twelve tiles
at the tile's goal of 7.84 mW would not carry it with the top's own logic
ungated (12 × 7.84 + 3.403 = 97.48 mW), so the block's goal is the one that
binds, and it holds with 36 mW to spare. By class, the tile's clock network
fell from 1.636 to 1.103 mW, its registers from 4.475 to 1.877 mW and its
logic from 2.601 to 1.824 mW.

The top. Its sources, floorplan, trunk and scan are those of 1.1, laid out
again over the recovered tile's views. Its own logic is not gated further,
because the tiles carry the block's target.

What the recovered part keeps. Throughput (25 cycles a crossing), latency
(61 cycles), two cycles through each tile, the register map, resets, scan
chain ports and count, the tile's abstract outside its obstructions (held
line for line against 1.1's by ``make handoff-lp``), and every figure of the
interface. Its Liberty views are new, written from the recovered tile.

Spare-cell base
---------------

No released layout has a spare cell, so a change of function after the
masks of release 1.3 would need new base layers. The spare-cell base is the
recovered part of release 1.3 laid out again at both levels with groups of
unused kit cells spread over each level's logic, so that a later change can
be made in the metal layers alone. It is a new base, not an ECO. The
sources, the testbench and the function are those of 1.3 (the 1.1 sources
with ``lp/rtl.patch``), and the part is a drop-in for 1.3: the same ports,
pin shapes, layers, pin order and outline (tile 80.568 × 64.8 um, top
562.464 × 151.2 um), held by a ``[frozen]`` table against 1.3's final
layouts. The tile's Liberty views are new, as are the netlists and
parasitics: the base's tile is clocked 11.4 ps earlier than 1.3's at SS,
more than the 10 ps within which a view must match its layout, so the base
is timed with its own views, and the top is laid out again over them. Every
limit of the released part applies. The levels are ``dms_tile_spare`` and
``dms_top_spare``, and the power goals are 1.3's figures plus 2%: at most
4.90 mW a tile and 62.28 mW for the block.

The group. A spare group is one run of 4.32 um in a row:

=============  =====  ===================================================
cell           count  a later change uses it to
=============  =====  ===================================================
NAND2xp5       2      build a two-input condition into a signal
NOR2xp33       2      the same, or invert a signal with the tie input
INVx2          2      invert or, as a pair, buffer a net
AOI22xp5       1      merge two conditions
OAI21xp5       1      gate a condition
XOR2xp5        1      compare or invert under control
HB1xp67        2      fix the hold of the new paths
SDFHx1         1      add a register
TIELOx1        1      hold every input of the group low
=============  =====  ===================================================

With its tie cell a group is 1.166 um². The logic cells are LVT, so that a
spare costs less of a path's slack. Every input is on the group's tie net
and every output is open. The flop's clock pin is tied low too and it is on
no scan chain, since a flop on the running clock costs clock power in every
cycle and changes the tree. The hold cells are there because metal alone
can add no cell: a used flop makes two new shift hops, and 1.3 needed 122
hold buffers on hops between clock branches. A spare is named by group,
kind and index (``spare_g07_nand2_1``), its group's tie net
``spare_g07_tie``. The spares are not in the RTL and add no function now.
They are the one kind of cell that does not serve the present function:
they are there so that a later change of it can be made without new base
layers, and they are listed, counted and checked apart from the logic
(about 1% of each level's cell area). They stay out of the size check's
estimate.

Grid and distance. The tile has 24 groups on a grid of 6 × 4 over its core
(78.408 × 62.64 um), one at the middle of each cell of the grid, with
pitches of 13.07 × 15.66 um. Every point of the core is then within
6.53 + 7.83 = 14.36 um (Manhattan) of a grid point, and the spare check
reads 14.34 um from the farthest cell to the middle of a group, against 15
um. Most of the top's own cells sit in the 24.2 um control strip west of
the tiles. The top has 16 groups in two columns of eight down the strip,
with pitches of 12.10 × 18.36 um, and no group in the channels between
tiles. The farthest of the strip's 9,276 cells is 15.04 um from a group,
against 16 um. The 525 cells that stand in the channels (by their middle,
east of the first column of tiles) are out of every group's reach: 53
cells of the clock trunk, 227 buffers and inverters, mostly on the links
between tiles, 48 tie cells of the tiles' index pins, and 116 flops with 81
logic cells that the placer put in the channels' rows as it did in 1.3 (83
flops of the candidate buffer, 20 of the configuration sender, 11 of the
registers and 2 of the reset). A later change that
touches those must be made at the cells of the strip that feed or read
them, or needs a new base. The clock trunk and the strip's tree are
built as in 1.3, around the groups.

The groups are put in by a stage script of the layout flow
(``flow/spare/insert.tcl``), after global placement and the scan stitch, so
that no chain takes a spare flop, and before the port buffers and the
repairs. For each grid point the script queries the core's rows and sites
and takes the run of 80 free sites nearest to the point, in the row whose
middle is nearest, free meaning covered by no fixed cell, block or
blockage. Every group landed within 0.135 um of its point. The places are
firm, so that legalization moves other cells around them, and the gates
and tie cells are ``dont_touch``; the flops are left free, since a
``dont_touch`` flop stops the tree builder. Each later stage checks that
every group is whole and in place before it saves.

Area given back. The tile's limit is 58% of its core with the spares
counted as cells. 1.3 counts 2,828.64 um² (cells and taps), 57.59% of
4,911.48 um², and 58% allows 2,848.66 um², so the 27.99 um² of the 24
groups need 7.97 um² back elsewhere. Between the scan netlist and the routed
1.3 tile the layout put in 77.1 um² of repair buffers and remapped cells
and took out 16.6 um², built 58.3 um² of clock tree, 45.2 um² of hold
buffers (575) and 15.2 um² of port buffers, and sized cells up by a net
10.5 um². Of the repair buffers, 66.0 um² came from the timing-driven
global placement, which buffers at an overflow of 0.35, while the cells
are still far from their places, and keeps what it put in. The base's
timing-driven placement weights nets by timing as before but leaves the
netlist alone (``-keep_resize_below_overflow 0``), and the repair after
placement buffers on legal places. Hold buffers were no source, since each
fixes a real miss. The records are run record ``spare-build-1``:

==========================  =========  =============  ============
tile, um²                   1.3        spares, 1.3    spare-cell
                                       settings       base
==========================  =========  =============  ============
placed                      2,717.0    2,752.2        2,739.1
after the tree and repair   2,814.1    2,823.7        2,817.1
routed, counted             2,828.6    2,840.7        2,833.8
utilization                 57.59%     57.84%         57.70%
==========================  =========  =============  ============

Against 1.3, the routed base has 18.5 um² less of repair buffers (net of
the cells that repair took out), 3.1 um² less of clock tree, 2.3 um² less
of hold buffers (549) and 0.2 um² less of port buffers, and 1.3 um² more of
upsized cells: 22.8 um² given back, which holds 57.70% with 14.8 um² to spare. The first placed spare
tile, with 1.3's settings, came out 7.2 um² over 1.3 and the spares at
placement.

Budgets spent. The figures are those of the base's sign-off and own checks
(run record ``spare-build-1``), beside release 1.3's:

==============================  =============  ==================  ==================
item                            limit          1.3                 spare-cell base
==============================  =============  ==================  ==================
tile setup at SS / hold at FF   0              +32.2 / +6.2 ps     +32.4 / +7.0 ps
top setup at SS / hold at FF    0              +55.1 / +5.9 ps     +54.6 / +7.3 ps
flat timing, setup at SS /      0              +28.3 / +5.9 ps     +32.3 / +7.0 ps
hold at FF
tile cells, utilization with    58%            2,804.9 um², 57.6%  2,810.1 um², 57.7%
the spares
tile insertion, SS / TT / FF    350 ps         220.8 / 163.0 /     208.7 / 152.9 /
                                               132.4 ps            123.0 ps
tile skew, SS / TT / FF         80 ps          13.5 / 11.4 /       10.7 / 8.0 /
                                               11.0 ps             9.0 ps
block insertion, SS / TT / FF   595 ps         434.7 / 341.1 /     421.3 / 329.2 /
                                               292.0 ps            281.1 ps
block skew, SS / TT / FF        100 ps         44.6 / 51.8 /       39.8 / 48.1 /
                                               57.9 ps             54.5 ps
``aclk`` insertion, SS          714 ps         401.5 ps            400.0 ps
IR drop, tile / top             1.2% / 1.8%    0.21% / 0.55%       0.20% / 0.54%
power at TT, tile / block       4.90 /         4.804 /             4.698 /
                                62.28 mW       61.055 mW           59.810 mW
SLVT share, tile / top          25%            0% / 0.7%           0% / 0.7%
views against the routed tile   10 ps          7.0 ps              7.0 ps
spares, tile / top              n/a            none                24 groups, 28.0
                                                                   um² / 16 groups,
                                                                   18.7 um²
==============================  =============  ==================  ==================

The base draws less than 1.3 at both levels: the tile has fewer buffers and
a smaller tree, and its clock reaches the registers 11 ps sooner at SS, so
the top's strip is balanced to an earlier arrival. The tile's leakage at
TT is 0.0143 mW against 0.0147 mW in 1.3, spares included. The top's own
cells grew from 1,541.1 to 1,565.3 um², of which 18.7 um² are the spares.

What sign-off sees. The spares are cells with tied inputs and open outputs,
and sign-off reads them as part of the netlist with no entry. The first
placed spare tile went through sign-off's logic checks before any routing:
size, structure, equivalence, the RTL check, crossings and frozen passed.
The equivalence and RTL checks pair the 3,224 registers of the RTL and leave
the unloaded spare flops out, structure finds no unlisted constant output
or undriven pin, and crossings sees the spare flops' clock pins held
constant. Power counts the spares' leakage, and the electrical and timing
checks see no path through them. In the layout flow, check_setup names the
spare flops as unclocked registers, so the flow's constraint check leaves
out the flops that are unused by their connections, and any other gap
still stops a stage.

The own checks tell a spare by its connections, not by its name, since a
later change uses some spares and keeps their names. A cell whose inputs
are all on a tie net and whose outputs are open is unused. A used spare is
held to the rules of every other cell: a used flop must be clocked, on a
scan chain, and counted by the scan flush. The spare check of each level
(``scripts/check_spares.tcl``) counts the groups by kind and place against
the released spare list (``flow/spare/dms_tile.spares.csv`` and
``dms_top.spares.csv``, written from the base's final layouts): every group
complete, each spare at its listed cell, place and orientation, the unused
ones tied and unloaded, the distance at each level, and the tile's
utilization with the spares counted. Each rule was seen to fail on a bad
input from ``tests/cases``, among them a used spare flop left off every
chain.

Reach. A spare gate joins a signal through its own wire, and the signal's
driver sees the added load. At SS a NAND2xp5 14 um from its net costs
about 38 ps in the gate (2.4 fF of wire and one input pin), 7 to 20 ps on
a driver of INVx1 strength or more and about 1 ps in the wires, so a
signal needs 60 ps of setup slack at SS to take a NAND2 or an INV. A NOR2
or an XOR2 costs about 20 ps more and needs 80 ps. The register groups
below those figures, by their worst endpoint at SS:

==========  ================================  ===================  =============
level       register group                    worst setup at SS    below
==========  ================================  ===================  =============
tile        lane stages 2, 4, 5 and 6         32.4 to 42.0 ps      60 and 80 ps
tile        window lists                      38.7 ps              60 and 80 ps
tile        merge                             66.1 ps              80 ps
top         status counters (``u_status``)    54.6 ps              60 and 80 ps
top         result path (``u_result``)        69.0 ps              80 ps
==========  ================================  ===================  =============

Every other group has 102 ps or more. A change in those groups must be
timed before it is made, may take only the faster spares, or needs a new
base. The hand-off set lists every group of each level with its worst
slack (``dms_tile/spare_reach.txt``, ``dms_top/spare_reach.txt``). The
reach is worked for 14 um from a group's middle. A spare stands up to 1.9
um from that middle and a cell of the strip up to 16 um, so a change at the
far edge of a group's area is timed with the wire that it gets.

A later change. A change in metal alone on this base is made as a stage
script on a copy of the finished database, fill included, and checked with
sign-off's ``frozen`` check keeping ``base_layers`` against the released
database, so that spares, fill and taps cannot move and no cell can be
added. A change of function takes these steps:

1. Write the change as a patch on the base's sources, as release 1.1's ECO
   was, and synthesize the patched RTL. The changed registers' fan-in
   cones of the new netlist say which gates the change needs.
2. Choose the spares by their connections, in the groups nearest the
   logic, and only for signals with at least the reach of setup slack at
   SS (below). A new register takes the clock of the registers that it
   works with: the branch of their clock gate, or the free clock for one
   that loads in every cycle. It joins a chain between two neighbours of
   that branch that share a scan enable net, and takes its clock from the
   branch's leaf net nearest to it. Both new shift hops are timed for hold
   at FF before the pair is chosen, and a group's HB1xp67 fix them if they
   miss. Most of the tile's flops are behind clock gates, and the free
   clock has few leaves near some groups, so a free-running register can
   take a longer clock wire, which the hold screen then covers.
3. Take ``dont_touch`` off the used spares and their tie nets, move the
   pins inside an incremental global route, destroy the wires of every net
   that a pin left or joined, set ``dont_touch`` again and route the
   changed nets in detail. Fill and every other wire stay.
4. Extract, write the GDS and time the new paths in both modes, setup at
   SS and hold at FF.
5. Sign off the changed tile in full with its own configuration: the
   patched RTL, the changed netlist for the equivalence checks, and a
   ``[frozen]`` table that keeps ``base_layers``, ports, pins, pin order
   and outline against the released database. Write the tile's views
   again and sign off the top with them; the top's layout stays unless the
   change reaches it. The own checks then run on the new hand-off set,
   whose spare lists show the spares used.

The trial change (``make spare-trial``) went through steps 2 to 4 and the
frozen part of step 5 on a copy of the base tile. It put group 08's NOR2
and INV on a live net 12.4 um away, so that two of its three loads see the
same value through both gates, and stitched the group's flop into chain 1
between two registers of window list 1, clocked from that list's gated
branch, with its D input left on the tie net. It routed 8 nets (5 with
their wires taken off, 3 new) with no violation (run record
``spare-trial-1``):

=====================================================  ===============
trial figure                                           after the change
=====================================================  ===============
setup at SS lost by the two loads moved (``func``)     57.6 ps
setup at SS lost by the load left on the driver        7.1 ps
hold at FF through the two gates                       60.9 ps
hold at FF into and out of the flop                    16.4 / 11.9 ps
hold at FF of the two hops, screened before routing    17.1 / 12.3 ps
tile worst setup at SS / hold at FF                    32.4 / 7.0 ps
=====================================================  ===============

The tile's worst figures are the base's. Sign-off's frozen check passed
with ``base_layers`` at 0 changes and no cell added, removed, resized or
moved, and its slack check passed on the changed tile. The used flop made
chain 1 807 flops long and turned its output's polarity, which a test
program of such a change must expect. The trial made no GDS and no patch,
so no equivalence, DRC, LVS or antenna check ran on it, and its flop holds
no working value. It does not ship.

Metal-only change (releases 1.5 and 1.6)
----------------------------------------

Release 1.5 is the first change of function made on the spare-cell base
(release 1.4), in
the metal layers alone, at both levels. It changes two rules, given in the
sections above: a close pair is a duplicate only when both candidates have
the same charge (Pairs, "Duplicates of one charge"), and ``STATUS`` gains
bit 1, ``FRAMING_ERROR`` (Framing, and the interface description). Release
1.6 is 1.5 with one more change at the top, in the same way: the AXI slave
takes a read or a write only where its VALIDs are high at the edge that
ends the READY cycle (the interface description, AXI4-Lite transfers).
Every other rule, register, pin, port budget and cycle count is 1.4's, and
so is ``ID``. The one flop that the change adds lengthens a scan chain (below). The change
is an ECO: the 1.4 sources, scripts and configurations are unchanged, the
RTL, model and bench changes are patches in ``eco/metal/`` that make applies
to a copy of the base's sources, and the layouts are the released 1.4
databases changed by stage scripts in ``flow/metal/``. The levels are
``dms_tile_metal`` and ``dms_top_metal``.

The base. Each stage opens the released 1.4 database of its level, writes it
as a DEF and compares a digest of every instance (name, cell, place and
orientation, fill, taps and spares included) with the one committed beside
the spare lists (``flow/spare/dms_tile.base.txt`` and
``dms_top.base.txt``). A start that differs stops the stage before any edit.
Sign-off's ``frozen`` check then keeps ``base_layers``, ports, pins, pin
order and outline against the same databases.

Tile. The RTL change is one term: the valid flag into lane stage 3 needs
``dist`` > 2 or ``stage2_opposite``. In the base netlist, the flag's next
state is an OR4 of the isolation miss, the duplicate term (an AND5 over the
inverted bits 18 to 2 of ``stage2_dist``), the inverted stage 2 flag and the
reset, inverted into the register's D. Each lane takes a spare NAND2 and INV
of group 17 into the duplicate term, so that it holds only while the
inverted ``stage2_opposite`` (the register's QN) is high too::

    duplicate' = not (not (duplicate and not stage2_opposite))

=====  ===========  ===========  ======================  ========================
lane   OR4          duplicate    ``stage2_opposite`` QN  spares
=====  ===========  ===========  ======================  ========================
0      ``_29429_``  ``_16155_``  ``_03220_``             group 17 NAND2 2, INV 2
1      ``_19862_``  ``_06031_``  ``_03219_``             group 17 NAND2 1, INV 1
=====  ===========  ===========  ======================  ========================

Group 17 is the nearest with both kinds free: its NAND2s stand 16.6 and 19.3
um from the AND5s and its INVs 13 um from the OR4s. Nine nets were routed
again: the four that a pin left or joined, the four new outputs and the
group's tie net. The new paths have 571 ps of setup slack at SS and 47 ps of
hold slack at FF, so the stage 3 endpoints' slack of 102 ps or more was
never at stake.

Top. The flag is one register on ``clk`` with no reset pin, so the core
reset clears it through D. In the patched RTL it sits in ``u_status``, set
from the registered framing increment (``increments_sampled``) and cleared
by ``status_read``, which is the AXI slave's ``read_taken`` (the read
handshake, ``read_ready`` with ``s_axi_arvalid``, outside AXI reset), the register file's ``status_selected`` (the
``STATUS`` address decoded from ``read_address``) and ``axi_phase``, the
``clk`` cycle before an ``aclk`` edge. The flag is read as bit 1 of the
``STATUS`` word. As gates, with F the flag and every register's QN its
inverse::

    read_taken     = NOR2(NAND2(read_ready, arvalid), ~axi_reset_n)
    status         = INV(NAND2(decode_low, decode_high))
    taken_status_n = NAND2(status, read_taken)
    clear          = NOR2(taken_status_n, ~axi_phase)
    held           = OAI21(~F, clear, ~set)  = set or (F and not clear)
    D(F)           = NOR2(~core_reset_n, INV(held))
    rdata_next[1]  = OAI21(~F, taken_status_n, INV(rdata_next[1] of 1.4))
                   = rdata_next[1] of 1.4, or F and status and read_taken

The read term carries ``read_taken`` so that ``RDATA[1]`` keeps its value
outside a read and clears in AXI reset, as the register's other inputs do.
The flop and seven gates come from group 07, 4 to 8 um from the framing
increment's register, and a NOR2, OAI21 and INV from group 08 (17 um), since
group 07 has one OAI21 and two NOR2s.

The status counters had 54.6 ps of setup slack at SS in 1.4 by sign-off's
timer, below the 60 ps reach of a spare gate, so a stage of its own first
times the load that the flag adds to the framing increment on the released
layout and parasitics, with the layout flow's timer: 51.0 ps through that
net, and 38.0 ps with the OAI21's input and 8 um of wire added as a lumped
load. The change goes on only while that estimate leaves 10 ps, the
flow's margin of 5 ps twice over. After routing, the same path has 42.0 ps
by the same timer and is the top's worst ``clk`` path in the flow's
timing, 4.7 ps below the base's worst (46.7 ps, the ``ECHO_ERRORS``
counter). Sign-off's figures follow below.

The flop is clocked from the free ``clk`` branch, since it loads in every
cycle, by its leaf net nearest to it (``clknet_leaf_26_clock_strip_free_net``).
It joins a chain between two neighbours on that branch that share a scan
enable net. The stage tries pairs in order of distance, connects the pins,
times both new shift hops for hold at FF on placement estimates with a
margin of 10 ps, and takes the first pair that meets it. The first pair,
``u_cfg_sender.snapshot[46]`` and ``snapshot[48]``, 5.7 um of span, gave 22.5
and 12.6 ps, so no HB1xp67 was needed. 24 nets were touched and 13 of them
had their wires taken off and laid again: the eleven that pins left or
joined (among them the clock leaf, the scan enable net and the first
neighbour's QN) and the two groups' tie nets, with 11 new nets.

The flop lengthens the top's part of chain 0 from 577 to 578 flops, so chain
0 is 10,250 flops long (12 tiles of 806 and the strip's 578), and its
``scan_out`` gives the pattern as sent where 1.4's inverted it. The order is
1.4's with the flag between ``snapshot[46]`` and ``snapshot[48]``. Test
patterns of 1.4 do not apply to chain 0.

What was checked. Both levels went through sign-off in full with their own
configurations (run records ``metal-tile-1`` and ``metal-top-1``), the bench
patch's runs included: the duplicate run with opposite-charge pairs and the
``framing_flag`` run, whose cases the interface description's rules give.
``equiv`` and ``rtl`` proved the changed netlists of both levels equal to
the patched RTL with no setting for the spares, and the equivalence checker proved the
changed tile and the patched synthesis. The frozen check kept
``base_layers``, ports, pins, pin order and outline at both levels. The
own checks ran on the hand-off set: the spare check holds the used spares
to the rules of every other cell, the scan flush passes through the
lengthened chain, and STATUS reads on the top netlist from x return a known
word with bit 1 clear after each core reset.

===============================  ==============  ================  ================  ================
item                             limit or goal   1.4               1.5               1.6
===============================  ==============  ================  ================  ================
tile setup at SS / hold at FF    0 / 0           +32.4 / +7.0 ps   +32.4 / +7.0 ps   +32.4 / +7.0 ps
top setup at SS / hold at FF     0 / 0           +54.6 / +7.3 ps   +49.3 / +7.3 ps   +49.4 / +7.3 ps
power at TT, tile                4.74 mW         4.698 mW          4.698 mW          4.698 mW
power at TT, block               60.41 mW        59.810 mW         59.819 mW         59.819 mW
cells added, removed, resized,   0               n/a               0 at each level   0 at each level
moved
nets routed again                n/a             n/a               tile 9, top 24    tile 9, top 38
utilization with spares          58%             57.70%            57.70%            57.70%
spares used, tile / top          n/a             0 / 0             4 / 11            4 / 15
chain 0                          n/a             10,249 flops      10,250 flops      10,250 flops
===============================  ==============  ================  ================  ================

The new paths keep at least 21.6 ps of hold at FF (the flag's output into
its chain neighbour) and 291.6 ps of setup at SS in either mode, and the
hand-off reach table lists the status counters at 49.3 ps, so a later
change there still needs timing before it is made.

Handshakes (release 1.6). A master in reset drops its VALIDs at once, while
the synchronized AXI reset reaches the slave two to four ``clk`` edges after
the port. So the slave reads the VALIDs at the edge that ends the READY
cycle: in the patched RTL, ``read_accepted`` is ``read_ready`` and
``s_axi_arvalid`` and loads ``RDATA`` and ``read_failed``, raises ``RVALID``
and makes ``read_taken``, and ``write_accepted`` is ``write_ready``,
``s_axi_awvalid`` and ``s_axi_wvalid`` and makes the register file's write
enable, ``write_failed`` and ``BVALID``. In the base netlist each READY
register's QN drives an inverter, whose output (READY) drives the port
buffers and one more inverter, whose output (READY inverted) carries all of
that channel's logic. A second stage on the first one's result moves that
inverter's input to the handshake, so READY's own next state, which needs
the VALID high and READY low, keeps its function::

    read_accept_n  = NAND2(read_ready, arvalid)     inverter _07348_ takes INV(read_accept_n)
    write_valid_n  = NAND2(awvalid, wvalid)
    write_accept   = NOR2(~write_ready, write_valid_n)   inverter _09098_ takes it
    read_taken     = NOR2(read_accept_n, ~axi_reset_n)

The VALIDs are taken after their input buffers. Group 05's NAND2 and INV
stand 12 to 13 um from the read inverter and group 09's NAND2 and NOR2 8 um
from the write inverter. The next flop of a scan chain took its SI from the
inverted READY net (``s_axi_rdata[7]`` and ``settings[131]``) and moves to
the READY register's QN, which has the same polarity, so the chains do not
pass through the handshakes. Both hops were screened for hold at FF before
routing, with the first stage's 10 ps margin (12.4 and 19.5 ps). 15 nets were
touched and 11 had their wires taken off and laid again.

``s_axi_arvalid`` now reaches the flag, a ``clk`` register, through
``read_taken``. The clear is gated by ``axi_phase``, which is low at the
``clk`` edge in the middle of the ARREADY cycle, so the top's own
constraints (``constraints/dms_top_metal.*.sdc``) give that path two ``clk``
cycles for setup and keep its hold check at the launching edge. In the
flow's timer, routed and extracted, the paths from ``s_axi_arvalid`` keep
128.9 ps of setup at SS into ``RDATA[1]`` and 523.2 ps into the flag, and
those from ``s_axi_awvalid`` 409.0 ps into the register file. Sign-off's
exceptions check leaves the two-cycle path to the project's proof, which
the own check ``check-handshake-gate`` gives on the hand-off netlist: a path
from ``s_axi_arvalid`` reaches the flag's D, and none reaches a ``clk``
register once the ``axi_phase`` register is held at 0 by case analysis.
The tile of 1.6 is 1.5's, and the table above gives both releases' figures.
