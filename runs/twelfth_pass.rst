Twelfth pass: the swap and waiting-occasion mends, and release 1.4's layout again
=================================================================================

Two of release 1.4's mends left cases of their own causes at the top's ports.
A slice still chose beam 0's set for a tone on a prediction from its own bus,
which was wrong after an arm just before the closing beat, after a weight
write just before it, and for a closing tag on another group. The merge walked
all 64 windows at every end marker, so lost occasions left the correlator's
queue more slowly than they can close. This pass mended both in the RTL,
added cases that fail on main at 8530c71, and started the layout of the slice
and the correlator again in /var/cache/prach-j. The top is not built.

The RTL
-------

The top now decodes group 0's beat from the port, and the stages beside each
partition register the command, so a command is on ``cfg_`` from the edge
that takes its beat, two edges earlier than before. A slice keeps beam 0 of
both weight sets in 512 flops, loaded from the write port's registers with
the macro, and takes the tone's set from a swap command on its port in the
cycle that accepts the tone, into one register. The lanes read beam 0 from
those flops in the tone's first beam, and beam ``b + 1`` is read from the
macros in the first and the last but one cycle of beam ``b``, from registers
alone. The watch, the arm notice, the spare copy, beam 0's staging and one of
the two staging registers are gone.

The merge flushes only the open runs, lowest window first, so an end marker
with no open run takes one issue cycle. A lost occasion then leaves the queue
within ``2F`` cycles (doc/plan.rst, Waiting occasions).

The cases
---------

===========  =========================================  ==================================  =============
case         input                                      RTL of 8530c71                      this RTL
===========  =========================================  ==================================  =============
arm_close    arm ``a`` = 1 to 4 cycles before a         set 0 for ``d``, ``a`` in 1 to 3    passes
             closing beat ``d`` = 1 to 4 cycles early
write_close  write to beam 0 or 1 of the new set 2 to   old word at 2 to 4 (beam 0 and 1),  passes
             12 cycles before the tone                  tone dropped at 5 to 8 (beam 0)
lone_close   closing tag on group ``g`` alone,          wrong set for g = 0 (d 1 to 3) and  passes
             ``d`` = 1 to 6                             g = 1 to 3 (d 1 to 4)
open_stream  tone (0, 0, 0) every 64 cycles, ``F = 4``  256 end reports of 480              passes
close_stream (0,0,0) and (0,0,138) every 48 cycles,     525 end reports of 600              passes
             ``LANES = 6``
===========  =========================================  ==================================  =============

At ``LANES = 6`` (``make bench-lanes6``) the old RTL also dropped the tone
after a beam 0 write up to 11 cycles before it, and for a lone tag with
``d`` = 5 and 6. arm_close's first version expected a tone on the cycle after
the first arm to be taken, as a draft of the rule said; the interface gives
that tone dropped and one on the second cycle taken, and the case follows
the interface. On this RTL ``make bench-extra`` passed 13 of 13 runs,
``make bench-lanes6`` 7 of 7, and sign-off's bench 15 of 15 at the slice and
the top. The workload's ``report_cycles`` went from 51,213 to 51,151; the
deadline runs gave 77,207 (``F = 3``) and 78,955 (``F = 4``) cycles, as
before.

The slice
---------

Beam 0's flops took the slice's cells after synthesis and scan to 2,618 um2,
and at 0.562 the die came out 83.484 um wide (5,509.9 um2, over the 5,300
goal), so the first runs below were made at 0.595 (79.596 um). The last RTL,
with one staging register fewer, has 2,543 um2, and at 0.575 the die is
80.028 x 66.0 um (5,281.8 um2) as in release 1.3.

Two runs stopped before detailed routing, each on a port path that the new
decode had made:

* CTS read -2.5 ps at SS from ``cfg_addr[0]`` through the swap decode and the
  acceptance into the enable of ``u_current_gate``, whose clock leads the
  flops by about 230 ps. Acceptance now waits for the registered active set,
  and the swap is told by ``cfg_addr[7]`` alone.
* The mirror's own gates then read -3.2 ps from ``cfg_valid`` through the
  refusal logic. The refusal is now held in a register per set, and the
  enables decode the address alone.
