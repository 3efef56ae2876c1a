Eleventh pass: release 1.4's mends and a new layout
===================================================

Release 1.3 showed three faults at the top's ports. This pass mended them in
the RTL, folded release 1.3's ``Ncs`` rule into the RTL, moved the tone
inputs' hold from the top into the slice, and started a new layout of every
level from synthesis in /var/cache/prach-i. The build machine was new, so
every level was built from an empty folder. The slice runs at four threads,
the correlator at ten (six before) and the top at twelve. That machine was
replaced before the correlator's ECO finished, and the layout was started
again from an empty folder, /var/cache/prach-j, at 02:55 UTC on 2026-12-28,
on the same committed tree (75e0e40, whose tests and notes changed later but
no input of a stage).

The three faults
----------------

Each new bench case fails on release 1.3's RTL and passes on main's. The
first lines of the failures, from a Verilator build of the bench on release
1.3's RTL with the new cases:

::

  BENCH FAIL test=scale_edges cycle=8568: report 1 (segment 1, word 1): expected 0012400000080000
    (detection f=0 v=0 best=2 first=2 last=2 advance=0 power=16384), got 001240000007e020 (... power=16129)
  BENCH FAIL test=early_close cycle=21287: report 5 (segment 1, word 5): expected 00001e0000008d40
    (detection f=0 v=0 best=0 first=0 last=0 advance=240 power=1130), got 000939e00000c4a0
    (detection f=0 v=0 best=1 first=1 last=1 advance=207 power=1573)
  BENCH FAIL test=waiting cycle=19502: report 2 (segment 1, word 2): expected 801ff80000000000
    (end f=0 runs=0 incomplete=1 overrun=1 lost=ff ...), got 0009200000006200 (detection f=0 v=0 ...)

* **Input scaling.** prach_corr_scale.sv tested the rounded value's positive
  overflow before the negative range, so a shifted value of -32,769 with its
  round bit set gave +32,767. The negative test now comes first. No other
  rounding in the RTL saturates after it.
* **A tone just after an early closing beat.** The swap command reaches a
  slice three cycles after the closing beat, and the next tone may come one
  cycle after it, while beam 0 of that tone was read ahead from the old set.
  A swap taken in a tone's last cycles cleared ``ready`` until the tone ended,
  so the next beat was neither taken nor counted. Now a later arm gives each
  slice the closing tag (command 0x81), each slice watches its own bus for
  the closing beat, and a spare copy of beam 0 of the shadow set is kept
  staged, so the next tone takes the new set from its first cycle. A beat
  that finds no staged copy is counted as early.
* **An occasion dropped while the link is idle.** The schedule kept one
  pending detection, and a close overwrote one that an opening had already
  marked lost. Lost waiting occasions now keep their place in a queue and
  send their end markers in their turn.

A slice-level bench of the early closing beat, outside the project, swept the
gap ``d`` from the closing beat to the next tone: on release 1.3's RTL the
tone took the old set for ``d`` of 1 to 3 and was dropped for 4 to 11, and on
main's it took the new set for every ``d`` from 1 to 20, at ``LANES = 2`` and
at ``LANES = 6``. The same bench put a weight write to beam 0 of the new set
``g`` cycles before the tone: the tone takes the old word for ``g`` up to 3,
is dropped and counted for 4 to 7 (and at 8 for some ``d``), and takes the
new word from 9, which doc/interface.rst states as a free outcome below nine.

Review of the mended rules
--------------------------

A reviewer with only the requirements and the plan found nine faults in the
first text (doc/design_review.rst, TR1 to TR9). Two changed the RTL:

* The first queue held 16 lost occasions. Openings every ``C`` cycles during
  a detection's last job close 19 at ``C = 64``. The queue now holds
  ``(1600 + 448) / C``, 32 at ``LANES = 2``, against at most 27 closes while
  one waits (doc/plan.rst, Waiting occasions).
* The slices ended their watch at any closing tag and kept the new set for
  three cycles. Only the swap command ends the watch now, and the new set is
  kept four cycles, which covers a bus one cycle ahead of group 0.

A first CTS trial of the slice also showed a path from the configuration
port into the weight macros' read enable, through the spare copy's restart
(setup -96.3 ps at SS). The restart now stops the spare's captures and not
its reads, and setup after CTS came back to +10.2 ps.

The tone inputs' hold
---------------------

The tenth pass swapped 1,209 of the top's tone input buffers for delay cells,
because the slices' views carry no OCV inside the slice. Counted by function
those cells put the top's hold share over 10%. This pass moves that hold into
the slice:

* The tone registers' clock gate is fed from a net higher in the tree
  (``gate_leads`` in flow/levels/prach_slice.tcl), so that their mean lands
  ahead of the flops' mean at SS: 25.7 ps in the trials below, with a target
  of 25 ps. The port-register check allows 44.4 ps. In the build, with a
  target of 20 ps, no net within reach of the gate came nearer than its own
  feed, and the registers stand 5.8 ps ahead (216.8 against 222.6 ps).
