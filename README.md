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

**Status: not signed off.** Release 1.1 is commit 1c55e8e (see Release 1.1
below): `make signoff` in a clean clone of it gave SIGNOFF PASS for the
correlator and SIGNOFF OPEN for the slice and the top, and every project
check passed (runs/release_1.1.rst). The top is the seventh pass's build D
(runs/seventh_pass.rst).

* The correlator is **SIGNOFF PASS**, with `--release` too (28 passed in the
  clone, whose lock check has nothing to compare): its clock ECO and branch
  moves took its register spread from 114.6 to 80.5 ps, and a rail mend on
  the routed database took its VDD drop from 0.574% to 0.299%, with setup
  +3.2 ps and hold +5.6 ps.
* The slice is SIGNOFF OPEN on its die-area goal alone (5,331.7 um2 against
  5,300). An eighth-pass slice with a 0.9 um core margin (79.992 x 66.0 um,
  5,279.5 um2) is SIGNOFF PASS on its own, and in the ninth pass the top on
  it (build E3) reached SIGNOFF OPEN on the M4.W.3 tool row alone, with
  every project check passing. That slice's floorplan puts the weight macros
  18 nm off the site grid, so CI's floorplan check fails on it, and it is not
  adopted (runs/ninth_pass.rst; its flow stands on branch `eighth-pass`).
  Branch `ninth-pass` starts the slice's core on a site (margin 0.918 um),
  which puts the macros on the grid. Its slice is SIGNOFF PASS on its own
  (80.028 x 66.0 um, 5,281.8 um2, setup +19.4 ps, hold +8.6 ps); the top's
  rebuild on it had not finished when this was written.
* The top (build D) is **SIGNOFF OPEN** on two items: DRC rule M4.W.3 at
  1,610 places on the M4 supply pins of the macros inside the partitions,
  which the assembled GDS does not draw (a `tool:` row; `make nested-markers`
  stands in and passes), and `levels`, which carries the slice's OPEN
  verdict. Setup meets (0.0 ps, a lockup latch that borrows), hold +10.3 ps
  at FF, no pin over the slew limit (23 in the sixth pass), port-register
  skew and clock slew pass, IR, routing and LVS pass.
* Every project check passes: flat timing in both modes at both corners
  (hold +2.2 ps at FF, from -12.7 ps in the sixth pass), the clock arrival
  table (skew 93.4 ps at SS against 100, from 108.9 ps; insertion 517.9 ps),
  the shares, the IR sum, the scan shift, the four-state check and the
  nested-marker check.

## Targets and results

Figures come from the runs named in the last column (run records in runs/,
the table of runs in runs/runs.rst). Timing is at SS (0.63 V, 100 C) for
setup and FF for hold, on extracted parasitics with 5% OCV and the
specification's uncertainty, unless the row says otherwise. The current
figures are those of release 1.1's sign-off run (`make signoff` at commit
1c55e8e, runs/release_1.1.rst): the top is build D (runs/seventh_pass.rst),
the correlator has its rail mend (runs/sixth_pass.rst), and the slice is
the third pass's. Earlier figures are given where they show the trend.

