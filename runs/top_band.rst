Top south band and the first top routing
========================================

The first top flow that reached routing (commit 34a83f6) used the planned
floorplan: slices of 65.2 x 80.0 um, a south band of 11.1 um and a north band
of 3.1 um, on a die of 494.3 x 94.8 um. Its global route overflowed, and the
detailed router did not converge:

::

  Total          1072875        722279           67.32%            27 / 23 / 74705
  [INFO DRT-0199]   Number of violations = 551896.

We binned the congestion report's violations by place. Almost all of the
overflow lay between the south and north bands, over the slices, on the
horizontal layers. The top crosses a partition on M7 alone, and M7 runs north
to south, so every east-west wire of the top must stay in a band. The merge
table, the report queue and the configuration stages filled the whole 267 um of
the south band at 58% utilization, with the merge entries' detection bus and
output selection running along it. The placement-stage global route had read
16,720 overflows only, because the abstracts of placed partitions left M3 and
M4 open over the partitions; the blockages were added in the routing stage.

Fix
---

* The south band is 25 um deep (flow/strip.tcl). The slices are 79.5 x 66.0 um
  at the same area and 53.7% starting utilization, and the die is 551.3 um long.
* The partition blockages on M1 to M6 are made in the floorplan stage, so
  placement's global route sees them.
* The report queue writes only its tail slot, so ``report_ready`` no longer
  reaches 512 slot flops and eight clock gates.

=====================================  ==============  =======================================
figure                                 11 um band      25 um band
=====================================  ==============  =======================================
band row area, um2                     4,428           9,745
band utilization                       57.8%           26.0%
placement setup, SS, ps                +1.8            +25.5, then +86.0 with the ring queue
global route overflow, routing stage   74,705          0
=====================================  ==============  =======================================

The 25 um figures are from ``make route-prach_top ABSTRACT_STAGE=5_place`` on
placed partitions, so they carry no partition timing.
