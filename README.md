# Mudskipper-PRACH

Mudskipper-PRACH is the beamformed PRACH combiner and detector of a 64T64R
radio-unit ASIC, built in ASAP7 for one clock of 1.125 GHz. Four slices each
combine the frequency-domain tones of 16 antennas into eight fixed beams and
pass partial sums along a chain. The correlator at the east end accumulates
the repetitions of each occasion, correlates every beam with the Zadoff-Chu
root, takes a 256-point inverse DFT and tests each cyclic-shift window against
a noise-scaled threshold. The top decodes configuration from the tone bus,
merges detections across adjacent beams and sends 64-bit reports. The slice is
one hardened partition placed four times, and the correlator a second one,
with 16 SRAM macros in all.

![Routed and assembled top, supply straps left out](runs/prach_top_assembled.png)

**Status: release 1.4 is not signed off.** Main holds release 1.4's RTL. It
mends three defects of release 1.3 that the top-level ports show, and the
project's cases for them (`test=scale_edges`, `test=early_close` and
`test=waiting`, doc/verification.rst) pass on the RTL at `LANES = 2` and 6:

1. Input scaling gave +32,767 where the rule `sat16((x + 2^(s-1)) >> s)`
   gives -32,768, for chain sums just below the band (correlator).
2. A tone accepted after an early closing beat on group 0 was combined with
   the weight set of before the swap, or dropped (slice and top).
3. An occasion could close without any end report while `report_ready` was
   high, when a second opening overwrote one that was waiting (correlator
   and top).

How far release 1.4's layout got, from an empty build folder on main
(runs/fifteenth_pass.rst) and the top's route and ECO after it
(runs/sixteenth_pass.rst):

* Slice: **SIGNOFF PASS** (`signoff run signoff/prach_slice.toml -j 2` on
  the build of runs/fifteenth_pass.rst, figures as the fourteenth pass's:
  setup +34.7 ps at SS, hold +3.3 ps at FF, 5,281.8 um2 of die, 2,953.2 um2
  of cells).
* Correlator at 0.52, 20,263 um2 of die: not signed off, on port-register
  skew (53.0 ps against 44.4 at SS). The full sign-off run on its final
  database of runs/fifteenth_pass.rst (`signoff run
  signoff/prach_correlator.toml -j 2`) is SIGNOFF OPEN on that row alone:
  28 checks passed, setup +9.5 ps at SS, hold +4.5 ps at FF. Hold cells were
  6.97% by function on the thirteenth pass's build. The late port registers
  hang on leaves under two trunk buffers of the register tree that stand 40
  to 75 um from their leaves; the setup stage's leaf move
  (flow/eco_skew.tcl) moves none, since each move would cost hold, and a
  trial that moved the two trunks to their leaves ahead of the hold ECO left
  one leaf at 54.1 ps, so it was not kept (runs/sixteenth_pass.rst).
