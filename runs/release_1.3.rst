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

VERDICTS_PLACEHOLDER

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
