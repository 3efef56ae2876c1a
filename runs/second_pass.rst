Second pass: the top on the partitions' final views
===================================================

The partitions were not rebuilt: the slice and the correlator are those of the
first pass (runs/first_full_pass.rst). The top was rebuilt from synthesis on
their hand-off views, the LEF and one Liberty file a corner, with the flow at
this commit and 8 threads (flow/flow.mk).

Found before the run
--------------------

* ``ABSTRACT_STAGE=views``, the default, never took effect. Its pattern rule
  named ``build/%/views/%.lef``, and make fills only the first ``%`` of a
  prerequisite, so the rule did not apply and make kept the abstracts already
  in build/prach_top/abstracts: the placement abstracts of the first pass,
  without timing views. The first pass's top was therefore built on placement
  abstracts whatever the setting. flow/top.mk now writes the rules out for each
  partition, and the top's abstracts folder holds the views' LEF and Liberty
  files.
* Synthesis had merged the six reset re-register stages into one flop
  (_16084_), which drove every partition's reset pin from one place: the
  first pass's setup miss of -282 ps into ``u_correlator/rst_n``.
  flow/top_synth.tcl keeps them apart (4,525 flops against 4,520).
* The first pass's clock slew misses at the top (205.9 ps, 474 pins) came from
  leaf buffers of the free-running flops' tree standing in the north band for
  flops in the south band, and its routing markers from the first branch of
  all 64 merge entries' trees at one spot (104 BUFx12f in 15 x 5 um near
  x = 210 um). flow/top_cts.tcl now cuts each gated net into parts by region
  and 25 um spans, splits the free-running flops by region, and puts every
  leaf buffer that drives only registers back at the middle of its registers
  (30 were moved). A script of this session (not sign-off) counted the
  register clock pins over 60 ps at TT: 494 on the first pass's extracted
  top, and 104 on this pass's tree on placement parasitics before the leaf
  buffers were moved back.
* The top's VSS drop at the correlator (3.09% against 2.5%): the bump lattice
  now stands one bump of each rail 10 um either side of the correlator's
  centre, and the correlator gets M7 straps at half the top's pitch. The
  flow's own estimate at the correlator (flow/top_ir.tcl on the placed
  database) went from 5.66% to 3.71% on VSS and from 3.23% to 3.52% on VDD.
* The lockup latches take names from their partition and chain at the finish
  stage (lockup_u_slice0_3 and so on), so that the sign-off configuration
  lists them by name; the report words' reserved bits are listed as constant
  outputs.

Clock tree
----------

The tree stage's report (reports/cts_clock.txt of the run), arrivals of the
rising clock in ps, midway between early and late::

  pin                    SS   budget       FF   budget
  u_correlator/clk    120.8      120     70.5       75
  u_slice0/clk        244.1      250    151.9      150
  u_slice1/clk        243.9      250    151.7      150
  u_slice2/clk        243.7      250    151.5      150
  u_slice3/clk        243.4      250    151.3      150
  SS  top flops 4565: 449.6 to 617.2, mean 528.0, target 470
  FF  top flops 4565: 265.6 to 414.8, mean 347.0, target 281

Every partition pin lands within 7 ps of its budget. The top's flops do not:
their mean is 58 ps after the partitions' registers at SS and their latest is
past the 590 ps limit. Read from the tree before repair:

* The 82 split gates hang on one tap whose tree the tree builder made four
  levels deep, with a long-wire buffer (wire4105, BUFx24, 92 ps), so their
  clock pins see the clock at about 390 ps at SS. Each clock gate then takes
  about 100 ps to its output, and the parts' buffers another 45.
* The waits that bring the parts of one gated net together overshoot: in one
  merge entry, every part's buffer input arrived within 1 ps of the others, yet
  two parts took 2 and 3 stages of wait and ended 30 and 53 ps after the rest.
  A trial without the waits (a scratch run of the tree stage only) spread the
  top's flops over 435.9 to 596.2 ps at SS instead of 449.6 to 617.2, with 438
  fewer buffers.
* One clock gate (u_merge.u_gate_select) took a chain of three stages and
  lands about 60 ps after the other gated groups.

A second trial built the gates' taps in a tree stage of their own with larger
clusters; the tree builder refused a second call in one session (CTS-0065).

A third trial (tree stage only, on the same placement) left the waits out and
ended the gates' and flops' pad chains on a BUFx12f instead of a BUFx4, whose
95 ps of slew had made the tree's root take 87 ps. Its report::

  u_correlator/clk    120.8      120     70.5       75
  u_slice0/clk        246.2      250    153.5      150
  SS  top flops 4565: 430.3 to 563.1, mean 491.8, target 470
  FF  top flops 4565: 272.3 to 393.5, mean 330.6, target 281

