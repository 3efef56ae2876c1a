Mudskipper-PRACH plan
=====================

Mudskipper-PRACH is the beamformed PRACH combiner and detector of a 64T64R
radio unit. Four slices each combine the tones of 16 antennas into eight fixed
beams and pass partial sums along a chain. The correlator at the east end
accumulates the repetitions of an occasion, correlates each beam with the
Zadoff-Chu root, takes an inverse DFT and tests each cyclic-shift window
against a noise-scaled threshold. The top decodes configuration, merges
detections across adjacent beams and sends reports. It is built in ASAP7 for
one clock, ``clk``, at 1.125 GHz (888 ps) at SS, 0.63 V, 100 C.

The ports, formats and register map are in doc/interface.rst.

Levels
------

====================  ==========================  ==============================  ===================
level                 module                      instances                       macros
====================  ==========================  ==============================  ===================
slice partition       ``prach_slice``             ``u_slice0`` to ``u_slice3``    2 fakeregfile_64x64
correlator partition  ``prach_correlator``        ``u_correlator``                6 fakeram_256x128,
                                                                                  2 fakeregfile_128x64
top                   ``prach_top``               the block                       none of its own
====================  ==========================  ==============================  ===================

Sizing
------

``LANES`` in ``prach_pkg`` sets the slice's throughput and size. A lane is one
complex multiply-accumulate a cycle. A tone of 16 antennas and 8 beams is 128
products, so lane ``l`` owns antennas ``lK`` to ``lK + K - 1`` with
``K = ceil(16 / LANES)`` and a tone takes ``C = 8K`` cycles.

=========  ===  ===  =========================
LANES      K    C    note
=========  ===  ===  =========================
2          8    64
3          6    48   lane 2 owns antennas 12 to 15 only (K = 6 covers 18)
4          4    32   planned
5          4    32   rejected at elaboration: lane 4 would own no antenna
6          3    24
=========  ===  ===  =========================

Four FDM occasions of 139 tones at 30 kHz arrive in one symbol of
37,500 cycles, so a tone may take at most 37,500 / 556 = 67 cycles. Every
accepted value of ``LANES`` carries them.

Planned and synthesized sizes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification's cell counts were first estimates. The first synthesis
(runs/lanes.rst, flow/synth.tcl at SS) set ``LANES = 2`` and measured the
other levels at their full function; the second column below is the planned
size as corrected by that synthesis, and the last is the count that the
sign-off size check reads from each level's synthesized netlist, buffers and
tie cells left out (first full pass, runs/first_full_pass.rst).

==================  ==========  ===================  ===========================
level               estimate    first synthesis      sign-off size check
==================  ==========  ===================  ===========================
slice, LANES = 2    21,000      19,124               17,564
correlator          20,000      40,748               34,172
top, partitions     11,000      10,910               10,083
boxed
==================  ==========  ===================  ===========================

The correlator is about twice its estimate, and the planned size is corrected
to the synthesized one rather than the design to the estimate. The cause is
the detection engine: it holds about 26,000 cells, and its shared complex
multiplier (the IDFT butterfly, mapped for delay at 888 ps) about 17,000 of
them (runs/lanes.rst). The correlator's outline (214.3 x 94.0 um at 50% starting
utilization) was drawn from the synthesized area, not the estimate, so the
strip's length did not change with it. Nothing was padded or cut to move a
level towards its estimate.

Floorplan
---------

The block is a strip of 553.4 x 94.8 um as built in the ninth and tenth
passes (runs/ninth_pass.rst, runs/tenth_pass.rst). The four slices stand in a
row along the north edge, each 80.0 x 66.0 um, with their tone pins on M5 on
the north
edge and 2 um gaps between them for the partial-sum hops. The correlator takes
the east end at full depth, 214.3 x 94.0 um. The top's own cells sit in three
places:

* a north band of 2.8 um of rows over the slices, for the tone ports' buffers and the
  clock root under the ``clk`` pin,
* a south band of 24.9 um of rows under the slices, for the decoder at its west end,
  the merge table and report queue at its east end beside the correlator, and
  the clock spine,
