Thirteenth pass: the correlator at 0.52 past its global route
============================================================

The twelfth pass left the correlator at a target utilization of 0.52
(215.568 x 94 um, 20,263 um2) stopped before detailed routing: -67.6 ps at SS
after the route stage's repair, and -145.5 ps once the gate trim had moved the
butterfly's add gate. This pass found the cause on the tree stage's database,
let the route stage go on without the trim, and carried the layout on. The
diagnosis and the first route ran in /var/cache/prach-j, at 14 threads for
every correlator stage; that folder was lost with its machine, and every
level was then built again from an empty folder, /var/cache/prach-build, on
main's flow of 5a0c925 with the hold ECO stage's change below.

The butterfly's clock on global routes
--------------------------------------

A session of its own read the tree stage's database (6_cts.odb of commit
8388092), took every clock pin's arrival at SS on the placement estimate,
routed globally with the route stage's settings, and took them again. Of the
317 driver-to-load wires of the clock trees that it compared, those under
20 um gained 0.6 ps on average, and those of 80 to 120 um 12 to 17 ps; the
largest gains were on nets with two to four loads:

==============================================  ==========  ===========  =========  ======
wire (driver's net, load)                       length, um  estimate,ps  global,ps  loads
==============================================  ==========  ===========  =========  ======
clknet_1_0_0_clk, clkbuf_leaf_9_clk             107.4       19.4         55.7       3
clknet_2_2_0_clk_regs, macro_clock_buffer_5     99.3        20.8         57.9       4
clknet_2_2_0_clk_regs, macro_clock_buffer_3     54.4        16.4         54.8       4
clknet_2_0_0_clk_regs, macro_clock_buffer_1     105.7       21.6         53.0       3
==============================================  ==========  ===========  =========  ======

Length is the distance from the driver's pin to the load's pin. The macros
stand from y = 2.16 to 86.16 um of the 94 um strip, with 12 um channels
between the accumulation pairs. ``clkbuf_1_0_0_clk`` stands at x = 39 um in the
logic region and feeds ``clkbuf_leaf_9_clk``, which the tree builder put at
x = 141 um in the channel east of accumulation macros 1 and 2, while its loads
(the butterfly's add and part gates and a balancing buffer) stand at x = 96 to
105 um in the channel west of them. The global route of that wire runs from
the driver south to y = 0.6 um below the macros, east along the strip's
south edge (M4, then M6 at y = 3.4 um from x = 102 um), and north again at
x = 140 um, on M5 and M3, to the leaf buffer: it reaches the leaf buffer's
input 55.7 ps after the driver against 19.4 ps on the estimate, and the leaf
buffer's slower input edge adds another 17 ps.

Both gates sit below that leaf buffer, so the common part of the path does not
skew them. Below it the add gate's branch has a balancing buffer that the
tree builder gave it (``delaybuf_9_clk``, 32 ps) and a leaf of its own tree
that took 127.7 ps on global routes against 63.3 ps estimated, so its
registers came about 115 ps after the part gate's on global routes against
81.6 ps on the estimate. The add gate's registers (``digits``, the Booth
digits) launch into the part rows through the multiplier's compressor tree:
the worst path, digits[88]_reg to im_rows[54]_reg, read -136.7 ps before the
route stage's repair.

The route stage without the trim
--------------------------------

The gate trim on global routes judges a gate by the flops' deviation from
their mean, and moving the add gate up its feed shrank that deviation while
it cost the paths into the add gate's registers. The level now sets the trim's
tolerance to 60 ps (the tree stage's worst gate stood 32.8 ps off, so that
stage moves nothing either way) and the route stage's guard to 75 ps, and the
clock ECO after routing judges such branches on extracted parasitics with the
setup slack on both sides (commit 0bafa82). The route stage then read -67.6 ps
at SS (1,734.8 ps in all) and +3.6 ps of hold at FF after its repair, with the
trim moving nothing, and went on to detailed routing.

Detailed routing ended with no marker (9,399 after the first iteration, 8
after the fourth, 0 after the fifth; 7_route took 4,490 s at 14 threads: the route stage ran in a scratch folder on the tree
stage's database while the build folder's stages up to the tree were run again
from the commit, and that database came out byte for byte the same, so the
routed database went into the build folder under the route stage's own
stamp). On extracted parasitics (7_eco's input) the routed database read
-53.3 ps at SS (901.2 ps in all) and -9.6 ps of hold at FF:

::

  u_idft.data_first_bank_reg (data_clk, 482.1 ps)  ->  u_butterfly/multiplicand[67]_reg (add_clk, 460.6 ps)   -53.3 ps
    through two repair delay cells (hold6639, hold6059: 90.6 and 77.6 ps) and a 33.8 fF wire into the last NAND2
  u_butterfly/digits[88]_reg (add_clk, 587.7 ps)   ->  im_rows[54]_reg (part_clk, 469.3 ps)                   +29.4 ps

Extracted, the leaf buffer that feeds both butterfly gates took 97.5 ps (119.6
on global routes), and the add gate's own tree spread its registers from
515.9 ps (multiplicand[67]) to 587.7 ps (digits[88], behind a leaf buffer of
119.5 ps). The path that stopped the route stage before now meets setup; the
worst paths run into the add gate's early registers.

The rebuild from an empty folder
--------------------------------

``make views-prach_slice`` and ``make views-prach_correlator`` ran side by
side from an empty folder (the slice at eight threads, niced, the correlator
at 14). The correlator's tree stage gave a database byte for byte the same
as the first run's (6_cts.odb, SHA-256 1dbc9596...), its route stage the same
-67.6 ps after repair, and 7_eco the same -52.2 ps after the ECO. The ECO
(7_eco) found -53.3 ps of setup at SS, -36.6 ps of hold across the corners
with scan_en free, and 95 slew or capacitance misses; repair_design added 56
buffers, the hold repair 1,283 buffers, and after its full reroute the ECO
read -52.2 ps at SS (559.4 ps in all) and +6.6 ps of hold at FF, the worst
path from ``u_idft.data_re[7]_reg`` to ``u_butterfly/multiplicand[64]_reg``
through hold6782 and hold6140 (HB4xp67) and wire6644 (HB1xp67). Stage times:
placement 489 s, the tree 735 s, route 2,339 s, ECO 1,849 s.

The slice came out a little different from the twelfth pass's layout of the
same RTL (18,824 cells at synthesis in both): ``signoff run
signoff/prach_slice.toml -j 4 --record`` gave **SIGNOFF PASS** with setup
+34.7 ps at SS (+34.7 before), hold +5.1 ps at FF (+3.3 before), 2,955.9 um2
of cells (2,953.2) and 91,440 um of wire. Stage times at eight threads:
placement 65 s, the tree 141 s, route 1,049 s, ECO 1,327 s, slew ECO 1,375 s,
clock ECO 42 s.

Delay cells on failing setup paths
----------------------------------

The paths that missed setup after routing ran through delay cells: the hold
repair's HB4xp67 cells (hold6639 and hold6059 on the worst, 90.6 and 77.6 ps)
and repeaters that repair_design took from the kit's delay cells, which the
ECO leaves free for hold (wire6644, an HB1xp67 of 123 ps and 226 ps of slew
after the ECO, from ``data_re[7]`` to ``multiplicand[64]``). The hold ECO stage
(flow/eco_hold.tcl, which only the correlator runs) now gives each delay cell
on a path that misses setup at SS the master, among HB1 to HB3 and BUFx2,
BUFx3 and BUFx4f, that gives its paths the most setup slack while the hold
slack through it stays at the stage's target (the margin plus 8 ps) at
every corner in both modes; the swapped cells are legalized and their nets
routed again with the stage's delay cells. An endpoint that lacks the setup
slack for its delay cells is now left as it is and reported, where the stage
stopped before.

Tried on a copy of the routed database (7_route.odb, 4 threads, outside the
build), the swaps took 30 of the 34 delay cells on failing paths to faster
masters (HB4xp67 to BUFx3 on most, 50 to 96 ps each at SS) and setup at SS
from -53.3 to -2.1 ps before rerouting.

The slew and clock ECOs
-----------------------

The slew ECO (7_eco2, 2,581 s) mended its 20 slew or capacitance misses, but
its router stopped on ``u_params/detection_threshold[0]_reg/D`` without an
access point (DRT-1231). Its second detailed route, which the stage runs on
the global routes of the first, began again from 9,416 markers and stayed at
268 from its fourth iteration to its 64th. The clock ECO (7_eco3, 3,673 s)
read -49.4 ps at SS on extracted parasitics (34 endpoints under zero), moved
setup-critical loads ahead of their hold delay cells on seven chains, gave five groups of the accumulator's far sinks
leaves of their own, moved two branch buffers to their leaves and padded 37
hold endpoints; its router stopped on ``result_first[41]_reg/SE`` (DRT-1231),
and its second detailed route stayed at 219 markers (199 metal spacing at
the pins of clock gates and scan flops, 19 cut spacing, one short). After it:
setup +5.3 ps at SS, hold -10.0 ps at FF on one endpoint.

The hold ECO's full reroute
---------------------------

The hold ECO (7_hold) found no delay cell on a failing setup path and padded
one endpoint (``u_accum/read_value[13]_reg/D``, -10.0 ps at FF). Rerouting only
that edit's four nets, its router started at 202 markers, stayed there, and
stopped on ``u_accum/u_map/g_half[0].bits[95]_reg/SE`` (DRT-1231); that run was
stopped. The stage now routes every signal and clock net again from fresh
global routes, as the ECO (7_eco) does, also when the router stops on a pin.
Run so (1,511 s at 14 threads), detailed routing went 9,339, 1,092, 595, 26,
4, 4, 0 markers, and on extracted parasitics the stage ended at -2.1 ps of
setup at SS on one path (``u_butterfly/digits[40]_reg`` to ``re_rows[57]_reg``,
through the multiplier's compressor tree) and +4.5 ps of hold at FF. The
clock ECO had left +5.3 ps at SS on its routes.

The setup ECO
-------------

A stage after the hold ECO for the same levels (flow/eco_setup.tcl, 7_setup)
runs repair_timing on extracted parasitics with resizing and flavour swaps
only, aims 8 ps above zero, legalizes the changed cells and routes their
nets again. On 7_hold it found seven endpoints under zero and swapped 17
cells from LVT to SLVT, which took setup at SS from -2.1 to +9.4 ps before
routing with hold unchanged at +4.5 ps. Routing only the changed cells' 45
nets, the router started at 343 markers, went to 204 and stopped on
``u_hits.g_entry[0].value[45]_reg/D`` without an access point (DRT-1231); the
second try in the same session, on every net from fresh global routes, went
9,541, 1,294, ... and stayed at 202 markers, as the slew and clock ECOs'
second tries had. A try after a stopped detailed route thus does not
converge in the same session, while the hold ECO's full reroute, made before
any detailed route in its session, ended at 0. The setup stage now routes
every net again before its first detailed route (commit 732d73a); that run
ended with no marker
(9,339 markers at first, 0 after its seventh iteration) and read +9.4 ps of
setup at SS and +4.5 ps of hold at FF on extracted parasitics. After finish
and views, ``signoff run signoff/prach_correlator.toml -j 4 --only
slack,clocks,routing,parasitics,corners`` gave setup +9.511 ps and hold
+4.512 ps (slack passes, so its pending row was removed), routing,
parasitics and corners passing, and clocks still failing on the port skew
(53.0 ps). The other checks were not run again on this final database. The hold and setup stages still try
once more in the same session when the router stops on a pin, which, by the
above, is not expected to converge.

Sign-off
--------

``signoff run signoff/prach_correlator.toml -j 3 --record`` on the layout
through the hold ECO (8_final of 7_hold, before the setup ECO stage
existed)::

  SIGNOFF FAIL prach_correlator (not signed off): 26 passed; failed: slack, clocks
  fail setup/func/SS: -0.002099 ns, u_butterfly/digits[40]_reg/QN to u_butterfly/re_rows[57]_reg/D; 1 of 10203 endpoints miss
  fail port_skew/func/SS/clk: 0.053011 ns (at most 0.0444), u_accum/u_map/g_occasion[1].count[7]_reg/CLK at 0.5206, mean 0.4676; 86 of 2346 port registers over

Hold (+4.5 ps at FF), the die (20,263 um2 against the goal of 20,350), the
bench on the final netlist (24 of 24), routing, DRC, LVS, IR, clock slew and
the rest passed: cell area 5,613 um2, 280,550 um of wire, 64.2 mW. The
port-skew row stands in signoff/pending. The port registers over the limit
are the accumulator's, under the leaves of its map gates (``g_half[0]`` and
``g_half[1]``), which the clock ECO put about 37 ps after the registers'
mean by its first guess and found no feed to bring inside.

Counted by function (scripts/shares.py on the final databases), the
correlator holds 3,784 repair buffers and 67 other delay cells, 6.97% of its
5,613.0 um2 of cells, with 1.29% SLVT cells; the slice 2,453 repair buffers,
8.47% of 2,955.9 um2.

.. image:: prach_correlator_layout_1.4.png

The slice's final layout is runs/prach_slice_layout_1.4.png.

The top
-------

The top was not laid out: the correlator's views came after its ECO stages.
``signoff run signoff/prach_top.toml`` on the top's synthesis netlist and the
partitions' views passes lock, design, bench, coverage, mutants and size,
and the twelve gatesim runs on the synthesis netlist, scale_edges,
early_close and waiting among them; every check that reads the top's final
database fails for want of it, and each has a row in signoff/pending.
