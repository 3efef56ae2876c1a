Release 1.2 rebuilt from an empty build folder
==============================================

Releases 1.0 to 1.2 ran ``make signoff`` in a clone whose build folder
already held the builds, so every stamp matched and nothing was rebuilt. On
2026-12-27 build/ of a checkout of main at 28f6bdc (release 1.2's design
files; the commits after 9f02061 touch documents only) was pointed at a new,
empty folder, and ``make -j3 signoff`` was started there at 05:45 UTC. It
runs ``make layout``, then ``make top``, then the sign-off of each level and
the project's checks. The partitions run side by side at their pinned thread
counts (slice 4, correlator 6), and the top at 8.

The results are compared with the release 1.2 builds (the build folder of the
tenth pass, from which release 1.2's figures came) by
``scripts/compare_builds.py``, which compares each level's netlists,
databases, DEF, SPEF, GDS and views by content, with the dates in the SPEF
header and in the GDS library and structure records left out. The script was
seen to fail on a copy of the slice's GDS with one byte changed.

Slice and correlator
--------------------

Every result of both partitions equals release 1.2's (the correlator's lines
are left out here; all ten read ``same``):

::

  same     prach_slice/1_synth.v
  same     prach_slice/8_final.odb
  same     prach_slice/8_final.def
  same     prach_slice/8_final.v
  same     prach_slice/8_final.spef
  same     prach_slice/8_final.gds
  same     prach_slice/views/prach_slice.lef
  same     prach_slice/views/prach_slice_SS.lib
  same     prach_slice/views/prach_slice_TT.lib
  same     prach_slice/views/prach_slice_FF.lib
  compare_builds: 0 differ, 0 missing

Before the dates were left out, the SPEF differed in its ``*DATE`` line only
and the GDS in 632 bytes, all in the date fields of its records. The flow
writes dates into both, and the comparison, not the flow, allows for them.

``signoff run signoff/NAME.toml`` on each rebuilt partition, run as soon as
its views were written (``-j 4`` at the slice, ``-j 2`` at the correlator),
gave the figures of runs/signoff.csv (``record`` passed 16 of 16 at each):

::

  figures: ... die_area_um2=5281.8 core_area_um2=4982.4 cell_area_um2=2696.7 wire_length_um=78132
           power_mw=20.534 period_ns=0.888 setup_slack_ns=0.019445 hold_slack_ns=0.008575 ...
  SIGNOFF PASS prach_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

  figures: ... die_area_um2=20142 core_area_um2=19472 cell_area_um2=5249.3 wire_length_um=2.5154e+05
           power_mw=63.204 period_ns=0.888 setup_slack_ns=0.003245 hold_slack_ns=0.005593 ...
  SIGNOFF PASS prach_correlator: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.2's own runs counted one check fewer at each (29 and 28), since
they ran in a clone without the locked limits beside it, where ``lock`` is not
applicable.

Time per stage
--------------

==============  ===========  ============
stage           slice, s     correlator, s
==============  ===========  ============
1_synth         18           41
2_scan          3            8
3_floorplan     1            1
4_pdn           10           26
5_place         58           325
6_cts           100          592
7_route         1,626        3,452
7_eco           1,389        2,910
7_eco2          29           2,101
7_eco3          50           3,200
7_grid          -            1,572
8_final         44           85
8_gds           6            7
views           46           81
total           3,380        14,401
==============  ===========  ============

The correlator's views were written 4 hours after the start, and the top's
stages began then.

Top
---

The top's stages up to routing were done at 12:00 UTC on 2026-12-27. Any
stop ends the runs, so its 7_eco, which was running when that session
ended, was started again with ``make -j3 top`` in the same folder at 13:02
UTC the same day and ran through to the GDS. Every result equals release
1.2's:

::

  same     prach_top/1_synth.v
  same     prach_top/7_ports.odb
  same     prach_top/8_final.odb
  same     prach_top/8_final.def
  same     prach_top/8_final.v
  same     prach_top/8_final.gds
  same     prach_top/prach_top_assembled.gds
  compare_builds: 0 differ, 0 missing

==============  ==========
stage           top, s
==============  ==========
1_synth         10
2_scan          3
3_floorplan     2
4_pdn           45
5_place         82
6_cts           401
7_route         5,882
7_eco           6,041
7_ports         780
8_final         38
8_gds           12
==============  ==========

The routing time holds about 40 minutes in which the run was paused, so
that the ECO's sign-off had the cores, and the ECO ran beside the ECO
trials of runs/ncs_eco.rst (4,732 s alone in the tenth pass).

``signoff run signoff/prach_top.toml -j 8`` on the rebuilt top, the command
that scripts/signoff.sh runs, gave release 1.2's verdict and figures
(``record`` passed 17 of 17):

::

  figures: ... die_area_um2=52450 core_area_um2=52146 cell_area_um2=3426.1 wire_length_um=2.589e+05
           power_mw=153.4 period_ns=0.888 setup_slack_ns=0 hold_slack_ns=0.010032 ...
  SIGNOFF OPEN prach_top (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults

``drc`` is open on the M4.W.3 ``tool:`` row alone, 1,635 markers as at
release 1.2; signoff is still 1.6d, its files dated 2026-12-24.

``make -k project-checks`` on the rebuilt folder passed every check, with
release 1.2's figures:

===============  ==========================================  ==================
check            rebuilt                                     release 1.2
===============  ==========================================  ==================
xcheck           0 unknown samples in 14,304 cycles          0
bench-extra      3 runs pass                                 3 runs
flat func SS     setup 0.0 ps, hold +11.8 ps                 0.0, +11.8
flat func FF     hold +5.3 ps                                +5.3
flat shift SS    hold +11.8 ps                               +11.8
flat shift FF    hold +3.6 ps                                +3.6
hops             hold at least 100.3 ps at FF                100.3
clock arrivals   skew 99.9 ps SS, 75.6 ps FF, insertion      99.9, 75.6, 525.8
                 525.8 ps
shares           hold cells 6.62 / 6.13 / 8.81%, SLVT 0.71%  the same
                 at the correlator
IR sum           2.279% VDD, 2.339% VSS                      2.279, 2.339
scan shift       2,080 bits compared, 0 wrong                0 wrong
nested markers   1,635 of 1,635 on nested macro pins         1,635 of 1,635
===============  ==========================================  ==================

Every database, netlist, SPEF, GDS and view of the three levels equals
release 1.2's, and so does each verdict and figure compared here, so no
difference called for a fix in the flow before the ECO built on it. ``make signoff`` was run in pieces, as the steps
above say: ``make layout`` and the partitions' sign-off in the first session,
the top and the rest in the second, on the same folder.

The ECO
-------

``make eco`` then built release 1.3's ECO on the same folder, and ``make
eco-signoff`` signed it off (runs/release_1.3.rst).