* a west column of 11 um, for the reset and scan-in pins.

The partitions route to M6 and the top crosses them on M7 alone. M7 runs north
to south, so every east-west wire of the top must stay in the bands. The south
band was first planned at 11 um, and the top's first global route then
overflowed on 74,705 gcell edges, nearly all on the horizontal layers, with
the merge table spread along the whole band (runs/top_band.rst). The band was
made 25 um deep and the slices 14 um lower and wider at the same area, which
brought the die to about the 560 um of the first estimate.

Three later changes set the outline as built. The slice's write registers
ahead of the weight macros grew it from 79.5 to 80.8 um at the same 54%
starting utilization, over its die-area goal of 5,300 um2. Its core margin
then went from 1.08 um to 0.918 um (17 sites), which the west and east edges,
with only the M4 hop pins, do not need. The margin is a whole number of
sites, so that the weight macros, which flow/floorplan.tcl snaps to the site
grid from the requested margin, stand on the core's own grid: at 0.9 um the
core started at the next site, 0.918 um, and the macros stood 18 nm off it
(runs/ninth_pass.rst). The rows snap up to the 0.27 um row grid, so they
still start 1.08 um from the south edge and no row runs under the weight
macros' halo; a margin of 0.81 um had moved the rows down by one, and the
clock root's pad landed in a row under the macros that only its M1 and M2
rails fed (0.586% of drop against 0.5). The slice was 80.028 x 66.0 um
(5,281.8 um2) at 54.1%, and the correlator, the east edge and the bump
lattice moved 3.1 um west with it. Release 1.4 keeps beam 0 of both weight
sets in registers, which brought the slice's cells after scan to 2,543 um2.
It is laid out at 57.5% starting utilization, at the same 80.028 x 66.0 um.

The first and last rows of the top are left out, so that the M5 pins on both
long edges stand one row (0.27 um) clear of the via stacks on the edge rails.
At one margin those stacks gave 466 routing markers against the tone pins in
the first pass and 7 against the south edge's pins in the third. The third
pass cleared the north edge by growing the die one row, which took the top
over its goal. Dropping the rows costs 185 um2 of rows and kept the die at
556.5 x 94.77 um (52,741 um2, within 52,800) in the seventh pass. With the
narrower slices it is 553.44 x 94.77 um (52,449.5 um2).

The rails climb to M7 through one-cut stacks. As wide as the M7 strap, the
stacks closed four M3 tracks under every strap at every rail, and the top's
detailed routing did not converge. The top is placed routability-driven at a
0.25 layer adjustment with one free site beside every cell, like the
partitions. With the edge rows dropped it routed clean in the fourth pass
(0 markers after five iterations).

Datapath arithmetic
-------------------

All values are two's complement integers. ``>>`` is an arithmetic shift right
(rounding toward minus infinity), and ``sat16`` clamps to -32,768 to 32,767.

Slice
~~~~~

Beam ``b`` of a tone is ``y_b = sum over a of w(b, a) x(a)`` over the
slice's 16 antennas, a plain complex product with no conjugate:

* ``re = sum (I(a) wI(b, a) - Q(a) wQ(b, a))``
* ``im = sum (I(a) wQ(b, a) + Q(a) wI(b, a))``

One product term is at most 2^23 in magnitude, so a product pair takes 25
bits, a lane's accumulator 29 bits and a slice's sum 29 bits. The chain adds
the four slices' sums exactly in 32 bits, with no rounding.

Input scaling
~~~~~~~~~~~~~

The correlator scales the chain's I and Q by the occasion's shift ``s``:
``v = sat16((x + 2^(s-1)) >> s)`` for ``s`` from 1 to 15, and ``v = sat16(x)``
for ``s = 0``.

Accumulation
~~~~~~~~~~~~

Slot ``s = 139 f + t`` of beam ``b`` holds 16-bit I and Q. A beam for an
unwritten slot is stored as ``v``; otherwise the slot becomes
``sat16(A + v)``, for I and Q apart.

Zadoff-Chu root
~~~~~~~~~~~~~~~

