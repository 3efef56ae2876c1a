Seventh pass: the correlator's tap, the tone inputs and the scan enable
=======================================================================

The sixth pass's build B (runs/sixth_pass.rst) left the top SIGNOFF OPEN on
23 SE pins of the scan-enable tree over the slew limit, and two project checks
failing: the flat clock skew (108.9 ps at SS against 100) and flat hold on
tone inputs into the decoder (-12.7 ps at FF). This pass changed the top's
ECO stage alone (flow/top_eco.tcl), so the partitions and the top's stages up
to global routing stand as in build B, and reran it on build B's routed
database (``make eco-prach_top``, eight threads, then ``make top``). This is
build C.

Causes and changes
------------------

* **Flat skew.** The flat arrival table of build B put the correlator's
  flops at 376.7 to 453.5 ps at SS, the slices' at 422.5 to 468.2 and the
  top's at 419.4 to 485.6: the correlator's own tree, from its clk pin to its
  registers, is about 296 ps at SS against the slices' 200, and its pin
  (119.2 ps) was at its budget (120). The budget could move only with a
  rebuild of the correlator from placement (its stages hash the budget
  file) and of the top after it. Each clock pin may stand within 25 ps of
  its assumed latency, so the ECO's tap trim now aims the correlator's pin
  15 ps after its budget at SS and 3 ps after it at FF (135 and 78 ps), and
  may put one clock buffer stage in front of the tap where a size alone
  can't reach the aim. A probe of the routed database showed why a size
  can't: the tap drives the long wire to the pin, the smallest tap size
  gave 121.8 ps with 58 ps of slew at the pin, and the pad in front of the
  tap moved the pin by at most 2 ps. The trim takes no size that leaves
  the pin over 50 ps of slew at SS, and chose BUFx8 with one stage.
* **Flat hold on tone inputs.** The top's sign-off counts its port budgets
  from the mean clock arrival at the top's own registers (288.9 ps at FF in
  build B), flat timing from the mean over every register of the block
  (252.2 ps), since the partitions' registers come earlier. Hold from
  tone0_data[33] into the decoder's register _16512_ was +17.6 ps on the
  top's mean and -12.7 ps flat. Each ECO round now runs a second hold repair
  with the tone inputs' minimum input delay 35 ps below the SDC's 0, from the
  same reference register, on their paths into the top's registers only
  (a hold false path to the partitions' input pins for that repair alone);
  the SDC's value is set again before every check. The tone buses also feed
  the slices, where setup from tone0_info[0] had 9.6 ps at SS.
* **Scan-enable slew.** Build B's 23 slew pins were the SE pins of clock-gate
  copies: one net, driven by a BUFx16f, reached 58 copies over 55 by 21 um,
  with a BUFx24 on it that reached 21 more. Each round's slew repair mended
  it on the last extraction, and the reroute that followed brought misses
  back. The first round now splits every net that reaches more than four
  gate SE pins into groups by place, each group with its own buffer, before
  any repair (18 nets, 81 buffers), with the same grouping that the rounds
  use for nets that keep slew misses (now one procedure).
* The clock-buffer chain that the early-port-register and early-capture
  mends put in front of a clock pin is one procedure (the duplicates tool's
  finding D1 of the sixth pass), which the tap stage uses too.

Build C
-------

The ECO with the three changes above, on build B's routed database
(``build/prach_top/logs/7_eco.log``, 5,137 s):

* Tap trim (``reports/eco_taps.txt``): the correlator's tap BUFx8 with one
  stage, estimated 135.5 ps at SS and 77.3 ps at FF against aims of 135 and
  78; the slices' taps as in build B.
* Tone inputs into the top's registers before the repair: hold +12.3 ps at
  FF on the top's mean, -22.7 ps with the 35 ps lead; setup +15.1 ps at SS.
* Round 1: 18 scan-enable nets split with 81 buffers; slew repair 72
  buffers; setup repair 10 resized; hold repair 96 buffers, then 104 more
  against the design's mean (from -22.7 to +10.0 ps); 428 cells new, resized
  or moved, 737 nets routed again (one DRT-1231 on ``_16131_/SE``, whose net
  was routed again). After it: setup -7.9 ps, hold -4.9 ps, 0 slew pins.
* Round 2: setup -2.8 ps on ``_16462_`` to the gating check of
  ``clock_gate_clone79/ENA``, hold +6.6 ps, 0 slew pins. Round 3 upsized one
  gate on that path: setup 0.0 ps (a lockup latch borrowing), hold +10.0 ps,
  0 slew pins, and the ECO stopped.

Sign-off of build C (``signoff run signoff/prach_top.toml -j 8 --record``,
build/signoff/prach_top, on the ECO as above):

::

  SIGNOFF OPEN prach_top (not signed off): 27 passed; open: drc, levels; not applicable: frozen, antenna, rebuilt, faults, record

Setup met (0.0 ps, ``u_correlator/scan_out[3]`` into its lockup latch, which
borrows), hold +10.0 ps at FF, output setup +33.1 ps; electrical passes (no
pin over the slew limit, from 23); port-register skew 26.8 ps, clock-pin
slew 32.3 ps at TT; IR 2.055%; routing and LVS pass; drc fails only M4.W.3
at the same 1,610 places (the ``tool:`` row), and levels on the slice's
OPEN verdict.

Flat timing and the arrival table of build C (``make flat-timing
clock-arrivals``):

* arrivals pass: correlator pin 135.0 ps at SS and 79.6 ps at FF (budget 120
  and 75), its flops 389.6 to 466.1 ps at SS, the top's 419.9 to 484.2 ps;
  skew 94.6 ps at SS and 69.7 ps at FF, insertion 518.8 ps;
* flat timing: setup met in both modes, hold +11.8 ps at SS and +2.2 ps at
  FF in shift mode, +11.8 ps at SS in func mode, and -1.3 ps at FF in func
  mode on one path, ``report_ready`` into the port register ``_16186_``,
  whose clock the ECO's early-port mend had delayed by one stage; every hop
  meets hold by at least 84.8 ps at FF.

The lead covered the tone inputs only, and report_ready meets the same
reference. Build D takes every functional input (all but the clock, the
scan controls and rst_n, which has no hold check) into the lead.

Build D
-------

The same ECO with every functional input in the lead (flow/top_eco.tcl as
committed), on build B's routed database, in a folder of its own (eight
threads, 4,610 s for the ECO stage):

