Mudskipper-PRACH integration notes
==================================

Mudskipper-PRACH is one hard block of the radio-unit ASIC, a strip of
553.4 x 94.8 um placed between the PRACH front end to the north and the fronthaul
packet engine to the south. These notes list what the chip must provide and
what it gets. Ports and formats are in doc/interface.rst.

Placement and pins
------------------

* The four tone buses enter on the north edge, each above its slice, west to
  east from group 0 to group 3. The front end abuts the block, and the block
  allows 320 ps of input delay on them.
* The clock pin is at the middle of the north edge.
* The report link (``report_valid``, ``report_ready``, ``report_data``) is on
  the south edge at the east end, beside the correlator. The block allows
  400 ps of output delay on ``report_valid`` and ``report_data`` and 400 ps of
  input delay on ``report_ready``.
* ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` are on
  the south edge at the west end.
* Signals use M7 and below inside the block. M8 and M9 carry the block's power
  grid.

Clock
-----

* One clock, ``clk``, at 1.125 GHz in functional mode and 100 MHz in scan
  shift.
* The block's own tree is planned for an insertion delay of about 470 ps from
  the ``clk`` pin at SS, within 590 ps, and a skew of at most 100 ps over
  every flop and macro. The chip's tree should balance to the ``clk`` pin.
* As built in the tenth pass (build G, release 1.2, ``make
  clock-arrivals``, runs/flat/clock_arrivals.rst), the latest sink arrives
  525.8 ps after the pin at SS (336.8 ps at FF), and the skew is 99.9 ps at
  SS and 75.6 ps at FF: the correlator's registers start at 388.5 ps and the
  top's reach 488.3 ps. Every partition pin lies within 25 ps of its assumed
  latency at both corners; the correlator's (134.0 ps at SS, 78.8 ps at FF)
  stands 14 ps after its budget at SS, where the top's ECO aims it because
  the correlator's own tree came out shorter than planned. Release 1.1
  (build D) gave 517.9 ps and 93.4 ps, the sixth pass 520.1 ps and 108.9
  ps, the fifth 550.6 ps and 138.3 ps.

Partition budgets
-----------------

Each partition is timed alone against an assumed clock latency at its ``clk``
pin and a budget at each port, and the top is built to honour both. A port
budget is the ``{min max}`` input or output delay in ps, counted from the mean
clock arrival at the partition's own registers (``at_mean_arrival`` in
/opt/signoff/sdc.tcl gives the SDC that reference at each corner), so one
figure serves SS and FF. The latency is the delay that the top's tree adds
from the block's ``clk`` pin to the partition's, and the SDC takes the figure
of the corner that its timing session loads. The figures are in
constraints/budgets/prach_slice.tcl and constraints/budgets/prach_correlator.tcl,
which the SDCs of both modes source, and the ``[[timing.port]]`` entries of
signoff/prach_slice.toml and signoff/prach_correlator.toml give the same port
budgets in ns for sign-off. They are derived in doc/plan.rst, sections Latency
budget and Partition budgets.

=============================================  ===  =========  =========  ==============  ==============
item                                           dir  slice, SS  slice, FF  correlator, SS  correlator, FF
=============================================  ===  =========  =========  ==============  ==============
``clk`` latency, ``u_slice0`` to ``u_slice3``       250        150
``clk`` latency, ``u_correlator``                                         120             75
``tone_*``                                     in   0, 380     0, 380
``psum_in_*``                                  in   40, 400    40, 400    40, 400         40, 400
``psum_out_*``                                 out  -60, 500   -60, 500
``cfg_*``                                      in   0, 444     0, 444     0, 444          0, 444
``slice_id``                                   in   0, 444     0, 444
``det_ready``                                  in                         0, 444          0, 444
``det_valid``, ``det_data``                    out                        -20, 444        -20, 444
``status_*``                                   out  -20, 444   -20, 444   -20, 444        -20, 444
``rst_n``                                      in   0, 200     0, 200     0, 200          0, 200
``scan_en``, ``test_mode``, ``scan_in``        in   0, 444     0, 444     0, 444          0, 444
``scan_out``                                   out  -20, 444   -20, 444   -20, 444        -20, 444
every input but ``clk``, shift mode            in   0, 5000    0, 5000    0, 5000         0, 5000
every output, shift mode                       out  -20, 5000  -20, 5000  -20, 5000       -20, 5000
=============================================  ===  =========  =========  ==============  ==============

Reset and test
--------------

* ``rst_n`` is asynchronous and active low. It must stay low for at least 8
  cycles of ``clk``. The block synchronizes its release, and takes beats from
  the fourth clock edge after the release.
* ``test_mode`` high bypasses the reset synchronizer so that the tester drives
  the internal reset from ``rst_n``. It must be low in functional mode.
* Eight scan chains run from ``scan_in[i]`` to ``scan_out[i]`` through the
  four slices, the correlator and the top's own flops, with a lockup latch at
  each partition boundary. ``scan_en`` high selects shift. Shift is timed at
  100 MHz.

Power
-----

* One supply, VDD, and its ground, VSS.
* We assume bumps at a 40 um pitch per rail (VDD and VSS each), which feed
  points on the block's M9 straps directly under them. The block's IR-drop
  figures rest on that assumption.
* The static drop is budgeted at 0.5% inside each partition and 2.5% in the
  block's top grid, 3% per rail in all.
* Macro power is taken as 1.2, 3.5 and 1.8 mW per fakeregfile_64x64,
  fakeram_256x128 and fakeregfile_128x64, which are estimates.

Hand-off views
--------------

``make handoff`` runs scripts/handoff.sh, which writes under build/handoff/ one
folder a level and the arrival table beside them:

=======================================  =================================================
view                                     contents
=======================================  =================================================
``prach_top/prach_top.gds``              the assembled layout, partitions included
``prach_top/prach_top.v``                the final netlist of the top, partitions as
                                         instances
``prach_top/prach_top.SS.spef``          parasitics of the top's own wires, one file a
                                         corner (SS, FF)
``prach_top/prach_top.flat.SS.spef``     flat parasitics of the block from the flat timing
                                         run, one file a corner (SS, FF)
``prach_top/prach_top.func.sdc``         the block's constraints by mode (func, shift)
``prach_slice/prach_slice.lef``          the slice abstract, and the same for the
                                         correlator in ``prach_correlator/``
``prach_slice/prach_slice_SS.lib``       the slice's timing view, one file a corner (SS,
                                         TT, FF)
``prach_slice/prach_slice.v``            the slice's final netlist
``prach_slice/prach_slice.SS.spef``      the slice's parasitics, one file a corner (SS, FF)
``prach_slice/prach_slice.func.sdc``     the slice's constraints by mode (func, shift)
``prach_slice/constraints/budgets/``     the slice's assumed clock latency and port
                                         budgets, which its SDC sources
``clock_arrivals.rst``                   the clock arrival at each partition instance and
                                         macro from the flat extraction, also as
                                         ``clock_arrivals.csv``
=======================================  =================================================

ASAP7 has one RC set, so each level is extracted once and its single SPEF is
copied under the name of each corner. A partition's SDC sources its budget by a
path relative to the working folder, so it is read from within the partition's
folder. The hand-off's README.txt gives the details, and MANIFEST.txt gives each
file's sha256 and the build file that it was copied from. The script stops
without writing anything when an input is missing or older than the database
that it depends on, so ``make flat-timing`` and ``make clock-arrivals`` must run
after the last partition or top build. The arrival table is generated by
``make clock-arrivals`` into build/flat_timing/clock_arrivals.rst.

Rule changes by release
-----------------------

Release 1.4, whose layout is being built from main, changes these rules at the
ports (doc/interface.rst):

* Input scaling saturates a chain sum just below the range to -32,768. Up to
  release 1.3 it gave +32,767 for sums from ``-2^(15+s) - 2^(s-1)`` to
  ``-2^(15+s) - 1``.
* Every tone that a slice accepts is combined with the weight set that was
  active after every beat on group 0 before it, with every weight write taken
  on those beats, at every ``LANES``. That holds for a tone on the cycle after
  an early closing beat, after an arm just before the closing beat, after a
  write just before it and after a closing tag on another group alone. Up to
  release 1.3 such a tone could use the old set or the word before the
  write, or be dropped.
* A tone beat from the second cycle after the first arm is accepted, and one
  on the cycle after it is dropped and not counted. Up to release 1.3 a beat
  less than ``C`` cycles after the first arm could be dropped or accepted.
* An occasion that closes while another waits for detection no longer drops
  the waiting one: it sends its end markers with every beam lost. Up to
  release 1.3 it sent no word.
* With ``report_ready`` high no occasion is dropped, however fast the
  openings close occasions, because an end marker with no open run takes the
  merge one cycle. Up to release 1.3 a stream of openings every ``C`` cycles
  dropped occasions with no word once the lost queue filled.
* ``Ncs`` above 139 is refused and counted, as in release 1.3, which made the
  change as an ECO on release 1.2 (runs/ncs_eco.rst).

At the partitions' ports, a command is on ``cfg_`` from the edge that takes its
beat on group 0 and is taken one edge later, where release 1.3 took it three
edges later, and the slice's ``tone_data`` inputs carry a hold budget 15 ps
below the mean clock arrival (doc/plan.rst, Partition budgets).

Release 1.3's ECO stages, patch and sign-off configurations stay in eco/ as
a record. They run at commit 8787bad, whose ``make eco`` and ``make
eco-signoff`` made release 1.3, and they are no longer part of the build.

Known misses
------------

The block is not signed off. Release 1.4's layout is not complete: its
slice is signed off, its correlator at 0.52 fails sign-off on setup (-2.1 ps
at SS on one path) and port-register skew (53.0 ps against 44.4), and its
top has not been built, so it has no hand-off views, flat timing or clock
arrival table yet (README, Open items; runs/thirteenth_pass.rst). Counted by function, release 1.3's top holds
at least about 11.4 to 11.9% of hold cells, over the 10% limit (README, Targets and
results).

The misses that matter for integration, each with its figure in
signoff/pending and the README, as of the tenth pass (build G, release 1.2,
runs/tenth_pass.rst):

* the top's DRC rule M4.W.3 on the M4 supply pins of the macros inside the
  partitions, which the assembled GDS does not draw: the macros' M4 supply
  pins in their LEF cover every marker (``make nested-markers``), and a DRC of
  the chip needs the macros' own layouts to see that,
* thin margins: the top's setup at 0.0 ps on lockup latches that borrow,
  flat hold at FF +3.6 ps in shift mode and +5.3 ps in func mode, and the
  flat clock skew at 99.9 ps against the plan's 100. Flat hold holds only
  with the chip's tone and report inputs launched no earlier than the
  block's mean clock arrival, as the port budgets say,
* the partitions' Liberty views carry no OCV inside the partition: at the
  slices' tone pins they read hold 11.8 to 12.7 ps better than flat timing
  (build F), so a chip that times the block on its views should keep that
  much more hold there, or time it flat.

The slice and the correlator pass their own sign-off. The hand-off views of
release 1.2 hold the ninth pass's slice (80.028 x 66.0 um, build F), the
correlator with its clock ECO and rail mend, and the tenth pass's top (build
G); ``make handoff-released`` gathers them from whatever the build folder
holds.
