Di-muon selector: interface
===========================

This is what the neighbouring logic and software see of ``dms_top``: its
ports, its registers and the outcome of every request. The function behind
the ports is given in the specification (``doc/specification.rst``), whose
names and formats are used here.

Ports
-----

All ports are on the west edge. Every input is sampled on a rising edge of
its clock and every output comes from a register.

=====================  ===  =====  ======  =========================================
port                   dir  width  clock   meaning
=====================  ===  =====  ======  =========================================
``clk``                in   1              core clock, 1.0 GHz
``rst_n``              in   1      clk     core reset, synchronous, active low
``cand0_data``         in   48     clk     candidate stream 0
``cand1_data``         in   48     clk     candidate stream 1
``cand_first``         in   1      clk     first word of both streams
``res_data``           out  36     clk     pair word
``res_valid``          out  1      clk     ``res_data`` holds a result word
``res_first``          out  1      clk     first word of a crossing's result
``res_last``           out  1      clk     last word of a crossing's result
``res_window``         out  4      clk     window bits, valid with ``res_last``
``axi_phase``          out  1      clk     high in the cycle before each ``aclk``
                                           rising edge
``s_axi_aresetn``      in   1      (clk)   AXI reset, active low, synchronized
                                           to ``clk`` inside the block
``s_axi_awaddr``       in   12     aclk    write address (byte address)
``s_axi_awvalid``      in   1      aclk
``s_axi_awready``      out  1      aclk
``s_axi_wdata``        in   32     aclk
``s_axi_wstrb``        in   4      aclk    byte enables
``s_axi_wvalid``       in   1      aclk
``s_axi_wready``       out  1      aclk
``s_axi_bresp``        out  2      aclk    ``00`` OKAY, ``10`` SLVERR
``s_axi_bvalid``       out  1      aclk
``s_axi_bready``       in   1      aclk
``s_axi_araddr``       in   12     aclk    read address (byte address)
``s_axi_arvalid``      in   1      aclk
``s_axi_arready``      out  1      aclk
``s_axi_rdata``        out  32     aclk
``s_axi_rresp``        out  2      aclk    ``00`` OKAY, ``10`` SLVERR
``s_axi_rvalid``       out  1      aclk
``s_axi_rready``       in   1      aclk
``scan_en``            in   1              shift enable, 0 in functional use
``scan_in``            in   4      clk     scan chain inputs
``scan_out``           out  4      clk     scan chain outputs
=====================  ===  =====  ======  =========================================

``aclk`` is not a port. It is made inside the block from ``clk`` and its
rising edges fall on every second rising edge of ``clk``, on the edges that
follow the cycles in which ``axi_phase`` is high. An AXI master runs on a
500 MHz clock that it aligns to ``axi_phase``, and drives and samples the
``s_axi_*`` ports on those edges.

Candidates
----------

A crossing is presented as twelve cycles of ``cand0_data`` and
``cand1_data``, the first with ``cand_first`` high. Words are sampled on
every cycle and used only on the twelve cycles of an accepted crossing. There
is no back pressure. ``cand_first`` is accepted when it comes at least 25
cycles after the last accepted one, or is the first after a core reset.
Otherwise it is ignored and counted in ``FRAMING_ERRORS``, as in the
specification's framing rules. During a core reset every candidate input is
ignored.

Results
-------

Each accepted crossing gives 4·K words on consecutive cycles, with
``res_valid`` high on all of them, ``res_first`` on the first and
``res_last`` on the last. The first word is sampled 61 cycles after the
``cand_first`` of its crossing (see the specification for how cycles are
counted). Word j belongs to window j / K and holds that window's rank
j mod K. ``res_window`` is valid on the ``res_last`` cycle. Outputs are zero
when they are not valid. There is no back pressure: the receiver must take
every word.

