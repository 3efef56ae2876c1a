Partition views against their own extracted timing
===================================================

The top reads each partition as a Liberty view, one file a corner, written by
``write_timing_model`` in flow/views.tcl. ``make view-check`` times each
partition again at SS and FF, in a session with that corner's libraries, the
partition's 8_final.odb and 8_final.spef, and the SDC that the view was written
from. It compares every constraint arc at an input and every clock-to-output
arc at an output with the figure from that session, once with the SDC's
derates (as signed off) and once bare. Any difference over 5 ps is flagged.

The figures below come from ``make -j2 view-check`` finished at 04:59 UTC on
2026-12-25, on these builds:

==================  ==========================  ==========================
level               8_final.odb and .spef       views (SS, FF)
==================  ==========================  ==========================
prach_slice         2026-12-25 04:52 UTC        2026-12-25 04:52 to 04:53
prach_correlator    2026-12-24 19:44 to 19:45   2026-12-24 19:46 to 19:47
==================  ==========================  ==========================

The slice was rebuilt twice while the check was written. A run at 04:39
stopped on it with
``view_check: FAIL: build/prach_slice/8_final.odb changed during the session``,
because the rebuild wrote its final database at 04:40. The build of 04:40 then
gave the same figures as the one of 04:52 to 0.1 ps.

Results
-------

Each entry is the view's figure less the extracted one, as a range over the
arcs, in ps.

=================  ================  =============  ============  ============
level, corner      setup, hold       setup, hold    clock-to-out  clock-to-out
                   derated           bare           late, bare    early, bare
=================  ================  =============  ============  ============
slice, SS          -27.2 to -11.8    0.0            9.1 to 11.1   23.1 to 32.2
slice, FF          -15.8 to -7.3     0.0            4.7 to 5.3    11.4 to 15.2
correlator, SS     -38.0 to -15.9    0.0            8.1 to 11.1   28.4 to 39.3
correlator, FF     -23.5 to -9.8     0.0            4.2 to 5.2    14.4 to 19.1
=================  ================  =============  ============  ============

Every level and corner fails::

  view_check: prach_slice SS: 3172 arcs; over 5 ps against the derated timing 3167 (largest 47.2), against the bare timing 384 (largest 32.2); unmatched 0: FAIL
  view_check: prach_correlator FF: 724 arcs; over 5 ps against the derated timing 724 (largest 35.1), against the bare timing 132 (largest 19.1); unmatched 0: FAIL

Diagnosis
---------

Bare, the constraint arcs match the session to 0.001 ps on every input, so the
views are the current builds' own. Three differences remain.

* ``write_timing_model`` takes the SDC's derates out while it times the
  partition. The view's setup and hold constraints therefore lack the
  partition's 5% OCV, and the top does not restore it, because its
  ``-cell_delay`` derate does not reach constraint arcs. For the hops this
  makes the views optimistic on hold at FF by up to 11.9 ps at the slice's
  ``psum_in_re`` and 14.1 ps at the correlator's.
* The views' SDC keeps ``set_load 4`` on the outputs. The tool times the
  clock-to-output path into that load and then adds the load of the table's
  index on top. Read at 0 fF, the view gives the extracted figure within 2 ps,
  so every clock-to-output arc carries the 4 fF twice (about 11 ps at SS and
  5 ps at FF).
* A view has one clock-to-output arc, taken from the late path. Bare, it is
  11 to 39 ps longer than the early path (the doubled load included), so the
  top's hold at a partition's outputs, ``psum_out`` included, is optimistic by
  that much when it reads the views.

Flat timing reads the netlists and parasitics, not the views, so its hop
figures are not affected. The top's own stages, which read the views, see the
hops as described above.

Failing input
-------------

The comparer was run on a copy of prach_slice_SS.lib under /tmp, with the
setup ``rise_constraint`` of ``psum_in_re[31]`` moved from -21.17964 to
28.82036 ps, against the slice's SS session above. The bare comparison, clean on
every input arc of the real view, flagged that arc alone::

  psum_in_re[31]           SS     setup_rising   rise       28.8       -4.0        32.8     -21.2        50.0  derated, bare

  check            arcs   derated over   largest      bare over   largest
  setup_rising     1394           1394      32.8              1      50.0

A missing view, a truncated view (``unreadable text``), a view
rewritten after its session, and a database newer than its views each stop the
check with ``view_check: FAIL``.

Not checked
-----------

The TT views, shift mode and the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on ``clk`` are not compared.