For root ``u`` (1 to 138), ``w = u^-1 mod 139`` is taken when the packet is
written. For tone ``k`` from 0 to 138

* ``theta(k) = 70 (w k^2 + k) mod 139``
* ``c(k) = round(16384 cos(2 pi theta(k) / 139))``
* ``s(k) = round(16384 sin(2 pi theta(k) / 139))``

where round is to the nearest integer (no value falls on a half). This is the
DFT of the time-domain sequence ``exp(-j pi u n (n + 1) / 139)``, divided by
its value at ``k = 0``. An FDM occasion whose root register still holds its
reset value ``w = 0`` uses the same formula, so ``theta(k) = 70 k mod 139``.

Correlation
~~~~~~~~~~~

Each tone ``k`` of beam ``b`` of FDM occasion ``f`` is multiplied by the
conjugate root, with the accumulated value ``A`` (zero for an unwritten slot):

* ``Y_re(k) = (A_re c(k) + A_im s(k) + 8192) >> 14``
* ``Y_im(k) = (A_im c(k) - A_re s(k) + 8192) >> 14``

for ``k`` from 0 to 138, and ``Y(k) = 0`` for ``k`` from 139 to 255.

Inverse DFT
~~~~~~~~~~~

The 256-point inverse DFT is radix 2, decimation in frequency, in place. The
twiddle table has ``C(m) = round(16384 cos(2 pi m / 256))`` and
``S(m) = round(16384 sin(2 pi m / 256))`` for ``m`` from 0 to 127. For stage
``g`` from 0 to 7, with span ``h = 128 >> g``, each index ``i`` whose bit ``h``
is clear forms one butterfly with ``i + h``:

* ``X[i] = a + b``
* ``d = a - b``, ``m = (i mod h) << g``
* ``X_re[i + h] = (d_re C(m) - d_im S(m) + 8192) >> 14``
* ``X_im[i + h] = (d_re S(m) + d_im C(m) + 8192) >> 14``

where ``a = X[i]`` and ``b = X[i + h]`` before the stage. After stage 7,
``x(n) = X[bitrev8(n)]``. Every value stays within 24 bits and is stored in
32 bits.

Power delay profile and window test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``p(n) = (x_re(n) >> 8)^2 + (x_im(n) >> 8)^2`` for ``n`` from 0 to 255, under
  2^31.
* ``noise = sum of p(n)`` over the 256 bins, under 2^39.
* ``T = (threshold * noise) >> 16``, with the 8.8 threshold factor.

With ``Ncs`` from 1 to 139 there are ``W = min(floor(139 / Ncs), 64)``
windows. Window ``v`` starts at lag ``L(v) = (139 - v Ncs) mod 139`` and spans
``Ncs`` lags upward, which is bins ``B(L(v))`` to ``B(L(v) + Ncs) - 1`` with
``B(L) = floor((256 L + 69) / 139)``. ``Ncs = 0`` gives one window over bins 0
to 255. The cyclic register refuses an ``Ncs`` above 139 (doc/interface.rst,
Register map).

A window's peak is its highest ``p(n)``, at the lowest bin that has it. The
window detects when the peak is above ``T``, and its advance is the peak's
bin less the window's first bin. Preamble ``v`` with delay ``d`` peaks at lag
``(d - v Ncs) mod 139``, so a delay from 0 to ``Ncs - 1`` stays in window
``v``.

Detection budget
----------------

One job is one beam of one FDM occasion: 139 reads with the root product,
eight butterfly stages of 128 cycles each, and two passes over the power delay
profile at two bins a cycle. The plan first drained the butterfly pipeline
between stages, because stage ``g + 1`` reads what stage ``g`` writes. In
issue order, butterfly ``t`` of stage ``g + 1`` reads only words written by
butterflies ``t + 64`` or earlier of stage ``g``, and the pipeline is six
cycles deep, so every word lands at least 58 cycles before it is read and the
stages run back to back. A job then takes about 1,450 to 1,475 cycles, and we
give every job a fixed slot of 1,600 cycles. A fixed slot makes the detection schedule, and so
the lost beams of an overrun, independent of how long the window test runs.

