Release 1.1 sign-off run
========================

Release 1.1 is commit 1c55e8e: the third pass's slice, the correlator with its
clock ECO and rail mend (sixth pass), and the seventh pass's top (build D,
runs/seventh_pass.rst). On 2026-12-26 it was cloned into a clean folder whose
build/ held those builds, and ``make signoff`` ran there once
(``SIGNOFF_ARGS="-j 6"``). Every stage's stamp matched, so nothing was
rebuilt, and the run went on to ``signoff run`` on each level and ``make -k
project-checks``. Beside it, ``signoff run signoff/NAME.toml --release -j 4
--out build/signoff_release/NAME`` ran on the slice and the correlator, and
with ``-j 6`` on the top once ``make signoff`` had finished the partitions.
The lock check printed N/A in the clone, which has no locked limits beside
it; ``signoff lock`` passes in the project. CI (``.ci/run`` in a clean clone
with an empty HOME) passed 11 of 11 on the same commit.

Verdicts
--------

The last line of each level's run, as printed:

::

  make signoff
  SIGNOFF OPEN prach_slice (not signed off): 28 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels
  SIGNOFF PASS prach_correlator: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN prach_top (not signed off): 27 passed; open: drc, levels; not applicable: lock, frozen, antenna, rebuilt, faults

  --release
  SIGNOFF FAIL prach_slice (not signed off): 28 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels
  SIGNOFF PASS prach_correlator: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF FAIL prach_top (not signed off): 27 passed; failed: drc, levels; not applicable: lock, frozen, antenna, rebuilt, faults

``--release`` allows nothing open, so it fails on each item that
signoff/pending lists: the slice's die-area goal (5,331.7 um2 against 5,300),
which the top's ``levels`` item carries, and the top's DRC rule M4.W.3 (the
``tool:`` row, for which ``make nested-markers`` stands in and passes). Every
other check passes at every level, ``record`` included (each level's figures
within 2% of runs/signoff.csv).

Figures
-------

======================  ================  ================  ================
item                    slice             correlator        top
======================  ================  ================  ================
setup at SS             +19.1 ps          +3.2 ps           0.0 ps (latch)
hold at FF              +5.9 ps           +5.6 ps           +10.3 ps
======================  ================  ================  ================

Project checks
--------------

``make -k project-checks`` in the clone, on the same builds:

==============  ======  =====================================================
check           result  figure
==============  ======  =====================================================
xcheck          PASS    0 failed assertions, 0 unknown control samples
flat timing     PASS    setup met in both modes; hold +11.8 / +2.2 ps (func,
                        SS / FF), +11.8 / +5.6 ps (shift); hops at least
                        84.1 ps at FF
clock arrivals  PASS    skew 93.4 ps at SS and 69.3 ps at FF against 100;
                        insertion 517.9 ps within 590; every clk pin within
                        25 ps of its assumed latency
shares          PASS    hold buffers 6.25 / 6.13 / 7.33%, SLVT 0 / 0.71 / 0%
ir sum          PASS    VDD 2.281%, VSS 2.346% against 3%
scan shift      PASS    8 chains, 17,384 of 17,384 scan flops on them, 2,080
                        bits compared, 0 wrong
nested markers  PASS    1,610 markers of M4.W.3, all on M4 supply pins of
                        the macros inside the partitions
==============  ======  =====================================================

``make signoff`` ended with ``signoff: every level and every project check
passed``: the driver counts an OPEN verdict as finished, and the two OPEN
levels are the items above.

Notes
-----

* ``make layout`` wrote the slice's three Liberty views again (views_SS,
  views_TT and views_FF, 10 s each): their files were older than their
  stage's stamp. They came out byte for byte equal to the top's copies in
  build/prach_top/abstracts, so nothing after them ran again.
* ``make handoff`` first stopped in the clone: its order check found the
  slice's GDS older than the slice's database, which the slice's finish stage
  had written again on 2026-12-25 with the same DEF (the GDS stage's stamp,
  which hashes that DEF, still matched). Commit 2336977 lets a partition's
  GDS stand older than its database only while that stamp matches and the
  DEF is as new as the database; with the stamp's first hash altered, the
  check failed as it must (``inputs out of order; build/prach_slice/8_final.gds
  is older than build/prach_slice/8_final.odb, and its stamp or DEF does not
  match``), and with the stamp restored ``make handoff`` gathered 31 files
  and their manifest under build/handoff/. The sign-off figures above are
  those of commit 1c55e8e; commit 2336977 changes scripts/handoff.sh alone.
* scripts/handoff.sh gathers the views from the builds and the flat timing
  run: the assembled GDS, netlists, SPEF per corner and SDC per mode of the
  top, and for each partition its LEF, Liberty views at SS, TT and FF,
  netlist, SPEF and SDC with budgets (doc/integration.rst). ``make signoff``
  rebuilds every input from committed files before ``make handoff``.
