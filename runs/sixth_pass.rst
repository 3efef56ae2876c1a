Sixth pass: tone repeaters, late port registers and the correlator's rails
==========================================================================

The fifth pass's run B3 (runs/fifth_pass.rst) left the top with -10.4 ps of
setup on four tone inputs, 3 slew pins on the same nets, 12 late port
registers (47.9 ps against 44.4) and a flat clock skew of 138.3 ps at SS, and
the correlator SIGNOFF OPEN on its VDD drop (0.574% against 0.5%). This pass
found the cause of each, changed the flow there, and built:

* a rail mend of the routed correlator (``make views-prach_correlator
  GRID_MEND_LEVELS=prach_correlator``, six threads), signed off in full as
  ``build/signoff_try/corr_grid``;
* trial A, the top on the correlator's views without the mend, through the
  ECO (eight threads), to see the new placement, tree and ECO;
* build B, the top on the mended correlator's views with the ECO's skew
  mends (eight threads), taken to sign-off.

Causes and changes
------------------

* **Correlator VDD drop.** The drop map of run corr_branch2 had one hot strip,
  y = 85 to 90 um over x = 70 to 140 um, worst 4.01 mV at (120.2, 87.2). The
  strip above the macros (which end at y = 86.16 um) has its core straps of
  M5 only from y = 87.727 um, where pdngen ended each at its last via, so the
  VDD rail at y = 87.21 um, which runs the whole width of the block, met no
  strap between the row-end pairs at x = 104 and 140 um. New stage
  ``7_grid`` (flow/eco_grid.tcl): every rail of M2 that crosses a core strap
  of its own net within one rail pitch beyond the strap's end gets the strap
  lengthened over it and a copy of the strap's nearest via stack (M2 to M5).
  On the correlator: 21 VDD straps lengthened, none for VSS.
* The router's repair on the routed database did not clear the new shapes'
  markers: a first version of the stage left 175 markers after two passes of
  7 minutes, of which 105 were on the clock ECO's database already (a
  one-pass check; clock nets on their double-spacing rule beside rails of
  M1 and M2, which sign-off's deck passes) and 70 at the new shapes. The
  stage now takes the wires off every signal net with a wire or via on a
  layer of a new shape within 0.1 um of it (123 nets), routes them again
  along new guides, and stops on any marker near the new shapes. The route
  ended at 0 markers in all, the 105 included.
* **Tone repeaters.** The timing-driven global placement's own repair, not
  the setup repair after it, removed 93 of the 95 tone repeaters in B3 (a
  rerun of B3's placement stage showed 1,031 buffers removed in the first of
  its timing-driven repairs, and 2 repeaters left). Each repeater's
  output net is now held (dont_touch) through global placement and freed
  before the repairs (flow/top_place.tcl); all 95 remain. No setup repair of
  the top removes buffers either (``-skip_buffer_removal`` at placement, tree
  and global route).
* **Late port registers.** The 12 late port registers of B3 were the
  decoder's tone registers on the north edge, behind gate clones whose
  one-stage delay pads the tree stage had added on estimated wires; extracted,
  these parts came 36 to 48 ps after the mean at SS. The ECO now lifts the
  clock gate above a late port register one stage up the gates' tree, onto
  the input net of the buffer that drives it, when that brings every
  register under the gate nearer the mean, and removes the buffer if it is
  left without loads. Tried on B3's final database (a session of its own),
  8 gates would be lifted and every register under them would come to 16 to
  23 ps of the mean.
* **Setup on early clocks.** Trial A's routed top missed setup by 12.2 ps
  from ``_16414_`` to ``_17083_``, whose clocks came about 24 ps after and
  19 ps before the mean (42 ps of skew and 21 ps of the 5% derate net of the
  common path). The ECO now gives a register that captures a path missing
  setup, on a clock more than half a buffer stage early, as many clock
  buffers as cover the miss while its own hold and the paths that it
  launches keep them; and it lifts the gate of a launching register that is
  more than half a stage late, as for the late port registers. On trial A's
  routed wires 34 capture registers take one buffer each, and the estimated
  worst setup goes from -12.2 to -6.5 ps before the ECO's repair.
* The tree stage's split of lockup leaves passes over the tree builder's
  dummy loads instead of leaving the leaf whole (flow/top_cts.tcl).

Correlator with the rail mend
-----------------------------

``signoff run signoff/prach_correlator.toml -j 4 --out
build/signoff_try/corr_grid`` on the mended build (the flow of commit
5dc3f37 with ``GRID_MEND_LEVELS=prach_correlator``):

