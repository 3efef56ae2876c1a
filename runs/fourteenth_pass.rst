Fourteenth pass: port-register skew mend and a rebuild
======================================================

The build folder was gone again, so every level was started from an empty
folder (/var/cache/prach-build) on main at 91a1791, at the pinned thread
counts (slice 8, correlator 14), side by side.

Slice
-----

The slice ran to its views in about an hour and gave SIGNOFF PASS
(``signoff run signoff/prach_slice.toml -j 2 --record``)::

  figures: ... die_area_um2=5281.8 core_area_um2=4982.4 cell_area_um2=2953.2 wire_length_um=91398
           power_mw=20.484 period_ns=0.888 setup_slack_ns=0.034711 hold_slack_ns=0.003315 ...
  SIGNOFF PASS prach_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

This build is not the same as the thirteenth pass's, although its inputs are
(hold +3.3 against +5.1 ps at FF, 2,953.2 against 2,955.9 um2 of cells).
The machine was new, so the tools may differ; the builds were not compared.

Correlator
----------

The correlator reached its clock ECO (7_eco3) and was stopped in its hold
ECO, since the session had to land. Stage times at 14 threads, beside the
slice and the probes below:

==========  ======
stage       s
==========  ======
5_place     424
6_cts       1,012
7_route     3,549
7_eco       2,435
7_eco2      3,666
7_eco3      6,320
==========  ======

The clock ECO's report on this build::

  AFTER CLOCK ECO
  SS  setup WNS      5.3 TNS        0.0   hold WNS     15.3 TNS        0.0 ps
  FF  setup WNS    194.7 TNS        0.0   hold WNS    -10.0 TNS      -10.0 ps
  register clock-pin slew at most 55.1 ps at TT, port registers at most 53.3 ps off the mean

Where the late port registers hang
----------------------------------

On the tree stage's database (placement estimates, SS) the flops' mean is
364.9 ps and the port registers spread from about -30 to +41.7 ps round it.
The latest are in the logic region on the west side (u_occasion,
u_accum/u_map, u_detect), on leaf buffers at x = 4 to 47 um that level-3
buffers at x = 85 to 97 um feed over 60 to 110 um of wire.

On the routed database the clock ECO moved two such groups by a leaf of its
own and left four groups with a first guess of 36.5 to 37.7 ps off the mean,
past its 36.4 ps bound (the limit less 8 ps)::

  eco clock: 77 port registers under clkbuf_leaf_12_u_accum\/u_map\/g_half\[1\].gated_clk,
             by a first guess 37.7 ps off the mean at worst on clknet_2_0__leaf_u_accum\/u_map\/g_half\[1\].gated_clk
  eco clock: no feed brings them inside the limit

These 101 port registers sit below the accumulator map's clock gates
(``g_half[0]`` and ``g_half[1]``). The clock ECO looks at most two buffer
levels above a leaf and stops at the gate, so the whole gated branch stays
late.

The mend
--------

flow/eco_skew.tcl, sourced by the setup ECO after its reroute (the last
routing of the correlator), moves each leaf whose port registers stand past
the limit less 8 ps to its feed buffer's input net, where the first guess
lands them inside that bound, setup into the registers keeps 8 ps at SS and
hold from them keeps 13 ps at every corner. Only the two clock nets of a
move are routed again. It was run on a copy of the slice's routed database
(7_route.odb) with the margin raised, to go through its choices: it chose no
move there, as the slice's registers would land past the raised bound. Its
edit and route part has not run.

A dry run of the mend's choices on the correlator's clock ECO database
(7_eco3.odb with its extracted 7_eco3_check.spef, no edit made) shows that
the latest port registers are mostly on plain leaves under
``clkbuf_3_4_0_clk_regs`` and ``clkbuf_3_5_0_clk_regs``, not below the map's
gates. Moving a leaf to ``clknet_2_2_0_clk_regs`` brings its registers 31.0 to
33.5 ps earlier at SS and lands them 10 to 20 ps off the mean, but hold from
them would fall to between -0.2 and -11.6 ps, so no move passed::

  eco skew: clkbuf_leaf_63_clk_regs (10 registers, 53.3 ps late) to clknet_2_2_0_clk_regs:
            33.5 ps earlier at SS, 19.9 ps off the mean at worst, setup 40.4 ps, hold -2.7 ps
  eco skew: clkbuf_leaf_63_clk_regs would cost setup or hold, left as it is

The mend therefore belongs ahead of the hold ECO, which can pad those paths,
rather than after the setup ECO, where nothing mends hold. That move is the
next step; it was not made in this pass.

Not done, and open
------------------

* The correlator's hold and setup ECOs, its finish and views, and its
  sign-off on this build. The skew mend has not run on the correlator.
* The mend runs after the setup ECO, where hold from the moved registers
  (-0.2 to -11.6 ps by the dry run) cannot be mended, so as written it
  would move nothing. It moves leaves only: the map's gated groups would
  also need the gate itself to take an earlier feed.
* The top, the project's checks, the three cases on the final netlists and
  the hand-off views. The ``tool:`` row for M4.W.3 could not be tried again,
  since it needs the top's DRC.
