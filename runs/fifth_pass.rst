Fifth pass: the top on the correlator with its clock ECO
========================================================

The fourth pass's top (runs/fourth_pass.rst) missed setup by 87.6 ps on the
tone inputs, left 64 tone ports unbuffered and 42 pins over the slew limit,
and its lockup latches took 98.3 ps of clock slew. The correlator had since
gained its clock ECO (runs/clock_eco.rst). This pass changed the top flow at
each of those causes and built the top twice at eight threads:

* build A, in the main build folder, on the correlator with its clock ECO as
  recorded (commits f6357e6 to 86149f7), taken to sign-off of its timing,
  electrical and clock items and to flat timing;
* build B, on a separate build folder, on the correlator with the clock ECO's
  branch moves (runs/clock_eco.rst, "Branch moves") and with the ECO changes
  that build A's sign-off called for.

Changes in the top flow
-----------------------

* Shared tone inputs (flow/top_place.tcl). Each of the 95 input ports that
  feeds a slice pin and the decoder keeps its port buffer, held at the port,
  on the slice pin and on a repeater; the repeater, which the placer puts
  where it likes, drives the decoder's loads. The fourth pass had the slice
  pin on the port's own net (64 unbuffered ports) and the port buffer
  driving 49.8 fF down to the south band.
* Lockup leaves (flow/top_cts.tcl). A lockup leaf whose latches stand in
  more than one group gets a copy of its buffer for each further group. The
  stage made six copies in build A, but it passes over a leaf that also
  drives the tree builder's dummy loads, and those leaves were the ones that
  failed (below).
* ECO rounds (flow/top_eco.tcl). Every round repairs slew, capacitance and
  setup on the last extraction before it repairs hold, and slew again after
  the hold repair; rounds go on until setup, hold and slew are met or the
  round limit is reached. In the fourth pass only the first round repaired
  setup, on estimated wires for the nets it had just made.
* The ECO's detailed route runs again when the router stops on a pin without
  an access point (DRT-1231): build A's first round stopped on ``_19370_/D``,
  a pin of a net that the ECO had not touched, and routed clean once that
  net's wires were taken out too.
* The clock ECO stage's output takes the time of its run (flow/flow.mk): its
  copy of an unchanged database kept the input's date, and the slice's stage
  ran again on every ``make``.

Build A
-------

=================================  ==========================================
stage                              figures (build A)
=================================  ==========================================
placement                          13,643 cells, setup -10.3 ps (estimated);
                                   95 shared inputs with a repeater
tree                               top flops 428.4 to 484.8 ps at SS (mean
                                   464.8), 252.8 to 303.6 ps at FF; slice pins
                                   254.9 to 255.7 ps against 250; 2,043 hold
                                   buffers; 6 lockup leaf copies
global route                       setup -64.2 ps, hold -44.9 ps before
                                   repair; -14.6 ps and +11.6 ps after, 74
                                   hold buffers
detailed route                     15,684, 3,565, 2,453, 109, 0 markers in
                                   five iterations (30 minutes)
routed, extracted                  setup -55.5 ps at SS (TNS -6,340.6), hold
                                   +1.9 ps at FF
ECO round 1                        setup -41.9 ps, hold +1.6 ps, 162 pins
                                   over the slew limit
ECO round 2                        setup -35.8 ps, hold -6.5 ps, 99 pins
ECO round 3                        setup -18.6 ps, hold +9.6 ps, 121 pins
=================================  ==========================================

The route stage took 2,227 s, against 7,249 s in the fourth pass. The figures
of each row are the flow's own, from build/prach_top/reports.

Sign-off of build A's timing, electrical and clock items
(``signoff run signoff/prach_top.toml -j 4 --only slack,electrical,clocks
--out build/signoff_try/top5``):

====================  ===============================================  ===============================
item                  build A                                          fourth pass
====================  ===============================================  ===============================
setup, func SS        -18.4 ps, 47 of 12,703 endpoints, 319.6 ps in    -87.6 ps, 106 endpoints
                      all (``_16446_/QN`` to ``_17034_/D``)