* The route stage's own gate trim moves a gate whose flops sit off the mean.
  In the first build it put the tone gate back behind a buffer (-25.1 ps off
  the mean at 10 ps of tolerance), and the ECO then took 2,526 hold buffers
  (8.89% of the cell area at 7_eco2) where CTS had left 1,522. Its tolerance
  is now 28 ps, which leaves a 20 ps lead in place and still moves a gate as
  late as ``u_weights.u_current_gate`` was there (+30.0 ps). In the build no
  gate sat that far off, and the trim moved none.
* ``tone_data`` carries a hold budget of -15 ps from the mean in both modes.

CTS trials of the slice on one placement, each with its own build folder:

=====================================  ==============  ==============  ==============
figure after CTS                       no lead         lead only       lead, budget
=====================================  ==============  ==============  ==============
hold buffers                           1,527           1,522           1,522
of them on ``tone_data``               512 HB4xp67     512 HB4xp67     512 HB4xp67
setup at SS                            +11.8 ps        +10.2 ps        +10.2 ps
tone registers' mean at SS             218.0 ps        192.3 ps        192.3 ps
``tone_data[100]`` hold at FF          +16.3 ps (0)    -               +13.4 ps (-15)
=====================================  ==============  ==============  ==============

The hold in the last row is against the budget in parentheses, so the lead
and the budget leave 28.4 ps at the pin against 0 ps, where the top's ports
stage swaps a buffer below 18 ps. A first budget of -15 ps on every tone
input put delay cells on ``tone_info`` too, whose paths through the
acceptance logic then missed setup by 95.8 ps at the tone gate's enable, so
the budget covers ``tone_data`` alone.

Report deadline
---------------

The cases deadline_f3 and deadline_f4 (``make bench-extra``) lose the closing
beat of an occasion with ``F = 3`` and ``F = 4``, with every job detecting in
all 64 windows (``Ncs = 2``, threshold factor 0) and ``report_ready`` high:

::

  test=deadline_f3  FIGURE report_cycles 77207
  test=deadline_f4  FIGURE report_cycles 78955

In deadline_f4 detection starts 26,080 cycles after the last tone, every job
stalls 56 cycles on its own output, and the last job and the flush take
1,470 and 68 cycles: 26,080 + 31 x 1,656 + 1,470 + 68 + 1 = 78,955. The
plan's old bounds (77,400 and 76,100) left the stalls out. A scratch case
with ``Ncs = 1`` gave 79,167 with ``F = 4``, inside the plan's new bound of
79,321; it was not committed, because the case generator's check of the
intended detections does not hold with one-lag windows.

The layout
----------

The correlator's first route stage stopped at the flow's own guard: setup at
SS after global routing was -49.7 ps against a limit of -30. The worst paths
ran from ``u_accum/lookup_valid_reg``, whose clock came 569.6 ps after the
clock edge, into the occasion counters of the accumulation map, clocked at
471.3 ps (-55.9 ps). The clock ECO after routing moves such branches, so the
guard is now -60 ps and the stage was run again.

In /var/cache/prach-j the correlator's global route gave the same -49.7 ps
and passed the guard.

The slice's first build
~~~~~~~~~~~~~~~~~~~~~~~

CTS found no nearer feed for the tone gate: its registers' mean stood at
216.8 ps at SS against the flops' 223.0 ps, 6.2 ps ahead, with a target of
20 ps. The route stage's gate trim moved no gate (flops' deviation 7.7 ps).
Hold buffers: 2,059 after CTS, 35 more at global route and 541 more in the
ECO. Stage times at four threads, on a machine that also ran the
correlator's ten: CTS 149 s, route 3,158 s, ECO 3,772 s, the slew and clock
ECOs 64 and 85 s.

``signoff run signoff/prach_slice.toml -j 4`` passed every check that it
finished (lock, placement, grid, size, structure, design, equiv, crossings,
LVS, RTL, parasitics, electrical, corners, slack, routing, macros, power,
exceptions, clocks, constrained, SDC, coverage, IR, bench, gatesim, DRC and
mutants, 29 of 30 and 20 of 20) and failed ``goals``: the die was 82.62 x
66.0 um, 5,452.9 um2 against at most 5,300. It was stopped before ``faults``
and ``record``. Its slack: setup +22.3 ps at SS and hold +6.5 ps at FF in
func mode, setup +4,377.9 ps and hold +8.8 ps in shift mode.

The floorplan sizes the die from the cells after synthesis and scan at a
target utilization of 0.54. Release 1.4's RTL gives 2,486.1 um2 there, and
the die came out 2.6 um wider than release 1.3's 80.028 um. The target is now
0.562, which gives 80.028 um (5,281.8 um2) again, with 4,414.1 um2 of rows
against 4,579.3; a floorplan of that tree alone gave it before the rebuild.
The slice was rebuilt from synthesis at 05:42 UTC, beside the correlator's
ECO.

