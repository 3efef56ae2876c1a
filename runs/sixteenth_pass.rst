Sixteenth pass: the top's setup on its crossings, and the correlator's trunks
=============================================================================

This pass started from the fifteenth pass's build folder
(/var/cache/prach-build: the slice and the correlator at their final views,
the top through its ECO stage with setup -39.8 ps at SS). It reads why the
top's ECO stopped there, changes the top's routing and ECO, lays the top out
again from its tree database, and tries a move of the correlator's clock
trunks for its port-register skew. Probes ran in sessions of their own
(scripts under /var/cache/probe, not committed); their figures are given
below with the database that they read.

The top's failing paths
-----------------------

On the fifteenth pass's ECO database (7_eco.odb with 7_eco_round4.spef) all
36 failing endpoints at SS were registers of the top's decoder in the south
band (``_18385_`` at x 8.4, y 19.2 um, and its neighbours), on paths from
the ``tone0_info`` inputs, which enter at the north edge. The worst::

  tone0_info[14] -> input528 -> tone_repeater_83 -> _17008_ (INVx3, x 51.7, y 93.2 um)
    -> 32.6 fF, 85.5 ps of wire, 271 ps of slew at the load
    -> _17012_ (NOR2x2, x 44.4, y 15.1 um) -> ... -> _18385_/D        slack -39.8 ps

The net ``_05523_`` spans 86 um north to south, and over a slice only M7
runs that way (the slices block M1 to M6), but its route held about 161 um
of wire: 43 um of M2, 45 um of M3, 33 um of M4 and 35 um of M7;
``net7640`` (``wire7641``, BUFx12f, to ``_17084_``) had 62 um of M2 and
67 um of M5, with 30 um more on M3 and M4, for the same crossing, a detour
round the slice. The fifteenth
pass's global route had left M7 at 0.8% of its capacity (1,298 of 157,077)
while M2 and M4 were at 43 and 46%.

A session with the tree database (6_cts.odb) and the route stage's
settings gave, before any repair:

=======================================  ====================
global route                             setup at SS
=======================================  ====================
as in the flow                           -115.6 ps
``-resistance_aware``                    -86.3 ps
``-resistance_aware``, critical nets 10  -86.3 ps
=======================================  ====================

Sizing alone on the fifteenth pass's ECO database (``repair_timing -setup
-skip_buffering -skip_gate_cloning -skip_pin_swap``) took the worst from
-39.8 to -38.0 ps with six cells resized; ``_17008_`` went to INVx4, where
INVx8 gave its own path -15.7 ps.

Changes
-------

* flow/top_route.tcl, flow/top_eco.tcl, flow/top_ports.tcl: every global
  route of the top, incremental ones included, weighs layer resistance
  (3c590ab).
* flow/top_eco.tcl: the early-clock setup mend takes port registers too,
  while they stay within ``port_early`` of the mean at FF and their hold at
  FF keeps the 35 ps lead of the hold repair against the design's mean on
  top (21dba12).
* flow/route_mend.tcl: a timing repair that stops on RSZ-0074 runs again
  with ``-skip_buffering`` instead of taking the named net out (0612994). A
  trial of the ECO with the old mend (below) stopped with ODB-0372 when the
  setup repair tried to disconnect a pin of a net that the mend had made
  dont_touch. ``make route-mend-test``: 11 of 11; a copy that reruns the
  repair with its own arguments misses one and exits 2.

Trial X: the ECO with the port-register mend alone
--------------------------------------------------

The fifteenth pass's routed top (7_route.odb, routes not weighing
resistance) took the ECO with the port-register mend, in the main build:

=====  ============  ==========
round  setup at SS   hold at FF
=====  ============  ==========
1      -90.2 ps      +9.6 ps
2      -49.7 ps      +10.1 ps
3      -95.7 ps      +10.1 ps
4      stopped: ODB-0372 on ``_05543_`` (dont_touch from the mend)
=====  ============  ==========