From release 1.1 on, no window accepts a duplicate, a pair of two candidates
within one step in eta and in phi (cone distance at most 2). Such a pair has
m2 = 0, so only windows with ``WIN_LOW`` = 0 are affected. Release 1.0
accepts duplicates like any other pair. From release 1.5 on, a close pair is
a duplicate only when both candidates have the same charge, so a close pair
of opposite charge, for example (100, 200, 0) and (100, 200, 1), is accepted
again by a window with ``WIN_LOW`` = 0 under its other rules. The releases
have the same pins, registers and ``ID`` value, so software cannot tell them
apart by a read. On releases before 1.5, ``STATUS`` bit 1 always reads 0.

A core reset drops every result still in flight. The outputs
are zero from the third cycle after the edge that first samples ``rst_n``
low at the latest, until the first result after the reset.

Registers
---------

Addresses are byte addresses of 32-bit registers. Bits 1:0 of an address are
ignored. Unused bits read as zero and ignore writes. Writes honour
``s_axi_wstrb`` byte by byte.

=======  ==================  ======  ==========  ======================================
address  name                access  reset       fields
=======  ==================  ======  ==========  ======================================
0x000    ``CTRL``            W       0           bit 0 PUSH: write 1 to request a push
                                                 of the settings
0x004    ``STATUS``          R       0           bit 0 PUSH_BUSY, bit 1 FRAMING_ERROR
                                                 (release 1.5 on): cleared by every
                                                 read, reset by ``rst_n`` alone
0x010    ``WIN_LOW[0]``      RW      0x000000    23:0 lower m2 bound, inclusive
0x014    ``WIN_HIGH[0]``     RW      0xFFFFFF    23:0 upper m2 bound, inclusive
0x018    ``WIN_CTRL[0]``     RW      0           bit 0 ENABLE, bit 1 OPPOSITE
0x020    ``WIN_LOW[1]``      RW      0x000000    as window 0
0x024    ``WIN_HIGH[1]``     RW      0xFFFFFF
0x028    ``WIN_CTRL[1]``     RW      0
0x030    ``WIN_LOW[2]``      RW      0x000000
0x034    ``WIN_HIGH[2]``     RW      0xFFFFFF
0x038    ``WIN_CTRL[2]``     RW      0
0x040    ``WIN_LOW[3]``      RW      0x000000
0x044    ``WIN_HIGH[3]``     RW      0xFFFFFF
0x048    ``WIN_CTRL[3]``     RW      0
0x050    ``ISO_CUT``         RW      0xFF        7:0 isolation cut, inclusive
0x054    ``CONE_R2``         RW      0           18:0 cone radius squared, in bins²
0x058    ``QUALITY_MIN``     RW      0           3:0 least quality that takes part
0x080    ``EVENT_COUNT``     R       0           accepted crossings
0x084    ``WIN_COUNT[0]``    R       0           crossings with ``res_window[0]`` set
0x088    ``WIN_COUNT[1]``    R       0
0x08C    ``WIN_COUNT[2]``    R       0
0x090    ``WIN_COUNT[3]``    R       0
0x094    ``FRAMING_ERRORS``  R       0           ignored ``cand_first``
0x098    ``PHI_ERRORS``      R       0           valid candidates with phi of 576 or more
0x09C    ``ECHO_ERRORS``     R       0           pushes whose echo differed
0x0F0    ``ID``              R       0x444D530K  0x444D5300 plus K (``PAIRS_KEPT``)
=======  ==================  ======  ==========  ======================================

The settings registers (0x010 to 0x058) are reset by ``s_axi_aresetn`` and
kept through ``rst_n``. The status counters (0x080 to 0x09C) count on
``clk``, wrap at 2^32, and are cleared by ``rst_n`` alone. ``WIN_COUNT[w]``
counts when the ``res_last`` cycle carrying ``res_window[w]`` = 1 is sent.
``EVENT_COUNT`` counts when ``cand_first`` is accepted.

