Fifteenth pass: the top ECO's stop on RSZ-0074, and a rebuild
=============================================================

`make signoff` on main at fa1d22b stopped in the top's ECO stage (7_eco)
with RSZ-0074, reported from two machines::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin '_17011_/Y' and net '_05526_'
  at grid (44745, 14535): found route to 1 pins, expected 3
  Error: top_eco.tcl, 891 RSZ-0074

The build folder was gone again, so every level was started from an empty
folder (/var/cache/prach-build) at the pinned thread counts (slice 8,
correlator 14), side by side. The top needs the correlator's views, which
this rebuild gives hours later, so the cause was looked for on the slice's
routed database (build/prach_slice/7_route.odb of this rebuild) in sessions
of their own (scripts under /var/cache/probe, not committed).

Where the tree comes from
-------------------------

The OpenROAD binary's exported symbols give the path: RSZ-0074 is raised in
``rsz::Resizer::makeBufferedNetGroute``, which ``Resizer::makeBufferedNet``
(repair_design's buffer trees) and ``Rebuffer::importBufferTree`` (the setup
repair's rebuffering) call when the parasitics source is global or detailed
routing; with the placement source they build Steiner trees, and with none
no tree. The ``repair_timing`` command sets the source to detailed routing
on a routed design (``info body repair_timing``: ``if {[design_is_routed]}
{est::set_parasitics_src "detailed_routing"}``). The top's ECO calls no
``estimate_parasitics``, so its first repair_design in round 1 has no source
(EST-0027, wire load models), and every repair_design after its first
repair_timing builds trees from global routes.

Probe on the slice
------------------

Read the routed slice, its extraction, ``repair_timing -setup`` (no
violation, so only the source changes), ``global_route
-start_incremental``, then ``repair_design -max_wire_length 20``:

====================================================  ==========================================
session                                               result
====================================================  ==========================================
as above                                              RSZ-0074 on ``g_lane[1].u_lane/_01548_``
                                                      ("found route to 1 pins, expected 2")
the net marked changed inside the incremental route   the same stop
the same, then ``-end_incremental`` and a new start   the same stop; the net's guides are as in
                                                      the database (M1, M2, M1 over two cells)
a full ``global_route`` before the incremental one    the same stop
each stopping net made dont_touch, repair run again   200 nets left out in turn, still stopping
repair run again on ``est::set_parasitics_src         passes: 1,002 buffers in 640 nets, no stop
placement`` after the first stop
====================================================  ==========================================

The net ``_01548_`` has three pins, two in the driver's routing cell and one
in the cell that the M2 guide reaches; the tree finds the near load only.
Rerouting it changes nothing, so the stop is not a stale route but the tree
builder on these routes. The setup repair on the same database (margin 0
and 50 ps) warned RSZ-0075 (makeBufferedNet failed) for some drivers and
did not stop.

Change
------

flow/route_mend.tcl, sourced by flow/top_eco.tcl: each repair in the ECO's
rounds runs under ``mend_routes``. Where repair_design stops with RSZ-0074
it runs again on the placement source (Steiner trees), and the source goes
back to detailed routing after it; a second stop ends the stage. Where
repair_timing stops so, the net that the log names is dont_touch for that
repair, which runs again, and gets its flag back after it; a stop with no
new log line, an unknown net, a net named twice or more than 200 nets ends
the stage. The two hold repairs and the slew repair after them keep their
``catch``, which reports what the mend can't cure and goes on, as before.

``make route-mend-test`` (tests/cases/route_mend_test.tcl, in ``make ci``)
runs each branch with a stand-in repair on the placed slice: 11 of 11
expectations met. With the flags left set (the line that gives them back
removed in a copy), it missed 4 and exited 1.

`make signoff` now goes on past a layout that fails, signs off the levels
it can, and fails at the end.

runs/signoff.csv keeps the slice's and the correlator's rows. The rows of
release 1.3's top and of its ECO levels (prach_top, prach_top_eco,
prach_correlator_eco), which main's sign-off does not make, are left in the
file at 8787bad.

Rebuild
-------