====================  ==========================  ==========================
item                  rail mend                   branch moves (corr_branch2)
====================  ==========================  ==========================
VDD drop              0.299% (2.09 mV)            0.574% (4.01 mV)
VSS drop              0.274%                      0.274%
setup, func SS        +3.2 ps                     +6.1 ps
hold                  +5.6 ps (SS)                +5.8 ps
port-register skew    31.6 ps                     31.7 ps
clock-pin slew, TT    52.3 ps                     52.3 ps
verdict               28 passed; failed: ir,      OPEN, ir
                      only the stale pending row
====================  ==========================  ==========================

The worst drop now lies at a clock delay buffer (``delaybuf_13_clk``,
x = 26.7 um, y = 31.1 um), not in the strip. The SS and FF Liberty views
moved by at most 0.59 ps (mean 0.16 ps) on the 238 arcs from the clock, and
the LEF is unchanged.

Trial A
-------

Trial A ran ``make eco-prach_top`` on a copy of the build folder, on the
correlator's views as committed before the mend.

=================================  ==========================================
stage                              figures (trial A)
=================================  ==========================================
placement                          13,637 cells, setup +35.8 ps (estimated);
                                   95 of 95 tone repeaters kept
tree                               top flops 432.0 to 478.4 ps at SS (mean
                                   463.4); hold -18.8 ps at SS, -34.4 at FF
                                   before repair; 6 lockup leaf copies
global route                       setup -30.0 ps, hold -48.1 ps at FF before
                                   repair; met and +7.7 ps after, 1,245 hold
                                   buffers
detailed route                     12,040 to 0 markers
routed, extracted                  setup -12.2 ps, hold -4.1 ps at FF
ECO rounds 1 to 5                  setup -34.6, -27.4, -17.5, -26.8, -18.2 ps;
                                   hold +10.0 ps from round 2; slew pins 36,
                                   32, 0, 0, 7
=================================  ==========================================

The ECO's rounds do not converge on setup: each reroutes the nets of its
repairs and lands within 10 ps of the last. Trial A's ECO ran before the skew
mends existed; its figures are the ECO's own, not sign-off's.

Build B
-------

Build B ran ``make top GRID_MEND_LEVELS=prach_correlator`` on a separate
build folder at the flow of commit 98aaae0 (with the ECO's mode fix of the
next commit: its first ECO run stopped on an undefined ``functional_mode``
before any edit), on the mended correlator's views; its folder and the
correlator's then replaced the main build folder's, where every stage's stamp
holds at the commit that records this pass.

=================================  ==========================================
stage                              figures (build B)
=================================  ==========================================
placement                          13,642 cells, setup +9.3 ps (estimated);
                                   95 of 95 tone repeaters kept
tree                               top flops 439.3 to 485.8 ps at SS (mean
                                   467.5), 260.0 to 301.6 ps at FF; slice pins
                                   253.6 to 254.3 ps against 250; 1,911 hold
                                   buffers; 8 lockup leaf copies
global route                       setup -33.6 ps, hold -53.9 ps at FF before
                                   repair; met and +12.1 ps after, 1,351 hold
                                   buffers
detailed route                     12,838, 2,884, 1,781, 68, 6, 6, 0 markers
                                   (2,254 s for the stage)
routed, extracted                  setup -35.6 ps (TNS -1,431.6), hold -2.3 ps
                                   at FF
ECO mends                          no late register to lift; 3 early port
                                   registers and 56 early capture registers
                                   take one clock buffer each
ECO rounds 1 to 5                  setup -23.2, -5.7, 0, 0, 0 ps; hold -5.5,
                                   +3.1, +10.1, +10.1, +10.1 ps; slew pins 74,
                                   30, 42, 42, 30 (5,314 s; round 1 routed
                                   everything again after DRT-1231 on
                                   ``_16131_/SE``)
=================================  ==========================================

Sign-off of build B
-------------------

``signoff run signoff/prach_correlator.toml -j 4`` in the main build folder
(commit 0c5afb6) gave **SIGNOFF PASS prach_correlator: 29 passed**, with the
figures of run corr_grid above. ``signoff run signoff/prach_top.toml -j 8
--record`` on build B (commit 0c5afb6, whose pending rows were still those of
the fifth pass):

====================  ===============================================  ===============================
item                  build B                                          fifth pass B3
====================  ===============================================  ===============================
setup, func SS        met, worst 0.0 ps (``u_correlator/scan_out[3]``   -10.4 ps, 4 endpoints
                      to ``lockup_u_correlator_3/D``)
hold                  +4.8 ps at FF                                    +10.1 ps
slew                  23 pins at SS and TT, 30 at FF, all on the       3 pins on tone nets
                      scan-enable tree (SE pins of clock-gate
                      copies, and ``wire4463/A``); worst 350.6 ps at
                      SS, 367.9 ps at FF
