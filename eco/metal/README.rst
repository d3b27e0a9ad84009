Release 1.6: a change in metal alone
====================================

Release 1.6 changes three rules on the spare-cell base, in metal alone: a
close pair is a duplicate only when both candidates carry one charge,
``STATUS`` bit 1 is the sticky ``FRAMING_ERROR`` flag, and the AXI slave
takes a read or a write only where its VALIDs are high at the edge that ends
the READY cycle. The specification (Pairs, Framing and Metal-only change)
and the interface description give the rules; this folder holds the patches
that make applies to a copy of the base's sources. Release 1.5 had the first
two rules, and its sources are these at commit ``5f73731``.

RTL
---

``rtl.patch`` changes the tile's lane and four modules of the control top.
It applies to the base's sources (1.1 with ``lp/rtl.patch``), which ``make
metal-sources`` copies to ``build/metal/sources`` before applying it.

========================  ==============================================================
module                    change
========================  ==============================================================
``dms_lane``              ``distinct`` also takes ``stage2_opposite``, so a close pair
                          of opposite charge keeps its valid flag into stage 3
``dms_status``            the framing flag: set with the framing increment, cleared by
                          ``status_read``, 0 in core reset, no reset of its own
``dms_registers``         ``status_selected`` out, and the flag as ``STATUS`` bit 1
``dms_axi_slave``         the handshakes: a read loads ``RDATA`` and ``read_failed`` and
                          raises ``RVALID`` only where ``s_axi_arvalid`` is high at the
                          edge that ends the ``s_axi_arready`` cycle, and a write
                          reaches the register file and raises ``BVALID`` only where
                          ``s_axi_awvalid`` and ``s_axi_wvalid`` are high at the edge
                          that ends the ``s_axi_awready`` cycle; ``read_taken`` is the
                          read handshake outside AXI reset
``dms_top``               ``status_read`` = ``read_taken``, ``status_selected`` and
                          ``axi_phase``, so the flag clears at that ``aclk`` edge only
========================  ==============================================================

``axi_phase`` is needed because the flag is a ``clk`` register and the read
handshake lasts a whole ``aclk`` cycle: without it the flag would clear at
the middle ``clk`` edge and the read would return 0. ``read_taken`` carries
``axi_reset_n`` for the same reason, since a read whose ``aclk`` edge falls
in AXI reset takes no data. A master in reset drops its VALIDs at once, two
to four ``clk`` edges before the synchronized reset reaches the slave, so
the slave reads the VALIDs again at the edge that ends the READY cycle.
``s_axi_arvalid`` then reaches the flag through ``read_taken``, and the
top's constraints give that path the whole ``aclk`` period, since
``axi_phase`` gates it at the middle ``clk`` edge.

Layout
------

The change is made on the released 1.4 databases by ``flow/metal/tile.tcl``
and, at the top, by ``flow/metal/top.tcl`` (the flag) and then
``flow/metal/handshake.tcl`` (the handshakes) on its result, with no cell
added, removed, moved or resized. Each stage checks the base's instance
digest first. The gates that each
level uses, and why, are in the specification (Metal-only change); the run
records ``metal-tile-1``, ``metal-top-1`` and ``metal-handshake-1`` give the
spares, nets and timing. ``flow/metal/top_load.tcl`` times the status counters with the
flag's load on the released top before the top's stage runs.

Model and testbench
-------------------

``bench.patch`` brings the reference model and the testbench of release 1.1
to the three rules of this release. make applies it after ``rtl.patch`` to the
copy in ``build/metal/sources``, which both sign-off configurations of the
release read. It changes ``model/dms_model_pkg.sv`` and ``tb/dms_tb.sv`` and
nothing else, and the bench stays at the pins of ``dms_top``.

In the model, a pair is a duplicate, which no window takes, when its cone
distance is at most 2 and both candidates carry the same charge. The model
also gives the value of ``STATUS.FRAMING_ERROR`` that a read returns. Each
ignored ``cand_first`` sets the flag at the edge at which ``FRAMING_ERRORS``
counts it, and a read of ``STATUS`` clears it at the edge at which the read
takes its data. A set on that edge wins, so the read returns 0 and the next
read returns 1.