Each job also stalls on its own output. The correlator offers a detection
word every other cycle and holds two, so a job whose window test finds all 64
windows stops its slot timer for up to 64 cycles (56 at ``Ncs = 2`` in
``test=deadline_f4``). At an end marker the top's merge reports the open
runs, one a cycle in increasing window order, and then the end report, and it
takes no detection word meanwhile. With 64 open runs this overlaps the next
job's reads and adds about 70 cycles after the last one. An end marker with no
open run holds the merge for one cycle, which the correlator's offer in every
other cycle hides. With ``report_ready`` high the last report therefore leaves
within

* ``timeout + (C + 64) + (8F - 1)(1600 + 64) + 1475 + 64 + 70`` cycles of the
  last tone when the closing beat is lost, and within ``C + 64`` of the
  closing beat plus the same jobs when it is not.
* With ``F = 4`` the longest normal gap between two tones of an occasion is
  the gap between repetitions at the fastest tone spacing,
  37,500 - 555 x 24 = 24,180 cycles at ``LANES = 6`` (19,740 at ``LANES = 4``).
  The idle timeout of 26,000 cycles clears it, and a lost closing beat gives
  the last report within 26,000 + 128 + 31 x 1,664 + 1,609 = 79,321 cycles.
  ``test=deadline_f4`` (``make bench-extra``), with every job detecting in all
  64 windows, measures 78,955.
* With ``F`` below 4 the timeout is 37,500 cycles, which clears every normal
  gap (at most 37,500 - 138 x 24 = 34,188 cycles with ``F = 1``), and a lost
  closing beat gives at most 37,500 + 128 + 23 x 1,664 + 1,609 = 77,509 cycles
  with ``F = 3``. ``test=deadline_f3`` measures 77,207.
* A complete occasion with ``F = 4`` and its closing beat leaves its last
  report within 128 + 31 x 1,664 + 1,609 = 53,321 cycles (51,151 in
  ``test=workload``).

Waiting occasions
~~~~~~~~~~~~~~~~~

An occasion that closes while a detection runs waits for it. Its own opening
came after that detection started, or before it started and after the close
that started it, so either the detection lost every job at its start or the
opening ended its reads (Overrun). What is left is the rest of the job that
runs and the detection's end markers. We bound the time from that opening to
the start of the next detection, with ``report_ready`` high:

* The job has ended its reads, or the opening would have cut it off. Its 139
  reads go out one a cycle from the cycle after its start, so at least 140
  cycles of it have passed. It ends within its slot and the stalls on its
  output, 1,600 + 64 cycles from its start, which leaves at most 1,524 cycles.
* Its own end marker follows. With 64 open runs the merge takes no word for
  65 cycles, while the correlator holds the next two end markers and cannot
  send the third (``F = 4``, the job in FDM occasion 0). The next detection
  then starts 71 cycles after the job's ``done``, and two detection words
  still in the correlator's output can delay it by 4 cycles more, so this
  tail is at most 75 cycles.
* In all, the next detection starts less than 1,600 cycles after the
  opening.

The ``k``-th close after that opening ends an occasion that opened at least
``(k - 1) C`` cycles after it and stayed open for at least ``C`` cycles,
because openings are tone beats at least ``C`` apart and a close needs the
next opening, a closing tone or the timeout. So at most ``floor(1600 / C)``
occasions close before the next detection starts. The newest of them waits
outside the queue, so at most ``floor(1600 / C) - 1`` lost occasions wait.

From then on each lost occasion sends its ``F`` end markers with no open run.
The correlator offers a word in every other cycle. The merge takes an end
marker with no open run, issues its end report in the next cycle and is ready
again for the next offer, and the report queue is popped in every cycle. A
lost occasion therefore leaves the queue every ``2F`` cycles, at most 8,
which is less than ``C`` at every ``LANES``, and the queue shrinks until it
is empty.

