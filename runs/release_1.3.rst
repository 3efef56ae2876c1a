Release 1.3 sign-off run
========================

Release 1.3 is release 1.2 with the ECO of runs/ncs_eco.rst: a cyclic-shift
packet whose ``Ncs`` is above 139 is refused and counted. Its slice and its
top's database are release 1.2's, and its correlator is release 1.2's final
database with 17 cells and 33 nets changed.

How it was run
--------------

On 2026-12-27 the ECO was built by ``make eco-layout eco-top`` in a checkout
of the release branch whose build/ held links to the tenth pass's build
folder (build G, release 1.2's). The partitions rebuilt from an empty folder
the same day equal that folder's byte for byte (runs/rebuild_1.2.rst), so
the ECO's start database is the one that ``make`` builds; the ECO itself was
not run again on the rebuilt folder, whose top was still being built when
this record was written. The ECO's sign-off ran in the patched copy
(build/eco), one configuration at a time, with ``--record``:

::

  cd build/eco
  signoff run signoff/prach_correlator_eco.toml -j 8 --record
  signoff run signoff/prach_top_eco.toml -j 10 --record

``make eco-signoff`` runs the same two and then the project's checks in the
copy, as ``make signoff`` does after the released levels. CI (``.ci/run`` in
a clean clone with an empty HOME) passed 14 of 14 on the ECO's flow, its new
step ``eco_bench`` (the patched bench and the six faults) included.

Verdicts
--------

::

  SIGNOFF OPEN prach_correlator_eco (not signed off): 28 passed; open: routing;
  not applicable: lock, antenna, rebuilt, levels, record