* The route stage's gate trim moved ``u_current_gate`` back to the mean
  (48.1 ps) and took setup at SS from -5.6 to -69.0 ps, on the swap's select
  of all 256 weights. Beam 0 now reaches the lanes through a registered
  select, so the port drives one flop.

With these, CTS read +17.9 ps setup and +17.2/+2.8 ps hold (SS/FF), the
global route +16.7 ps setup with the trim moving no gate, and the route
was clean (2,490 s at eight threads). The ECO's hold repair, on ports with a
minimum budget of 0 ps, then put an HB4xp67 (98.5 ps) on ``cfg_valid``,
whose paths ran both into the macros' read address, through the tone's set,
and into the enables of beam 0's gates, whose clock leads the flops by about
105 ps. Setup at SS went from +7.6 to -85.0 ps:

::

  u_weights/g_first_set[1].g_first_quad[2].u_icg/ENA   1183.28  1269.75  -86.48 (VIOLATED)
  u_weights/g_macro[0].u_weights.wdata[8]_reg/D        1300.17  1375.14  -74.96 (VIOLATED)

Beam 0's flops now load from the write port's registers, and every macro read
starts from registers (the schedule above), so the port reaches only flops
clocked near the mean. The slice was started again from synthesis at 0.575.

The correlator
--------------

Its rail mend on the routed database (7_grid, after the clock ECO) ran a full
detailed route of 53 minutes over 128 rerouted nets and stopped at 514
router markers, 51 beside the new straps and via stacks, unchanged from the
fifth iteration on (198 shorts, 166 spacing, 126 end-of-line keep-outs). The
same 22 strap extensions are now made in stage 4_pdn (flow/pdn_mend.tcl), so
that placement and routing see them from the start. On that grid the route
stage's gate trim moved five gates that the setup repair had left 19 to 44 ps
late and took setup at SS after global routing from -45.6 to -67.8 ps, past
the 60 ps guard; the correlator's trim tolerance is now 45 ps.

The slice's last run went through without a stop: the ECO took setup at SS
from +40.8 to +34.1 ps and hold at FF from +1.1 to +6.8 ps in 2,144 s, the
slew and clock ECOs had nothing to mend, and the views followed.
``signoff run signoff/prach_slice.toml -j 4 --record`` gave SIGNOFF PASS with
29 checks (frozen, antenna, rebuilt, levels and record not applicable):

::

  figures: synth_cells=18824 die_area_um2=5281.8 cell_area_um2=2953.2 power_mw=20.484
    setup_slack_ns=0.034711 hold_slack_ns=0.003315 timed_endpoints=10556

Counted by function (scripts/shares.py on 8_final.odb), its hold cells are
2,451 repair buffers, 8.47% of 2,953.2 um2, with no other HB cell.

The correlator's route was clean after 5,859 s at seven threads, with setup
+0.3 ps at SS and hold -11.9 ps at FF before its ECO.

The correlator at 0.50
----------------------

Its ECO stages ran at 14 threads once the slice was done (7_eco 2,779 s,
7_eco2 128 s, 7_eco3 3,929 s), and finish and views followed. The flow's
final report read setup +5.2 ps at SS and hold -1.2 ps at FF. ``signoff run
signoff/prach_correlator.toml -j 3 --record`` (runs/signoff.csv at 8388092)
gave SIGNOFF FAIL with 26 checks passed:

::

  fail hold/func/FF: -0.001186 ns (at least 0), u_detect/u_idft.data_re[15]_reg/QN to
    u_detect/u_idft.u_butterfly/im_rows[69]_reg/SI; 1 of 10203 endpoints miss
  fail hold/shift/FF: the same endpoint
  fail die_area_um2: 20629 (at most 20350)
  figures: synth_cells=39585 die_area_um2=20629 cell_area_um2=5491.4 power_mw=63.799
    setup_slack_ns=0.005237 hold_slack_ns=-0.001186 timed_endpoints=20530

The hold miss was under the margin before the clock ECO, which pads only the
misses that it makes, so no stage mended it. The die follows the cells after
scan (5,057.4 um2) at the target utilization; main's RTL has 39,585 cells
after synthesis against release 1.3's 37,671, and at 0.50 the die came out
219.456 x 94 um. The correlator is laid out again from synthesis at 0.52
(215.568 x 94 um, 20,263 um2), and a stage 7_hold (flow/eco_hold.tcl) after
the clock ECO now gives every endpoint still under the level's hold margin
delay cells and routes only their nets. On the 0.50 database it chose the SI
pin above and a macro's ``wd_in[5]`` (+4.6 ps); that run was stopped in its
detailed route when the die was found over its goal.

