Release 1.6 top: the AXI handshakes in metal
============================================

Release 1.5's AXI slave raised ARREADY (AWREADY and WREADY) for one
``aclk`` cycle and took that cycle as the handshake without looking at the
VALIDs at its closing edge. An AXI reset reaches the slave through the
two-flop synchronizer two to four ``clk`` edges after the port, while a
master in reset drops its VALIDs at once. So a read of ``STATUS`` whose
ARREADY cycle met the reset loaded ``RDATA``, raised ``RVALID`` and, through
``read_taken``, cleared ``STATUS.FRAMING_ERROR``, although no read took
place: the read after the reset returned 0x1 with ``FRAMING_ERRORS`` at 1.
A write was written and answered with ``BVALID`` the same way, with no
visible effect, since the AXI reset clears the register file and the push
request just after.

The mend and the test
---------------------

In ``eco/metal/rtl.patch`` the slave's ``read_accepted`` is ``read_ready``
and ``s_axi_arvalid``, which loads ``RDATA`` and ``read_failed``, raises
``RVALID`` and makes ``read_taken``, and ``write_accepted`` is
``write_ready`` and both write VALIDs, which makes the write enable,
``write_failed`` and ``BVALID``. The 1.5 bench passed on the mended RTL in
all twelve runs, since its flag model counted a read as taken wherever
``RVALID`` followed.

The bench patch extends ``framing_flag``: with the flag set, a read of
``STATUS`` and a write of ``WIN_CTRL[0]`` whose master drops its VALIDs
with ``s_axi_aresetn``, first sampled low at the edge that ends the READY
cycle and at the one before, then reads of ``STATUS``, ``FRAMING_ERRORS``
and ``WIN_CTRL[0]`` and a push. Two assertions in every run fail on an
``RVALID`` or ``BVALID`` after a READY cycle that ended with its VALIDs
low, and four coverage items ask for both kinds in both phases. On the 1.5
sources the run failed with ten lines, the same in the simulator and in
Verilator::

    BENCH FAIL: edge 3115: RVALID after an ARREADY cycle that ended with ARVALID low
    BENCH FAIL: edge 4135: STATUS read after a read withdrawn in phase 0: 0x00000001, expected the flag
    BENCH FAIL: edge 4273: STATUS read after a read withdrawn in phase 1: 0x00000001, expected the flag
    BENCH FAIL: edge 4383: BVALID after an AWREADY cycle that ended with AWVALID or WVALID low
    BENCH FAIL: 10 failures

The line at edge 3115 comes from the run's own AXI reset loop, which the
new assertion now catches too. On the mended sources all twelve runs pass
in both simulators, in 3.3 s together. No writable register keeps a write
through an AXI reset, so for writes only the ``BVALID`` assertion can show
the fault: a withdrawn write did put 0x3 into ``WIN_CTRL[0]`` on the 1.5
sources, and the AXI reset cleared it four edges later.

The layout
----------

The top's change in metal now has two stages: ``flow/metal/top.tcl``, 1.5's
flag, saved as ``flag.odb``, and ``flow/metal/handshake.tcl`` on it. In the
base netlist each READY register's QN drives an inverter (READY, to the
port buffers) and then one more inverter (READY inverted) that carries all
of its channel's logic, 15 loads on the read side and 6 on the write side.
The second stage moves that inverter's input to the handshake::

    metal: read_accept_n  spare_g05_nand2_1, 12.4 um from _07348_
    metal: read_accept    spare_g05_inv_1, 13.2 um from _07348_
    metal: write_valid_n  spare_g09_nand2_1, 7.9 um from _09098_
    metal: write_accept   spare_g09_nor2_1, 8.3 um from _09098_
    metal: hold at FF into u_axi_slave.s_axi_rdata\[7\]$_SDFFE_PP0P_/SI from its READY register's QN: 12.4 ps
    metal: hold at FF into u_registers.settings\[131\]$_SDFFE_PP0P_/SI from its READY register's QN: 19.5 ps
    metal: 15 nets touched, 11 of them with wires taken off: _02261_, _02278_, _03606_, _05364_, net110, net121, net151, net201, net239, ...

The flag's ``read_taken`` NOR2 moves from the read register's QN to the
NAND2. Two flops took their SI from the inverted READY nets, which would
have put the handshakes into two scan chains, so they move to the READY
registers' QNs, which have the same polarity, after the hold screen above.