A counter shows its event at most four ``clk`` cycles after the event is
seen at the pins. ``STATUS.PUSH_BUSY`` reads 1 from at most four ``clk``
cycles after the handshake of the write to ``CTRL.PUSH``, and a push that
waits for no other starts within 16 ``clk`` cycles of that handshake.

``STATUS.FRAMING_ERROR`` (release 1.5 on) is sticky. It is set at the
``clk`` edge at which ``FRAMING_ERRORS`` counts an ignored ``cand_first``,
and it stays set until a read of ``STATUS`` takes its data, at the ``aclk``
edge that ends the cycle in which ``s_axi_arready`` is high, with
``s_axi_arvalid`` high at that edge. That read
returns the flag and clears it at the same edge. If a ``cand_first`` is
counted at that very edge, the set wins: the read returns the flag as it
was before the edge (0, if nothing had set it), and the flag reads 1 on the
next read. Every read of ``STATUS`` clears the flag, a poll of
``PUSH_BUSY`` included, so software that polls ``PUSH_BUSY`` must keep bit 1
of each value that it reads, or read ``FRAMING_ERRORS`` instead. A core
reset (``rst_n``) clears the flag at the same edge as the counters, and an
AXI reset alone keeps it, since no read takes data while the AXI domain is
in reset or once the master has dropped ``s_axi_arvalid``. The flag's register has no reset pin, so it is known only once a
core reset has run, like every register of the core after power-up.

The read clears the flag when it takes its data, not when the master takes
the response. An AXI reset that drops an owed R response (``s_axi_rvalid``
high, ``s_axi_rready`` low) therefore loses a flag that the response
carried. Software that polls ``PUSH_BUSY`` must mask ``STATUS`` to bit 0,
since bit 1 can be set again between two polls, and a debugger's read of
``STATUS`` clears the flag too. Where a framing fault must not be missed
across an AXI reset, or on a part of an earlier release, software compares
``FRAMING_ERRORS`` with the value it last read.

For example, with the flag clear: a ``cand_first`` ignored at cycle t is
counted in ``FRAMING_ERRORS`` within four cycles and sets the flag in the
same cycle. Accepted crossings and further ignored ones leave it set. The
next read of ``STATUS`` returns 0x2 (0x3 during a push) and clears it, and
the read after that returns 0x0 unless another ``cand_first`` was ignored in
between.

Writes to the settings take effect in the tiles only through a push. A push
takes a snapshot of 0x010 to 0x058 when it starts (see the specification's
configuration section). ``STATUS.PUSH_BUSY`` is 1 from the request until the
push's apply has been sent and its guard time has run out. With the echo
compared, it reads 0 from a read whose data edge is E0 + 12, where E0 is the
``clk`` edge that samples the ``cand_first`` of the crossing that carries the
apply.

Responses. A read or write of an address in the table with a matching access
gets OKAY. A read of any other address, ``CTRL`` included, returns zero with
SLVERR. A write to
an address that is not writable (read-only or unmapped) has no effect and
gets SLVERR.

AXI4-Lite transfers
-------------------

The slave handles one write and one read at a time, independently.

* Write. ``s_axi_awready`` and ``s_axi_wready`` rise together, for one cycle,
  in the cycle after both ``s_axi_awvalid`` and ``s_axi_wvalid`` have been
  seen high while no write response is owed. The handshake is the ``aclk``
  edge that ends that cycle, where both VALIDs must still be high. The write
  takes effect at that handshake, and ``s_axi_bvalid`` rises in the next
  cycle and stays high until ``s_axi_bready``. A write whose address and data come in different
  cycles waits until both are valid.
* Read. ``s_axi_arready`` rises for one cycle in the cycle after
  ``s_axi_arvalid`` has been seen high while no read response is owed. The
  handshake is the ``aclk`` edge that ends that cycle, where
  ``s_axi_arvalid`` must still be high. The read data are taken at that
  handshake, and ``s_axi_rvalid`` rises in the
  next cycle and stays high, with ``s_axi_rdata`` and ``s_axi_rresp`` held,
  until ``s_axi_rready``.