| target | limit | measured | run |
|---|---|---|---|
| clock | 888 ps at SS, hold at FF | slice +19.1 ps setup, +5.9 ps hold; correlator +3.2 ps, +5.6 ps; top setup met (worst 0.0 ps, `u_correlator/scan_out[3]` into a lockup latch that borrows), hold +10.3 ps at FF, on the partitions' Liberty views (sixth pass +4.8 ps, fifth pass B3 setup -10.4 ps, fourth pass -87.6 ps) | `signoff run` of each level |
| flat timing | closes in both modes at both corners | passes: setup met in both modes; hold +11.8 ps at SS and +2.2 ps at FF (func), +11.8 and +5.6 ps (shift); every partial-sum hop meets hold by at least 84.1 ps at FF (sixth pass -12.7 ps at FF on tone inputs) | `make flat-timing`, runs/flat/ |
| tone throughput | at most 67 cycles a tone | 64 cycles | bench `test=workload` |
| report deadline | 80,000 cycles after the last tone | 51,213 cycles | bench `test=workload` |
| slice cells (estimate 21,000) | 42,000 x 1.5 at synthesis | 18,371 at `LANES = 2` | `signoff run signoff/prach_slice.toml` (size) |
| correlator cells (estimate 20,000) | 40,000 x 1.5 at synthesis | 37,671, about twice the estimate (doc/plan.rst, sizes) | `signoff run signoff/prach_correlator.toml` (size) |
| top cells (estimate 11,000) | 22,000 x 1.5 at synthesis | 10,837 | `signoff run signoff/prach_top.toml` (size) |
| die area | slice 5,300, correlator 20,350, top 52,800 um2 | 5,331.7 (over), 20,142, 52,741 | `signoff run` (goals) |
| clock insertion, skew | 590 ps, 100 ps | flat at SS: slice flops 418.3 to 466.3 ps, correlator flops 389.6 to 466.1 ps, top flops 420.0 to 483.0 ps; insertion 517.9 ps, skew 93.4 ps at SS and 69.3 ps at FF (sixth pass 108.9 ps, fifth pass B3 138.3 ps) | `make clock-arrivals`, runs/flat/clock_arrivals.rst |
| assumed latency | each instance within 25 ps at SS and FF | slices 238.6 to 245.9 / 152.2 to 155.8 ps against 250/150, correlator 135.0/79.6 ps against 120/75 (the top's ECO aims it 15 ps after its budget at SS, runs/seventh_pass.rst) | `make clock-arrivals` |
| port-register skew | 44.4 ps | slice passes; correlator 31.6 ps; top 27.5 ps at SS (sixth pass 26.9 ps, fifth pass B3 47.9 ps at 12 late registers) | signoff `clocks` |
| clock slew | 60 ps at TT | slice passes; correlator 52.3 ps; top 33.2 ps (sixth pass 32.2 ps, release 1.0 98.3 ps at 12 lockup latches) | signoff `clocks` |
| data slew | 320 ps | passes at every level (sixth pass: top 23 pins at SS and 30 at FF on the scan-enable tree) | signoff `electrical` |
| hold buffers | under 10% of cell area at each level | slice 6.25%, correlator 6.13%, top 7.33% | `make shares` |
| SLVT | at most 25% of cells | slice 0%, correlator 0.71%, top 0% | `make shares` |
| IR drop | 0.5% per partition, 2.5% at the top, 3% per rail | slice 0.25/0.29%, correlator 0.30/0.27% (0.574% VDD before its rail mend), top 1.98/2.05%; sum 2.281% VDD and 2.346% VSS | signoff `ir`, `make ir-sum` |
| routing, DRC and LVS | clean | routing and LVS clean at every level; DRC clean at the slice and the correlator; the top's DRC fails rule M4.W.3 at 1,610 places, all on M4 supply pins of the macros inside the partitions, which the assembled GDS does not draw (a `tool:` row; `make nested-markers` stands in) | signoff `routing`, `drc`, `lvs` |
| scan shift | every chain shifts | 2,433 cycles through 8 chains, 2,080 bits compared, 0 wrong | `make scan-shift` |
| mutants | 26 of 30, 14 of 20 in control | passes at every level | signoff `mutants` |
| coverage | 90% of lines and branches | passes at every level | signoff `coverage` |

## Building and testing

The test command, which `.ci/run` runs after installing what it needs, is

    make ci

It runs the reference model's own checks, `signoff run --only
lock,design,bench,coverage,mutants` at every level, the four-state reset check
in Icarus, the bench runs beyond sign-off's twelve (`make bench-extra`, with
`make bench-extra-test` failing it on an altered case), the slice flow through placement with its constraint, macro, grid
and floorplan checks, and `signoff run --early` at every level. It takes about
15 minutes.

    make signoff

rebuilds every level to GDS and its views, runs `signoff run` on each level
and then the project's own checks (`make project-checks`: flat timing, the
clock arrival table, the hold-buffer, SLVT and utilization shares, the IR sum,
the scan shift simulation, the four-state check, the bench runs beyond
sign-off's twelve, and `make nested-markers`,
which stands in for sign-off's DRC rule M4.W.3 at the top; `make
nested-markers-test` shows it failing on bad inputs). It takes several hours
outside CI. `make handoff` then gathers the views for chip integration under
build/handoff/ (doc/integration.rst).

Other targets: `make model` and `make cases` (the reference model and the
bench cases), `make synth`, `make place`, `make layout` (the partitions to
their views), `make top` (the top to GDS), `make view-check` (each partition's
Liberty views against its own extracted timing) and `make pictures`. Every
result is written under
`build/`, and each stage reruns when the content of its inputs changes.

Required tools, all used where they are installed: the `signoff` command
(the project's sign-off), Yosys with read_slang, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout, GNU make, and Python 3 with NumPy. The
ASAP7 platform files are read from `$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `prach_pkg` holds `LANES` |
| tb/ | the top-level testbench and the register-file models |
| model/ | the bit-exact reference model and the case generator |
| tests/cases/ | the generated bench cases, and the fault patches under faults/ |
| constraints/ | SDC per level and mode, and the partitions' budgets |
| flow/ | Yosys and OpenROAD scripts, one per stage, and their make rules |
| scripts/ | the project's own checks and the sign-off driver |
| signoff/ | sign-off configurations, the locked limits and the open items |
| doc/ | plan, interface, integration notes, verification and design review |
| runs/ | run records, the sign-off figures and the layout pictures |

## RTL freeze

The RTL is frozen at commit `eb32ecd`. One change has been made since, with
its reason from the first full pass's sign-off: the slice's configuration
port now reaches the weight macros through write registers (setup -19.2 ps
and hold -2.1 ps on `cfg_data` to the macros' write data; commit e6aaf6d).

## Open items

Each stands in signoff/pending with its figure, or is listed here as a
weakness; runs/ninth_pass.rst, runs/eighth_pass.rst, runs/seventh_pass.rst, runs/sixth_pass.rst,
runs/fifth_pass.rst and runs/clock_eco.rst give the diagnoses.

* Top DRC rule M4.W.3 (`tool:`): the assembled GDS has no layout for the
  SRAM and register-file macros inside the partitions, so the M4 enclosures
  of their macro-grid vias stand alone there; each partition's own DRC, which
  takes the macros as their LEF pins, passes. `make nested-markers`
  (scripts/nested_macro_markers.tcl) stands in and passes: all 1,610 markers
  lie on the macros' M4 supply pins. Drawing the macros' LEF supply pins into
  the partitions' GDS was tried in the eighth pass and made the partitions'
  own drc and lvs fail, since sign-off then no longer takes the macros as
  black boxes (runs/eighth_pass.rst). The one cure in our own layout, a via
  with a 72 nm enclosure inside the pin, holds one cut where the kit's rule
  via has two, so it would halve every macro pin's supply cuts; it was not
  made (runs/ninth_pass.rst).
* Die-area goal of the slice (5,331.7 um2 against 5,300): the write registers
  ahead of the weight macros took 1.6% of the slice where the outline allowed
  1% for port registers. The utilization target was kept. Two narrower
  slices were built in the eighth pass. With a core margin of 0.81 um
  (5,239.1 um2) a row ran under the weight macros and the clock root's pad
  in it broke the slice's IR share (0.586% against 0.5). With 0.9 um
  (5,279.5 um2) the slice passes its own sign-off, and the top's ECO on it
  stopped in its second round on congestion (GRT-0232): the first round's
  hold buffers on tone inputs of slice 0 had their nets rerouted the long
  way round (one of 161 um took 1,880 to 2,013 um), and setup missed by 621
  ps. A rerun with the west column kept clear of new cells missed by 2,114
  ps and was stopped. In the ninth pass the top's ECO kept that repair out of
  the north band and closed (build E3: setup 0.0 ps, hold +10.1 ps, flat hold
  +5.6 ps at FF, flat skew 99.5 ps), and the top's sign-off was OPEN on the
  tool row alone. But flow/floorplan.tcl snaps the macros from the requested
  margin of 0.9 um while the core starts at the next site (0.918 um), so
  they stand 18 nm off the site grid and CI's floorplan check fails. The
  fix, a core that starts on a site (branch `ninth-pass`), moves the macros
  and rebuilds the slice and the top (runs/ninth_pass.rst).
* An occasion that opens while another is still open closes the open one with
  every job lost, so it gives no detection, only flagged end markers. The case
  lost_close covers it. Sign-off takes twelve bench runs, so it runs in `make
  bench-extra` instead, on the RTL only (no netlist or mutant run).
* The views' input constraints carry no OCV and their outputs one late arc
  only (runs/view_check.rst); flat timing, which reads the netlists, is the
  check for paths across the partitions.
* The correlator is about twice its cell estimate, mostly the detection
  engine's shared complex multiplier (doc/plan.rst).
* The top's setup meets with no margin (0.0 ps at SS on a scan path into a
  lockup latch that borrows; the latch's next path has the rest), and its ECO
  rounds met setup only in their third round: the gating check of
  `clock_gate_clone79` missed by 2.8 to 5.7 ps after the rounds before.
* The correlator's pin stands 15 ps after its assumed latency at SS (135.0
  against 120 ps) and 4.6 ps at FF, within the 25 ps that the arrival table
  allows: its own tree came out about 50 ps shorter than planned, and a later
  budget would rebuild it and the top. The correlator's sign-off times it at
  its budget; the top's sign-off and flat timing time it where it is.
* Flat hold at FF has 2.2 ps of margin, after an ECO hold repair that counts
  the top's inputs from the block's mean clock arrival rather than the top's
  own (35 ps earlier); the top's own sign-off does not see that lead.

## Release 1.1

Release 1.1 is commit 1c55e8e: the third pass's slice, the correlator with
its clock ECO and rail mend, and the seventh pass's top (build D). It is
**not signed off**. `make signoff` ran once in a clean clone of that commit
(build folder of these runs, nothing rebuilt but the slice's Liberty views,
which came out identical), and `signoff run --release` ran on every level
beside it (runs/release_1.1.rst):

| level | `make signoff` | `--release` | what is not signed off |
|---|---|---|---|
| prach_slice | SIGNOFF OPEN | FAIL | die-area goal (5,331.7 um2 against 5,300) |
| prach_correlator | SIGNOFF PASS | PASS | nothing |
| prach_top | SIGNOFF OPEN | FAIL | DRC rule M4.W.3 on the nested macros' pins (a `tool:` row; `make nested-markers` stands in and passes), and `levels`, which carries the slice's goal |
| project checks | PASS | | flat timing, clock arrivals (skew 93.4 ps), shares, IR sum, scan shift, four-state check and nested markers all pass |

`--release` fails on every item still pending, and on nothing else.

The hand-off views are gathered by `make handoff` (scripts/handoff.sh) from
the builds and the flat timing run: the assembled GDS, netlists, SPEF per
corner and SDC per mode of the top, and for each partition its LEF, Liberty
views at SS, TT and FF, netlist, SPEF and SDC with budgets
(doc/integration.rst). `make signoff` rebuilds every input from committed
files before `make handoff`. `make handoff` ran in the release clone after
`make signoff`, at commit 2336977, whose only change mends its order check
(runs/release_1.1.rst), and gathered 31 files with their manifest.

## Release 1.0

Release 1.0 is commit 4e5a2c1, the flow of the fourth pass's top on the
third pass's partitions. It is **not signed off**. `make signoff` ran once in
a clean clone of that commit (build folder of these runs, nothing rebuilt),
and `signoff run --release` ran on every level beside it
(runs/release_1.0.rst):

| level | `make signoff` | `--release` | what is not signed off |
|---|---|---|---|
| prach_slice | SIGNOFF OPEN | FAIL | die-area goal |
| prach_correlator | SIGNOFF OPEN | FAIL | setup, port-register skew, clock slew, VDD drop |
| prach_top | SIGNOFF FAIL | FAIL | failed: lockup latches' clock slew, `record`, and four stale pending rows; open: setup, slew and unbuffered ports, levels, and LVS and DRC on the black-box GDS (below) |
| project checks | FAIL | | flat timing (setup and hold) and clock skew; xcheck, shares, IR sum and scan shift pass |

At the release commit the top's configuration named its black-box GDS, so lvs
and the cell comparison in drc failed, and the pending rows for routing, port
skew, the correlator's LEF and the die-area goal, which no longer failed,
counted as failures. Commit 4f4c86e points sign-off at the assembled GDS, on
which lvs passes, and removes those rows; it changes no design file. Its
record that drc passed there was wrong: rule M4.W.3 failed at 1,610 places
under a pending row written for other markers (see the open items).
`--release` fails on every item still pending.

`make handoff` ran in the release 1.0 clone after `make signoff` and gathered
31 files; those views hold the third pass's correlator, without its clock ECO.