port-register skew    26.9 ps at SS (``_16477_``)                      47.9 ps at 12 late registers
clock-pin slew, TT    32.2 ps                                          29.2 ps
IR                    VDD 1.98%, VSS 2.05%                             not run
routing, LVS          pass                                             pass
DRC                   M4.W.3 at 1,610 places, below                    not run
====================  ===============================================  ===============================

The run's verdict was SIGNOFF FAIL (24 passed; failed: drc, slack, clocks;
open: electrical, levels): slack and clocks failed only on their stale
pending rows, which nothing failed under any more, and drc on M4.W.3. The
pending rows were then brought to this run (commit cd6ed17) and the run
repeated:

::

  SIGNOFF OPEN prach_top (not signed off): 27 passed; open: drc, electrical, levels; not applicable: frozen, antenna, rebuilt, faults

with record passing on the figures that the first run wrote to
runs/signoff.csv, and levels open on the slice's own OPEN verdict.

DRC rule M4.W.3 ('M4 vertical width may not be an even integer multiple of
its minimum width') flags the M4 enclosure (0.216 x 0.096 um) of the
partitions' macro-grid vias ``via4_5_216_96`` over the SRAM and register-file
macros, at x = 43 to 58, 126 to 141, 209 to 224 and 291 to 298 um in the
slices and 468 to 525 um over the correlator's accumulation macros. The
macros have a LEF and no layout. The partitions' own drc takes them as their
LEF pins, whose M4 supply stripes cover the enclosures, and passes; the top's
drc reads the assembled GDS, where they stand alone. The fourth pass's top
drc run (``build/signoff_try/top_drc``) had the same 1,610 markers and
failed on them, under a pending row that had been written for other markers;
commit 4f4c86e recorded that drc passed, which was wrong. The row is now a
``tool:`` row, and ``make nested-markers`` (scripts/nested_macro_markers.tcl)
stands in: it reads the rule's markers and passes only if each lies on an M4
supply pin of a macro inside a partition, placed as in the partition's and
the top's databases. On build B: 1,610 markers, 1,610 on such pins, PASS.
``make nested-markers-test`` feeds it a marker off every pin and a file
without markers (tests/cases/nested_markers/), and it fails on both.

Project checks on build B
-------------------------

=================  ======  ===================================================
check              result  figure
=================  ======  ===================================================
flat timing        FAIL    setup met in both modes; hold -4.5 ps at SS and
                           -12.7 ps at FF (func), -0.1 and -9.1 ps (shift);
                           hops at least 86.4 ps at FF
clock arrivals     FAIL    skew 108.9 ps at SS (80.9 ps at FF) against 100;
                           insertion 520.1 ps; every clk pin within 25 ps
shares             PASS    hold buffers: slice 6.25%, correlator 6.13%, top
                           7.17%; SLVT at most 0.71%
IR sum             PASS    2.281% VDD, 2.346% VSS against 3%
xcheck             PASS    0 failed assertions, 0 unknown control samples
scan shift         PASS    2,433 cycles through 8 chains, 2,080 bits
                           compared, 0 wrong
nested markers     PASS    1,610 of 1,610 on macro supply pins
=================  ======  ===================================================

The flat hold misses are tone inputs into the decoder's north registers
(``tone0_data[33]`` to ``_16512_/D``: the input delay counts from the flat
mean arrival, 252.2 ps at FF, and the register's clock comes at 295.2 ps).
The flat mean takes in the correlator's registers, which start at 228.6 ps at
FF; the top's own sign-off counts from the top's registers and meets hold on
the same path (+20.4 ps at SS). The skew row has the same cause at its low
end; the top's high end fell from 514.5 to 485.6 ps at SS. The fifth pass's
B3 met flat hold by 1.6 ps at FF on these paths.

What is left, and why
---------------------

* The correlator's mean insertion is shorter than the latency
  that the top's tree plans for its registers. A later clock pin for the
  correlator (its budget in constraints/budgets/prach_correlator.tcl, its
  views, and a top rebuilt on them) would take the flat skew and the flat
  hold misses at their common cause; it rebuilds the correlator from
  placement (about three hours) and the top (about two and a half).
* The scan-enable tree's slew comes back after each of the ECO's reroutes.
  Its SE pins belong to the gate copies that the tree stage makes after
  placement's repair, so the tree that feeds them is built by the ECO's
  repairs alone.
* The top's ECO rounds do not converge on setup: build B ended at 0.0 ps,
  trial A at -18.2 ps, on the same flow.
* The ``duplicates`` tool finds the clock-buffer chain of the early port
  registers written again in the early capture registers' mend
  (flow/top_eco.tcl). One procedure can serve both; the edit waits for the
  next rebuild of the top, since any change to the script reruns its ECO.
