Release 1.3 ECO: Ncs above 139 refused
======================================

Up to release 1.2 the correlator took any 8-bit ``Ncs`` into its cyclic-shift
register. Above 139 the window test has no window, so that FDM occasion
reported nothing and nothing at the ports said why. From release 1.3 such a
packet is refused and counted in the end-of-occasion report's ``refused``
field, as a root of 0 or above 138 is, and the register keeps its value
(doc/interface.rst, Register map, in the patched copy). Ports, report formats
and every other packet's outcome are unchanged.

The change was made as an ECO on release 1.2's databases, so that the slice,
the top and every released cell and wire of the correlator stay as they are.
The released RTL, scripts, tests and sign-off configurations are unchanged,
and ``make`` still rebuilds release 1.2.

The patch
---------

eco/ncs_refused.patch is applied by ``make eco-copy`` to a copy of the
project in build/eco, whose build folder (build/eco_build) shows the released
slice and top and the changed correlator. It holds:

* rtl/prach_corr_params.sv: ``bad_ncs = is_cyclic && cmd_data[7:0] > 139``
  joins the refusal and leaves the load,
* the model (prach_model.py refuses and counts such a packet, and
  ``windows()`` raises for an ``Ncs`` no register can hold) and its checks,
* the case ``ncs_refused`` (seed 13): ``Ncs`` of 140, 200 and 255 refused and
  counted, the register keeping 17 and 19 across a swap so that the next
  occasion detects with them, 139 and 0 taken, and 255 written to the active
  set counted once,
* the errors case's expected reports: its ``Ncs`` above 139 is now refused,
  so segment 1 word 3 counts ``refused=13`` (was 12), and FDM occasion 1,
  which keeps its reset ``Ncs`` of 0, now reports one detection,
* the bench lists of the three design files: ``+test=ncs_refused`` takes the
  place of ``+test=reset_mid +ready=random +seed=3``, which moves to ``make
  bench-extra``, so each keeps sign-off's twelve runs,
* doc/interface.rst (the rule, the release it holds from and the released
  rule), doc/plan.rst and doc/verification.rst.

The patched bench passes: ``signoff run signoff/prach_correlator_eco.toml
--only lock,design,bench,faults`` in build/eco gave design 14 of 14, bench 15
of 15 and faults 6 of 6. The released tests fail on the changed RTL in the
errors run alone, on the changed count:

::

  BENCH FAIL test=errors cycle=74633: report 3 (segment 1, word 3): expected 8060000060406000
  (... refused=12), got 8060000060406800 (... refused=13)

and the new case fails on the released RTL at its first report:

::

  BENCH FAIL test=ncs_refused cycle=30760: report 0 (segment 1, word 0): expected 000003800bbb1ba0
  (detection f=0 v=0 best=0 first=0 last=0 advance=28 power=6150365), got 8000000000000000
  (end f=0 runs=0 ... refused=0)

Six faults on the changed lines (eco/faults/, listed in the ECO's
configuration) each fail the bench: the bound at 139 (``>=``), the bound at
140, the refusal left out of the load, the refusal left out of the count, the
test on any register rather than the cyclic one, and the test stuck at 1.
Two of them are caught only by ``ncs_refused``. The window test's silent
path (rtl/prach_window.sv, ``silent <= ncs > 139``) can no longer be reached,
and no case reaches it; coverage still passes (lines 741 of 745, branches 281
of 285 at the correlator).

The ECO stages
--------------

``make eco`` runs them on build/prach_correlator/8_final.odb, one database a
step, into build/prach_correlator_eco, at the correlator's six threads:

* 8_eco_placed (eco/correlator_eco.tcl). The eight cyclic-shift clock gates,
  the refusal flop and the command data flops are found by name. The script
  checks that the data flops load straight from ``cfg_data`` (their QN is the
  inverted bit) and that the refusal flop's D holds the refusal as it is (an
  odd count of inverters to ``status_refused``). It adds 17 cells: OR2,
  AND4 and NOR2 for ``bad = d7 & (d6 | d5 | d4 | d3 & d2)``, a NAND2 for
  ``ok = !(bad & rst_n)``, an AND2 of ``ok`` on each clock gate's enable, two
  OR4 and a NOR2 for the OR of the eight enables, and a NOR2 and an OR2 that
  add ``bad`` on a cyclic packet to the refusal. The reset comes from the
  tree net that already feeds the refusal flop's logic. Each cell takes the
  place of a run of fillers of exactly its width, nearest its registers (56
  fillers, which are physical cells), so no other cell moves and no gap needs
  new fill. The 33 nets whose pins changed (17 new, the eight enables, six
  data bits, the reset branch and the refusal flop's D) lose their wires and
  get new guides from an incremental global route.
* 8_eco_routed (eco/route_held.py). Every other signal net gives up its pins,
  guides and wire while the router runs and gets them back unchanged after;
  the shapes of each held net that reaches the region around the 33 nets,
  the wires' patches included, stand meanwhile as one special net that the
  router keeps clear of. In the rebuild (/var/cache/prach-h, 2026-12-27) the
  router took 54 violations to 0 in four iterations (713 s at six threads).
* 8_eco_repaired (eco/repair_held.sh, eco/check_held.py). The router checks
  no corner spacing against a special net's shapes, so the held route can
  leave new wires too close to held ones at a corner. The router's checker
  (``drt::check_drc``) then reads every net as a plain one around the 33
  nets, with the guides taken off, and lists the markers that have a changed
  net as a source. Each round gives the router all 33 nets with their wires
  kept, as plain nets, and the held shapes within 40 nm of every marker so
  far grown by 3 nm, so that a new corner keeps at least 21 nm from a held
  one where the rule asks 20; then it checks again, for up to four rounds.
  In the rebuild the first check found five ``Corner_Spacing`` markers on M3,
  each between a new wire's patch and a held via on the next track; one round
  (705 s with both checks) left none, and no net outside the 33 changed.
* 8_final (eco/correlator_finish.tcl): the database, DEF and netlist, then
  extraction and the timing of the nine changed endpoints. The GDS and the
  views follow from flow/gds.py and flow/views.tcl, as for the released
  correlator.

Trials that failed
------------------

* A plain ``detailed_route`` on the edited database, as the flow's own ECO
  stages run it, took 35 minutes and changed the wires of 130 nets: the 33
  and 97 others, among them the clock nets ``clknet_0_clk``, ``clk_regs`` and
  eleven ``delaynet_*_clk``, some 30 um from any new cell. The router passes
  over every tile and reroutes where it finds anything to mend. The clock
  tree must not be touched, so the held route took its place.
* The reset was first taken from the tree's root net, beside the port. The
  path from ``rst_n`` to the refusal flop then had 0.5 ps of hold at FF in
  the stage's own timing, against 22.5 ps from the tree net that already
  fed that flop.
* A cell and a net of one name (``u_params/refused_ncs``) made the SPEF
  reader drop that net's parasitics (STA-1652, ``pin u_params/refused_ncs:8
  not found``). The cell is now ``u_params/ncs_refusal``.
* Held nets made special stopped the router on their guides (DRT-0218,
  ``Guide is not connected to design``) and, with the guides taken off, it
  crashed writing the access points of their pins (signal 11 in
  ``dbITerm::setAccessPoint``). A held net therefore stays a plain net
  without pins while the router runs.
* The held route without growth was clean in the router's eyes, but
  sign-off's routing check found five ``Corner_Spacing`` markers on M3
  between new and held wires. The checker on a 2 um box around one of them
  reported it with the held net as a plain net and not with the same shapes
  on a special net (1 marker against 0), so the router checks no corner
  spacing against a special net's shapes. Growing all held metal of the
  region on M2 to M6 left 252 violations after the second iteration, and on
  M3 to M6 it stayed at seven over several iterations; both were stopped.
  Caps beyond the ends of the held shapes left the router in one tile for
  over ten minutes, and that run was stopped too.