The bench checks bit 1 on every read of ``STATUS`` in every run, polls of
``PUSH_BUSY`` included, and bits 31 to 2 stay zero. The documents let a
count land up to four cycles after its ``cand_first``, so the bench does not
fix that lag. It keeps the lags that every read so far allows, from reads of
``STATUS`` and of ``FRAMING_ERRORS`` alike, and a read that fits none of them
fails. The flag and the counter must therefore agree on one edge. A read
counts as taken at the edge that ends its ``s_axi_arready`` cycle when
``s_axi_arvalid`` is still high at that edge and ``s_axi_rvalid`` is high
in the next cycle, since the slave's own reset may act at that edge. Two
assertions in every run fail when ``s_axi_rvalid`` follows an
``s_axi_arready`` cycle that ended with ``s_axi_arvalid`` low, or
``s_axi_bvalid`` an ``s_axi_awready`` cycle that ended with either write
VALID low.

The sign-off bench may have twelve runs, and the 1.1 bench already has
twelve. So the duplicate run is extended in place, and the new flag run
takes the place of ``random_start``, which it runs first, unchanged. Every
other run is 1.1's.

========================================  ==========================================
plusargs                                  what the run checks
========================================  ==========================================
``+test=duplicates +seed=10``             Close pairs at cone distance 0, 1 and 2,
                                          across the phi fold and eta 0, in all four
                                          windows from ``WIN_LOW`` = 0. A pair of
                                          opposite charges must be taken by windows
                                          with ``OPPOSITE`` set and clear, with every
                                          anchor 0 to 22, as a window's best pair and
                                          as its only pair. A pair of one charge must
                                          be dropped where a window would otherwise
                                          show it, with every anchor, as the best and
                                          as the only pair. Both lanes of a tile form
                                          a pair in one cycle. The 1.1 cases at
                                          distance 4 to 8 and each bit of the
                                          distance stay. The run fails when its
                                          crossings miss one of these.
``+test=framing_flag``                    The ``random_start`` run: both resets at
``+verilator+rand+reset+2``               their minimum length from a random state,
``+verilator+seed+7 +seed=7``             then a read of 0. The flag set by an
                                          ignored ``cand_first`` and kept through
                                          accepted crossings, further ignored ones,
                                          reads of other addresses and writes until
                                          a read of ``STATUS`` returns it and the next
                                          returns 0. A ``cand_first`` ignored between
                                          a read's ARREADY and its R handshake sets
                                          the flag for the next read. An ignored
                                          ``cand_first`` at each edge from six before
                                          to three after a read of ``STATUS`` and of
                                          ``FRAMING_ERRORS``, so that one count falls
                                          on the read's edge. ``rst_n`` for 16 cycles
                                          with its first sampling edge in each cycle
                                          from the one before ARVALID to the one
                                          after RVALID of a read with the flag set,
                                          then a read in the first cycle after the
                                          reset. The same for ``s_axi_aresetn``
                                          alone with no ``cand_first`` until that
                                          read, which must return 1 unless the read
                                          under the reset took its data. Both resets
                                          together with the flag set, then a read in
                                          the first cycle after them. With the flag
                                          set, a read of ``STATUS`` and a write of
                                          ``WIN_CTRL[0]`` whose master drops its
                                          VALIDs with ``s_axi_aresetn``, first
                                          sampled low at the edge that ends the READY
                                          cycle and at the one before: after the
                                          reset ``STATUS`` must return the flag,
                                          ``FRAMING_ERRORS`` its count and
                                          ``WIN_CTRL[0]`` its default, and a push
                                          must leave window 0 empty.
========================================  ==========================================

Each run checks its own coverage and fails when it misses a case: a count on
a read's edge for every lag still open, a read taken before a core reset and
one held past it, a flag kept through an AXI reset as well as a read
taken under one, and a ``STATUS`` read and a write withdrawn by the AXI
reset in each ``clk`` cycle of their READY cycle. Both runs pass at
``PAIRS_KEPT`` 3, 4 and 6, and each takes less than a second of the
simulator's time.

The mutant survivors of both levels are those of 1.3 and 1.4, none in the
changed logic. ``cand_active`` stuck on in lane 0's pair slot of the tile
cannot be shown at the pins: after candidate 23 the tile's count stays at
24, above every anchor, so the stuck slot opens in every idle cycle, but
the chain word is zero in every cycle outside a crossing's 24 reads (the
buffer's read multiplexer gives zero and the chain's output registers are
reset), so no pair is formed, and after a core reset the count is 0. The
top's draw proves the same mutant equivalent; the tile's draw leaves the
tile's input free, where it survives.
