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

**Status: not signed off.** Release 1.0 is recorded at commit 4e5a2c1 with
the verdicts of its sign-off run (see Release 1.0 below): the slice and the
correlator are SIGNOFF OPEN, the top SIGNOFF FAIL. Since then:

* The correlator's clock ECO moves branch buffers to their leaves, which takes
  its register spread from 114.6 to 80.5 ps with setup +6.1 ps; it is SIGNOFF
  OPEN on its VDD drop alone (0.574%, runs/clock_eco.rst).
* The top's fifth pass (runs/fifth_pass.rst), built on that correlator with
  the flow of commit 1818352 (run B3), buffers every tone port, routes and
  passes LVS, meets hold (+10.1 ps at FF) and clock-pin slew (29.2 ps), and
  misses setup by 10.4 ps on four tone inputs, with 3 slew pins and 12 late
  port registers (47.9 ps against 44.4); the fourth pass had -87.6 ps and 42
  slew pins. Flat timing now passes in both modes at both corners; the clock
  skew over the block (138.3 ps at SS) does not.

## Targets and results

Figures come from the runs named in the last column (run records in runs/,
the table of runs in runs/runs.rst). Timing is at SS (0.63 V, 100 C) for
setup and FF for hold, on extracted parasitics with 5% OCV and the
specification's uncertainty, unless the row says otherwise. The slice's and
the top's figures come from `make signoff` in a clean clone of commit 4e5a2c1
(2026-12-25), where the top is the fourth pass's build and the correlator the
third pass's. The correlator's figures after its clock ECO (flow as of commit
a768719, run `build/signoff_try/eco3b`) are given beside them; the top and
flat timing have not been run on that correlator.

| target | limit | measured | run |
|---|---|---|---|
| clock | 888 ps at SS, hold at FF | slice +19.1 ps setup, +5.9 ps hold; correlator -32.0 ps setup (41 endpoints), +6.4 ps hold, after its clock ECO +3.5 ps and +5.5 ps, with its branch moves +6.1 ps and +5.8 ps; top -87.6 ps setup (106 endpoints), +9.5 ps hold, on the partitions' Liberty views; fifth pass B3: -10.4 ps setup (4 endpoints), +10.1 ps hold | `signoff run` of each level; runs/fifth_pass.rst |
| flat timing | closes in both modes at both corners | fifth pass B3: passes; func hold +12.0 ps at SS and +1.6 ps at FF, shift +12.0 and +4.1 ps, setup met; every partial-sum hop meets hold by at least 88.0 ps at FF (release run: -67.4 ps setup, -5.5 ps hold) | `make flat-timing`, runs/flat/ |
| tone throughput | at most 67 cycles a tone | 64 cycles | bench `test=workload` |
| report deadline | 80,000 cycles after the last tone | 51,213 cycles | bench `test=workload` |
| slice cells (estimate 21,000) | 42,000 x 1.5 at synthesis | 18,371 at `LANES = 2` | `signoff run signoff/prach_slice.toml` (size) |
| correlator cells (estimate 20,000) | 40,000 x 1.5 at synthesis | 37,671, about twice the estimate (doc/plan.rst, sizes) | `signoff run signoff/prach_correlator.toml` (size) |
| top cells (estimate 11,000) | 22,000 x 1.5 at synthesis | 10,837 | `signoff run signoff/prach_top.toml` (size) |
| die area | slice 5,300, correlator 20,350, top 52,800 um2 | 5,331.7 (over), 20,142, 52,741 | `signoff run` (goals) |
| clock insertion, skew | 590 ps, 100 ps | fifth pass B3, flat at SS: slice flops 424.3 to 467.3 ps, correlator flops 376.2 to 452.8 ps, top flops 407.5 to 514.5 ps; insertion 550.6 ps, skew 138.3 ps (106.8 ps at FF), over (release run 115.5 ps) | `make clock-arrivals`, runs/flat/clock_arrivals.rst |
| assumed latency | each instance within 25 ps at SS and FF | fifth pass B3: slices 242.2 to 246.9 / 152.2 to 156.3 ps against 250/150, correlator 119.1/68.3 ps against 120/75 | `make clock-arrivals` |
| port-register skew | 44.4 ps | slice passes; correlator 58.2 ps at SS, 32.5 ps after its clock ECO, 31.7 ps with its branch moves; top 56.7 ps at one early register in build A, 47.9 ps at 12 late ones in B3 | signoff `clocks` |
| clock slew | 60 ps at TT | slice passes; correlator 167.6 ps at 11 pins, 52.3 ps after its clock ECO; top 98.3 ps at 12 lockup latches (release run), 29.2 ps in B3 | signoff `clocks` |
| hold buffers | under 10% of cell area at each level | slice 6.25%, correlator 6.13%, top 9.20% (release run), 8.37% in B3 | `make shares` |
| SLVT | at most 25% of cells | slice 0%, correlator 0.71%, top 0% | `make shares` |
| IR drop | 0.5% per partition, 2.5% at the top, 3% per rail | slice 0.251/0.290%, correlator 0.576% VDD (over; 0.573% after its clock ECO) and 0.274% VSS, top 1.982/2.056%; sum 2.558% VDD, 2.346% VSS | signoff `ir`, `make ir-sum` |
| routing, DRC and LVS | clean | every level clean; the top's DRC and LVS on the assembled GDS (runs `build/signoff_try/top_drc`, `top_lvs`) | signoff `routing`, `drc`, `lvs` |
| scan shift | every chain shifts | 2,433 cycles through 8 chains, 2,080 bits compared, 0 wrong (release run); B3: 2,080 bits compared, 0 wrong | `make scan-shift` |
| mutants | 26 of 30, 14 of 20 in control | passes at every level | signoff `mutants` |
| coverage | 90% of lines and branches | passes at every level | signoff `coverage` |

