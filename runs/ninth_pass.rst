Ninth pass: the top's ECO on the narrower slice
===============================================

The eighth pass (runs/eighth_pass.rst) built a slice at a core margin of
0.9 um, 79.992 x 66.0 um (5,279.5 um2), that passed its own sign-off, and a
top on it (build E) that routed to 0 markers, but whose ECO stopped: the
first round's hold repair of the tone inputs against the block's mean clock
arrival put buffers on the input buffers' nets in the north band, and the
round's reroute took those nets the long way round (net38: 161 um before the
round, 2,013 um after, setup -621.1 ps). This pass reran only the top's ECO
on build E's routed database, with the repair kept out of the band, and took
every level through sign-off on it (build E3). Every run here is in the build
folder of branch ``eighth-pass``, at eight threads for the top, four for the
slice and six for the correlator. The build was not adopted, because the
slice's floorplan fails the project's own floorplan check (below).

The band and the repair against the mean
----------------------------------------

The north band, between the slices' north edge (91.392 um) and the die's
(94.77 um), holds the tone inputs' buffers and their wires west to the
repeaters at the foot of the west column. Build E's routed database had 2,372
cells there.

``flow/top_eco.tcl`` repairs hold twice in each round: against the SDC, and
then with the functional inputs' minimum input delay 35 ps below it
(``flat_hold_lead``), which stands for the earlier mean clock arrival that
flat timing counts. In the eighth pass the second repair put 211 buffers on
86 endpoints. This pass changes three things in the stage:

* While the lead is on, every net with a pin of a standard cell in the band
  is dont_touch (4,783 nets in round 1), so the repair can only delay a path
  below the band, on the nets into the top's registers.
* Endpoints that the repair then leaves short are those whose every net
  reaches the band: decoder registers fed by a tone repeater that stands in
  the band. Each gets HB1xp67 delay cells at its own pin, one at a time while
  its setup at SS keeps 15 ps, up to three a round (``lead_endpoint_mend``).
* After each round's routing, the stage lists the rerouted nets that came
  out more than twice their length and 50 um longer, so that a detour is seen
  by name and not only in the setup report.

The run
-------

``make top`` on branch ``eighth-pass``: the stamps reran the ECO stage alone,
on build E's ``7_route.odb``, then the finish and the GDS (3,976 s for the
ECO's three rounds).

Setup at SS and hold at FF after each round, on the round's extraction (ps):

=========================  ======================  ====================  ===========================
\                          build D (release 1.1)   build E (eighth)      build E3 (this pass)
=========================  ======================  ====================  ===========================
inputs against the mean    -22.7 at FF             -31.1                 -31.1
lead repair, round 1       108 buffers             211 buffers           172 buffers, 31 delay cells
round 1                    -3.0 setup, -4.9 hold   -621.1 setup          -3.2 setup, +9.7 hold
round 2                    -5.7, +10.3             GRT-0232, stopped     0.0, +10.1, 25 slew pins
round 3                    0.0, +10.3              \-                    0.0, +10.1, 0 slew pins
=========================  ======================  ====================  ===========================

The lead repair left 14 endpoints short in round 1 (worst ``_16554_/D``,
-17.0 ps with the lead, fed by ``tone_repeater_8`` at 92.07 um). The
endpoint mend put one to three delay cells at each; on the round's estimated
wires two stayed short (-8.5 and -2.6 ps with the lead). On round 1's
extraction, round 2's repair found three endpoints short and its mend gave
two of them (``_16467_``, ``_16471_``) one or two more cells; round 3's mend
had nothing to do. Setup at SS on the mended endpoints kept 220 to 267 ps.

Rerouted nets still grow in the band. Round 1 listed seven nets more than
twice their length, the worst ``tone_repeater_net_86`` (47 um before, 511 um
after) and ``tone_repeater_net_81`` (121 to 486 um); round 2 listed
``tone_repeater_net_88`` (45 to 466 um), whose new delay cell at its register
made it route again, and 25 pins over the slew limit followed; round 3's slew
repair mended them and its reroute grew no net. The detours now cost nothing
at sign-off, but their cause, the band's capacity in the incremental global
route, is not removed; the congestion map of the rounds was not read.