Counted by function (scripts/shares.py) on the first build's final database,
the slice's hold cells were 2,635 (every one a ``hold<N>`` repair buffer, no
other HB cell), 268.9 um2 or 9.26% of its 2,904.0 um2 of cells. Traced
through chains of hold cells (a scratch script, not committed), about 1,020
of them stood on the tone data inputs: 516 between the ``tone_data`` ports
and their input buffers and 505 between those buffers and the tone data
registers. That is the cost of the -15 ps budget on ``tone_data``.
The weight path's next, spare and lane weight registers took about 600 more,
and the configuration and partial-sum inputs 180.

The slice rebuilt
~~~~~~~~~~~~~~~~~

On the new floorplan CTS moved the tone gate's feed: its registers' mean went
from 218.5 to 193.0 ps at SS, against the flops' 219.6 ps and a target of
199.6, so the tone registers stand 26.6 ps ahead. Hold buffers: 1,504 after
CTS (2,059 in the first build), 70 more at global route and 783 more in the
ECO. After global routing setup was +10.1 ps at SS and hold +3.6 ps at FF.
Stage times at four threads: placement 242 s, CTS 461 s, route 3,637 s,
ECO 3,306 s, slew ECO 63 s.

The clock ECO (7_eco3) found 4 setup endpoints below 0 at SS (-26.7 ps) and
moved one load of ``input527`` ahead of its delay cell. Its detailed route
stopped once on DRT-1231 (``u_chain.entry_tag[13]_reg/SE``) and ran again
with that net unrouted; after the moves one path stood within 5 ps of setup,
six nets were routed again, and the stage took 6,952 s at four threads, two
full passes of the detailed router for one edit. The stage's own report at
its end: setup +4.2 ps at SS, hold +6.5 ps at FF, clock-pin slew at most
33.3 ps at TT, port registers at most 26.7 ps off the mean.

``signoff run signoff/prach_slice.toml -j 4 --record`` on the rebuild (11:23
to 11:56 UTC): **SIGNOFF PASS**, 29 checks passed, none failed (frozen,
antenna, rebuilt, levels and record not applicable). Its figures:

::

  setup_slack_func_SS_ns=0.004142  hold_slack_func_FF_ns=0.007866
  setup_slack_shift_SS_ns=4.378373 hold_slack_shift_FF_ns=0.007866
  die_area_um2=5281.848  cell_area_um2=2881.9557  synth_cells=18493  logic_cells=17912
  clock_skew_ns=0.056689  port_skew_ns=0.026718  clock_slew_ps=33.269
  ir_drop_pct=0.2904  power_mw=20.738  drc_violations=0  router_violations=0
  mutants_percent=96.67  control_mutants_percent=100

The flow's own figure after fill was setup -5.6 ps at SS, with SS and FF
loaded in one session; sign-off, one corner a session, gives +4.1 ps.
Counted by function (``scripts/shares.py`` on build/prach_slice/8_final.odb),
its hold cells are 2,357 repair buffers and no other HB cell, 8.35% of
2,882.0 um2 (the first build: 2,635, 9.26%).

The correlator
~~~~~~~~~~~~~~

Stage times at ten threads, beside the slice's four: CTS 767 s, route 4,234
s, ECO 4,396 s (1,301 hold buffers), slew ECO 5,168 s. The slew ECO's
detailed route stopped once on DRT-1231 (a scan enable pin of the
accumulation map left without an access point) and ran again after that net
lost its wires, which the stage allows for. Each ECO stage runs the detailed
router's full iterations over the whole block, 40 to 70 minutes here
against 35 to 55 in runs/rebuild_1.2.rst at six threads.

The clock ECO (7_eco3) was stopped by the end of a session during its
detailed route and started again from 7_eco2.odb at 09:04 UTC on 2026-12-28.
It found 129 setup endpoints below 0 at SS (-28.9 ps), 29 clock pins over
60 ps at TT and two hold endpoints below 5 ps (-1.9 ps at FF), made nine
edits (load moves ahead of delay cells, leaves of their own for far sinks,
one branch split in three groups) and put delay cells on ten hold endpoints.
Its detailed route stopped once on DRT-1231
(``u_detect/u_idft.u_butterfly/part_sum_im[20]_reg/SI``) and ran again. Its
report at the end, SS and FF loaded in one session: setup +5.4 ps at SS, hold
-2.7 ps at FF (TNS -4.8 ps), clock-pin slew at most 41.1 ps at TT, port
registers at most 30.3 ps off the mean; 233 router markers, 225 of them metal
spacing on M1 and M2 between clock nets on their double-spacing rule and the
rails, 8 cut spacing on V5.

The rail mend (7_grid) then lengthened 22 straps, routed 128 signal nets in
their way again, and stopped on DRT-1231 at
``u_accum/u_map/g_half[1].bits[352]_reg/SE``: unlike the ECO stages, it had
no retry. flow/eco_grid.tcl now unroutes that pin's net and routes again, as
they do (commit 435c874). The stage was started again and was running when
this session landed, so the correlator has no final database, views or
sign-off here.