Round 1 made 288 cells new, resized or moved and rerouted 463 nets; seven
nets came out more than twice their length (net4372 from 425 to 1,042 um).
After round 1 the worst path (``tone0_info[12]`` to ``_18385_``, -84.0 ps)
ran through ``wire7634``, a BUFx3 that repair_design had put on the
crossing, driving 32.0 fF with 82.7 ps of wire delay and 253.5 ps of slew
at the AND5x2 after it (95.4 ps there).

The correlator's trunks
-----------------------

On the correlator's final database of the fifteenth pass the late port
registers all hang on leaves under two trunk buffers of the register tree,
``clkbuf_3_4_0_clk_regs`` (at 95.9, 57.2 um) and ``clkbuf_3_5_0_clk_regs``
(at 84.3, 91.8 um), both fed by ``clkbuf_2_2_0_clk_regs``, while their
leaves stand at x = 20 to 53 um: 41.9 to 53.0 ps after the mean at SS,
against 44.4.

A trial (in a copy of the build, not kept in the flow) moved each trunk
whose leaves carry only registers later than the limit less 8 ps to the
middle of its leaves' inputs, ahead of the hold ECO, routed its nets again
and extracted: ``clkbuf_3_5_0`` to (42.2, 58.0) um and ``clkbuf_3_4_0`` to
(33.6, 61.0) um. The port registers' leaves, after the mean at SS (a probe
of every leaf on the clock ECO's database and on the trial's):

========================  ==================  ===============
leaf                      clock ECO database  trunks moved
========================  ==================  ===============
under clkbuf_3_5_0 (13)   41.6 to 49.9 ps     34.0 to 38.4 ps
clkbuf_leaf_63 to _66     48.4 to 53.4 ps     42.9 to 45.3 ps
clkbuf_leaf_79            43.0 to 43.3 ps     53.8 to 54.1 ps
========================  ==================  ===============

The worst port register went from 53.3 to 54.1 ps (``u_accum/recent[5]_reg``
under ``clkbuf_leaf_79``), so the move does not meet the limit, and it was
not kept; the run was stopped in the hold ECO. The clock path to that
register at SS (report_checks, stage delays with the wire into each stage):

============================  ===============  ============
stage                         clock ECO        trunk moved
============================  ===============  ============
clkbuf_2_2_0_clk_regs         39.9 ps          38.8 ps
clkbuf_3_4_0_clk_regs         48.5 ps          76.5 ps
clkbuf_leaf_79_clk_regs       69.3 ps          53.7 ps
register clock pin            538.5 ps         549.9 ps
============================  ===============  ============

The trunk's feed now runs about 86 um from ``clkbuf_2_2_0`` (96.5, 85.0 um)
to the trunk's new place, and ``clkbuf_leaf_79`` (53.4, 63.2 um) stands 20
um east of it, so the wire to that leaf doubles back: the move traded the
long leaf wires for a long feed wire, which is as slow. A mend that shortens
the RC has to cut the long wires (a buffer part way, or the trunk placed
where no leaf lies behind it), or the tree has to be rebuilt from
placement, which reruns the correlator from its tree stage (about three
hours at 14 threads).

Build Y: the top again from its tree database
---------------------------------------------

The fifteenth pass's tree database (6_cts.odb; synthesis to tree unchanged,
on the partitions' views of that rebuild) took the route stage with the
weighed global routes (7_route 2,810 s at 12 threads, beside trial X), then
the ECO. In a copy of the build (/var/cache/prach-build-top, the partitions
linked from /var/cache/prach-build; make run with ``-o`` on the partitions'
abstract stamps, whose views are the ones the tree database was made on).

========================================  ============  ==========
point                                     setup at SS   hold at FF
========================================  ============  ==========
global route, before its repair           -86.3 ps      -2.2 ps
global route, after its repair            -7.5 ps       +14.4 ps
routed, extracted (ECO input)             -49.8 ps      -9.8 ps
ECO round 1                               -56.8 ps      +8.8 ps
ECO round 2                               -46.7 ps      +9.5 ps
ECO round 3                               -32.6 ps      +10.1 ps
ECO round 4                               stopped: GRT-0183
========================================  ============  ==========