=====  ====  =================  ==============================
LANES  C     most lost waiting  queue depth, floor(2048 / C)
=====  ====  =================  ==============================
2      64    24                 32
3      48    32                 42
4      32    49                 64
6      24    65                 85
=====  ====  =================  ==============================

The queue is never full while ``report_ready`` is high, so no occasion is
dropped. Only a report link held low can keep a detection running long
enough to fill it. An occasion that closes while it is full and a newer one
waits, in a cycle in which none of them begins its turn, then drops the newer
one.

Reset
-----

There is one reset, ``rst_n``. It is asserted asynchronously into a two-stage
synchronizer in the top, whose output is registered once more next to each
partition and next to the top's own logic, so every level leaves reset on the
same edge. Every other flop has a synchronous reset, because the ASAP7 scan
flops have no asynchronous one.

* Every clock-gate wrapper opens while its reset is asserted, and every load
  and write enable is masked by reset, so a gated register is cleared by the
  same edges as a free-running one, and no port takes a beat in reset.
* The minimum reset is 8 cycles. Two cycles fill the synchronizer, one the
  re-register stage, one gives every gated register an open edge, and four
  more flush the longest pipeline that has no reset of its own, whose output
  is qualified by a reset valid bit.
* With ``rst_n`` released before edge 1, the synchronizer output rises after
  edge 2, the partitions' reset after edge 3, and the first beat is taken at
  edge 4.
* In test mode the synchronizer is bypassed and ``rst_n`` drives the internal
  reset, so scan controls it.