* Rounds that ran the router's checker on the restored wires marked 31,084
  places in the region, most of them where sign-off's
  check finds nothing, and seven on new nets. Routing those seven again with
  the held metal grown near them gave new markers, and routing both nets of
  each marker (13 nets, seven of them released) stood at 109 violations after
  four iterations. These were stopped. With the guides taken off first, as
  sign-off's check does, the checker (eco/check_held.py) found on the changed
  nets of that layout the five markers that sign-off's check found, and
  nothing else on them; it was not traced which difference from those rounds
  gave the 31,084.
* Held shapes as the wire of a plain net without pins, so that the router
  would check corner spacing against them, broke rules against the pins that
  the held nets had let go (shorts, minimum area and end-of-line keep-out on
  M2 and M4; 2,938 violations when 30% of the first iteration was done), and
  the run was stopped.
* A repair round that gave the router the nets of each marker, the released
  ones too, with their wires kept, mended the five but rerouted two released
  nets (``u_params/net2244``, ``u_params/net2820``) far from the markers and
  left two new markers on them. A round that gave it only the changed nets of
  the markers, with the held shapes grown near them, left three new markers,
  two of them against changed nets that had stood held. The rounds therefore
  give the router all 33 changed nets and no released one.
* The held shapes of the first held route lacked the wires' patches: the path
  iterator of the database leaves them out. Each patch's offsets are now read
  from the wire's own entries (eco/held.py). The first held route with them
  gave the same five markers.

Result
------

``SIGNOFF_ARGS="-j 6" make eco-signoff`` in the rebuilt folder
(/var/cache/prach-h, main at 560a200) ran ``signoff run
signoff/prach_correlator_eco.toml -j 6`` in build/eco:

::

  PASS  equiv        6 of 6 items passed
  PASS  frozen       6 of 6 items passed
  PASS  routing      6 of 6 items passed
  PASS  goals        6 of 6 items passed
  PASS  faults       6 of 6 items passed
  PASS  record       16 of 16 items passed
  SIGNOFF PASS prach_correlator_eco: 30 passed; not applicable: lock, antenna, rebuilt, levels

and ``signoff run signoff/prach_correlator_eco.toml --release -j 4`` gave
the same verdict. ``equiv`` proves the changed netlist against the patched
RTL resynthesised (build/prach_correlator_eco/1_synth.v), ``rtl`` against the
patched RTL, and the bench, gate simulation, coverage and mutants pass on the
patched copy. ``lock`` is not applicable in the copy, whose configuration
includes the same locked limits file, which ``signoff lock`` holds to the
lock in the project. ``record`` compares with the figures that the first ECO
run (before the repair stage) wrote into runs/signoff.csv; the wire length
moved from 251,717 to 251,716 um.

The ECO's size against the goals that its configuration set from the change
before the run:

==============  ====  ======
figure          goal  result
==============  ====  ======
cells_added     17    17
cells_removed   0     0
cells_resized   0     0
cells_moved     0     0
nets_rerouted   40    33
==============  ====  ======

The 33 rerouted nets are the 33 whose pins changed; a comparison of the
released and the changed DEF (the NETS sections, net by net) found no other
net whose wires differ.

=====================  =================  =================
figure                 release 1.2        release 1.3
=====================  =================  =================
setup at SS            +3.245 ps          +3.245 ps
hold at FF             +5.593 ps          +5.593 ps
changed endpoints      -                  setup +63.5 ps, hold +22.5 ps
register skew          76.6 ps            76.6 ps
clock slew at TT       52.3 ps            52.3 ps
IR drop                0.299%             0.299%
power                  63.204 mW          63.204 mW
cells placed           40,237             40,254
cell area              5,249.3 um2        5,250.9 um2
wire                   251,539 um         251,716 um
routing check          clean              clean
=====================  =================  =================

The changed endpoints are the refusal flop's D and the eight clock gates'
enables, in the stage's own timing on its extraction
(build/prach_correlator_eco/reports/eco_finish.txt). The correlator's LEF
is byte for byte the released one. Its Liberty views move by at most 0.70,
0.45 and 0.45 ps in any table at SS, TT and FF, and six pins' capacitance by
at most 0.043 fF (``scan_in[7]``), since the extraction sees the new wires
beside the old; the cell area grows by 1.6 um2.