The top's decode
----------------

The top was first placed and given its tree in a trial folder with the
slice's final views and views written from the correlator's routed database
(7_route.odb and its extraction), at four threads. Each row is the tree
stage's own report at SS after its setup repair (runs.rst):

* Stages gated by the decode: -106.4 ps, 6,053.2 ps in all. The stages'
  clock gates took their enable from the whole decode of group 0's beat from
  the port (320 ps at the port), and a gate's clock leads its flops by about
  135 ps; a swap also drove the data select of all 360 stage flops.
* Gates on the port's valid, swap on nine bits, reset registers at their
  pins: -39.2 ps, 111.2 ps in all. Gate copies 290 um from the port still
  missed by up to 19.4 ps, and slice 0's rst_n missed by 39.2 ps, its
  register at the pin but its test-mode bypass left 100 um away.
* The bypass held with its register: -36.8 ps, 73.9 ps in all.
* Address and data by a load enable, no gate, and each valid register moved
  to its decode: setup met (0.0 ps, no endpoint under), hold -24.6 ps at FF
  left for the route stages. Synthesis now merges the five stages' equal
  address and data registers.

The top was then started on the correlator's final views at 0.50 and read
-42.8 ps at SS after its tree, 315.6 ps in all, on the same decode paths
(from ``tone0_info[4]`` through the closing tag's compare, whose OR5x2
drove 19.6 fF). It was stopped with the correlator's die. A last trial with
the active set's closing tag in a register of its own (loaded at each swap;
the active set takes no write) met setup after the tree again (0.0 ps; -46.8
ps before the tree stage's repair against -81.0 ps without the register), and
main's RTL now has it. That trial's route stage, at 14 threads, read -37.0 ps
at SS on global routes and -27.0 ps (148.7 ps in all) after its repair, with
hold +12.0 ps at FF; its detailed route was at 77 markers in its fifth
iteration when the session landed and was stopped.

The correlator at 0.52
----------------------

Laid out from synthesis at 14 threads: placement 429 s, the tree 1,007 s,
after which setup at SS was +14.5 ps and hold at FF +4.9 ps. Global routing
had no overflow (30.05% of the routing resource used) and read -136.7 ps at
SS before the route stage's repair and -67.6 ps (1,734.8 ps in all) after it.
The gate trim then moved ``u_detect/u_idft.u_butterfly/u_add_gate``, 48.1 ps
late, and setup fell to -145.5 ps, so the stage stopped at its guard of 60 ps
before detailed routing (7_route, at commit 8388092 and later).

A global route of the tree stage's database in a session of its own (the
route stage's settings, no repair) gives the worst path:

::

  u_idft.u_butterfly/digits[88]_reg (add_clk)  ->  im_rows[54]_reg (part_clk)   -136.7 ps
    launch clock at the flop   633.0 ps: clkbuf_leaf_9_clk 119.6 ps (BUFx8, 17.6 fF),
                                         clkbuf_leaf_2 of add_clk 127.7 ps (BUFx8, 9.3 fF)
    capture clock at the flop  518.4 ps (1,406.4 - 888)

The butterfly's add branch reaches its flops about 115 ps after the part
branch on global routes. On the placement estimate of the same database the
path has +60.7 ps, the two leaf buffers take 66.2 and 63.3 ps, and the
branches stand 81.6 ps apart; the tree stage reported every gate within
32.8 ps of the flops' mean. On global routes the leaf buffers, behind nets of
37.7 and 41.3 fF, take 119.6 and 127.7 ps. The trim's move of the add gate then cost the paths
into the add branch's own flops. The tree's balance on routed clock wires at
this density is the open cause; the 0.50 layout of the same RTL read +14.8 ps
at the same point with the trim moving nothing.

Not run
-------

The correlator at 0.52 stopped before detailed routing, and the top waits for
its views. No level but the slice is signed off for this RTL, and the flat
timing, clock arrivals, IR sum, scan shift and hand-off views do not exist
for it.
