Release 1.2 sign-off run
========================

Release 1.2 is commit 9f02061: the ninth pass's slice with its core started
on a site (build F, runs/ninth_pass.rst), the correlator with its clock ECO
and rail mend (sixth pass), and the tenth pass's top with its stage 7_ports
(build G, runs/tenth_pass.rst). On 2026-12-27 it was cloned into a clean
folder whose build/ held build G's folder, and ``make signoff`` ran there
once. Every stage's stamp matched, so nothing was rebuilt, and the run went
on to ``signoff run`` on each level and ``make -k project-checks``. Beside
it, ``signoff run signoff/NAME.toml --release --out
build/signoff_release/NAME`` ran on the slice and the correlator (``-j 4``)
and on the top (``-j 8``), each once ``make signoff`` had finished that
level. The lock check printed N/A in the clone, which has no locked limits
beside it; ``signoff lock`` passes in the project. CI (``.ci/run`` in a clean
clone with an empty HOME) passed 13 of 13 on the same commit.

Verdicts
--------

The last line of each level's run, as printed:

::

  make signoff
  SIGNOFF PASS prach_slice: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
  SIGNOFF PASS prach_correlator: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN prach_top (not signed off): 28 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, faults

  --release
  SIGNOFF PASS prach_slice: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
  SIGNOFF PASS prach_correlator: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF FAIL prach_top (not signed off): 28 passed; failed: drc; not applicable: lock, frozen, antenna, rebuilt, faults

``--release`` allows nothing open, so it fails on the one item that
signoff/pending lists: the top's DRC rule M4.W.3 (the ``tool:`` row, 1,635
markers), for which ``make nested-markers`` stands in and passes. Every other
check passes at every level, ``record`` and ``levels`` included.

Figures
-------

======================  ====================  ====================  ====================
item                    slice                 correlator            top
======================  ====================  ====================  ====================
setup at SS             +19.4 ps              +3.2 ps               0.0 ps (latch)
hold at FF              +8.6 ps               +5.6 ps               +10.0 ps
die                     80.028 x 66.0 um      214.272 x 94.0 um     553.44 x 94.77 um
die area (goal)         5,281.8 (5,300)       20,141.6 (20,350)     52,449.5 (52,800)
======================  ====================  ====================  ====================

Project checks
--------------

``make -k project-checks`` in the clone, on the same builds:

==============  ======  =====================================================
check           result  figure
==============  ======  =====================================================
xcheck          PASS    0 failed assertions, 0 unknown control samples
bench extra     PASS    workload with the bus held, lost_close, lost_close
                        with random ready
flat timing     PASS    setup met in both modes; hold +11.8 / +5.3 ps (func,
                        SS / FF), +11.8 / +3.6 ps (shift); hops at least
                        100.3 ps at FF
clock arrivals  PASS    skew 99.9 ps at SS and 75.6 ps at FF against 100;
                        insertion 525.8 ps within 590; every clk pin within
                        25 ps of its assumed latency
shares          PASS    hold buffers 6.62 / 6.13 / 8.81%, SLVT 0 / 0.71 / 0%
ir sum          PASS    VDD 2.279%, VSS 2.339% against 3%
scan shift      PASS    8 chains, 17,384 of 17,384 scan flops on them, 2,080
                        bits compared, 0 wrong
nested markers  PASS    1,635 markers of M4.W.3, all on M4 supply pins of
                        the macros inside the partitions
==============  ======  =====================================================

``make signoff`` ended with ``signoff: every level and every project check
passed``: the driver counts an OPEN verdict as finished, and the OPEN level
is the item above.

``make handoff`` then ran in the clone and gathered 31 files and their
manifest under build/handoff/.