The routed worst was no longer a tone input: ``_21714_`` to ``_18201_``
(-49.8 ps) ran through ``place4352`` (BUFx5, 36.2 fF, 65.5 ps of wire to the
next buffer) and ``place4351`` (BUFx10, 37 loads, 53.1 fF, 80.4 ps of wire).
The ECO's clock mends gave the correlator's tap one clock buffer stage
(137.9 ps at SS against an aim of 135), ten early port registers two clock
buffers each (41.4 to 42.3 ps ahead of the mean at SS), and 13 setup
endpoints on early clocks one buffer each; 14 more were refused on hold.
In round 4 the route mend ran twice: the setup repair stopped on
RSZ-0074 at ``_00097_`` and ran again without buffering, and the slew repair
stopped on ``net3737`` and ran again on Steiner trees; both then passed.
Round 4 then stopped in its incremental global route::

  [ERROR GRT-0183] Net net490: heap underflow during 3D maze routing.
  Error: top_eco.tcl, 902 GRT-0183

make deleted 7_eco.odb on the error, and with it the round-3 database. The
round's routes weighed resistance; whether the weighing causes the stop is
not known. The ECO now routes incrementally without it, and keeps each
round's database in 7_eco_roundN.odb (5143dcc). The ECO with that change
(build Y2, same copy, on build Y's 7_route.odb; make run with ``-o`` on
7_route.odb too, since 5143dcc changed only a comment of flow/top_route.tcl):

=====  ============  ==========  =======================================
round  setup at SS   hold at FF  note
=====  ============  ==========  =======================================
1      -69.9 ps      +9.7 ps     3 slew pins
2      -55.0 ps      +9.4 ps
3      -37.2 ps      +10.3 ps
4      -28.0 ps      +10.4 ps    route mend: setup repair again without
                                 buffering (tone_repeater_net_82), slew
                                 repair again on Steiner trees (net3737)
=====  ============  ==========  =======================================

Round 5 took it to -24.6 ps at SS, hold +10.4 ps at FF, no slew pin, and the stage ended there (its fifth round; 7_eco 5861 s at 12 threads). Stage 7_ports had started when the session stopped, so it has no final database.

Round 4's incremental route passed without the weighing, but rounds 1 to 3
came out 7 to 13 ps worse than build Y's with it, so the weighing helps the
ECO too; keeping it and retrying a route that stops with GRT-0183 without
it is the next change, and was not written.

The ECO's list of rerouted nets that grew (``dbWire`` length before and
after) is not a length in um: net4372 reads 488 before and 1,961 after,
while its wire segments sum to about 214 um before (146 um of M4, 59 of M6)
and 240 um after (191 um of M6, 16 of M7, 16 of M4, 13 of M5).

Checks on the RTL
-----------------

``make -k xcheck bench-extra bench-lanes6`` on main at 3c590ab (the RTL as at
1041fbf): xcheck PASS (14,304 cycles after reset, 0 unknown samples),
bench-extra PASS, bench-lanes6 PASS at ``LANES = 6``.

CI: ``.ci/run`` in a clean clone at 21dba12 with an empty HOME: 16 passed,
0 failed.

Not done, and open
------------------

* The top has no final database on main's RTL, so its sign-off, flat
  timing, the clock arrival table, the top's hold-cell share, the IR sum,
  the scan shift, the final-netlist runs of the three cases and the hand-off
  views were not made. Its best figure on this pass is setup -24.6 ps at SS and hold +10.4 ps at FF after round 5 of build Y2's ECO (the ECO of main's flow, on build Y's routed top).
* The correlator's port-register skew stays at 53.0 ps against 44.4 on its
  final database; the trunk move above was not kept.
* No run of ``make signoff`` from an empty build folder has reached its end
  on main. At the stage times of the fifteenth pass and this one (correlator
  about 3.6 h to its views, the top about 2.5 h to its ECO's end), one run
  is longer than a session's landing window.
