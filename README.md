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

![Routed slice partition](runs/prach_slice_layout.png)

**Status: not signed off.** Every level has been taken to GDS and through a
full `signoff run`, and flat timing has run across the levels in both modes at
both corners (runs/first_full_pass.rst). The slice is OPEN with every miss
listed; the correlator and the top fail, and their misses stand in
signoff/pending with their figures and under Open items below. The figures in
the table are from that first pass, whose top was built on placement
abstracts of the partitions. A second pass of the top on the partitions' final
views (runs/second_pass.rst) found the causes of the top's clock slew, reset
and IR misses and changed the flow for them, and was taken through its clock
tree and global route; its detailed routing did not finish in the time available,
so its figures are from the tree stage and global route, not sign-off. RTL
freeze is declared below.

## Targets and results

Figures come from the runs named in the last column (run records in runs/,
and the table of runs in runs/runs.rst). Timing is at SS (0.63 V, 100 C) for
setup and FF for hold, on extracted parasitics with 5% OCV and the
specification's uncertainty, unless the row says otherwise.

| target | limit | measured | run |
|---|---|---|---|
| clock | 888 ps at SS, hold at FF | slice -19.2 ps setup, -2.1 ps hold on cfg_data to weight-macro paths; correlator -10.2 ps setup, -1.4 ps hold; top -282 ps setup, -66 ps hold on its own Liberty views | `signoff run` of each level |
| flat timing | closes in both modes at both corners | func SS setup -335.4 ps, hold -52.5 ps (SS) and -83.9 ps (FF) in both modes; every partial-sum hop meets hold by 71 to 260 ps | `make flat-timing`, runs/flat/ |
| tone throughput | at most 67 cycles a tone | 64 cycles | bench `test=workload` |
| report deadline | 80,000 cycles after the last tone | 51,213 cycles | bench `test=workload` |
| slice cells (estimate 21,000) | 42,000 x 1.5 at synthesis | 18,048 at `LANES = 2` | `signoff run signoff/prach_slice.toml` (size) |
| correlator cells (estimate 20,000) | 40,000 x 1.5 at synthesis | 37,671, about twice the estimate | `signoff run signoff/prach_correlator.toml` (size) |
| top cells (estimate 11,000) | 22,000 x 1.5 at synthesis | about 10,900 at synthesis | `make synth-prach_top` |
| starting utilization | 54% slice, 50% correlator | 53.7%, 50.0% | `make floorplan-prach_slice` and the correlator's, reports/floorplan.txt |
| clock insertion, skew | 590 ps, 100 ps | flat at SS: slice flops 468 to 514 ps, correlator flops 418 to 556 ps, top flops 436 to 574 ps; latest 614.6 ps, skew 157.1 ps (137.7 ps at FF) | `make clock-arrivals`, runs/flat/clock_arrivals.rst |
| assumed latency | each instance within 25 ps at SS and FF | flat SS/FF: slices 267 to 280 / 164 to 175 ps against 250/150 (slices 2 and 3 over at SS), correlator 135/79 ps against 120/75 | `make clock-arrivals` |
| hold buffers | under 10% of cell area at each level | slice 6.45%, correlator 6.01%, top 8.52% | `make shares` |
| SLVT | at most 25% of cells | slice 0%, correlator 0.73%, top 0% | `make shares` |
| IR drop | 0.5% per partition, 2.5% at the top, 3% per rail | slice passes, correlator 0.47% VDD and 0.22% VSS, top VSS 3.09% (over) | signoff `ir` at each level |
| mutants | 85% of 30, 70% of 20 in control | passes at every level, two survivors at the top's bench (doc/verification.rst) | `signoff run ... --only mutants` |
| coverage | 90% of lines and branches | passes at every level | `signoff run ... --only coverage` |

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
their views) and `make top` (the top to GDS). Every result is written under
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
| tests/cases/ | the generated bench cases |
| constraints/ | SDC per level and mode, and the partitions' budgets |
| flow/ | Yosys and OpenROAD scripts, one per stage, and their make rules |
| scripts/ | the project's own checks and the sign-off driver |
| signoff/ | sign-off configurations, the locked limits and the open items |
| doc/ | plan, interface, integration notes, verification and design review |
| runs/ | run records, the sign-off figures and the layout pictures |

## RTL freeze

The RTL is frozen at commit `eb32ecd`. From there on, an RTL change needs a
reason from a report, a review or a failing test. The first such change due
is a register on the slice's `cfg_data` ahead of the weight macros (the slice's
setup and hold misses).

## Open items

* The first pass's top was routed on placement abstracts of the partitions,
  whatever `ABSTRACT_STAGE` said: the views rule never applied (fixed in
  flow/top.mk). Its own repair did not see the partitions' timing arcs, and
  flat timing misses setup by 335 ps and hold by 84 ps. Its detailed routing
  stopped after 12 iterations with about 1,850 markers in the south band near
  x = 210 um, where the tree builder had put 104 BUFx12f in one spot. Its IR on
  VSS is 3.09% against 2.5%.
* The second pass of the top (runs/second_pass.rst) has not been routed to the
  end: detailed routing fell only from 9,596 to 9,236 markers in its third
  iteration, at about 18 minutes an iteration. The south band holds the merge
  table and its neighbours at 48 to 64% between x = 140 and 280 um and under
  10% in its west 120 um. A trial at placement density 0.40 evened the band
  (38 to 51%) and left 5,250 markers after two iterations against 9,596, for
  about 65 ps of setup at global route; the flow now places the top at 0.40.
  The next run of the top takes the committed flow from synthesis (`make top`,
  several hours) and then `make signoff`.
* At the tree stage of the committed flow the top's flops arrive 430 to 563 ps
  at SS (the partitions' registers about 470), so the top's skew is still
  about 130 ps against the 100 ps table; the tone inputs into the slices miss
  setup by about 76 ps at global route through it.
* The clock arrival table misses the insertion limit (614.6 ps at the top's
  latest flops) and the skew limit (157.1 ps), and slices 2 and 3 arrive 30 ps
  later than assumed at SS.
* The first pass's top sign-off run also misses clock slew (205.9 ps at TT
  against 60 at 474 clock pins) and port-register skew (59 to 75 ps against
  44.4). The IR sum (`make ir-sum`) passes on VDD (2.218%) and fails on VSS
  (3.380% against 3%), from the top's own VSS drop at the correlator, which
  the second pass's supply changes address (the flow's estimate there fell
  from 5.66% to 3.71%; not yet measured by sign-off). The scan shift
  simulation passes on the final netlists (runs/first_full_pass.rst).
* The slice misses setup by 19.2 ps and hold by 2.1 ps on `cfg_data` to the
  weight macros' write data (signoff/pending).
* The correlator misses setup by 10.2 ps and hold by 1.4 ps, has two pins over
  the slew limit, port-register skew of 94 ps against 44.4 and 12 clock pins at
  111 ps of slew against 60 (signoff/pending). Its own tree takes about 350 ps
  with about 100 ps of spread, against 60 in the skew table.
* The correlator is about twice its cell estimate (37,671 against 20,000),
  mostly the detection engine's shared complex multiplier.
* The signoff power check gives each fakeregfile_64x64 about 7 mW at the
  workload, against the 1.2 mW estimate used in the plan.
* Two mutants survive at the top's bench, with their reasons in
  doc/verification.rst.