The latest flop is inside the 590 ps limit at the tree stage, and the top's
flops lie 21 ps after the partitions' registers on average instead of 58. This
is the flow at this commit (flow/top_cts.tcl); the routed run below had the
waits and the BUFx4.

Routing
-------

The run with the tree above (waits, BUFx4 pads), at global route, on
estimated parasitics (the route stage's reports/route_timing.rpt)::

  GLOBAL ROUTE
  SS  setup WNS    -79.1 TNS    -4819.2   hold WNS    -54.0 TNS    -1119.6 ps
  FF  setup WNS    132.9 TNS        0.0   hold WNS    -97.9 TNS    -7683.5 ps
  GLOBAL ROUTE AFTER REPAIR
  SS  setup WNS    -76.5 TNS    -2753.3   hold WNS     31.0 TNS        0.0 ps
  FF  setup WNS    138.0 TNS        0.0   hold WNS     10.2 TNS        0.0 ps

No global-route overflow on any layer (M2 26.6%, M3 21.0%, M4 28.2%). Hold
repair at global route added 1,938 buffers. The setup miss is on the tone
inputs into u_slice0: their input delay is referenced to a register of the
configuration decoder, whose clock came through the split gates' tap at about
585 ps against the slice pin's 229 ps, so it follows the top flops' lateness.

Detailed routing left 24,315 markers after its first iteration (22,799 in the
first pass), 9,596 after the second and 9,236 after the third, about 18
minutes an iteration with 8 threads. At that rate its twelve iterations would
have ended after the time this session had left for sign-off, so the run was
stopped there, and the top was not taken to GDS again in this pass.

The markers are mostly shorts and end-of-line spacing on M2 and M3. The south
band is far from even: standard-cell area per 20 um of x in the band, in the
run's tree-stage database::

  x (um)    0    20    40    60    80   100   120   140   160   180   200   220   240   260   280   300   320
  cells %  5.5   8.2   6.8   4.4   2.6   4.2  26.7  47.5  53.7  55.7  59.9  62.6  58.8  63.5  33.4  43.2  28.3

The merge table, the report queue and their configuration and reset stages
sit between x = 140 and 280 um at 48 to 64%, while the band's west 120 um hold
under 10%. Two trials were started from synthesis with the flow at this commit
to see whether an even band routes faster: the placement density at 0.40 and
at 0.55, with the clock tree of this commit, 7 threads each, stopped during
detailed routing. Trial runs, not the flow's thread count:

=========================  ==============  ==============
figure                     density 0.55    density 0.40
=========================  ==============  ==============
band cells, x 140-280 um   48 to 61%       45 to 51%
band cells, x 100-320 um   -               38 to 51%
tree stage, SS setup       +7.2 ps         -41.8 ps
tree stage, hold SS / FF   -25.9 / -57.5   -14.5 / -56.5
top flops at SS            430.3 to 563.1  414.3 to 552.8
top flops, mean at SS      491.8           475.2
global route, SS setup     -4.5 ps *       -70.3 ps
markers, iteration 1       23,249          17,399
markers, iteration 2       -               5,250
markers, iteration 3       -               4,681
=========================  ==============  ==============

\* after setup repair on global routes (u_correlator/scan_in[0]); the stage's
own report after the following legalization read -160.5 ps on a few endpoints
(TNS -277.9 ps), which was not traced.

The first iteration of the earlier run at 0.55 left 24,315 markers, its
second 9,596 and its third 9,236. At 0.40 the band routes much sooner, though
the third iteration gained less than the second, for about 65 ps of setup at
global route, which the routed extraction and the ECO have to take back. The
flow now places the top at 0.40 (flow/levels/prach_top.tcl).

Hold repair
-----------

In both trials, hold repair after the tree inserted one buffer and stopped
(RSZ-0064): its worst endpoint was a flop's SE pin, -94.8 ps from the
``scan_en`` port, which the repair cannot mend. The flow repairs hold with the
scan controls free, so that shift paths are repaired too, but sign-off holds
both controls constant in each mode and never times their own paths. The tree
and route stages now leave those paths out of hold repair
(``set_false_path -hold -from [get_ports {scan_en test_mode}]``, reset after
it). On the 0.55 trial's tree, hold repair at global route then found 714
endpoints instead of 816, inserted 739 buffers and ended at +15.0 ps, its
margin (a run of the route stage up to global route only, 4 threads), where
the same repair had inserted one buffer and stopped at -94.8 ps.