The slice ran to its views in about 50 minutes (7_route 785 s, 7_eco 1,910
s) and gave SIGNOFF PASS (``signoff run signoff/prach_slice.toml -j 2``),
with the same figures as the fourteenth pass's build, so ``record`` passed
16 of 16::

  figures: ... die_area_um2=5281.8 core_area_um2=4982.4 cell_area_um2=2953.2 wire_length_um=91398
           power_mw=20.484 period_ns=0.888 setup_slack_ns=0.034711 hold_slack_ns=0.003315 ...
  SIGNOFF PASS prach_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The correlator ran to its views in about 3.6 hours at 14 threads, beside
the slice, the probes, CI and the slice's sign-off:

==========  ======
stage       s
==========  ======
5_place     238
6_cts       486
7_route     1,914
7_eco       1,313
7_eco2      2,314
7_eco3      2,900
7_hold      1,363
7_setup     1,905
8_final     85
==========  ======

Its setup stage read setup -2.1 ps at SS and hold +4.5 ps, repaired to +9.4
ps, and routed the design again; the skew mend then moved no leaf
(clkbuf_leaf_78_clk_regs, 10 registers 42.3 ps late, would have come 31.1
ps earlier but left hold at -0.9 ps), and the port registers stood at most
53.0 ps off the mean. The full sign-off (``signoff run
signoff/prach_correlator.toml -j 2``) on its final database::

  figures: ... synth_cells=39585 die_area_um2=20263 core_area_um2=19591 cell_area_um2=5613
           power_mw=64.224 period_ns=0.888 setup_slack_ns=0.009511 hold_slack_ns=0.004512 ...
  OPEN  clocks       9 of 10 items passed
        fail port_skew/func/SS/clk: 0.053011 ns (at most 0.0444), u_accum/u_map/g_occasion[1].count[7]_reg/CLK
        at 0.5206, mean 0.4676; 86 of 2346 port registers over
  SIGNOFF OPEN prach_correlator (not signed off): 28 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults

``.ci/run`` in a clean clone at 7432c84 with an empty HOME: 16 passed, 0
failed.

The top on this rebuild
-----------------------

``make top`` on the correlator's and the slice's views of this rebuild
(6_cts 433 s, 7_route about 35 minutes) reached its ECO stage with the
mend. Rounds 1 and 2 repaired without a stop (after round 1: setup -89.6
ps, hold +9.2 ps, 0 slew pins; after round 2: -66.5 ps, +10.2 ps, 0). In
round 3 the setup repair stopped on the reported net, at the same grid
point, and then on one more; each was left out and the repair ran to its
end (build/prach_top/logs/7_eco.log)::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin '_17011_/Y' and net '_05526_' at grid (44745, 14535): found route to 1 pins, expected 3
  route mend: RSZ-0074 on _05526_: the net is left out and the repair runs again
  [INFO RSZ-0094] Found 39 endpoints with setup violations.
  [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place3952/Y' and net 'net3951' at grid (24225, 15675): found route to 2 pins, expected 3
  route mend: RSZ-0074 on net3951: the net is left out and the repair runs again
  [INFO RSZ-0094] Found 31 endpoints with setup violations.
  [WARNING RSZ-0062] Unable to repair all setup violations.
  route mend: 2 nets left out of the repair: _05526_ net3951
  [INFO RSZ-0033] No hold violations found.

So the reported stop was in repair_timing's setup repair. In the same
round the slew repair after the hold repair stopped too, and ran again on
Steiner trees::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place3738/Y' and net 'net3737' at grid (146205, 4275): found route to 1 pins, expected 5
  route mend: RSZ-0074 on net3737: repair_design runs again on Steiner trees
  [INFO RSZ-0034] Found 35 slew violations.
  [INFO RSZ-0038] Inserted 1 buffers in 35 nets.

After round 3 the ECO read setup -51.0 ps at SS, hold +10.2 ps at FF and
no slew pin; after round 4, -39.8 ps, +10.2 ps and none. Round 5 changed
nothing, so round 4's database stands, and the stage ended (7_eco 4,711 s;
7_route 2,059 s). The top then went on to 7_ports.

Not done
--------

The session stopped while the top's stages after its ECO ran, so the top
has no final database and no sign-off on main's RTL, and `make signoff`
has not run to its end on main. The ECO left setup at -39.8 ps at SS: that is
the top's open timing, not a stop of the flow, and sign-off would fail on it
unless the later stages mend it, which is not known. The flat timing, clock
arrivals, shares, IR sum, scan shift, the three cases on final netlists and
the hand-off views wait on the top, as their rows in signoff/pending say.
The correlator stays OPEN on port-register skew (53.0 ps against 44.4).