* Top: no final database on main's RTL, so it has no sign-off, and flat
  timing, the clock arrival table, the top's hold-cell share, the IR sum,
  the scan shift, the three cases on the final netlists and the hand-off
  views have not been made. No run of `make signoff` has finished on main.
  Its failing paths run from the `tone0_info` inputs at the north edge
  across the slices to the decoder's registers in the south band, and from
  broadcast nets of the top's own logic. With global routes that weigh
  layer resistance, the route stage read -7.5 ps at SS on global routes
  after its repair (-40.0 ps before this change), -49.8 ps once routed and
  extracted, and the ECO took it to -56.8, -46.7 and -32.6 ps in rounds 1
  to 3 (hold +10.1 ps at FF); round 4 stopped with GRT-0183 in its
  incremental global route. The ECO now routes incrementally without the
  weighing and keeps each round's database; run so on the same routed top
  it reached setup -24.6 ps at SS and hold +10.4 ps at FF after round 5 of build Y2's ECO (the ECO of main's flow, on build Y's routed top), and the stages after it had not ended when the session stopped. Where a repair in the ECO stops with RSZ-0074
  (a net's buffer tree built from its global route misses a load),
  flow/route_mend.tcl runs repair_design again on Steiner trees, or the
  timing repair again without buffering.

The last finished layout is release 1.3's, at commit 8787bad
(runs/release_1.3.rst): SIGNOFF PASS at the slice and its ECO'd correlator,
OPEN at the top on the M4.W.3 `tool:` row alone. It has all three defects
above. Counted by function, its top's hold cells are over the 10% limit
(below). Release 1.3's ECO flow stays in eco/ as a record that runs at
commit 8787bad, and the correlator's rail mend on the routed database
(flow/eco_grid.tcl) stays in flow/ outside the build and runs at commit
60ec3b5; the layout of main needs neither.

Releases: 1.3 at 8787bad (runs/release_1.3.rst), 1.2 at 9f02061 (runs/release_1.2.rst), 1.1 at 1c55e8e (runs/release_1.1.rst), 1.0 at 4e5a2c1 (runs/release_1.0.rst).

## Targets and results

The column "release 1.3" gives the figures of the released layout: the slice
of build F (runs/ninth_pass.rst), the correlator with its rail mend
(runs/sixth_pass.rst) and its ECO (runs/ncs_eco.rst), and the top of build G
(runs/tenth_pass.rst), which the rebuild from an empty folder reproduced byte
for byte (runs/rebuild_1.2.rst). The column "main" gives release 1.4's
figures where a run on main has made them: the slice and the correlator at
0.52 built from an empty folder (/var/cache/prach-build, runs/thirteenth_pass.rst),
the correlator through its hold ECO. Timing is at SS (0.63 V, 100 C) for setup and FF
for hold, on extracted parasitics with 5% OCV and the specification's
uncertainty, unless the row says otherwise.

| target | limit | release 1.3 | main | run |
|---|---|---|---|---|
| clock | 888 ps at SS, hold at FF | slice +19.4 ps setup, +8.6 ps hold; correlator +3.2 ps, +5.6 ps; top setup met (worst 0.0 ps, the correlator's scan outputs into lockup latches that borrow), hold +10.0 ps at FF, on the partitions' Liberty views | slice: +34.7 ps setup, +3.3 ps hold at FF (SIGNOFF PASS, runs/fourteenth_pass.rst); correlator: +9.5 ps setup, +4.5 ps hold at FF (SIGNOFF OPEN on port skew alone, runs/fifteenth_pass.rst); top: no final database, setup -24.6 ps at SS and hold +10.4 ps at FF after its ECO (build Y2) (runs/sixteenth_pass.rst) | `signoff run` of each level |
| flat timing | closes in both modes at both corners | passes: setup met in both modes; hold +4.9 ps at FF (func) and +3.6 ps (shift), +11.8 ps at SS; every partial-sum hop meets hold by at least 100.3 ps at FF | not run: needs the top | `make flat-timing`, runs/flat/ |
| tone throughput | at most 67 cycles a tone | 64 cycles | 64 cycles | bench `test=workload` |
| report deadline | 80,000 cycles after the last tone | a complete occasion 51,213 cycles; the worst case was not measured | worst case bounded at 79,321 cycles (doc/plan.rst, Detection budget): a lost closing beat with `F = 4` and every job detecting in all 64 windows. Measured: 78,955 cycles in `test=deadline_f4` (77,207 in `test=deadline_f3`), on release 1.4's RTL with the merge that skips closed windows | `make bench-extra` (`test=deadline_f4`, `test=deadline_f3`) |
| slice cells (estimate 21,000) | 42,000 x 1.5 at synthesis | 18,371 at `LANES = 2` | 18,824 at synthesis (`size` passes) | `signoff run signoff/prach_slice.toml` (size) |
| correlator cells (estimate 20,000) | 40,000 x 1.5 at synthesis | 37,671, about twice the estimate (doc/plan.rst, sizes) | 39,585 at synthesis (`size` passes) | `signoff run signoff/prach_correlator.toml` (size) |
| top cells (estimate 11,000) | 22,000 x 1.5 at synthesis | 10,837 | 11,361 at synthesis (flow/top_synth.tcl on this landing's RTL, in the last trial of runs/twelfth_pass.rst) | `signoff run signoff/prach_top.toml` (size) |
| die area | slice 5,300, correlator 20,350, top 52,800 um2 | 5,281.8, 20,142, 52,450 | slice 5,281.8 (passes); correlator 20,263 (passes); top not built | `signoff run` (goals) |
| clock insertion, skew | 590 ps, 100 ps | flat at SS: insertion 525.8 ps, skew 99.9 ps at SS and 75.6 ps at FF | not run: needs the top | `make clock-arrivals`, runs/flat/clock_arrivals.rst |
| assumed latency | each instance within 25 ps at SS and FF | slices 233.6 to 235.9 / 148.0 to 150.0 ps against 250/150, correlator 134.0/78.8 ps against 120/75 | not run: needs the top | `make clock-arrivals` |
| port-register skew | 44.4 ps | slice passes; correlator 31.6 ps; top 27.6 ps at SS | slice passes; correlator **53.0 ps, not met** (86 of 2,346 port registers over, the accumulator's map and occasion registers); top not built | signoff `clocks` |
| clock slew | 60 ps at TT | slice passes; correlator 52.3 ps; top 35.2 ps | slice and correlator pass; top not built | signoff `clocks` |
| data slew | 320 ps | passes at every level | slice and correlator pass; top not built | signoff `electrical` |
| hold cells, counted by function (every HB* delay cell, whatever its name, and every `hold<N>` repair buffer) | under 10% of cell area at each level | counted by name only: slice 6.62%, correlator 6.13%, top 8.81%. By function the top is **not met**: its 1,209 tone input buffers swapped for HB2xp67 and HB3xp67 in stage 7_ports add 88 to 106 um2 to its 3,426.1 um2 of cells, about 11.4 to 11.9% from those swaps alone, with the ECO's `eco_lead_N` delay cells on top (from the kit's cell sizes; the database is not on this machine and was not measured again) | slice 8.47% (2,453 repair buffers, no other HB cell, of 2,955.9 um2, on the thirteenth pass's build; the fourteenth's is not counted, since `make shares` needs the correlator's final database too); correlator 6.97% (3,784 repair buffers and 67 other delay cells, of 5,613.0 um2); top **not measured**: not built | `make shares` (scripts/shares.py on the two partitions' final databases) |
| SLVT | at most 25% of cells | slice 0%, correlator 0.71%, top 0% | slice 0%, correlator 1.29%; top not built | `make shares` |
| IR drop | 0.5% per partition, 2.5% at the top, 3% per rail | slice 0.24/0.29%, correlator 0.30/0.27%, top 1.98/2.05%; sum 2.279% VDD and 2.339% VSS | slice and correlator pass; top and sum not made | signoff `ir`, `make ir-sum` |
| routing, DRC and LVS | clean | routing and LVS clean at every level; DRC clean at the slice and the correlator; the top's DRC fails rule M4.W.3 at 1,635 places on the M4 supply pins of the macros inside the partitions (a `tool:` row; `make nested-markers` stands in) | slice: routing, DRC and LVS clean; correlator: routing, DRC and LVS clean; top not built | signoff `routing`, `drc`, `lvs` |
| ECO size | goals set from the change | release 1.3's ECO on the correlator: 17 cells added, none removed, resized or moved, 33 nets rerouted of at most 40; setup and hold as released (+3.245, +5.593 ps) | no ECO: every level is laid out again | `signoff run signoff/prach_correlator_eco.toml` at 8787bad (frozen, goals), runs/ncs_eco.rst |
| scan shift | every chain shifts | 2,433 cycles through 8 chains, 2,080 bits compared, 0 wrong | not run: needs the top | `make scan-shift` |
| mutants | 26 of 30, 14 of 20 in control | passes at every level | passes at every level: slice 29/30, 19/20 and correlator 26/30, 14/20 (`make ci` at 4c9e59e and a8de274), top 28/30, 19/20 (a8de274); survivors in doc/verification.rst | signoff `mutants`, `make ci` |
| coverage | 90% of lines and branches | passes at every level | passes at every level | signoff `coverage`, `make ci` at e074506 |

## Building and testing

The test command, which `.ci/run` runs after installing what it needs, is

    make ci

It runs the reference model's own checks, `signoff run --only
lock,design,bench,coverage,mutants` at every level, the four-state reset check
in Icarus, the bench runs beyond sign-off's twelve (`make bench-extra`, which
`make bench-extra-test` fails on an altered case), the cases of the swap and
waiting-occasion rules at `LANES = 6` (`make bench-lanes6`), `make shares-test`, the
slice flow through placement with its constraint, macro, grid and floorplan
checks, the test of the top ECO's route mend on the placed slice (`make
route-mend-test`), and `signoff run --early` at every level. It takes about 15 minutes
on an idle machine, and took 34 beside two layout runs (4c9e59e).

    make signoff

rebuilds every level to GDS and its views, then runs `signoff run` on each
level and `make project-checks` (flat timing, the clock arrival table, the
shares, the IR sum, the scan shift, the four-state check, the extra bench runs
and `make nested-markers`, which `make nested-markers-test` fails on bad
inputs). A layout that fails stops only what needs it: the other
levels are still built and signed off, and the target then fails. runs/signoff.csv holds the figures that
sign-off's `record` check compares: the slice's from its sign-off run on the
build of runs/fourteenth_pass.rst, the correlator's from its run on the build
of runs/thirteenth_pass.rst (setup -2.1 ps at SS then; the fifteenth
pass's run, +9.5 ps, lies within the 2% that `record` allows). The top has none, since it
has no sign-off on main's RTL; release 1.3's figures, and its ECO levels',
are in the file at 8787bad. It takes several hours outside CI: from an empty folder, about 3.8
hours to the correlator's views through its hold ECO at 14 threads
(runs/thirteenth_pass.rst) and 3.7 hours of the
top's stages after them (runs/rebuild_1.2.rst). `make handoff` then gathers the views for chip
integration under build/handoff/ (doc/integration.rst), and
`scripts/compare_builds.py` compares two build folders by content, dates left
out.

Other targets are `make model`, `make cases`, `make synth`, `make place`,
`make layout` (partitions to views), `make top` (top to GDS), `make
view-check` and `make pictures`. Results go under build/, and each stage
reruns when the content of its inputs changes.

Required tools, used where they are installed, are the `signoff` command
(the project's sign-off, in which only SIGNOFF PASS is signed off), Yosys with
read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, GNU make
and Python 3 with NumPy. The ASAP7 platform files are read from
`$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/, tb/ | SystemVerilog, one module per file (`prach_pkg` holds `LANES`), and the top-level testbench with the register-file models |
| model/, tests/cases/ | the bit-exact reference model and the case generator, and the generated bench cases with the fault patches under faults/ |
| constraints/, flow/ | SDC per level and mode with the partitions' budgets, and the Yosys and OpenROAD scripts, one per stage, with their make rules |
| scripts/, signoff/ | the project's own checks and the sign-off driver, and the sign-off configurations, locked limits and open items |
| eco/ | release 1.3's ECO as a record: its patch and faults, stages, make rules, sign-off configurations and open items, which run at commit 8787bad and are not part of the build |
| doc/, runs/ | plan, interface, integration notes, verification and design review, and the run records, sign-off figures and layout pictures |

## RTL freeze

The RTL was frozen at commit `eb32ecd`. After the first full pass the slice's
configuration port reached the weight macros through write registers
(e6aaf6d). Release 1.4 changes the RTL again, for the three mended rules and
the `Ncs` rule (7264e3a, a122f0f, 8fbf496, 8e8d216, d00d927, c17c85b), and
for the swap judged from group 0 and the merge's flush (60ec3b5, 4fdd798),
and the top's command stages and closing tag for the decode's timing (9f64905,
6b3024b, 7f3e61c).

## Open items

signoff/pending holds the `tool:` row, the correlator's port-skew row, a
row for each of the top's checks that needs its layout, and the project's own
rows under keys without a colon (flat timing, clock arrivals, IR sum, scan
shift, hand-off, and the top's hold-cell share, of main and of release 1.3). Release 1.3's
rows are in eco/pending. The run records give the diagnoses.

* Release 1.4 is signed off at the slice only. The correlator's layout at
  0.52 fails sign-off on port-register skew (53.0 ps against 44.4, on the
  accumulator's map and occasion registers under two trunk buffers that
  stand far from their leaves; a row of signoff/pending). The full sign-off
  run was on its final database (runs/fifteenth_pass.rst).
* One run of `make signoff` from an empty build folder takes longer than a
  session's landing window at the stage times of runs/fifteenth_pass.rst and
  runs/sixteenth_pass.rst: about 3.6 hours to the correlator's views, then
  about 2.5 hours of the top to the end of its ECO, before its ports,
  finish, sign-off and the project's checks.
* When the detailed router stops on a pin without an access point
  (DRT-1231), the ECO stages try again in the same session, and such a try
  has not converged (268, 219 and 202 markers in the correlator); the hold
  and setup ECOs therefore route every net again from fresh global routes
  before their first detailed route, which cleared the clock ECO's 219
  markers. The slew and clock ECOs were not changed, since the slice runs
  them too, and a try in a fresh session is not written yet. The top, which needs both views, is not laid
  out, so release 1.4 has no top-level sign-off, flat timing, clock arrival
  table, scan shift, IR sum, top hold-cell share, final-netlist runs of the
  three cases or hand-off views; each has a row in signoff/pending.
* The top decodes group 0's beat from its port (320 ps into the cycle) into
  the command valid registers in one cycle. Its tree stage meets setup at SS
  on estimated wires, and the routed top misses it (-24.6 ps at SS after its ECO, build Y2 in
  runs/sixteenth_pass.rst); no ECO or sign-off has finished on this RTL.
* The correlator's hold and setup ECO stages (flow/eco_hold.tcl,
  flow/eco_setup.tcl) repeat procedures of flow/eco_clock.tcl and of each
  other, since moving them into a shared file would rebuild every level from
  its clock ECO.
* Counted by function, release 1.3's top holds at least about 11.4 to 11.9%
  of hold cells, over the 10% limit (the row above). Its database is not on
  this machine, so the figure is an estimate from the kit's cell sizes.
* The slice's hold cells come to 8.47% (9.26% and 8.35% in its two layouts
  of the RTL at 8530c71), within two points of the limit, and its sign-off
  hold at FF is +3.3 ps.
* A build from an empty folder takes about 3.8 hours to the correlator's
  views (runs/thirteenth_pass.rst), two thirds of it in the detailed routes
  of its ECO stages.
* The correlator's rail mend is now made on the power grid before placement
  (flow/pdn_mend.tcl). Made on the routed database after the clock ECO
  (flow/eco_grid.tcl, which stays in the tree outside the build and runs at
  commit 60ec3b5), it left 514 router markers, 51 beside the new shapes.
* Mutant survivors that no test answers: the top's merge (bit 56 of
  `~op_select` stuck at 0, which costs a cycle and no report as read from
  the RTL) and the ones listed in doc/verification.rst.
* The top's DRC fails rule M4.W.3 at 1,635 places on the M4 supply pins of the
  macros inside the partitions, which the assembled GDS does not draw (a
  `tool:` row, at release 1.2's top and at the ECO's). `make nested-markers`
  stands in and passes, and three trials found no cure (runs/tenth_pass.rst).
  signoff is still 1.6d.
* Thin margins of release 1.3: the top's setup is 0.0 ps at SS on lockup
  latches that borrow, flat hold at FF is +3.6 ps in shift mode and +4.9 ps
  in func mode, and the flat clock skew is 99.9 ps against 100 at SS
  (runs/release_1.3.rst).
* The correlator's pin stood 14 ps after its budget at SS in release 1.3
  (134.0 against 120 ps, `make clock-arrivals`), within the 25 ps allowed.
* The partitions' views carry no OCV inside the partition, so the top's
  sign-off read the slices' tone-input hold 11.8 to 12.7 ps better than flat
  timing on build F (runs/tenth_pass.rst). Flat timing is the check there.
* Stage 7_ports repeats `read_extracted` and the top's routing-layer setup,
  since moving them to flow/top_setup.tcl would rebuild the top from synthesis.
* The ECO's router checks no corner spacing against the held wires, which
  stand on a special net while it runs; a checker and a repair round after
  the held route (eco/repair_held.sh) mend what it leaves. It is part of
  release 1.3's record in eco/.
* The cases lost_close and deadline_f3/deadline_f4 run only on the RTL in
  `make bench-extra`, since sign-off takes twelve bench runs.
* No register holds an `Ncs` above 139, so the window test's silent arm
  (rtl/prach_window.sv, `silent <= ncs > 139`) is reached by no case. The
  RTL keeps it.
* The correlator is about twice its cell estimate, mostly the detection
  engine's shared complex multiplier (doc/plan.rst).
* Survivors of the mutant draws that no test answers yet are listed in
  doc/verification.rst (Mutants).
