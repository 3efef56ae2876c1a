Sixth pass: tone repeaters, late port registers and the correlator's rails
=========================================================================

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
  the setup repair after it, removed 93 of the 95 tone repeaters in B3 (1,031
  buffers removed in its second timing-driven iteration). Each repeater's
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