hold                  met                                              met
slew                  11 pins at SS, 34 at TT, 121 at FF, all SE pins   42 pins, 775 ps
                      on 8 scan-enable nets; worst
                      ``clock_gate_clone83/SE``, 333.7 ps at SS and
                      349.0 ps at FF against 320
unbuffered ports      met                                              64 tone ports
clock-pin slew, TT    101.7 ps at 15 lockup latches                    98.3 ps at 12
port-register skew    56.7 ps at SS (``_16454_``, 410.0 ps against a   met
                      mean of 466.7)
====================  ===============================================  ===============================

What build A showed:

* The slew misses are the SE pins of the scan-enable tree: 49 clock-gate
  copies and flops on one BUFx24 (``wire6889``) over 60 x 34 um, and seven
  nets like it. repair_design found them in every round (40 and 33 slew
  misses in round 3) and inserted nothing on them.
* The lockup leaves that failed were the ones that the tree stage passed
  over: one leaf at x = 96.8 um on the south band's first row drove seven
  latches from x = 23.6 to 126.0 um at y = 24 um; another drove two latches of
  slice 2 at x = 263 um and the correlator's eight at x = 335 um on the south
  edge. Both also drove dummy loads of the tree builder, which the split
  counted as other sinks.
* One port register, ``_16454_``, hangs on an early leaf.

Flat timing of build A, with the correlator and top read from their
sign-off runs (``build/signoff_try/corr_record`` and ``top5``) and the slice
from the release run (``make flat-timing clock-arrivals`` with
``FLAT_DIR=build/flat_timing_main5``):

=====================  ======================  ======================
check                  build A                 fourth pass
=====================  ======================  ======================
func SS setup          -18.4 ps (TNS -284.5)   -67.4 ps (TNS -3,069.4)
func SS / FF hold      -16.2 / -11.5 ps        +12.2 / -5.5 ps
shift SS / FF hold     -10.4 / -8.8 ps         -3.3 ps at FF
skew at SS / FF        121.8 / 93.7 ps         115.5 / 93.4 ps
insertion at SS        532.5 ps                526.8 ps
=====================  ======================  ======================

The flat hold misses are tone inputs into the decoder's registers
(``tone0_info[12]`` to ``_16475_/D``). Their input delay counts from the
register nearest the mean clock arrival, and in the flat session that mean
takes in every partition's registers, whose correlator part starts at
376.6 ps: the reference register's clock came at 407.8 ps there, against
432.9 ps at the top's own sign-off, where the same path meets hold by 9.7 ps.
The correlator's registers spread over 109 ps by themselves, which also sets
the flat skew.

Build B
-------

Build B ran ``make top`` on a separate build folder at the flow of commit
704e31c, on the correlator with its branch moves (runs/clock_eco.rst), and
its results were moved into the main build folder, where every stage's stamp
holds at commit 63dedd1. Build A's sign-off had called for three further
changes, all in the ECO stage (flow/top_eco.tcl), and for five rounds in
place of three:

* Nets that keep slew misses after repair_design get a buffer for each group
  of their loads (15 um groups), since repair_design inserted nothing on the
  scan-enable nets in build A.
* Lockup leaves get a copy for each group of latches away from the leaf
  buffer, with the tree builder's dummies left on the leaf, before the first
  round.
* A port register more than 12 ps inside the skew limit ahead of the mean
  gets clock buffers in front of its clock pin, as many as bring it nearest
  the mean at SS and FF.

=================================  ==========================================
stage                              figures (build B)
=================================  ==========================================
placement                          13,588 cells, setup +55.8 ps (estimated)
tree                               top flops 425.0 to 484.8 ps at SS (mean
                                   466.3), 251.6 to 305.6 ps at FF; slice pins
                                   249.9 to 250.6 ps against 250, correlator
                                   120.9 against 120; lockup latches 187.2 to
                                   211.2 ps; 5 lockup leaf copies
