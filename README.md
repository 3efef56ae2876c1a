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

**Status: not signed off.** Release 1.2 is commit 9f02061 (see Release 1.2
below): the ninth pass's slice with its core started on a site (build F) and
the tenth pass's top (build G), with the correlator of release 1.1. `make
signoff` in a clean clone of it gave SIGNOFF PASS for the slice and the
correlator and SIGNOFF OPEN for the top, on the M4.W.3 `tool:` row alone,
and every project check passed (runs/release_1.2.rst). The figures below are
from those runs and the tenth pass's (runs/tenth_pass.rst).

* The slice is **SIGNOFF PASS** (30 passed): 80.028 x 66.0 um, 5,281.8 um2
  against its 5,300 goal, setup +19.4 ps, hold +8.6 ps, IR 0.242% VDD and
  0.290% VSS. Its weight macros stand on the site grid (CI's floorplan check
  passes), since its core margin is 0.918 um, 17 sites.
* The correlator is **SIGNOFF PASS**, unchanged from release 1.1: its clock
  ECO and branch moves took its register spread from 114.6 to 80.5 ps, and a
  rail mend took its VDD drop from 0.574% to 0.299%, with setup +3.2 ps and
  hold +5.6 ps.
* The top is **SIGNOFF OPEN** on one item, DRC rule M4.W.3 at 1,635 places on
  the M4 supply pins of the macros inside the partitions, which the assembled
  GDS does not draw (a `tool:` row; `make nested-markers` stands in and
  passes). The kit's own macro LEF breaks M4.S.2 when those pins are drawn
  (runs/tenth_pass.rst). Setup meets (0.0 ps, a lockup latch that borrows),
  hold +10.0 ps at FF, no pin over the slew limit; port-register skew, clock
  slew, IR, routing and LVS pass.
* Every project check passes on build G: flat timing in both modes at both
  corners (hold +5.3 ps at FF in func and +3.6 ps in shift), the clock arrival
  table (skew 99.9 ps at SS against 100; insertion 525.8 ps), the shares, the
  IR sum, the scan shift, the four-state check and the nested-marker check.
  The flat check judged rounded slack until this pass, which hid a 0.04 ps
  hold miss on build F; the top's new stage 7_ports mends it
  (runs/tenth_pass.rst).

## Targets and results

Figures come from the runs named in the last column (run records in runs/,
the table of runs in runs/runs.rst). Timing is at SS (0.63 V, 100 C) for
setup and FF for hold, on extracted parasitics with 5% OCV and the
specification's uncertainty, unless the row says otherwise. The current
figures are those of the tenth pass's runs (runs/tenth_pass.rst): the slice
is build F (runs/ninth_pass.rst), the top build G, and the correlator has
its rail mend (runs/sixth_pass.rst). Release 1.1's figures (build D) and
earlier ones are given where they show the trend.

| target | limit | measured | run |
|---|---|---|---|
| clock | 888 ps at SS, hold at FF | slice +19.4 ps setup, +8.6 ps hold; correlator +3.2 ps, +5.6 ps; top setup met (worst 0.0 ps, the correlator's scan outputs into lockup latches that borrow), hold +10.0 ps at FF, on the partitions' Liberty views (release 1.1 +10.3 ps, sixth pass +4.8 ps, fifth pass B3 setup -10.4 ps, fourth pass -87.6 ps) | `signoff run` of each level |
| flat timing | closes in both modes at both corners | passes: setup met in both modes; hold +11.8 ps at SS and +5.3 ps at FF (func), +11.8 and +3.6 ps (shift); every partial-sum hop meets hold by at least 100.3 ps at FF (build F -0.043 ps at FF in shift, release 1.1 +2.2 ps, sixth pass -12.7 ps, on tone inputs) | `make flat-timing`, runs/flat/ |
| tone throughput | at most 67 cycles a tone | 64 cycles | bench `test=workload` |
| report deadline | 80,000 cycles after the last tone | 51,213 cycles | bench `test=workload` |
| slice cells (estimate 21,000) | 42,000 x 1.5 at synthesis | 18,371 at `LANES = 2` | `signoff run signoff/prach_slice.toml` (size) |
| correlator cells (estimate 20,000) | 40,000 x 1.5 at synthesis | 37,671, about twice the estimate (doc/plan.rst, sizes) | `signoff run signoff/prach_correlator.toml` (size) |
| top cells (estimate 11,000) | 22,000 x 1.5 at synthesis | 10,837 | `signoff run signoff/prach_top.toml` (size) |
| die area | slice 5,300, correlator 20,350, top 52,800 um2 | 5,281.8, 20,142, 52,450 (release 1.1: slice 5,331.7, over) | `signoff run` (goals) |
| clock insertion, skew | 590 ps, 100 ps | flat at SS: slice flops 442.0 to 465.4 ps, correlator flops 388.5 to 465.0 ps, top flops 417.3 to 488.3 ps; insertion 525.8 ps, skew 99.9 ps at SS and 75.6 ps at FF (release 1.1 93.4 ps, sixth pass 108.9 ps, fifth pass B3 138.3 ps) | `make clock-arrivals`, runs/flat/clock_arrivals.rst |
| assumed latency | each instance within 25 ps at SS and FF | slices 233.6 to 235.9 / 148.0 to 150.0 ps against 250/150, correlator 134.0/78.8 ps against 120/75 (the top's ECO aims it 15 ps after its budget at SS, runs/seventh_pass.rst) | `make clock-arrivals` |
| port-register skew | 44.4 ps | slice passes; correlator 31.6 ps; top 27.6 ps at SS (release 1.1 27.5 ps, fifth pass B3 47.9 ps at 12 late registers) | signoff `clocks` |
| clock slew | 60 ps at TT | slice passes; correlator 52.3 ps; top 35.2 ps (release 1.1 33.2 ps, release 1.0 98.3 ps at 12 lockup latches) | signoff `clocks` |
| data slew | 320 ps | passes at every level (sixth pass: top 23 pins at SS and 30 at FF on the scan-enable tree) | signoff `electrical` |
| hold buffers | under 10% of cell area at each level | slice 6.62%, correlator 6.13%, top 8.81% | `make shares` |
| SLVT | at most 25% of cells | slice 0%, correlator 0.71%, top 0% | `make shares` |
| IR drop | 0.5% per partition, 2.5% at the top, 3% per rail | slice 0.24/0.29%, correlator 0.30/0.27% (0.574% VDD before its rail mend), top 1.98/2.05%; sum 2.279% VDD and 2.339% VSS | signoff `ir`, `make ir-sum` |
| routing, DRC and LVS | clean | routing and LVS clean at every level; DRC clean at the slice and the correlator; the top's DRC fails rule M4.W.3 at 1,635 places, all on M4 supply pins of the macros inside the partitions, which the assembled GDS does not draw (a `tool:` row; `make nested-markers` stands in) | signoff `routing`, `drc`, `lvs` |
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
weakness; runs/tenth_pass.rst, runs/ninth_pass.rst, runs/eighth_pass.rst,
runs/seventh_pass.rst, runs/sixth_pass.rst, runs/fifth_pass.rst and
runs/clock_eco.rst give the diagnoses.

* Top DRC rule M4.W.3 (`tool:`): the assembled GDS has no layout for the
  SRAM and register-file macros inside the partitions, so the M4 enclosures
  of their macro-grid vias stand alone there; each partition's own DRC, which
  takes the macros as their LEF pins, passes. `make nested-markers`
  (scripts/nested_macro_markers.tcl) stands in and passes: all 1,635 markers
  lie on the macros' M4 supply pins. Drawing the macros' LEF supply pins into
  the partitions' GDS made the partitions' own drc and lvs fail, since
  sign-off then no longer takes the macros as black boxes (eighth pass).
  Drawn into the top cell of the assembled GDS instead, they cure M4.W.3 but
  break M4.S.2 at the fakeram_256x128's left edge, where the kit's own LEF
  puts signal pins 24 nm from supply pins against the rule's 40 (tenth
  pass). The one cure in our own layout, a via with a 72 nm enclosure inside
  the pin, holds one cut where the kit's rule via has two, so it would halve
  every macro pin's supply cuts; it was not made (ninth pass).
* An occasion that opens while another is still open closes the open one with
  every job lost, so it gives no detection, only flagged end markers. The case
  lost_close covers it. Sign-off takes twelve bench runs, so it runs in `make
  bench-extra` instead, on the RTL only (no netlist or mutant run).
* The partitions' views carry no OCV inside the partition: the top's sign-off
  read the slices' tone-input hold 11.8 to 12.7 ps better than flat timing on
  build F (runs/tenth_pass.rst), and their outputs have one late arc only
  (runs/view_check.rst). Flat timing, which reads the netlists, is the check
  for paths across the partitions, and the top's stage 7_ports keeps 13 ps
  more than the ECO's margin at the tone pins for it. Deriving the views
  with derates would count them twice at the top.
* The correlator is about twice its cell estimate, mostly the detection
  engine's shared complex multiplier (doc/plan.rst).
* Thin margins: the top's setup meets with no margin (0.0 ps at SS on the
  correlator's scan outputs into lockup latches that borrow; the latches'
  next paths have the rest), flat hold at FF has 3.6 ps in shift mode and
  5.3 ps in func mode, and the flat clock skew is 99.9 ps against 100 at SS.
  Flat hold holds only with the chip's tone and report inputs launched no
  earlier than the block's mean clock arrival, as the port budgets say; the
  ECO counts the top's inputs from that mean (35 ps before the top's own),
  which the top's own sign-off does not see.
* The correlator's pin stands 14 ps after its assumed latency at SS (134.0
  against 120 ps) and 3.8 ps at FF, within the 25 ps that the arrival table
  allows: its own tree came out about 50 ps shorter than planned, and a later
  budget would rebuild it and the top. The correlator's sign-off times it at
  its budget; the top's sign-off and flat timing time it where it is.
* Ten tone inputs keep their plain input buffers in 7_ports: `tone3_info[0]`
  and `tone3_info[1]`, since a delay cell would leave their setup under 30 ps
  at SS, and eight bits of `tone0_data`, since a delay cell would put a pin of
  their net to the tone repeaters over the slew limit. Flat hold from
  `tone3_info[1]` into `u_slice3` is the worst of the design in shift mode at
  FF (+3.6 ps).

## Release 1.2

Release 1.2 is commit 9f02061: the ninth pass's slice with its core started on
a site (build F), the correlator with its clock ECO and rail mend, and the
tenth pass's top with its stage 7_ports (build G). It is **not signed off**.
`make signoff` ran once in a clean clone of that commit (build folder of
these runs, nothing rebuilt), and `signoff run --release` ran on every level
beside it (runs/release_1.2.rst):

| level | `make signoff` | `--release` | what is not signed off |
|---|---|---|---|
| prach_slice | SIGNOFF PASS | PASS | nothing |
| prach_correlator | SIGNOFF PASS | PASS | nothing |
| prach_top | SIGNOFF OPEN | FAIL | DRC rule M4.W.3 on the nested macros' pins (a `tool:` row; `make nested-markers` stands in and passes) |
| project checks | PASS | | flat timing (hold +5.3 / +3.6 ps at FF, func / shift), clock arrivals (skew 99.9 ps), shares, IR sum, scan shift, four-state check and nested markers all pass |

`--release` fails on the one item still pending, and on nothing else. `make
handoff` ran in the release clone after `make signoff` and gathered 31 files
with their manifest (doc/integration.rst).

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
