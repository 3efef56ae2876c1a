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

Run by ``make eco-signoff`` in build/eco, which reads the released slice
and top and the changed correlator, and the sign-off folders of the runs
above. scripts/signoff.sh ended with "every level and every project check
passed", which it printed since no level failed, the top's OPEN included;
it now says "no level failed" and points to the verdicts.

===============  ======  ==========================================  ==========================
check            result  release 1.3                                 release 1.2 (rebuilt)
===============  ======  ==========================================  ==========================
xcheck           PASS    0 unknown samples in 14,304 cycles          0
bench-extra      PASS    4 runs, reset_mid with random ready added   3 runs
flat func SS     PASS    setup 0.0 ps, hold +11.8 ps                 0.0, +11.8
flat func FF     PASS    hold +4.9 ps                                +5.3 ps
flat shift SS    PASS    hold +11.8 ps                               +11.8 ps
flat shift FF    PASS    hold +3.6 ps                                +3.6 ps
hops             PASS    hold at least 100.3 ps at FF                100.3 ps
clock arrivals   PASS    skew 99.9 ps SS, 75.6 ps FF, insertion      99.9, 75.6, 525.8
                         525.8 ps
shares           PASS    hold cells 6.62 / 6.13 / 8.81%, SLVT 0.71%  the same
                         at the correlator
nested markers   PASS    1,635 of 1,635 on nested macro pins         1,635 of 1,635
IR sum           PASS    2.279% VDD, 2.339% VSS                      2.279, 2.339
scan shift       PASS    2,080 bits compared, 0 wrong                0 wrong
===============  ======  ==========================================  ==========================

The flat hold at FF in func mode fell from +5.3 to +4.9 ps. Its worst path
is now ``tone3_info[1]`` into ``u_slice3/info[1]_reg`` (6.3 ps at release
1.2), whose cells and wires are unchanged: the input's reference came out
1.4 ps earlier in the flat session (257.3 against 258.7 ps of clock network
delay). The SDC's ``at_mean_arrival`` takes as reference the one register
whose arrival lies nearest the mean, and flat timing now names it (``port
reference`` in each session's table). ``make flat-timing``, run again on
both builds after the sign-off runs, showed that the choice moved: at FF the
released design's reference is the top's ``_19396_/CLK`` and the changed
design's ``u_slice2/g_lane[0].u_lane/q_wi_high[14]_reg/CLK``, and at SS
``u_slice1/g_lane[1].u_lane/sample_q[13]_reg/CLK`` against
``u_slice1/g_lane[1].u_lane/sample_i[4]_reg/CLK``; in shift mode both
builds chose the same registers. The changed correlator's
extraction moves its registers' arrivals, and with them the mean, by a
little, which hands the role to another register whose early arrival at FF
stands 1.4 ps apart. The margin stays above zero, and the reference is the
specification's rule for the ports, so it was left as it is.

Hand-off
--------

``make handoff`` in the same checkout, after the sign-off runs, gathered
release 1.3's 31 files into build/handoff from the patched copy and wrote no
layout again (the GDS stamps matched). Against release 1.2's hand-off, by
content with the SPEF dates left out, the files that differ are the
correlator's netlist, SPEF and three Liberty views, the top's GDS and flat
SPEF, and the manifest and README. The LEFs, the SDCs, the clock arrival
table and the slice's and the top's own views are the same; the slice's and
the top's SPEF differ in their ``*DATE`` line alone. A first hand-off of
release 1.3 in the session before, on the tenth pass's folder, wrote the
correlator's and the top's GDS again after the sign-off runs, since the GDS
stamp stood where scripts/handoff.sh does not look; the stamp now stands in
the level's folder.