global route                       setup -57.1 ps, hold -85.7 ps before
                                   repair; -92.3 ps and +12.9 ps after
detailed route                     12,129, 2,788, 1,678, 51, 8, 5, 5, 0
                                   markers in eight iterations (route stage
                                   3,009 s)
routed, extracted                  setup -154.0 ps at SS (TNS -1,088.9), hold
                                   -28.9 ps at FF
ECO, before round 1                4 lockup leaf copies; ``_16454_`` (46.9 ps
                                   ahead at SS) takes two clock buffers; 20
                                   hold buffers off paths missing setup by
                                   more than 60 ps
ECO round 1                        setup -71.0 ps, hold -12.7 ps, 9 pins over
                                   the slew limit; 6 buffers for the load
                                   groups of 16 nets
ECO round 2                        setup -6.3 ps, hold +10.0 ps, 6 pins
ECO rounds 3 to 5                  setup met, hold +10.0 ps at FF, 6 pins;
                                   rounds 4 and 5 changed nothing
=================================  ==========================================

The worst path after round 1 ran from ``tone0_data[68]`` through its port
buffer ``input487``, which drove 59.9 fF: the placement stage's repair,
whose setup repair may remove buffers, had taken out 93 of the 95 tone
repeaters (two were left in 5_place.odb), and the hold repair had then put
hold buffers for the decoder's
registers in the west column, 45 um from the port buffer, on a route that
detoured. The six slew misses that stayed are the inputs of such hold
buffers (``hold4993/A`` at 651.5 ps, ``hold4909/A``, ``hold5064/A``,
``hold5069/A``, ``hold4808/A``, ``hold5150/A``), each on a net of two loads,
a slice pin and the hold buffer, driven by a tone port's buffer; the ECO's
load groups need four loads and leave them alone.

Sign-off of build B (``signoff run signoff/prach_top.toml -j 12``, stopped
once these items had reported): setup -10.4 ps at SS from ``tone0_info[1]``
to ``u_slice0/tone_info[1]``, 5 of 12,589 endpoints and 36.5 ps in all, where
the ECO's own extraction read setup as met; hold met; 6 slew pins (the hold
buffers' inputs above, 651.5 ps at worst); and the parasitics item failed on
four nets without wires, ``eco_lockup_leaf_1_net`` to ``_4_net``. The ECO had
made the lockup copies before its first incremental global route started, so
the router never saw those nets, and the detailed route left them unrouted
without a message. IR, mutants, bench, coverage, rtl, structure, crossings,
design, grid, placement and corners passed before the run was stopped.

The ECO was changed for build B's second ECO run (B2), which starts again
from build B's routed database:

* The clock mends run inside the first round's incremental global route, and
  a net with a driver and a load but no wires after a round's detailed route
  stops the stage.
* A load that stands alone far from its driver on a net with a slew miss gets
  a buffer half way.
* A round that changes nothing ends the ECO, since rounds 4 and 5 of build B
  each took a detailed route of ten minutes for no change.

The second ECO run (B2) routed the lockup copies and went from -71.6 ps of
setup, -11.4 ps of hold and 10 slew pins after round 1 to -3.6 ps, +9.4 ps and
8 slew pins after round 2. The far-load buffers did not come: the loads
counted on those nets leave out partition pins, so each net had one load and
was passed over. In round 3, after two hold buffers, the slew repair stopped
on a net whose global route it could not rebuild (RSZ-0074, ``net3568``, 34
pins), and the stage failed. The ECO now reports such a stop and goes on, and
a lone far load counts on a net whose other loads are partition pins; a third
ECO run (B3) starts again from build B's routed database.

Build B3
--------

The third ECO run (B3) on build B's routed database, at the flow of commit
1818352, finished the top:

=================================  ==========================================
stage                              figures (B3)
=================================  ==========================================
ECO, before round 1                4 lockup leaf copies and two clock buffers
                                   ahead of ``_16454_``, inside the first
                                   incremental route; 20 hold buffers off
                                   failing paths