* tap trim as in build C; functional inputs into the top's registers before
  the repair: hold +12.3 ps at FF on the top's mean, -22.7 ps with the lead,
  setup +15.1 ps at SS;
* round 1: the same 18 scan-enable nets and 81 buffers, 72 slew buffers, 96
  hold buffers and 108 against the design's mean, 432 cells and 743 nets
  routed again; after it setup -3.0 ps, hold -4.9 ps, 0 slew pins;
* round 2: setup -5.7 ps on the same gating check (``clock_gate_clone79/ENA``),
  hold +10.3 ps; round 3 upsized one gate on it: setup 0.0 ps, hold +10.3
  ps, 0 slew pins.

Flat timing of build D (``make flat-timing clock-arrivals``), every session
passes:

========  ==========  ===========  ==========================
mode      corner      setup (ps)   hold (ps)
========  ==========  ===========  ==========================
func      SS          0.0 (met)    +11.8
func      FF          +131.1       +2.2
shift     SS          +2,546.6     +11.8
shift     FF          +3,081.8     +5.6
========  ==========  ===========  ==========================

Every partial-sum hop meets hold by at least 84.1 ps at FF (slice 3 to the
correlator). The func SS setup figure of 0.0 ps is a lockup latch that
borrows.

The arrival table passes: skew 93.4 ps at SS (from the correlator's flops at
389.6 ps to the top's at 483.0 ps) and 69.3 ps at FF, insertion 517.9 ps; the
correlator's pin at 135.0 ps at SS and 79.6 ps at FF against its budget of
120 and 75, the slices' at 238.6 to 245.9 ps and 152.2 to 155.8 ps against
250 and 150. ``make shares``: the top's hold buffers 7.33% of its cell area
(7.17% in build B).

Sign-off of build D (``signoff run signoff/prach_top.toml -j 8 --record``,
with build D's files; build/signoff/prach_top):

::

  SIGNOFF OPEN prach_top (not signed off): 27 passed; open: drc, levels; not applicable: frozen, antenna, rebuilt, faults, record

=======================  ==========================================  ====================
item                     build D                                     build B (sixth pass)
=======================  ==========================================  ====================
setup at SS              0.0 ps (lockup latch that borrows)          0.0 ps
output setup at SS       +32.9 ps (``_16186_`` to report_data[41])   -
hold at FF               +10.3 ps                                    +4.8 ps
slew (320 ps)            0 pins                                      23 pins at SS
port-register skew       27.5 ps at SS (limit 44.4)                  26.9 ps
clock-pin slew at TT     33.2 ps (limit 60)                          32.2 ps
IR                       VDD 1.982%, VSS 2.055%                      the same
cell area                3,462.1 um2, 21,454 cells                   3,452.5 um2
DRC                      M4.W.3 at 1,610 places (``tool:`` row)      the same
=======================  ==========================================  ====================

The project's checks on build D all pass: flat timing and the arrival table
(above), ``make shares`` (the top's hold buffers 7.33%), ``make ir-sum``
(2.281% on VDD, 2.346% on VSS against 3%), ``make scan-shift`` (2,080 bits
through eight chains, 0 wrong), ``make nested-markers`` (1,610 of 1,610
markers on M4 supply pins of the macros inside the partitions); ``make
xcheck`` reads the RTL only, which has not changed.

What is still open
------------------

* The slice's die-area goal, which the top's ``levels`` item carries.
* M4.W.3 at the top, a ``tool:`` row. The tool has not changed since the sixth
  pass (signoff 1.6d), and its run on build D gave the same 1,610 markers.
* Margins are thin: setup 0.0 ps on a borrowing latch, flat hold +2.2 ps at
  FF, and the ECO met setup on the gating check of ``clock_gate_clone79``
  only in its third round (-2.8 ps in C and -5.7 ps in D after round 2).
* The correlator's pin stands 15 ps after its budget at SS: the budget still
  says 120 ps, and a correlator rebuilt to a later budget, with the top
  after it, would put the pin back on its budget.
* Build D is adopted; build C, whose flat hold missed by 1.3 ps, stays as
  ``build/prach_top.C`` in the build folder.
* The duplicates tool, run on this change (``duplicates --change``), finds two
  pairs: the grouping of loads by place in flow/top_eco.tcl's load-group split
  and lockup-leaf copies (D1), and the same grouping in flow/top_cts.tcl's
  lockup groups (D2). One procedure for the grouping would change the stages'
  inputs and rerun the top's ECO, or its tree and everything after it; it is
  left for the next rebuild of those stages.