* Back pressure. While a response waits for its READY, the slave takes no
  new transfer of that kind. ``s_axi_bvalid`` and ``s_axi_rvalid`` never fall
  without a handshake, except on ``s_axi_aresetn``.

Requests that meet
------------------

=============================================  ===================================
case                                           outcome
=============================================  ===================================
read and write of one register at one          The read returns the value from
``aclk`` edge                                  before the write.
write to a settings register while a push      The running push sends its own
runs                                           snapshot. The new value goes only
                                               with a later push.
``CTRL.PUSH`` while a push runs or waits for   The request is kept, and one more
its apply                                      push starts after the running one
                                               is finished. Several such requests
                                               make one push.
a push while no crossing comes                 The apply waits for the next
                                               accepted crossing, and
                                               ``PUSH_BUSY`` stays 1.
``cand_first`` during the bytes of a push      That crossing is judged with the
                                               old settings, and the apply goes
                                               with the next accepted crossing
                                               after the last byte.
``cand_first`` in the cycle after the last     It gets the apply if its candidate
byte enters the chain                          0 enters the chain after that byte.
status counter read in the cycle it counts     The read returns the value from
                                               before the count.
``rst_n`` falls while a transfer is accepted   A transfer whose handshake falls on
                                               the ``aclk`` edge at which READY is
                                               lowered completes normally, with
                                               data from before the reset. No
                                               transfer is accepted after it
                                               until the core reset has ended.
``rst_n`` while a B or R response is owed      The response completes normally
                                               when the master takes it.
``s_axi_aresetn`` while a transfer is open     The transfer is dropped: READY and
                                               VALID outputs are low from the
                                               first ``aclk`` edge after the
                                               synchronized reset goes low (at
                                               most four ``clk`` edges after the
                                               edge that samples the port low),
                                               and the master must reset too.
                                               A READY cycle that ends after the
                                               master has dropped its VALIDs
                                               takes no transfer, and no RVALID
                                               or BVALID follows it.
first cycle after either reset                 A transfer presented then is held
                                               off with READY low until the AXI
                                               domain is out of reset and the
                                               core reset has ended, and none is
                                               lost. After an AXI reset its
                                               handshake is at the sixth
                                               ``aclk`` edge after the
                                               synchronized release (the
                                               specification's AXI reset).
``rst_n`` ends                                 A ``cand_first`` sampled at F or
                                               later is accepted, where F is the
                                               edge that first samples ``rst_n``
                                               high.
push request and ``rst_n``                     A request that got OKAY is kept
                                               through the core reset, and the
                                               push after the reset takes a new
                                               snapshot for it.
=============================================  ===================================

Resets
------

``rst_n`` and ``s_axi_aresetn`` are active low and must each stay low for at
least 16 ``clk`` cycles. What each one clears, and the push that follows it,
is given in the specification's reset section. No port accepts a transfer or
a crossing while the logic behind it is in reset. The divider is held,
with ``axi_phase`` low, where the resets overlap as the specification's
divider hold gives (Resets), which can happen even when the two ports are
never low together. It starts again when the core reset ends, with the
first ``aclk`` edge two ``clk`` edges after the edge that samples ``rst_n``
high. The master re-aligns to ``axi_phase`` after every hold. A hold that
moves the phase shows as ``axi_phase`` low for two cycles or more.

Scan
----

With ``scan_en`` high, every register of the block shifts on ``clk``, in four
chains from ``scan_in[i]`` to ``scan_out[i]``. The chains invert from one
flop to the next. ``scan_en`` must be low in functional operation. From
release 1.5 on, chain 0 holds one more flop, the ``FRAMING_ERROR`` register,
in the control strip between ``u_cfg_sender.snapshot[46]`` and
``snapshot[48]``, so chain 0 is 10,250 flops long and gives the pattern as
sent, and test patterns of earlier releases do not apply to it.
