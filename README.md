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

![Placed top level: four slices and the correlator in the strip](runs/prach_top_place.png)

**Status: not signed off.** The design has been synthesized and placed at
every level at full size. The slice has been taken through its clock tree,
routing, GDS and views, and the top's clock tree is built by script. Full
sign-off runs and flat timing are the next work, and every open item is
listed under Open items below.

## Targets and results

Figures come from the runs named in the last column, on the RTL of commit
`e43d5f8` and later. Placed timing is at SS with ideal clocks, OCV derates
and uncertainty. runs/runs.rst keeps the table of runs.

| target | limit | measured | run |
|---|---|---|---|
| clock | 888 ps at SS, 0.63 V, 100 C | placed WNS: slice +96.7 ps, correlator +32.2 ps, top -38.8 ps (ideal clocks) | `make place`, `make top` |
| tone throughput | at most 67 cycles a tone | 64 cycles | bench `test=workload` |
| report deadline | 80,000 cycles after the last tone | 51,213 cycles | bench `test=workload` |
| slice cells (estimate 21,000) | 42,000 x 1.5 at synthesis | 19,124 at `LANES = 2` | `make synth-prach_slice`, runs/lanes.rst |
| correlator cells (estimate 20,000) | 40,000 x 1.5 at synthesis | 37,682, about twice the estimate | `make synth-prach_correlator` |
| top cells (estimate 11,000) | 22,000 x 1.5 at synthesis | 10,910 | `make synth-prach_top` |
| starting utilization | 54% slice, 50% correlator | 53.9%, 50.0% | `make check-floorplan-prach_slice` |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | `signoff run ... --only mutants` |
| clock insertion, skew | 590 ps, 100 ps | estimate before routing the top: slice flops 442 to 488 ps and top flops 449 to 539 ps at SS, about 97 ps of spread; not yet from the flat extraction | commits 75d1185 and 92f7480 |
| partition latency budgets | within 25 ps of 250/150 (slice) and 230/140 (correlator) at SS/FF | slice pin 245/151 ps, correlator pin 237/142 ps, before routing the top | commit 92f7480 |
| slice after routing | setup and hold met | WNS +4.3 ps at SS, hold +2.2 ps at FF from extracted parasitics, 0 DRC markers | commit 75d1185 |
| hold buffers | under 10% of cell area | slice 5.3% | commit 75d1185 |
| SLVT | at most 25% of cells | 0% in the slice and the correlator | placement reports |
| IR drop | 3% per rail, 0.5% per partition and 2.5% top | not measured yet | signoff ir (planned) |

## Building and testing

The test command, which `.ci/run` runs after installing what it needs, is

    make ci

It runs the reference model's own checks, `signoff run --only
lock,design,bench,mutants` at every level, the four-state reset check in
Icarus, the slice flow through placement with its constraint, macro, grid and
floorplan checks, and `signoff run --early` at every level.

Other targets: `make model` and `make cases` (the reference model and the
bench cases), `make synth`, `make place` and `make top` (the flow up to
placement), and the project's own sign-off scripts in scripts/project.mk.
Every result is written under `build/`.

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
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations and the locked limits |
| doc/ | plan, interface, integration notes, verification and design review |
| runs/ | run records and pictures |

## Open items

* The correlator and the top have not been routed on main, and no level has
  had a full `signoff run`, so nothing is signed off.
* Flat timing across the levels, the clock arrival table, the hold-buffer
  and SLVT shares and the IR sum have scripts (scripts/project.mk) but no
  routed design to run on.
* The top missed setup by 38.8 ps after its first placement with the
  smaller slices, on paths through the merge table and from `report_ready`
  into the report queue; the placement with its clock tree reached -1.7 ps.
* The top's grid estimate in the bands is 1.2% on VDD and 1.8% on VSS
  against its 2.5% share, from OpenROAD's analyzer with estimated activity,
  not from signoff's ir check.
* The top's own flops are stitched after the correlator on all eight chains
  (commit 13b64c3), but the lockup latches at the partition edges are not
  inserted and the scan shift simulation has not run on that netlist.
* The correlator is about twice its cell estimate (37,682 against 20,000),
  mostly the detection engine's shared complex multiplier.
* Three mutants survive at the top and two at the slice, with their reasons in
  doc/verification.rst.
