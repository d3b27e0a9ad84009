Release 1.6
===========

Release 1.6 mends release 1.5's change in metal at the top, so that the AXI
slave takes a transfer only with its VALIDs high at the edge that ends the
READY cycle. Its set takes the place of 1.5's in the build. Its release
build was ``make release`` on a fresh clone of commit ``ec63491`` beside the
locked limits, with ``build/`` a link to a new, empty cache folder, an empty
``HOME``, layout on 8 threads (the metal stages on 4) and nothing else
running but document edits and, for about four minutes in the development
folder, a synthesis of the 1.6 top and one early constraint run of it on 2
jobs. It took 227.8 minutes (13,666 s) and
ended with exit 0. No stage, check or bench failed.

The sign-offs ran as ``make signoff`` orders them, pairs of tiles before
pairs of tops::

    SIGNOFF PASS dms_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dms_tile_fast: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dms_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS dms_top_fast: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS dms_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dms_tile_lp: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dms_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS dms_top_lp: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS dms_tile_spare: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dms_tile_metal: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dms_top_spare: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS dms_top_metal: 31 passed; not applicable: antenna, rebuilt, faults

All twelve reports have ``"release": true``, and ``signoff/pending`` is
absent. The six power goals hold: 4.804 and 61.055 mW for the recovered
part, 4.698 and 59.810 mW for the base, and 4.698 and 59.819 mW for 1.6 (at
most 4.74 and 60.41 mW).

Against earlier runs. Every figure that ``runs/signoff.csv`` records for
the ten reports of 1.0 to 1.4 and for 1.6's tile equals the report's, to
its recorded digits. 1.6's top keeps the 1.5 row but for the exception's
four renewed figures (run record ``metal-handshake-1``), so its setup slack
(49.362 against 49.306 ps), synthesized cells (6,129 against 6,069) and
wire length (61,449 against 61,372 um) differ within record's 2%. 1.6's two
reports equal those of the development runs in every figure (91 and 96)
but the RTL simulation's seconds. The 1.0 top's control mutants read 90%,
as in the 1.4 and 1.5 builds.

Frozen, from the 1.6 reports: at each level 0 cells added, 0 removed, 0
resized and 0 moved against the released 1.4 layouts, 9 nets rerouted in
the tile and 38 in the top, and ports, pins, pin order, outline and
``base_layers`` with 0 changes. Both top stages and the tile's stage
printed ``base digest, top: pass`` or ``base digest, tile: pass``.

Own checks. They passed on all six hand-off sets: 172 items on each of the
first four, 181 on the base's, and 182 on 1.6's with the framing flag's
reset check (``flag: pass, 192 STATUS reads after the core resets, each
known with FRAMING_ERROR 0``) and the handshake gate (``handshake gate:
pass``). The echo bench passed both seeds on each of the six sets' sources.
``make handoff-metal`` found the 1.6 tile's abstract equal to 1.4's outside
its obstructions.

The build took 50.8 minutes longer than 1.5's (177.0 minutes). Both ran
the same stages and checks but the handshake stage and gate, which take
seconds; this machine is a new one, and no stage's time was compared.

Not run. No DRC window draw beyond sign-off's own was made on 1.6's
layouts. CI was not run within this build, nor timed alone on the 1.6
commits.
