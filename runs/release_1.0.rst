Release 1.0 sign-off run
========================

Release 1.0 is commit 4e5a2c1, the flow of the fourth pass's top on the
third pass's partitions. On 2026-12-25 it was cloned into a clean
folder whose build/ held the builds of the fourth pass (runs/fourth_pass.rst),
and ``make signoff`` ran there once (``SIGNOFF_ARGS="-j 6"``). Every stage's
stamp matched, so nothing was rebuilt, and the run went on to ``signoff run``
on each level and ``make -k project-checks``. Beside it,
``signoff run signoff/NAME.toml --release -j 4 --out build/signoff_release/NAME``
ran on each level. The lock check printed N/A in the clone, which has no
locked limits beside it; ``signoff lock`` passes in the project.

Verdicts
--------

The last line of each level's run, as printed:

::

  make signoff
  SIGNOFF OPEN prach_slice (not signed off): 28 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels
  SIGNOFF OPEN prach_correlator (not signed off): 25 passed; open: ir, slack, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF FAIL prach_top (not signed off): 19 passed; failed: macros, routing, clocks, goals, record; open: drc, lvs, slack, electrical, levels; not applicable: lock, frozen, antenna, rebuilt, faults

  --release
  SIGNOFF FAIL prach_slice (not signed off): 28 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels
  SIGNOFF FAIL prach_correlator (not signed off): 25 passed; failed: ir, slack, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF FAIL prach_top (not signed off): 19 passed; failed: macros, routing, drc, lvs, slack, clocks, electrical, levels, goals, record; not applicable: lock, frozen, antenna, rebuilt, faults

Project checks
--------------

==============  ======  =====================================================
check           result  figure
==============  ======  =====================================================
xcheck          PASS    0 failed assertions, 0 unknown control samples
flat timing     FAIL    func SS setup -67.4 ps; hold -5.5 ps at FF (func) and
                        -3.3 ps at FF (shift); hops at least 85.4 ps at FF
clock arrivals  FAIL    skew 115.5 ps at SS against 100 (93.4 at FF);
                        insertion 526.8 ps within 590
shares          PASS    hold buffers 6.25 / 6.13 / 9.20%, SLVT 0 / 0.71 / 0%
ir sum          PASS    VDD 2.558%, VSS 2.346% against 3%
scan shift      PASS    2,433 cycles through 8 chains, 2,080 bits compared,
                        0 wrong
==============  ======  =====================================================

``make signoff`` ended with ``signoff: failed: prach_top project-checks``.
``make handoff`` then ran in the same clone and gathered 31 files with their
manifest under build/handoff/. Those views hold the third pass's correlator,
without its clock ECO (runs/clock_eco.rst).

Notes on the partitions
-----------------------

The slice was open on its die-area goal alone. The correlator was open on
setup (``slack``), on port-register skew and clock slew (``clocks``) and on
its VDD drop (``ir``).

Notes on the top
----------------

The top's ``failed`` list in the plain run holds four pending rows that no
longer had anything failing under them (routing, the correlator's LEF, the
port-register skew and the die-area goal), the new clock-slew miss at the
lockup latches, and ``record``. Its lvs and the cell comparison of its drc
failed because the configuration named the top's own GDS, in which the
partitions are empty; commit 4f4c86e names the assembled GDS, and on it lvs
and drc pass (``--only lvs --out build/signoff_try/top_lvs``,
``--only drc --out build/signoff_try/top_drc``, both on the same build).

The top was also open on setup (``slack``), on its slew pins and the tone
ports that meet a slice pin unbuffered (``electrical``), and on ``levels``.
Commit 4f4c86e also removes the four stale pending rows, and it changes no
design file. Its record that drc passed on the assembled GDS was wrong: the
run in build/signoff_try/top_drc had failed rule M4.W.3 at 1,610 places,
under a pending row written for other markers (runs/sixth_pass.rst).
``--release`` fails on every item still pending.