## Building and testing

The test command, which `.ci/run` runs after installing what it needs, is

    make ci

It runs the reference model's own checks, `signoff run --only
lock,design,bench,coverage,mutants` at every level, the four-state reset check
in Icarus, the slice flow through placement with its constraint, macro, grid
and floorplan checks, and `signoff run --early` at every level. It takes about
15 minutes.

    make signoff

rebuilds every level to GDS and its views, runs `signoff run` on each level
and then the project's own checks (`make project-checks`: flat timing, the
clock arrival table, the hold-buffer, SLVT and utilization shares, the IR sum,
the scan shift simulation and the four-state check). It takes several hours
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

Each stands in signoff/pending with its figure; runs/fifth_pass.rst,
runs/fourth_pass.rst and runs/clock_eco.rst give the diagnoses.

* Top setup, -10.4 ps on four tone inputs into the decoder (B3). The
  placement's repair removed 93 of the 95 tone repeaters, so the port
  buffers drive the decoder's hold buffers across the west column; holding
  the repeaters from buffer removal rebuilds the top from placement.
* Top slew, 3 pins on those tone nets (547.6 ps at worst against 320).
* Top port-register skew, 47.9 ps at SS against 44.4 at 12 late registers
  (B3). Build A's early register and its lockup latches' clock slew are
  mended: B3's clock-pin slew is 29.2 ps at worst.
* Skew over the block, 138.3 ps at SS (106.8 ps at FF) against 100: the
  correlator's registers start at 376.2 ps and the top's reach 514.5 ps. The
  correlator's mean insertion is shorter than the 345 ps that the top's tree
  plans for it; a later correlator pin changes its budget, its views and the
  top.
* Correlator VDD drop, 0.574% against its 0.5% share at the butterfly: the
  grid there needs more straps, which takes a rebuild from the grid stage.
* Die-area goal of the slice (5,331.7 um2 against 5,300): the write registers
  ahead of the weight macros took 1.6% of the slice where the outline allowed
  1% for port registers. The utilization target was kept.
* An occasion that opens while another is still open closes the open one with
  every job lost, so it gives no detection, only flagged end markers. The case
  lost_close covers it and passes on the RTL when run alone, but it is not one
  of the twelve runs that sign-off allows (doc/verification.rst).
* The views' input constraints carry no OCV and their outputs one late arc
  only (runs/view_check.rst); flat timing, which reads the netlists, is the
  check for paths across the partitions.
* The correlator is about twice its cell estimate, mostly the detection
  engine's shared complex multiplier (doc/plan.rst).
* The `record` item of sign-off fails at the top, whose figures moved from
  runs/signoff.csv (the third pass's) by more than its tolerances; the later
  top runs were not recorded.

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
which lvs and drc pass, and removes those rows; it changes no design file.
`--release` fails on every item still pending.

The hand-off views are gathered by `make handoff` (scripts/handoff.sh) from
the builds and the flat timing run: the assembled GDS, netlists, SPEF per
corner and SDC per mode of the top, and for each partition its LEF, Liberty
views at SS, TT and FF, netlist, SPEF and SDC with budgets
(doc/integration.rst). `make signoff` rebuilds every input from committed
files before `make handoff`. The views of release 1.0 hold the third pass's
correlator; the clock ECO of commit a768719 is not in them. `make handoff`
ran in the release clone after `make signoff` and gathered 31 files.
