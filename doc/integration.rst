Mudskipper-PRACH integration notes
==================================

Mudskipper-PRACH is one hard block of the radio-unit ASIC, a strip of
551.3 x 94.8 um placed between the PRACH front end to the north and the fronthaul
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
* The block's own tree gives an insertion delay of about 470 ps from the
  ``clk`` pin at SS, within 590 ps, and a skew of at most 100 ps over every
  flop and macro. The chip's tree should balance to the ``clk`` pin.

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

``make handoff`` writes, under build/handoff/:

=============================  ===========================================================
view                           contents
=============================  ===========================================================
``prach_top.gds``              the assembled layout, partitions included
``prach_top.v``                the final netlist of the top, partitions as instances
``prach_top.spef``             flat parasitics of the block, from the flat timing run
``prach_top.func.sdc``         the block's constraints in functional mode
``prach_top.shift.sdc``        the block's constraints in scan shift
``prach_slice.lef``            the slice abstract, and the same for the correlator
``prach_slice_SS.lib``         the slice's timing view at SS, one file a corner (SS, TT,
                               FF), and the same for the correlator
``prach_slice_budget.tcl``     the slice's assumed clock latency and port budgets, and
                               the same for the correlator
``clock_arrivals.rst``         the clock arrival at each partition instance and macro
                               from the flat extraction, also as ``clock_arrivals.csv``
=============================  ===========================================================

It needs ``make flat-timing`` and ``make clock-arrivals`` first.
