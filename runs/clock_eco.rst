Correlator clock ECO
====================

The third pass's correlator failed sign-off on setup, port-register skew and
clock-pin slew. A new stage, ``flow/eco_clock.tcl`` (7_eco3, between the slew
ECO and finish), works on the routed database with extracted parasitics and
mends each miss where it starts. It was run twice on a copy of the third pass's
correlator build at six threads (``make views-prach_correlator``, 7_eco3 took
3,262 s the first time), and signed off with
``signoff run signoff/prach_correlator.toml --out build/signoff_try/eco3`` and
``--out build/signoff_try/eco3b``. The second run differs only in taking up
paths within 5 ps of failing as well (``setup_reach``), since the first run's
own edits had left one at -0.16 ps.

Causes and fixes
----------------

* Setup. The ECO's hold repair had put two delay cells (160 ps at SS) on
  power_first[31], ahead of an inverter that feeds both a register file's
  write data, which needs 50 ps of hold, and the window's comparators.
  power_first[28] had the same structure 8 ps behind it. For every failing
  path that runs through delay cells, the stage now copies the first cell
  after them onto the net ahead of them and moves over the loads that miss
  setup and keep the ECO's hold target (13 ps) at every corner without the
  delay (3 loads behind 2 inverters). A scan flop that drives a far load with a slow
  edge gets a buffer beside it (multiplicand[11], 187 ps at SS over 40 um).
* Port-register skew. The six late port registers (u_accum/ce[0] to ce[5])
  were not behind the accumulator's port gate. They hung on two leaves of the
  plain register tree in the channel at x = 145 um, whose branch buffer stood
  at x = 104 um across two macros, so the leaves took 134 ps edges at TT and
  the registers came 58 ps after the mean at SS. They now have a leaf of
  their own one level further up the tree.
* Clock-pin slew. Two leaves of the u_last gate stood at x = 141 um with six
  and five registers (last_addr, last_macro) at x = 42 to 54 um, and the
  router had taken 84 um of one of those wires on M3. Each group now has a
  copy of its leaf buffer among the registers, fed from the leaf's own feed.

The new ce leaf came 80 ps earlier at SS than its old leaves, where the
stage's first guess was 30 ps, and took hold from paths into the macros'
ce_in pins and four scan inputs. The stage therefore extracts the routed
result once more and puts delay cells in front of each endpoint that it took
below the hold margin (14 cells in front of 10 pins), then routes those nets
again.

Results
-------

============================  ======================  ======================  ======================
sign-off item                 third pass              first run (eco3)        second run (eco3b)
============================  ======================  ======================  ======================
setup func SS                 -32.0 ps, 41 endpoints  -0.16 ps, 1 endpoint    +3.5 ps
hold (worst, FF)              +6.4 ps                 +5.1 ps                 +5.5 ps
port skew SS / TT / FF        58.2 / 48.8 / 43.1 ps   32.8 / 24.2 / 19.6 ps   32.5 / 24.0 / 19.5 ps
clock-pin slew TT             167.6 ps, 11 pins       52.3 ps, 0 pins         52.3 ps, 0 pins
IR drop VDD                   0.576%                  0.573%                  0.573%
cell area                     5,246.4 um2             5,248.9 um2             5,249.4 um2
============================  ======================  ======================  ======================

The limits are 0 ps, 0 ps, 44.4 ps, 60 ps and 0.5%. Routing, DRC, LVS,
electrical and every other check passed in both runs. The second run's
verdict was FAIL on the pending setup row, under which nothing failed any
more, and on ``record``, since setup moved further from runs/signoff.csv than
its tolerance; neither run was recorded. With the setup row gone, the IR drop
on VDD is the correlator's one open item. In its log the stage still counts
"setup endpoints below 0", although with ``setup_reach`` it takes up those
within 5 ps.

Once the second run's database had replaced the correlator's build, a
recorded run (``signoff run signoff/prach_correlator.toml --record --out
build/signoff_try/corr_record``, commit 7eed2d3) gave SIGNOFF OPEN, 27
checks passed with the IR drop on VDD open, and wrote its figures to
runs/signoff.csv.

