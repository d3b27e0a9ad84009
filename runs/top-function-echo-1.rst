Function checks of the top with the echo bench
==============================================

``signoff run signoff/dms_top.toml --only design,bench,coverage,mutants`` on
commit ``0392e54`` with the echo bench added, first with that bench
(``dms_echo_tb``, seeds 1 and 2) in the configuration as an
``[[extra_bench]]``, then without it.
The runs took 7.9 and 21.8 minutes on four jobs.

With the extra bench, design, bench and coverage passed, and the mutants
check could not run:

::

    ERROR mutants      0 of 1 items passed, 472 s
            error run: the bench does not build: %Error: tb/dms_echo_tb.sv:230:38:
            Can't find definition of 'link_cfg' in dotted variable/method: 'dut.link_cfg'

The mutants check simulates a netlist that it writes from the flattened RTL,
and that netlist keeps almost no internal names: the chain's registers and
nets are numbered. No bench that forces or reads a net inside ``dut`` builds
on it. A flattening of the same RTL with the check's reading steps keeps
``link_cfg`` only as a copy of the tiles' output registers, so even there a
force on it would change nothing that the design reads. The echo bench
therefore runs as ``make echo-bench`` and in CI, and the sign-off
configuration has no extra bench. The ``bench`` check ran only the eleven
runs of ``dms_tb``, and the command's help gives extra benches to coverage
and mutants alone, so ``gatesim`` does not run them either.

==================  ================  ==========================
figure              ``dms_tb`` alone  with ``dms_echo_tb``
==================  ================  ==========================
lines               99.33%            99.67%
branches            99.20%            99.60%
mutants, all        27 of 30          not run
mutants, control    18 of 20          not run
==================  ================  ==========================

The echo bench covers the sender's branch for a differing echo byte
(``if (echo_check && echo_mismatch)``), which ``dms_tb`` never reaches. The
one line left is the ``default`` of the push state machine, which no state
code reaches.

The survivors without the echo bench:

- 14, bit 4 of the ``ECHO_ERRORS`` counter's sum stuck at 0. The echo bench
  catches it on the RTL: with a copy of the status unit that holds that bit
  at 0, ``ECHO_ERRORS`` reads 0 after the sixteenth faulty push, where 16 is
  expected. Under sign-off it stays a survivor.
- 9, tile 0's candidate counter running on to 31 after candidate 23. In
  those cycles tile 0's input register holds only zero words, because the
  buffer drives the chain only while it reads a crossing, and the next
  crossing's candidate 0 restarts the counter. Tile 0's anchors are 0 and 1,
  so nothing is captured at indices 24 to 31, and a zero word forms no pair.
  Only the partner index of empty pipeline slots changes, and no list takes
  it. No sequence at the pins shows this mutant.
- 8, the phi fold of anchor 23, which forms no pair.
- 105 and 110 in control logic: tile 9's reset of ``lists_final`` lost, and
  bit 3 of tile 9's registered index stuck at 1.

The bench was seen to fail on a wrong expectation: with one count too many
expected after the ``ECHO_IMAGE`` fault, the run ended with

::

    BENCH FAIL: edge 375: ECHO_ERRORS read taken at edge 373 after a push with fault ECHO_IMAGE: 1, expected 2
    BENCH FAIL: 75 failures

and the edit was reverted.