ECO round 1                        setup -152.7 ps, hold -10.3 ps, 17 slew
                                   pins; 20 buffers for load groups and far
                                   loads
ECO round 2                        setup -76.2 ps, hold +8.1 ps, 5 slew pins
ECO round 3                        setup met, hold +8.3 ps, 0 slew pins (the
                                   slew repair after the hold repair stopped
                                   on RSZ-0074 again, and the round went on)
=================================  ==========================================

Sign-off of B3 (``signoff run signoff/prach_top.toml -j 14 --only
slack,electrical,parasitics,clocks,routing,lvs,placement``; a run with
``--only`` gives no verdict):

====================  ==============================================
item                  B3
====================  ==============================================
setup, func SS        -10.4 ps, 4 of 12,589 endpoints, 35.9 ps in all,
                      ``tone0_info[15]`` to the decoder's clock-gate
                      enable ``u_cfg_decoder.u_gate_packet.u_icg/ENA``
hold                  met: +27.4 ps at SS, +15.9 at TT, +10.1 at FF
slew                  3 pins at each corner; ``hold8688/A`` 547.6 ps at
                      SS, ``slew_split_2_2/A`` 460.1 ps
parasitics            every loaded net has parasitics
clock-pin slew, TT    met, 29.2 ps at worst (``_18022_/CLK``); the
                      lockup latches' 101.7 ps of build A is gone
port-register skew    47.9 ps at SS and 46.2 ps at TT against 44.4 (FF
                      43.8 ps, met): 12 of 571 registers at SS, the worst
                      ``_16480_/CLK`` at 514.5 ps against a mean of 466.6,
                      late; the ECO delays early ones only
routing, LVS          pass (routing 6 of 6, lvs 7 of 7)
placement             pass
====================  ==============================================

Flat timing of B3 (``make -j4 flat-timing clock-arrivals``, with the slice
from the release run, the correlator from ``corr_branch2`` and the top from
the run above; runs/flat/) passes in both modes at both corners for the first
time: func SS setup met (the worst paths, at 0.0 ps, borrow time at lockup
latches), hold +12.0 ps at SS and +1.6 ps at FF in func mode, +12.0 and
+4.1 ps in shift mode; every partial-sum hop meets hold by at least 88.0 ps at
FF. The clock arrival table fails on skew: 138.3 ps at SS and 106.8 ps at FF
against 100, from the correlator's registers (376.2 to 452.8 ps at SS, 76.6 ps
of spread after the branch moves, from 109.0 in build A) to the top's (407.5
to 514.5 ps); insertion 550.6 ps within 590; every clk pin within 25 ps of its
assumed latency (slices 242.2 to 246.9 ps at SS and 152.2 to 156.3 ps at FF
against 250 and 150, the correlator 119.1 and 68.3 ps against 120 and 75).

On B3, ``make shares`` passes (top hold buffers 8.37% of cell area, no SLVT)
and ``make scan-shift`` passes (17,384 scan flops on the chains, 2,080 bits
compared, 0 wrong). The top's IR drop and DRC were not run on B3.

What is left
------------

* Top setup, -10.4 ps on tone inputs into the decoder. The placement
  stage's repair removed 93 of the 95 tone repeaters (two were left in
  5_place.odb), so the port buffers drive the decoder's hold buffers across
  the west column. Holding the repeaters from buffer removal is a placement
  change and rebuilds the top from placement.
* Top slew, 3 pins: a hold buffer's input and a load-group buffer's input
  on the same kind of tone net.
* Top port-register skew: 12 late port registers, up to 47.9 ps after the
  mean at SS. The ECO's mend delays early registers; a late one needs an
  earlier leaf.
* Skew over the block: the correlator's earliest registers (376.2 ps) and
  the top's latest (514.5 ps). The correlator's mean insertion is shorter
  than the 345 ps that the top's tree plans for it, so its pin could come
  later; that changes its budget, its views and the top.
* The tree stage's lockup split passes over leaves that drive dummy loads;
  the ECO makes up for it.