* Synthesis merges registers with the same input, and in the first pass the
  six re-register stages became one flop that drove every partition's reset
  pin from one place (setup -282 ps into the correlator's ``rst_n``).
  flow/top_synth.tcl keeps them apart and checks that there are six.

Clocking
--------

One tree from the ``clk`` pin at mid-north serves every sink. A root buffer
below the pin drops through the channel between slices 2 and 3 to a spine in
the south band, which taps each slice's ``clk`` pin at the middle of its south
edge, the correlator's ``clk`` pin and the top's own flops. Each partition is
built to an internal insertion delay, and the top's taps are sized and placed
so that each instance sees its assumed latency at its pin.

The top's own registers hang on taps of the spine (flow/top_cts.tcl). A gated
net that reaches more than one region (south band, west column, north band) or
spans more than 25 um is cut into parts by region and by 25 um of x; the clock
gate drives one buffer at the middle of each part, a part of at most 16 flops is
a leaf of that buffer, and a larger part gets a tree of its own. The parts of
one net reach their buffers within about a picosecond of each other, so they
get no waits of their own. The free-running flops are split by region in the
same way, and every leaf buffer that drives only registers is moved back to
the middle of them. The pad chains that set the gated groups' and the free
flops' latency end on a BUFx12f, which drives the root of their trees. This replaced one tree
a gated net, which in the first pass put the first branch of all 64 merge
entries at one spot (104 BUFx12f in 15 x 5 um, the cluster of routing markers
near x = 210 um) and gave leaves of up to 206 ps of slew (runs/first_full_pass.rst).

Skew table
~~~~~~~~~~

The 100 ps of skew across slices, correlator, macros and top flops is spent
once, at each corner:

================================================  =======
item                                              ps
================================================  =======
spread of flops and macros inside a partition     60
tap error, two instances in opposite directions   2 x 10
macro lead inside the partition window            15
margin                                            5
total                                             100
================================================  =======

The top's own flops sit inside the same window. The project's own script sums
the table at SS and FF from the flat extraction.

Latency budget
~~~~~~~~~~~~~~

ASAP7 has one RC set, so the fast corner's latency is not the slow one scaled,
and each instance is budgeted at both corners. Every sink aims at about 470 ps
from the ``clk`` port at SS and 280 ps at FF, against the limit of 590.

==============  ===========  ===========  ================  ================
partition       pin, SS      pin, FF      inside, SS        inside, FF
==============  ===========  ===========  ================  ================
slice           250          150          220               131
correlator      120          75           345               210
==============  ===========  ===========  ================  ================

Each instance's arrival in the flat extraction must land within 25 ps of its
assumed latency at each corner. The figures are targets until the flat
extraction gives the arrival table.

The correlator was first budgeted at 230 and 140 ps at its pin, with 250 and
150 ps inside. Its tree came out at 348 ps at SS (mean of its flops), from two
levels of gated trees under about 50 clock gates, with each option of the tree
builder that the runs tried (the defaults, larger clusters, and the older
flow's own leaf balancing). The budget now follows the tree, and the top feeds the
correlator's pin from the root along the north band instead of from the south
spine, which could not reach its pin in under about 195 ps.

As built, the correlator's tree is shorter than that: its clock ECO and branch
moves (runs/clock_eco.rst) left its flops at about 257 to 334 ps after its pin
at SS in the flat extraction, against the slices' 180 to 220, and with its pin
at its budget the flat skew was 108.9 ps (sixth pass). A later budget changes
the correlator's SDC, so it would rebuild the correlator from placement and
the top after it. The budget stays at 120 and 75 ps, and the top's ECO aims
the correlator's pin 15 ps after it at SS and 3 ps after it at FF, inside the
25 ps that each instance may stand from its assumed latency, with one clock
buffer stage in front of its tap (flow/top_eco.tcl). In the seventh pass
(build D) the pin came at 135.0 and 79.6 ps and the flat skew at 93.4 ps at SS
(runs/seventh_pass.rst); in the tenth pass (build G) at 134.0 and 78.8 ps, and
99.9 ps (runs/tenth_pass.rst). The correlator's own sign-off times it at its budget;
its port budgets count from its registers' mean arrival, so the shift moves
them all alike.

Macros
~~~~~~

The fakeram and fakeregfile views ask for 50 ps of hold at every corner.
Their clock pins are taken off the tree before clock tree synthesis and hung
on the register tree afterwards, so the tree builder does not balance them as
a separate group. Hold buffers on the macro inputs meet the 50 ps, about three
a pin (about 6% of the correlator's cell area), and the macro clock leads the
flops by at most 15 ps.

Partial-sum hops
~~~~~~~~~~~~~~~~

A hop runs from one partition's ``psum_out`` register to the next one's
``psum_in`` register over about 2 um. At FF its data path is about 62 ps, so
with taps up to 10 ps off in opposite directions it has little hold margin.
Each partition therefore pays for the hop's hold inside itself: ``psum_out``
changes no earlier than 60 ps after the mean clock arrival at FF, ``psum_in``
assumes the same, and the hop registers of one partition sit within 10 ps of
each other. Flat timing judges every hop, the slice 3 to correlator hop
included.

Shift mode
~~~~~~~~~~

Scan shift uses the same tree at 100 MHz. Each clock gate takes ``scan_en`` on
its test-enable pin, so every register is clocked while shifting.

Scan
----

Every flop is a scan flop, apart from the two synchronizer flops. Each
partition has 8 chains, stitched by location after global placement. The top
strings them west to east, slice 0 to slice 3, then the correlator, then the
top's own flops, from ``scan_in[i]`` to ``scan_out[i]``, with a lockup latch at
each partition boundary. No chain ends on a synchronizer's first stage.

Power and IR drop
-----------------

The 3% of static drop per rail is shared as 0.5% inside each partition and
2.5% at the top, because the two drops add and the top carries the strip's
current from the bumps. The correlator's macros take 6 x 3.5 + 2 x 1.8 =
24.6 mW, about 2.5 W/mm2 over their columns, so the top's drop over the
correlator is the one to watch. The slices' macros take 2 x 1.2 mW each. The
macro figures are estimates.

We assume, for integration, that the top's supply comes from bumps at a 40 um
pitch per rail (VDD and VSS each), which feed points on the top's M9 straps
under the bumps. The partitions' grids end on M6 with their supply pins
there, and the top reaches them from M7.

The first pass's top dropped 3.09% on VSS at the correlator (runs/first_full_pass.rst).
The top now places its bump lattice so that one bump of each rail stands 10 um
either side of the correlator's centre (x = 434 and 454 um), and runs its own
M7 straps over the correlator at 2.7 um per pair instead of 5.4. The flow's own
estimate (flow/top_ir.tcl, which loads the correlator with 123 mW, run on each
pass's placed database) gave 5.66% on VSS and 3.23% on VDD at the correlator in
the first pass, and 3.71% and 3.52% in the second. Sign-off's figures for the
first pass were 3.09% and 1.75%.

Inside the correlator, pdngen ends each core strap of M5 at its last via, and
the straps of the strip above the macros began at y = 87.727 um, so the VDD
rail at y = 87.21 um, which runs the block's whole width, met no strap between
the row-end pairs 36 um apart: sign-off read 0.574% of VDD drop there against
the 0.5% share (run corr_branch2). A rail mend lengthens such straps over the
rail with a copy of their via stack, which gave 0.299% of VDD drop in sign-off
when it was made on the routed database (run corr_grid, runs/sixth_pass.rst).
It is now made on the power grid before placement (flow/pdn_mend.tcl, in
stage ``4_pdn``), 22 VDD straps, so that the router routes round the new
shapes from the start. Made after the clock ECO, its reroute left 514 router
markers, 51 of them beside the new shapes (runs/twelfth_pass.rst).

Partition budgets
-----------------

Each partition is timed alone against budgets at its ports, counted from the
mean clock arrival at its own registers, and the top is built to honour them.
The numbers live in constraints/budgets/ and in each partition's sign-off
configuration. All values are in ps, as ``{min max}`` of the input or output
delay.

=====================  ==============  ==============  ================================
port group             slice           correlator      reason
=====================  ==============  ==============  ================================
``tone_*`` in          0, 380          none            320 at the top's port, 30 for the
                                                       top's buffer and wire, 20 of mean
                                                       arrival mismatch
``tone_data`` in       -15, 380        none            as ``tone_*``, with 15 ps of hold
                                                       for the OCV that the views leave
                                                       out (see below)
``psum_in_*`` in       40, 400         40, 400         hop, see below
``psum_out_*`` out     -60, 500        none            hop, see below
``cfg_*``, strap,      0, 444          0, 444          registered on both sides, half
``det_ready`` in                                       the period each
``status_*``,          -20, 444        -20, 444        registered on both sides; the -20
``det_*`` out                                          covers two taps 10 ps apart
``rst_n`` in           0, 200          0, 200          the top's re-register flop sits
                                                       next to the pin
shift mode, all ports  0, 5000 in;     0, 5000 in;     100 MHz shift
                       -20, 5000 out   -20, 5000 out
=====================  ==============  ==============  ================================

* **Hop setup.** The hop closes when the output's -max and the input's -max
  add up to at least 888 - 30 + 2 + 20 = 880 ps: the period less the setup
  uncertainty, plus about 2 ps of wire and 20 ps for two taps 10 ps off in
  opposite directions. We give 500 + 400 = 900, 20 ps of margin.
* **Hop hold.** The sending partition's ``psum_out`` changes at least 60 ps
  after its mean clock arrival at FF (-min -60), and the receiving one assumes
  only 40 ps (-min 40). The 20 ps between them covers two taps 10 ps off in
  opposite directions, so each partition pays for the hop's hold inside itself.
* **Tone data hold.** The partitions' Liberty views carry no OCV inside the
  partition, and flat timing reads the tone registers' hold 12 to 13 ps worse
  at FF than the top does on the views. The slice therefore pays 15 ps more
  hold on ``tone_data`` inside itself, in both modes, so the top needs no
  delay cell on its 2,048 tone wires. The CTS stage may also feed the tone
  registers' clock gate from a net higher in the tree, within 30 um of the
  gate, to land them up to 20 ps (SS) ahead of the flops' mean
  (``gate_leads`` in flow/levels/prach_slice.tcl), which makes that padding
  smaller. ``tone_info``
  and ``tone_valid`` feed the acceptance logic, whose own delay covers the
  hold.
* **Clock latency.** The assumed latency at the ``clk`` pin is 250 ps at SS and
  150 ps at FF for the slice, and 120 and 75 ps for the correlator, chosen in
  the SDC by the corner's role.