The first routed try failed the stage's setup check::

    spare_g07_sdfh_1/D (SDFHx1_ASAP7_75t_L) 1280.47 1604.03 -323.56 (VIOLATED)

``s_axi_arvalid`` (900 ps after ``aclk``) now reaches the flag's flop on
``clk`` through ``read_taken``, and the timer captured it at the ``clk``
edge in the middle of the ARREADY cycle, where ``axi_phase`` is low and
gates the clear off. The top of 1.6 has its own constraints,
``constraints/dms_top_metal.func.sdc`` and ``.layout.sdc``: the released
files and ``dms_top_metal.handshake.sdc``, a two-cycle setup from
``s_axi_arvalid`` to ``clk`` with hold at the launching edge, each line with
its reason. Synthesis of the patched top, the stage, sign-off, the hand-off
SDCs and the own checks read them. The second try passed, in the flow's
timer::

    u_axi_slave.s_axi_rdata[1]$_SDFFE_PP0P_/D   setup at SS   128.94 ps   (from s_axi_arvalid)
    u_registers.settings[25]$_SDFFE_PP1P_/D     setup at SS   409.03 ps   (from s_axi_awvalid)
    spare_g07_sdfh_1/D                          setup at SS   523.17 ps   (from s_axi_arvalid)
    u_axi_slave.s_axi_rdata[7]$_SDFFE_PP0P_/SI  hold at FF     12.65 ps
    u_registers.settings[131]$_SDFFE_PP0P_/SI   hold at FF     19.07 ps

The worst ``clk`` and ``aclk`` figures of the stage are the first stage's.
``signoff run --only equiv,rtl`` passed on the final netlist against the
synthesis of the mended RTL, and that synthesis against the RTL.

Sign-off
--------

The tile's sign-off ran again first, since its bench is the top's bench on
the changed sources, and passed 29 checks with every figure of 1.5's
(+32.4 / +7.0 ps, 4.698 mW, 16,478 cells). The first whole run of the top
passed 30 checks and failed ``record`` alone::

    FAIL  record       14 of 17 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): multicycles
            fail excepted_endpoints: 6, recorded as 4 (within 0.02)
            fail exceptions: 6, recorded as 4 (within 0.02)

The two multicycle lines are the change's, so ``signoff run --only
exceptions --record`` renewed those four figures in ``runs/signoff.csv``.
The ``exceptions`` check passed and noted the two lines as "not proved
here, and so in need of the project's proof or assertion". The own check
``check-handshake-gate`` gives it on the hand-off netlist::

    gate: s_axi_arvalid reaches 1 clk register pins: spare_g07_sdfh_1/D
    pass gate: with axi_phase at 0, s_axi_arvalid reaches no clk register

and fails on its bad input, the clear's NOR2 with its ``axi_phase`` input
tied to 0 (``with axi_phase at 0, s_axi_arvalid still reaches
spare_g07_sdfh_1/D``).

=========================  ==============  ==============
figure                     1.5             1.6
=========================  ==============  ==============
setup at SS                +49.3 ps        +49.4 ps
hold at FF                 +7.3 ps         +7.3 ps
power at TT, block         59.819 mW       59.819 mW
IR drop                    0.54%           0.54%
wire length                61,372 um       61,449 um
synthesized cells          6,069           6,129
cells added/removed        0 / 0           0 / 0
cells resized/moved        0 / 0           0 / 0
nets rerouted              24              38
exceptions                 4               6
=========================  ==============  ==============

The mutant draws gave what 1.5's gave: 27 of 30 and 16 of 20 caught at the
top, with the same survivors, none in the changed logic. The draw held one
mutant of the slave (``read_failed`` stuck at 0, caught by the
``registers`` run) and none of the handshake terms. Those were probed
outside sign-off instead, on copies of the mended sources: with the read
side as in 1.5 the new reads of ``STATUS`` failed, and with the write side
as in 1.5 the ``BVALID`` assertion failed.

The own checks passed on ``build/handoff-1.6`` (182 items, the framing
flag's reset check with 192 reads, and the handshake gate), and so did the
echo bench on both seeds. The hand-off set's timing lies within 0.6 ps of
sign-off at every corner of both levels (the top's within 0.1 ps), and the
top's ``aclk`` insertion at SS is 400.1 ps (1.5: 399.9 ps).