Hold and delay cells together are 3,939 cells, 286.7 um2, 8.3% of the top's
cell area (build D: 7.3%).

The correlator's clock ECO
--------------------------

The eighth pass changed ``flow/eco_clock.tcl``, which the correlator's clock
ECO stage hashes too, and rewrote that stage's stamp by hand instead of
rerunning it. This pass reran the stage on the same input in a scratch folder
(``LEVEL=prach_correlator``, six threads, about 43 minutes): its
``7_eco3.odb`` is byte for byte the one in the build folder (md5
c565c36c337bd93c96e1f025cfc365ba), so the stamp stands for a real rerun.

A forced ``make -B`` of the slice's layout picture, stopped in its routing
stage, reran the slice's synthesis, scan, floorplan, grid, placement and tree
stages; each output matched the hash in its stage's stamp, so no later stage
reran.

Sign-off
--------

Each level's ``signoff run`` in the branch's build folder, and ``make -k
project-checks`` after them:

================  =========================================================
level             result
================  =========================================================
prach_slice       SIGNOFF PASS, 30 passed (``-j 4``): setup +11.7 ps, hold
                  +6.2 ps, die 79.992 x 66.0 um (5,279.5 um2, goal 5,300),
                  IR 0.290% on each rail
prach_correlator  SIGNOFF PASS, 29 passed (``-j 4``): setup +3.2 ps, hold
                  +5.6 ps (release 1.1's correlator)
prach_top         first run (``-j 8``): SIGNOFF FAIL on ``record``, since
                  its excepted endpoints (1,714) lay more than 2% from
                  build D's 1,802 in runs/signoff.csv, and OPEN on drc.
                  runs/signoff.csv then took the run's figures, and a second
                  run (``--out build/signoff_top_e3b``) gave SIGNOFF OPEN,
                  29 passed, open: drc (the M4.W.3 ``tool:`` row, 1,635
                  markers). ``levels`` and ``goals`` pass
================  =========================================================

The top: setup 0.0 ps at SS (``u_correlator/scan_out[1]`` into the lockup
latch ``lockup_u_correlator_1``, which borrows, as in build D), hold
+10.1 ps at FF, port-register skew 24.9 ps at SS against 44.4, clock slew
35.4 ps at TT against 60, IR 1.970% VDD and 2.055% VSS against 2.5, die
553.44 x 94.77 um (52,449.5 um2, goal 52,800), routing 0 violations, LVS
clean.

The project's checks all passed:

* flat timing, func: setup 0.0 ps and hold +11.8 ps at SS, setup +121.2 ps
  and hold +5.6 ps at FF (build D: +2.2 ps); shift: hold +11.8 and +5.6 ps.
  Every partial-sum hop meets hold by at least 86.0 ps at FF.
* clock arrivals: insertion 522.2 ps at SS (limit 590), skew 99.5 ps at SS
  (limit 100; build D 93.4 ps) and 73.0 ps at FF, from the correlator's
  earliest flops (388.2 ps) to the top's latest (487.7 ps). The slices' pins
  arrive 229.8 to 233.2 ps against their 250 ps budget, the correlator's
  133.7 ps against 120.
* shares: hold buffers 6.23% (slice), 6.13% (correlator), 8.21% (top) of
  cell area; SLVT 0, 0.71 and 0%.
* IR sum: 2.268% VDD and 2.346% VSS against 3%.
* scan shift: 2,433 cycles through 8 chains, 2,080 bits compared, 0 wrong.
* four-state check, the bench runs beyond sign-off's twelve (3 of 3), and
  ``make nested-markers`` (all 1,635 markers on an M4 supply pin of a macro
  inside a partition).

The nested macros' pins (M4.W.3), again
---------------------------------------

signoff is 1.6d, its files dated 2026-12-24, as in the eighth pass. The
top's drc on build E3 gives 1,635 markers of M4.W.3 (1,610 on build B). The
rule forbids an M4 shape whose height is an even multiple of 24 nm; the
partitions' macro-grid vias (``via4_5_216_96_2_1_250_58``) carry two
0.216 x 0.024 um cuts in a 0.216 x 0.096 um M4 enclosure that equals the
fakeram's supply pin, which is 96 nm tall itself. The one cure in our own
layout would be an enclosure of 72 nm inside the pin, an odd multiple and on
the 24 nm grid; but two cuts at the deck's 33 nm spacing need 81 nm, so that
via holds one cut, and every macro pin would lose half its supply cuts to
suit a check that does not see the macro. It was not made; the row stays in
signoff/pending with this attempt, and ``make nested-markers`` stands in.

The floorplan check
-------------------

The branch was merged into main at e6a96e6, and ``make signoff`` started in
a clean clone of that commit on this build folder. CI (``.ci/run`` in a
clean clone, empty HOME) then failed on that commit, in the slice's flow
through placement::

   FAIL  macros fixed, inside the core, on grid and apart
         u_weights.g_macro\[0\].u_weights.u_macro is off the site grid
         u_weights.g_macro\[1\].u_weights.u_macro is off the site grid

flow/floorplan.tcl snaps each macro's x to the site width counted from the
requested core margin. At 1.08 um that is a whole number of sites (20), but
0.9 um is not, and ``initialize_floorplan`` starts the core at the next site,
0.918 um. In build E's slice the macros stand at 31.626 and 39.996 um, 18 nm
west of a site boundary. The slice's own sign-off does not judge this (its
placement, DRC and LVS pass), but the project's floorplan check does, and
the eighth pass had not run that check on build E (the build folder's
check_flow.log was build E1's).

``make signoff`` in the clean clone of e6a96e6 (build folder of these runs)
rebuilt nothing and gave SIGNOFF PASS for the slice (29 passed) and the
correlator (28 passed), SIGNOFF OPEN for the top (28 passed, open: drc), and
every project check passed. ``make signoff`` does not run CI's floorplan
check, so only CI saw the macros.

The fix is to start the core on a site. Branch ``ninth-pass`` (fa57066) sets
the slice's core margin to 0.918 um (17 sites), so that the macros' snap from
the requested margin lands on the core's site grid, and moves the bump
lattice 0.144 um east with the four slices, each 0.036 um wider. Its build F
(80.028 x 66.0 um, 5,281.8 um2) passed the slice's check_flow ("macros fixed,
inside the core, on grid and apart") and check_floorplan (starting
utilization 54.1%). The slice's flow took 41 minutes at four threads and
ended at +28.5 ps setup at SS and +4.1 ps hold at FF on its own extraction.
``signoff run signoff/prach_slice.toml -j 4`` on it gave SIGNOFF PASS, 30
passed: setup +19.4 ps, hold +8.6 ps, IR 0.242% VDD and 0.290% VSS.
The top's rebuild on it, from synthesis, was in detailed routing when this
record was written; the top's power sources in signoff/prach_top.toml must
be regenerated from its grid before its sign-off.

Status
------

Build E3 is not adopted. Main went back to the flow of release 1.1 (build D),
which CI passes; the merge's figures stay in this record, and the flow of
builds E and E3 stands on branch ``eighth-pass``, that of build F on
``ninth-pass``. signoff/pending keeps the
slice's die-area goal, now with this third attempt: its best figure is
5,279.5 um2, met by a slice whose floorplan breaks the project's own check.
What build F still needs: the top's ECO and GDS, the top's sign-off (its
power sources for F's lattice are on the branch, ee4fc44), the project
checks, and CI on the merge.

Open in build E3 beyond that: the top's DRC rule M4.W.3 (``tool:`` row, as
above), thin margins (the top's setup 0.0 ps on a lockup latch that borrows,
flat hold +5.6 ps at FF, flat clock skew 99.5 ps against 100), and the band's
detours in the ECO's incremental global route, which the band rule avoids
rather than cures.
