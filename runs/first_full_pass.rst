First full pass of every level
==============================

Every level was taken to GDS and through a full ``signoff run``, and flat timing
ran across the levels in both modes at both corners. The partitions were built
with the committed flow (``make layout``). The top was built with
``ABSTRACT_STAGE=5_place``, on abstracts of the placed partitions, so that it
could start before the correlator was routed; its own repair therefore saw no
timing arcs of the partitions. Sign-off and flat timing used the final views
and netlists. The tables under runs/flat/ are copies of the outputs of
``make flat-timing`` and ``make clock-arrivals`` (scripts/flat_timing.tcl and
scripts/clock_arrivals.py).

====================  ======================================================================
level                 ``signoff run`` verdict and misses
====================  ======================================================================
prach_slice           OPEN: 26 checks pass, IR and clocks among them. Setup -19.2 ps and
                      hold -2.1 ps on cfg_data to the weight macros.
prach_correlator      FAIL on listed items only: setup -10.2 ps, hold -1.4 ps, two slew
                      pins, port-register skew 94 ps, 12 clock pins at 111 ps of slew. IR
                      0.47% and 0.22%, DRC and LVS pass.
prach_top             FAIL: slack, electrical, IR on VSS (3.09%), routing and DRC (about
                      1,850 markers in the south band near x = 210 um), LVS and the
                      correlator's LEF (placement abstracts), lockup-latch names.
====================  ======================================================================

Flat timing (runs/flat/):

::

  func.SS   setup -335.4 ps (TNS -384,706)   hold -52.5 ps
  func.FF   setup +114.4 ps                 hold -83.9 ps
  shift.SS  setup +2,304.9 ps               hold -52.5 ps
  shift.FF  setup +2,973.1 ps               hold -83.9 ps

Every partial-sum hop meets hold flat, by 71 to 260 ps. The clock arrival table
gives 614.6 ps of insertion at the top's latest flops at SS and 157.1 ps of
skew, against 590 and 100. The correlator's own tree spreads about 140 ps, and
the top's flops 436 to 574 ps.

The top's own ``signoff run`` finished after the pass was first written
(build/signoff/prach_top/report.json): besides the misses above, clock slew
205.9 ps at TT against 60 at 474 of 4,560 clock pins and port-register skew of
59.2 ps (SS) to 75.2 ps (FF) against 44.4; clocks, sdc, constrained and
exceptions ran, and sdc, constrained and exceptions pass. The slew comes from
leaf buffers of the top flops' tree that stand in the north band for flops in
the south band (clkbuf_4_9_0_clock_top_flops at y = 94 um for flops at y = 14
to 24 um), and from long-wire buffers on leaf nets that span 80 um.

``make ir-sum`` on these reports (scripts/ir_sum.py)::

  rail  prach_slice  prach_correlator  prach_top  worst sum  limit
   VDD        0.216             0.469      1.749      2.218    3.0
   VSS        0.290             0.215      3.090      3.380    3.0
  ir_sum: FAIL: VSS 3.380% over 3.0%

``make scan-shift`` (scripts/scan_shift.sh) on the three final netlists, in
about 11 minutes with no outer time limit::

  scan_shift: 17095 of 17095 scan flops are on the chains
  scan_shift: shifting 2396 cycles through 8 chains, the longest 2140 flops
  scan_shift: 2073 bits compared, 0 wrong
  scan_shift: PASS

Found on the way and fixed in the flow:

* The clock tree script named some nets after the buffers that drive them.
  Yosys refused the netlist and sta lost the pins in the SPEF, so the first top
  sign-off and all four flat sessions stopped. The finish stage renames them.
* The ECO locked cells that repair resized in place, and one overlapped its
  neighbour in the correlator (DPL-0033). It frees them now.
* The correlator's SLVT cells had no fillers (DPL-0050).

Next: rebuild the top on the final views (``make top``), so that its repair
sees the partitions' arcs, with the tree nets renamed at the source, and repair
the top's latest flops toward the 590 ps limit.