The top has not been rebuilt on this correlator: the fourth pass's top
(runs/fourth_pass.rst) was built on the third pass's correlator views.

Open
----

* The IR drop on VDD needs a change to the grid.
* Slew at the inputs of some branch buffers is still over 60 ps (the finish
  report gives 183.9 ps at TT at clkbuf_leaf_28 of the butterfly's part_clk
  tree). Sign-off judges only register clock pins, and the stage mends only
  those.
* The stage was not run on the slice. Its sign-off shows setup +19.1 ps, port
  skew 25.4 ps and clock-pin slew 31.1 ps, none of which the stage acts on,
  so it would copy the slew ECO's database unchanged.

Branch moves (fifth pass)
-------------------------

Flat timing read 115 to 122 ps of skew over the block against 100, and the
correlator's own registers spread over 114.6 ps at SS on its sign-off
parasitics (420.1 to 534.7 ps with its budgeted pin latency, read by a
report of every register clock pin on ``build/prach_correlator/8_final``).
The tree below the register clock's level-2 buffer ``clkbuf_2_3_0_clk_regs``
showed the cause: its branch buffers ``clkbuf_3_6__f_clk_regs`` and
``clkbuf_3_7__f_clk_regs`` stood at x = 103 to 106 um, west of the
accumulation macros, and drove eight and ten leaf buffers at x = 144 to
189 um. The wire from branch to leaf took 35 to 50 ps at SS, the leaves'
slow input edges another 15 to 25, and their registers
(``u_accum/read_value``, ``return_value``, ``modify_value``, ``acc_re``) came at
499 to 535 ps, against 455 to 481 ps for the rest of the register tree.

The clock ECO stage now moves such a branch (flow/eco_clock.tcl, "Branches
away from their leaves"): a clock buffer that drives only leaf buffers and
dummies, whose leaves stand more than 30 um away and whose latest register
comes more than 20 ps after the mean at SS, goes to the middle of its leaves,
and a group of leaves away from the rest gets a copy of it, fed from its
input. The dummies on it go. A branch whose registers have less than 60 ps of
setup slack stays, and a branch above branches or above a macro's feed is
not touched. On the correlator it moved three branches (``clkbuf_3_6``,
``clkbuf_3_7`` and the butterfly's ``clkbuf_2_1_0`` of add_clk, with two,
one and no copies) and left ``clkbuf_3_5`` for its 46.7 ps of setup.

The first run of the move (sign-off ``build/signoff_try/corr_branch`` on a
separate build folder) brought the registers to 420.1 to 500.6 ps (80.5 ps
of spread) but missed setup by 0.7 ps: the moved add_clk branch took its
feed's wire along, a branch beside it came 5.9 ps later, and a path from
``multiplicand[55]`` that had 5.5 ps lost 6.2. The stage now sizes the cells
of every path that the moves bring within 5 ps of setup before its last
route (three cells in this run). The second run (``corr_branch2``):

============================  ======================  ======================
sign-off item                 clock ECO (eco3b)       with branch moves
============================  ======================  ======================
setup func SS                 +3.5 ps                 +6.1 ps
hold (worst, FF)              +5.5 ps                 +5.8 ps
port skew SS / TT / FF        32.5 / 24.0 / 19.5 ps   31.7 / 23.3 / 18.9 ps
clock-pin slew TT             52.3 ps                 52.3 ps
register spread at SS         114.6 ps                80.5 ps
IR drop VDD                   0.573%                  0.574%
verdict                       OPEN (IR)               OPEN (IR), 28 passed
============================  ======================  ======================

The register spread is from the same report on each build's final database.
The butterfly's gated registers (``im_rows``, behind ``u_part_gate``) are now
both the earliest (420.1 ps) and the latest (500.6 ps); the branches of that
tree whose registers come late have 7.7 and -4.5 ps of setup and stay.
