Third pass: routing the top, balancing the trees, rebuilding the partitions
===========================================================================

The second pass left the top unrouted: detailed routing started at 17,000 to
24,000 markers while global route reported no overflow, and stalled near 9,000.
This pass classed the markers, changed the top flow at each cause, and judged
the changes on trial runs of the top (t1, t2, t3 and t4, each from synthesis
in a scratch build folder on the partitions' views), while both partitions were
rebuilt with their own fixes. Trial figures come from those runs' logs and
reports; every trial ran at eight threads.

Top routing markers
-------------------

The first pass's 1,853 final markers (``scripts/marker_map.py`` on its
route_drc.rpt, picture runs/top_markers_first_pass.png) lay in two places:
1,335 in the south band between x = 200 and 225 um, among the merge table, and
466 along the north edge, nearly all M5 spacing between the tone ports' pins
and VDD.

The top's global route had no layer adjustment and its placement was timing
driven only, so neither tool was told what pin access, vias and the grid take
from the bands. Trial t1 placed the top routability-driven with an adjustment of
0.25 on M2 to M7 (as in the partitions) and one free site beside every cell:

============================  ==========  ==========  ==========  ==========
run                           iteration   markers     of which    of which
                                                      M3 shorts   M5
============================  ==========  ==========  ==========  ==========
second pass, density 0.40     0 / 1       17,399 /    \-          \-
                                          5,250
t1, adjustment and padding    0           11,116      1,668       1,162
t1                            1           2,673       986         536
t1                            12 (end)    449         5           438
============================  ==========  ==========  ==========  ==========

Of t1's M3 shorts after the first iteration, 986 were against VDD or VSS, all at
x offsets under the M7 straps and on the rails: the stacked vias from each
rail to M7 were as wide as the strap (0.544 um), so their pads closed four M3
tracks under every strap at every rail. The router cleared them over the
iterations, but not the M5 markers at the north edge (t1's end:
runs/top_markers_trial_final.png), where the same stacks on the last rails
stood against the tone pins at 0.15 um pitch.

Trial t3 added one-cut stacks (``band_stack_columns``), a die one row taller
than its rows on the north edge (``north_pin_clearance``) and the new clock
tree below. After its first iteration the north edge held 18 markers (from
670) and the M3 shorts fell to 19, but M6 spacing between signal wires and
the one-cut stacks' M6 pads rose to 1,440, and the double-width rule of the
clock trunk broke M4 and M5's rect-only rule 127 times; the rule is now double
spacing only.

Top clock tree
--------------

On t1's routability-driven placement every gated net of the top was split by
span, and the top's flops spread over 385 to 570 ps at SS at the tree stage.
The latest sat behind a merge entry's gate whose parts lay tens of microns from
it (two long-wire buffers on each side of the gate), the earliest were free
flops and lockup latches on the north band's tree.

==============================  ================  =========  ================
tree                            flops, SS, ps     mean, ps   5% to 95%, ps
==============================  ================  =========  ================
t1, parts behind one gate       385.4 to 570.4    483.4      \-
t2, a gate copy a part          434.9 to 587.0    464.4      453.3 to 476.8
t3, free flops split by span    428.6 to 481.5    464.3      455.1 to 475.7
==============================  ================  =========  ================

The figures are the tree stage's, on placement parasitics, target 470 ps. In
t3 the lockup latches still stood at 348 ps, since the early-leaf trim did not
count them; they count now. t3's tree stage ended at +10.4 ps of setup, and its
global route after repair at +10.6 ps setup and +12.9 ps hold (t1: -45.0 and
-39.3).

Partitions
----------

* Slice: the configuration port now reaches the weight macros through write
  registers. Its sign-off on the rebuilt slice passed slack at every corner
  and mode; it failed the die-area goal (5,331.7 um2 against 5,300, since the
  72 new flops cost 1.6% where the outline allowed 1%) and electrical (four
  clock-gate SE pins at 327.8 ps of slew against 320 at FF, on the scan enable,
  which the ECO now repairs with its case lifted). Its first rebuild also
  showed 617 minimum-area misses: an ECO with nothing to repair had written the
  database after extract_parasitics, which drops the router's patches.
