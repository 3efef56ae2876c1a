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

**Status: not signed off.** Main holds release 1.4's design. It mends
rules seen at the ports of release 1.3: input scaling now saturates a chain
sum just below the range to -32,768; every tone that a slice accepts is
combined with the weight set that was active after every earlier beat on
group 0, with the writes of those beats, at every `LANES` and with no
exception; and an occasion that closes is never dropped without a word while
`report_ready` is high, since the merge takes an end marker with no open run
in one cycle. The `Ncs` rule of release 1.3 is in the RTL, and release 1.3's
ECO flow stays in eco/ as a record that runs at commit 8787bad. The slice's
tone registers are clocked ahead of its flops' mean and its tone data carry
15 ps more hold, so that the top needs no delay cell on the tone wires.

Every level is being laid out again for main's RTL in /var/cache/prach-j
(runs/twelfth_pass.rst). The slice, laid out from synthesis on the RTL of
4fdd798, is **SIGNOFF PASS** (`signoff run signoff/prach_slice.toml -j 4
--record`: setup +34.7 ps at SS, hold +3.3 ps at FF, 5,281.8 um2, 8.47% hold
cells by function). The correlator's layout at 0.50 utilization is **SIGNOFF
FAIL** (`signoff run signoff/prach_correlator.toml -j 3 --record`, 26 checks
passed): one scan-input hold endpoint at -1.2 ps at FF, and a die of 20,629
um2 against the goal of 20,350. Laid out again at 0.52 (20,263 um2), with a
hold ECO stage after the clock ECO, it met setup after its tree (+14.5 ps)
but stopped before detailed routing at -67.6 ps after global routing (-145.5
ps after the gate trim), on a butterfly clock branch about 115 ps late on
global routes; that is the next work. The top waits for its views; trials of its placement
and tree on earlier views led to the top RTL and placement changes of this
release (runs/twelfth_pass.rst, The top's decode).

Release 1.3 (commit 8787bad, runs/release_1.3.rst) is SIGNOFF PASS at the
slice and at its ECO'd correlator and OPEN at the top on the M4.W.3 `tool:`
row alone. Its hold-cell share, counted by name as the check then did, was
under 10% at each level; counted by function, its top is over the limit
(below).

Releases: 1.3 at 8787bad (runs/release_1.3.rst), 1.2 at 9f02061 (runs/release_1.2.rst), 1.1 at 1c55e8e (runs/release_1.1.rst), 1.0 at 4e5a2c1 (runs/release_1.0.rst).

## Targets and results

The column "release 1.3" gives the figures of the released layout: the slice
of build F (runs/ninth_pass.rst), the correlator with its rail mend
(runs/sixth_pass.rst) and its ECO (runs/ncs_eco.rst), and the top of build G
(runs/tenth_pass.rst), which the rebuild from an empty folder reproduced byte
for byte (runs/rebuild_1.2.rst). The column "main" gives release 1.4's
figures where a run on main has made them (runs/eleventh_pass.rst, build
folder /var/cache/prach-j). Its slice figures are those of the slice's layout
of the RTL at 4fdd798 (runs/twelfth_pass.rst). Timing is at SS (0.63 V, 100 C) for setup and FF
for hold, on extracted parasitics with 5% OCV and the specification's
uncertainty, unless the row says otherwise.

| target | limit | release 1.3 | main | run |
|---|---|---|---|---|
| clock | 888 ps at SS, hold at FF | slice +19.4 ps setup, +8.6 ps hold; correlator +3.2 ps, +5.6 ps; top setup met (worst 0.0 ps, the correlator's scan outputs into lockup latches that borrow), hold +10.0 ps at FF, on the partitions' Liberty views | slice: +34.7 ps setup, +3.3 ps hold at FF (SIGNOFF PASS); correlator at 0.50: +5.2 ps setup, **-1.2 ps hold at FF** (SIGNOFF FAIL); at 0.52 stopped at -67.6 ps after global routing; top not built | `signoff run` of each level |
| flat timing | closes in both modes at both corners | passes: setup met in both modes; hold +4.9 ps at FF (func) and +3.6 ps (shift), +11.8 ps at SS; every partial-sum hop meets hold by at least 100.3 ps at FF | not run: needs the top | `make flat-timing`, runs/flat/ |
| tone throughput | at most 67 cycles a tone | 64 cycles | 64 cycles | bench `test=workload` |
| report deadline | 80,000 cycles after the last tone | a complete occasion 51,213 cycles; the worst case was not measured | worst case bounded at 79,321 cycles (doc/plan.rst, Detection budget): a lost closing beat with `F = 4` and every job detecting in all 64 windows. Measured: 78,955 cycles in `test=deadline_f4` (77,207 in `test=deadline_f3`), on release 1.4's RTL with the merge that skips closed windows | `make bench-extra` (`test=deadline_f4`, `test=deadline_f3`) |
| slice cells (estimate 21,000) | 42,000 x 1.5 at synthesis | 18,371 at `LANES = 2` | 18,824 at synthesis (`size` passes) | `signoff run signoff/prach_slice.toml` (size) |
| correlator cells (estimate 20,000) | 40,000 x 1.5 at synthesis | 37,671, about twice the estimate (doc/plan.rst, sizes) | 39,585 at synthesis (`size` passes, in the sign-off run of the 0.50 layout) | `signoff run signoff/prach_correlator.toml` (size) |
| top cells (estimate 11,000) | 22,000 x 1.5 at synthesis | 10,837 | 11,361 at synthesis (flow/top_synth.tcl on this landing's RTL, in the last trial of runs/twelfth_pass.rst) | `signoff run signoff/prach_top.toml` (size) |
| die area | slice 5,300, correlator 20,350, top 52,800 um2 | 5,281.8, 20,142, 52,450 | slice 5,281.8 (passes); correlator **20,629, not met** at 0.50 (sign-off run), 20,263 by the floorplan of the layout at 0.52, not yet judged; top not built | `signoff run` (goals) |
| clock insertion, skew | 590 ps, 100 ps | flat at SS: insertion 525.8 ps, skew 99.9 ps at SS and 75.6 ps at FF | not run: needs the top | `make clock-arrivals`, runs/flat/clock_arrivals.rst |
| assumed latency | each instance within 25 ps at SS and FF | slices 233.6 to 235.9 / 148.0 to 150.0 ps against 250/150, correlator 134.0/78.8 ps against 120/75 | not run: needs the top | `make clock-arrivals` |
| port-register skew | 44.4 ps | slice passes; correlator 31.6 ps; top 27.6 ps at SS | slice: passes; others not judged yet | signoff `clocks` |
| clock slew | 60 ps at TT | slice passes; correlator 52.3 ps; top 35.2 ps | slice: passes; others not judged yet | signoff `clocks` |
| data slew | 320 ps | passes at every level | slice: passes; others not judged yet | signoff `electrical` |
| hold cells, counted by function (every HB* delay cell, whatever its name, and every `hold<N>` repair buffer) | under 10% of cell area at each level | counted by name only: slice 6.62%, correlator 6.13%, top 8.81%. By function the top is **not met**: its 1,209 tone input buffers swapped for HB2xp67 and HB3xp67 in stage 7_ports add 88 to 106 um2 to its 3,426.1 um2 of cells, about 11.4 to 11.9% from those swaps alone, with the ECO's `eco_lead_N` delay cells on top (from the kit's cell sizes; the database is not on this machine and was not measured again) | slice: 8.47% (2,451 repair buffers, no other HB cell, of 2,953.2 um2); correlator and top not measured yet | `make shares` |
| SLVT | at most 25% of cells | slice 0%, correlator 0.71%, top 0% | slice: 0%; others not measured yet | `make shares` |
| IR drop | 0.5% per partition, 2.5% at the top, 3% per rail | slice 0.24/0.29%, correlator 0.30/0.27%, top 1.98/2.05%; sum 2.279% VDD and 2.339% VSS | slice: passes; others not judged yet | signoff `ir`, `make ir-sum` |
| routing, DRC and LVS | clean | routing and LVS clean at every level; DRC clean at the slice and the correlator; the top's DRC fails rule M4.W.3 at 1,635 places on the M4 supply pins of the macros inside the partitions (a `tool:` row; `make nested-markers` stands in) | slice: routing, DRC and LVS clean; others not judged yet | signoff `routing`, `drc`, `lvs` |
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
checks, and `signoff run --early` at every level. It takes about 15 minutes
on an idle machine, and took 34 beside two layout runs (4c9e59e).

    make signoff

rebuilds every level to GDS and its views, then runs `signoff run` on each
level and `make project-checks` (flat timing, the clock arrival table, the
shares, the IR sum, the scan shift, the four-state check, the extra bench runs
and `make nested-markers`, which `make nested-markers-test` fails on bad
inputs). It takes several hours outside CI: from an empty folder, about 5
hours to the correlator's views (runs/eleventh_pass.rst) and 3.7 hours of the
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

The `tool:` row stands in signoff/pending, and release 1.3's in eco/pending.
The run records give the diagnoses.

* Only the slice of main's RTL is signed off. The correlator's first layout
  failed sign-off on die area and one hold endpoint; its layout at 0.52
  stopped before detailed routing on setup (runs/twelfth_pass.rst), and the
  top, which needs both views, has run only as trials. Release 1.4 therefore has no top-level
  sign-off, flat timing, clock arrival table, scan shift, IR sum or hand-off
  views, and the hold-cell shares of its correlator and top are not
  measured. The slice's tone inputs carry their own hold (a 20 ps lead of
  the tone registers' clock and a -15 ps budget on `tone_data`), so the
  top's stage 7_ports is expected to swap few buffers; whether the top then
  stays under 10% is open until it is built.
* The top decodes group 0's beat from its port (320 ps into the cycle) into
  the command valid registers in one cycle. In trials on earlier views its
  tree stage met setup at SS with nothing to spare, and once missed by 42.8
  ps before the closing tag took a register of its own; on global routes a
  trial read -27.0 ps at SS after repair, and no detailed route, ECO or
  sign-off has finished on this RTL.
* The correlator's hold ECO stage (flow/eco_hold.tcl) repeats procedures of
  flow/eco_clock.tcl, since moving them into a shared file would rebuild
  every level from its clock ECO.
* Counted by function, release 1.3's top holds at least about 11.4 to 11.9%
  of hold cells, over the 10% limit (the row above). Its database is not on
  this machine, so the figure is an estimate from the kit's cell sizes.
* The slice's hold cells come to 8.47% (9.26% and 8.35% in its two layouts
  of the RTL at 8530c71), within two points of the limit, and its sign-off
  hold at FF is +3.3 ps.
* The clock and slew ECOs run the detailed router over the whole block, and
  after a DRT-1231 retry twice: the slice's clock ECO took 6,952 s for one
  edit. That, more than the stages themselves, keeps a build from an empty
  folder longer than the time between landings.
* The correlator's rail mend is now made on the power grid before placement
  (flow/pdn_mend.tcl). Made on the routed database after the clock ECO
  (flow/eco_grid.tcl, which stays in the tree outside the build and runs at
  commit 60ec3b5), it left 514 router markers, 51 beside the new shapes. The
  correlator's layout with the mend before placement has not reached
  sign-off.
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
