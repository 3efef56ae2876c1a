Release 1.3 sign-off run
========================

Release 1.3 is release 1.2 with the ECO of runs/ncs_eco.rst: a cyclic-shift
packet whose ``Ncs`` is above 139 is refused and counted. Its slice and its
top's database are release 1.2's, and its correlator is release 1.2's final
database with 17 cells and 33 nets changed.

How it was run
--------------

On 2026-12-27 the ECO was built by ``make eco`` in a checkout of main
(560a200) whose build/ is the folder that was rebuilt from empty the same
day (/var/cache/prach-h, runs/rebuild_1.2.rst), so the ECO starts from the
databases that ``make`` builds. Its stages (runs/ncs_eco.rst) gave 17 cells
added and 33 nets rerouted; one repair round left no marker. ``make
eco-repair-test`` ran the repair with no round on the held route and it
failed on the five markers, as it must.

``SIGNOFF_ARGS="-j 6" make eco-signoff`` then ran in the patched copy
(build/eco) the slice, the changed correlator and the top, and the project's
checks, as ``make signoff`` does after the released levels. The release
runs, ``signoff run signoff/NAME.toml --release --out
build/signoff_release/NAME`` on each ECO configuration, ran beside it.

Verdicts
--------

::

  SIGNOFF PASS prach_slice: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
  SIGNOFF PASS prach_correlator_eco: 30 passed; not applicable: lock, antenna, rebuilt, levels
  SIGNOFF OPEN prach_top_eco (not signed off): 29 passed; open: drc; not applicable: lock, antenna, rebuilt, faults

The slice is signed off again in the copy, since the top's ``levels`` check
holds each level's run to the RTL that the top's run reads; its figures are
release 1.2's (setup +19.445 ps, hold +8.575 ps, 78,132 um of wire, 20.534
mW). The changed correlator passes every check, ``routing``, ``frozen``
(17 cells added, 0 removed, resized or moved, 33 nets rerouted) and
``equiv`` included, with the released setup and hold (+3.245 and +5.593 ps).
The top's ``drc`` is open on the M4.W.3 ``tool:`` row alone, 1,635 markers as
at release 1.2; ``levels`` passes 2 of 2, ``frozen`` 9 of 9 with the core box
excepted (below), and ``record`` 17 of 17. Setup is 0.0 ps (the lockup
latches that borrow, as at release 1.2) and hold +10.0 ps at FF.

The release runs, with ``--release``:

::

  SIGNOFF PASS prach_correlator_eco: 30 passed; not applicable: lock, antenna, rebuilt, levels
  SIGNOFF FAIL prach_top_eco (not signed off): 29 passed; failed: drc; not applicable: lock, antenna, rebuilt, faults

``--release`` allows nothing open, so the top fails on the one item that
eco/pending lists, the M4.W.3 ``tool:`` row, as release 1.2's top did; every
other check passes.

An earlier top run failed ``frozen`` on ``outline``: the check reads the
start DEF's core from its rows, which stop at the correlator's west edge
(core 0.0 0.54 338.148 94.23 against the database's 0.0 0.27 553.392 94.5).
The configuration excepts the core box, with that reason, and the die is
still compared. The first ECO runs, on the tenth pass's build folder before
the repair stage existed, were OPEN at the correlator on five
``Corner_Spacing`` markers and at the top on ``levels``, which followed from
them (runs/ncs_eco.rst).

Project checks on the changed design
------------------------------------

PROJECT_PLACEHOLDER

Hand-off
--------

``make handoff`` gathered release 1.3's 31 files into build/handoff from the
patched copy, after the sign-off runs. Its first try stopped on the order
check (``build/prach_correlator/8_final.gds is older than
build/prach_correlator/8_final.odb, and its stamp or DEF does not match``):
the GDS had rightly not been made again for a DEF of the same content, but
its stamp stood where scripts/handoff.sh does not look. With the stamp in
the level's folder, the correlator's and the top's GDS were written again,
from the same DEFs, so they differ from the signed-off ones in their dates
alone. Against release 1.2's hand-off, the files that differ are the
correlator's netlist, SPEF and three Liberty views, the top's GDS and flat
SPEF, and the manifest and README; the other 20 are byte for byte the same.
