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

**Status: not signed off.** Every level was rebuilt in this pass and taken through `signoff run`
(runs/third_pass.rst). The slice is SIGNOFF OPEN: every check passes but its
die-area goal. The correlator and the top fail, on the items listed in
signoff/pending and under Open items below. The top now routes to 7 markers
(the first pass left about 1,850), its IR drop and the IR sum pass, and flat
timing misses setup by 133.1 ps and hold by 15.9 ps (first pass -335.4 and
-83.9). Release 1.0 has not been made (see below).

## Targets and results

Figures come from the runs named in the last column (run records in runs/,
the table of runs in runs/runs.rst, and runs/third_pass.rst for this pass).
Timing is at SS (0.63 V, 100 C) for setup and FF for hold, on extracted
parasitics with 5% OCV and the specification's uncertainty, unless the row
says otherwise. The figures come from the builds of 2026-12-25 made with the flow up to
commit 68f49de for the top and a51a1ce for the partitions; later commits
change the flow for the misses that those builds showed, and have not yet
been built.

| target | limit | measured | run |
|---|---|---|---|
| clock | 888 ps at SS, hold at FF | slice +19.1 ps setup, +5.9 ps hold; correlator -32.0 ps setup (41 endpoints), +6.4 ps hold; top -89.3 ps setup (4 endpoints), -15.9 ps hold (1 endpoint), on the partitions' Liberty views | `signoff run` of each level |
| flat timing | closes in both modes at both corners | func SS setup -133.1 ps; hold -15.9 ps at FF in both modes on one scan hop; every partial-sum hop meets hold by at least 78.1 ps at FF | `make flat-timing`, runs/flat/ |
| tone throughput | at most 67 cycles a tone | 64 cycles | bench `test=workload` |
| report deadline | 80,000 cycles after the last tone | 51,213 cycles | bench `test=workload` |
| slice cells (estimate 21,000) | 42,000 x 1.5 at synthesis | 18,371 at `LANES = 2` | `signoff run signoff/prach_slice.toml` (size) |
| correlator cells (estimate 20,000) | 40,000 x 1.5 at synthesis | 37,671, about twice the estimate (doc/plan.rst, sizes) | `signoff run signoff/prach_correlator.toml` (size) |
| top cells (estimate 11,000) | 22,000 x 1.5 at synthesis | 10,837 | `signoff run signoff/prach_top.toml` (size) |
| die area | slice 5,300, correlator 20,350, top 52,800 um2 | 5,331.7 (over), 20,142, 52,891 (over) | `signoff run` (goals) |
| clock insertion, skew | 590 ps, 100 ps | flat at SS: slice flops 412.7 to 458.2 ps, correlator flops 376.7 to 483.3 ps, top flops 426.3 to 529.7 ps; insertion 566.6 ps, skew 153.0 ps (126.2 ps at FF) | `make clock-arrivals`, runs/flat/clock_arrivals.rst |
| assumed latency | each instance within 25 ps at SS and FF | slices 230.6 to 237.8 / 145.3 to 151.5 ps against 250/150, correlator 119.2/68.3 ps against 120/75 | `make clock-arrivals` |
| port-register skew | 44.4 ps | slice passes, correlator 58.2 ps, top 63.1 ps at SS | signoff `clocks` |
| clock slew | 60 ps at TT | slice and top pass, correlator 167.6 ps at 11 pins | signoff `clocks` |
| hold buffers | under 10% of cell area at each level | slice 6.25%, correlator 6.13%, top 8.80% | `make shares` |
| SLVT | at most 25% of cells | slice 0%, correlator 0.71%, top 0% | `make shares` |
| IR drop | 0.5% per partition, 2.5% at the top, 3% per rail | slice 0.251/0.290%, correlator 0.576% VDD (over) and 0.274% VSS, top 1.982/2.056%; sum 2.558% VDD, 2.346% VSS | signoff `ir`, `make ir-sum` |
| routing and DRC | clean | slice and correlator clean; top 7 markers on M5 at the south edge's pins | signoff `routing`, `drc` |
| scan shift | every chain shifts | 2,433 cycles through 8 chains, 2,080 bits compared, 0 wrong | `make scan-shift` |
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

Each stands in signoff/pending with its figure, and runs/third_pass.rst gives
the diagnosis.

* Top setup (-89.3 ps at SS, flat -133.1 ps): the tone ports that feed a slice
  and the decoder had one buffer, placed between the two. The flow now holds
  that buffer at the port and keeps the slice pin on the port's net
  (commit b164619, checked at placement only: -29.8 to -5.9 ps).
* Top electrical: 547 SE pins of the gate copies over the slew limit (up to
  5.45 ns), because scan_en's net was repaired under case analysis after the
  copies joined it. Fixed in the flow (commit 8ae183a), not yet built.
* Top routing: 7 M5 markers between the south edge's pins and the stacks on
  the last VSS rail. The north edge had the same conflict and is clear since
  the die stands one row beyond its rails there; the south edge needs the same.
* Top hold -15.9 ps at FF on one scan hop between top flops, and
  port-register skew 63.1 ps against 44.4 (the latest gated parts arrive about
  45 ps later once extracted than at the tree stage).
* Skew over the block 153.0 ps at SS against 100: the correlator's flops spread
  over 107 ps once extracted, and the top's reach 529.7 ps.
* The top's LVS, LEF and DRC cell rows: the top was built on the slice's views
  before its slew stage and on the correlator's routed database before its ECO,
  so that it could start while the correlator's ECO ran.
* Correlator: setup -32.0 ps on power_first to best_power (two hold-repair
  delay cells in series on the launching flop's output, and a launch 29 ps
  after its capture), port-register skew 58.2 ps, clock slew 167.6 ps at 11
  pins, and its VDD drop 0.576% against its 0.5% share.
* Die-area goals: the slice (5,331.7 um2 against 5,300) and the top (52,891
  against 52,800) grew with the slice's write registers (1.6% of the slice
  where the outline allowed 1% for port registers) and the top's north
  clearance. The utilization targets were kept.
* An occasion that opens while another is still open closes the open one with
  every job lost, so it gives no detection, only flagged end markers. The case
  lost_close covers it and passes on the RTL when run alone, but it is not one
  of the twelve runs that sign-off allows (doc/verification.rst).
* The views' input constraints carry no OCV and their outputs one late arc
  only (runs/view_check.rst); flat timing, which reads the netlists, is the
  check for paths across the partitions.
* The correlator is about twice its cell estimate, mostly the detection
  engine's shared complex multiplier (doc/plan.rst).

## Release 1.0

Not made. Release 1.0 needs `make signoff` from a clean checkout with every
level at SIGNOFF PASS, and `signoff run --release` on every level; neither
has been run, since the correlator and the top still fail on the items above.
`scripts/handoff.sh` gathered the hand-off views of these builds into
build/handoff/ (31 files with their manifest); `make handoff` rebuilds them
from committed files after `make signoff`, `make flat-timing` and
`make clock-arrivals`.