* Correlator: the gated branches are trimmed after the tree, stray flops on
  branch nets move to their leaves and the macro feeds may come from any tree
  net within reach. At the tree stage its flops and macros spread over 89.5 ps
  at SS (first pass: 123.6), with every macro within 10 ps of its target.

The partitions' sign-off
------------------------

Both partitions were rebuilt from synthesis with the committed flow and signed
off with ``signoff run --record``.

* prach_slice: SIGNOFF OPEN, 28 checks pass, setup +19.1 ps and hold +5.9 ps
  (first pass -19.2 and -2.1). The one open item is the die-area goal. Two
  rebuilds on the way found flow faults that are now fixed: 617 minimum-area
  misses when the ECO wrote its database after ``extract_parasitics``, and 32
  SE pins at up to 346 ps of slew against 320 after the ECO's full reroute
  (now the slew stage, ``flow/eco_slew.tcl``, which repaired them and routed
  10 nets again, one of them after a DRT-1231 stop).
* prach_correlator: SIGNOFF FAIL. Hold, electrical and the accumulator's slew
  pins now pass. It misses setup by 32.0 ps at SS on power_first to
  best_power (41 endpoints), port-register skew by 58.2 ps against 44.4 at SS,
  clock slew at 11 pins (167.6 ps at TT against 60) and its IR share on VDD
  (0.576% against 0.5%). Its tree stage spread flops and macros over 89.5 ps
  at SS (first pass 123.6).

The top on the rebuilt partitions
---------------------------------

The top was built with the flow as of commit 68f49de (in a scratch
folder, then copied into build/prach_top) on the slice's views of 05:27, taken
after the slice's ECO and before its slew stage, and on views written from the
correlator's routed database before its ECO, so that it could start while the
correlator's ECO ran. Sign-off reads the final views, so its macros and lvs
checks flag the difference.

=======================================  ====================  ====================
stage                                    setup SS / FF, ps     hold SS / FF, ps
=======================================  ====================  ====================
tree, after repair                       +14.1 / +197.2        -25.7 / -35.1
global route, before repair              -49.4 / +161.9        -107.9 / -105.9
global route, after repair               -280.6 / -54.8        +4.9 / -47.8
routed, extracted                        -349.5 / -120.6       +15.5 / -36.3
after the ECO, extracted                 -265.5 / -89.7        +23.0 / +10.0
sign-off (partitions as Liberty views)   -89.3 at SS           -15.9 at FF
=======================================  ====================  ====================

Detailed routing converged: 12,046 markers after the first iteration, then
2,765, 1,775 and 60, and 7 after twelve (the route stage took 4,251 s at eight
threads), all M5 between the south edge's pins and the stacks on the last VSS
rail, the same conflict that the north clearance removed on the north edge.
The ECO kept those 7 (runs/top_markers_third_pass.png). Sign-off's DRC found
only them (8 M5.AUX.3 and 2 M5.S.1 at y = 0.24 to 0.27 um).

The setup misses come from the tone ports that feed a slice and the decoder.
Each had one port buffer, which the placer put between the two: slice 0's
``tone_data[32]`` saw 61 fF and 179 ps of wire at FF between that buffer and
a pin 3 um below its port. The flow now keeps the partition pin on the port's
net and holds the buffer at the port (flow/top_place.tcl); on the same
floorplan placement setup went from -29.8 to -5.9 ps. That change, the scan
enable's repair after the gate copies (547 SE pins at up to 5.5 ns of slew at
sign-off) and a south-edge clearance are not in this top.

Flat timing of the scan enable
------------------------------

Flat timing in shift mode leaves ``scan_en`` free, so that both inputs of
every scan flop are timed, and sets a false path from it. Timed, its own
paths showed up to -63.0 ps of hold into the top's SE pins at SS in the
third pass; the tester holds ``scan_en`` high through the whole shift, and
sign-off times shift mode with it constant. (This note was a comment in
scripts/flat_timing.tcl until that script next changed.)
