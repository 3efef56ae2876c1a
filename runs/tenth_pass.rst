Tenth pass: build F on main, the flat check's rounding and the tone inputs
==========================================================================

The ninth pass (runs/ninth_pass.rst) left branch ``ninth-pass`` with build F:
a slice whose core starts on a site (margin 0.918 um, 17 sites), which puts
its weight macros on the site grid and passed its own sign-off at 5,281.8
um2, and a top rebuilt on it whose first sign-off run had failed ``levels``
and ``record``. This pass finished build F's sign-off, ran the project's
checks on it, found a rounding hole in the flat timing check, traced the
hold miss that the hole had hidden to the partitions' views, added a top
stage that mends it (build G), and tried the M4.W.3 ``tool:`` row again.
Runs are at eight threads for the top's stages and twelve for the top's
sign-off. Build folders: /var/cache/prach-f (build F) and /var/cache/prach-g
(build G, a copy of F's folder with the new stage run in it).

Build F's sign-off
------------------

The first top run on build F had failed ``levels`` because build F's folder
was copied from build E's without the correlator's own sign-off folder; the
correlator's GDS is the same file (md5 ace62838...), so that folder was
copied in. ``signoff run signoff/prach_top.toml -j 12`` then gave:

* ``levels`` and ``goals`` pass; ``drc`` OPEN on the M4.W.3 row (1,635
  markers); ``record`` failed on excepted endpoints (1,648 against build
  E3's 1,714 in runs/signoff.csv) and wire length (258,845 against 271,328
  um). runs/signoff.csv took build F's figures for the slice and the top
  (commit 4e07bdf), so that the run is OPEN on the tool row alone.
* Power 153.4 mW. The failed run's 90.2 mW had no correlator in it: with no
  sign-off run of the correlator's own in the folder, the top's macro power
  counted the four slices only (4 x 20.5 mW); with the run, macro power is
  145.3 mW (4 x 20.53 + 63.2).
* Top: setup 0.0 ps at SS (the lockup latch that borrows, as in builds D and
  E3), hold +10.0 ps at FF, port-register skew 27.6 ps, clock slew 35.2 ps at
  TT, IR 2.049%, die 553.44 x 94.77 um (52,449.5 um2), 0 routing markers,
  LVS clean.

The top's route on F went 11,791, 2,508, 1,826 and 87 markers through its
first four iterations and ended at 0; its ECO took four rounds (4,732 s): -3.5
ps setup and +3.3 ps hold after round 1, 0.0 and +10.0 after round 4, no slew
pin.

The project checks on build F
-----------------------------

``make -k xcheck bench-extra shares``, ``make -k -j4 flat-timing``,
``clock-arrivals``, ``ir-sum``, ``nested-markers`` and ``scan-shift`` on build
F all passed as first run: hold cells 6.62% (slice), 6.13% (correlator) and
8.81% (top); flat skew 99.9 ps at SS against 100 and 75.6 ps at FF,
insertion 525.8 ps; IR sum 2.279% VDD and 2.339% VSS; 1,635 of 1,635 markers
on nested macro pins; 2,080 scan bits compared, 0 wrong.

But the flat table for shift mode at FF read ``hold -0.0``, with
``slack (VIOLATED)`` in its path report: 0.04 ps short from
``tone1_data[100]`` into ``u_slice1/data[100]_reg``. scripts/flat_timing.tcl
compared the slack after rounding it to 0.1 ps, and -0.0 is not below 0, so
the check passed. It now judges the slack itself (commit e505b6b), and on
build F it fails::

   flat_timing: FAIL: hold slack -0.043 ps

The arrival tables it writes for the clock table now carry 0.001 ps, so the
clock table's skew is no longer judged on rounded arrivals either. The
other project checks compare unrounded figures.

The views' missing OCV at the tone pins
---------------------------------------

A probe in each mode listed, at FF, every tone input into a partition pin
under 30 ps on the views (the top's sign-off timing) and every tone input
into a register under 30 ps flat. In shift mode the views read these paths
11.8 to 12.7 ps better than flat timing for slices 1 to 3 (1,125 registers;
slice 0's 405 from -2.4 to 12.7 ps);
in func mode, 34 ps better, since there the top's mean clock arrival, from
which the port budgets count, is 280.5 ps at FF against the flat design's
257.6 (the ECO's ``flat_hold_lead`` stands for that difference, for the top's
own registers only). For ``tone1_data[100]`` in shift mode:

=====================================  =============  ==========
at FF, ps                              views          flat
=====================================  =============  ==========
port budget's reference (mean)         257.5          256.1
arrival at u_slice1's pin              269.2          269.8
slice's hold requirement from its pin  87.7           107.5
slack                                  +12.4          -0.04
=====================================  =============  ==========

Flat timing derates the slice's own clock path (about 150 ps from its pin to
the tone registers at FF) and its input path (about 48 ps) by 5%, which is
about 10 ps of the 20 ps difference in the requirement; the view carries the
partition's delays without derates. The views were written one corner a
session (flow/views.tcl); their clock-to-output arcs differ by corner as
they should (the slice's first arc: 450.8, 323.8 and 252.3 ps at SS, TT and
FF).

The cure in the views would derate them, and the top's sign-off would then
derate their delay arcs a second time, on a top whose setup stands at 0.0
ps. The cure at the top would add delay before the slices' tone pins, all of
which stand in the north band, where the eighth pass's new cells took their
nets the long way round. The new stage does neither.

Stage 7_ports (build G)
-----------------------

flow/top_ports.tcl runs between the ECO and the finish, on ``7_eco.odb``. A
session of its own reads the database in shift mode and lists each input
buffer before a partition pin whose tone path keeps less than 18 ps at FF on
the views (the ECO's 5 ps margin and a 13 ps allowance for the views' missing
derate). Each is swapped in place for the delay cell of its own width
(BUFx2 to HB2xp67, BUFx3 to HB3xp67), so no cell moves; a swap is taken back
where setup through the buffer falls under 30 ps at SS in func mode, or where
a pin of its net then stands over 295 ps of slew at SS (sign-off's 320 less
the ECO's margin of 25). The swapped cells' nets are routed again, and a
second shift-mode session lists what is left.

The first trial had no slew rule: 1,217 swaps stood, and 14 pins ended over
the slew limit (465.9 ps at ``tone_repeater_48/A``), on buffers that also
drive the long nets to the tone repeaters. With the rule (``make
ports-prach_top``, 1,017 s):

* 1,219 input buffers under 18 ps in shift mode (worst 12.3 ps); 2 swaps
  taken back for setup, 8 for slew, 1,209 stand; 2,418 nets routed again to
  0 markers.
* After: 12 buffers under 18 ps in shift mode (worst 14.8 ps, at
  ``input2117``); in func mode the partition inputs from the ports keep
  37.8 ps on the views; setup 0.0 ps at SS, hold +10.0 ps at FF over the
  design, 0 slew violations.

The stage repeats ``read_extracted`` from flow/top_eco.tcl and the routing
layer setup of flow/top_route.tcl (``duplicates --change``). Moving them into
flow/top_setup.tcl would change the stamp of every top stage and rebuild the
top from synthesis, so they stay repeated until the top is next rebuilt.

Build G's sign-off and checks
-----------------------------

``make top`` then reran the finish and the GDS. ``signoff run
signoff/prach_top.toml -j 12`` in build G's folder gave **SIGNOFF OPEN**, 29
passed, open: drc (the M4.W.3 ``tool:`` row, 1,635 markers); ``record``
passed against build F's figures. Top figures against build F: setup 0.0 ps
at SS (the correlator's scan outputs into lockup latches ``lockup_u_correlator_4``,
``_5`` and ``_7``, which borrow), hold +10.0 ps at FF, port-register skew 27.6
ps, clock slew 35.2 ps at TT, IR 2.049%, wire 258,903 um (258,845), power
153.4 mW, cell area 3,426.1 um2 (the swaps keep each cell's width and the
delay cells' area), 0 routing markers, LVS clean. runs/signoff.csv took the
top's wire length and power from this run.

``make -k -j4 project-checks`` on build G passed every check:

=====================  =======================  =======================
check                  build F                  build G
=====================  =======================  =======================
flat hold, func, SS    +11.8 ps                 +11.8 ps
flat hold, func, FF    +1.5 ps                  +5.3 ps
flat hold, shift, SS   +11.8 ps                 +11.8 ps
flat hold, shift, FF   -0.043 ps (fails)        +3.6 ps
flat setup, func, SS   0.0 ps                   0.0 ps
hops, hold at FF       at least 100.3 ps        at least 100.3 ps
clock skew, SS / FF    99.9 / 75.6 ps           99.9 / 75.6 ps
insertion at SS        525.8 ps                 525.8 ps
hold cells, top        8.81%                    8.81%
IR sum, VDD / VSS      2.279 / 2.339%           2.279 / 2.339%
scan shift             0 of 2,080 bits wrong    0 of 2,080 bits wrong
nested markers         1,635 of 1,635           1,635 of 1,635
=====================  =======================  =======================

The worst flat hold in shift mode at FF is now ``tone3_info[1]`` into
``u_slice3``, whose input buffer kept its cell because a delay cell would
leave its setup under 30 ps at SS. ``make pictures`` afterwards reran
7_ports, whose comment had changed; its database came out byte for byte the
same, since the finish stage, whose stamp hashes it, did not run again.

The nested macros' pins (M4.W.3), again
---------------------------------------

signoff is still 1.6d. A trial drew the kit LEFs' M4 supply pins of the 16
nested macros into the top cell of a copy of build F's assembled GDS
(scripts/trial_macro_pins.py, 1,786 rectangles), and ran ``signoff run
--only drc,lvs`` on it from a scratch configuration that differed from
signoff/prach_top.toml in ``files.gds`` alone:

* lvs passed (7 of 7).
* drc: M4.W.3 was gone, and ``rule/M4.S.2`` failed at 92 places in the 112
  of 560 windows that it read, each at the left edge of a fakeram_256x128
  (for instance at x = 490.164 to 490.2 um, y = 24.48 um, by the macro at
  x = 490.152 um).

The kit's fakeram_256x128 LEF puts each signal pin 24 nm from a supply pin:
``rd_out[0]`` spans x 0.000 to 0.024 um at y 0.048 to 0.072 um, and the VSS
pin starts at x 0.048 um over y 0.000 to 0.096 um, where M4.S.2 asks 40 nm.
So the macro's abstract breaks one rule when its pins are drawn, and leaves
the partitions' via enclosures to break the other when they are not. Only a
check that takes the nested macro as a black box, as each partition's own
drc does, can judge it. Drawing only parts of the supply pins, away from the
signal pins, would pass the deck with metal chosen to suit the check rather
than given by the kit; it was not made. The row stays in signoff/pending
with this trial, and ``make nested-markers`` stands in.

Status
------

Branch ``tenth-pass`` was merged into main at 9f02061 (release 1.2), with
main's build folder pointing at build G's. CI passed 13 of 13 on that commit.
``make signoff`` in a clean clone of it rebuilt nothing and gave SIGNOFF PASS
for the slice and the correlator, SIGNOFF OPEN for the top on the M4.W.3
``tool:`` row alone, and every project check passed; ``--release`` passed at
the slice and the correlator and failed at the top on that row alone
(runs/release_1.2.rst).

Open after this pass: the M4.W.3 ``tool:`` row (three trials: the pins drawn
into the partitions, the single-cut via, the pins drawn into the top cell),
and thin margins (the top's setup 0.0 ps on lockup latches that borrow, flat
hold +3.6 ps at FF in shift mode, flat clock skew 99.9 ps against 100). The
views still carry no OCV inside the partitions; 7_ports allows for it at the
tone pins only.
