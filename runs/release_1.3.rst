Release 1.3 sign-off run
========================

Release 1.3 is release 1.2 with the ECO of runs/ncs_eco.rst: a cyclic-shift
packet whose ``Ncs`` is above 139 is refused and counted. Its slice and its
top's database are release 1.2's, and its correlator is release 1.2's final
database with 17 cells and 33 nets changed.

How it was run
--------------

On 2026-12-27 the ECO was built by ``make eco-layout eco-top`` in a checkout
of the release branch whose build/ held links to the tenth pass's build
folder (build G, release 1.2's). The partitions rebuilt from an empty folder
the same day equal that folder's byte for byte (runs/rebuild_1.2.rst), so
the ECO's start database is the one that ``make`` builds; the ECO itself was
not run again on the rebuilt folder, whose top was still being built when
this record was written. The ECO's sign-off ran in the patched copy
(build/eco), one configuration at a time, with ``--record``:

::

  cd build/eco
  signoff run signoff/prach_correlator_eco.toml -j 8 --record
  signoff run signoff/prach_top_eco.toml -j 10 --record

``make eco-signoff`` runs the same two and then the project's checks in the
copy, as ``make signoff`` does after the released levels. CI (``.ci/run`` in
a clean clone with an empty HOME) passed 14 of 14 on the ECO's flow, its new
step ``eco_bench`` (the patched bench and the six faults) included.

Verdicts
--------

::

  SIGNOFF OPEN prach_correlator_eco (not signed off): 28 passed; open: routing;
  not applicable: lock, antenna, rebuilt, levels, record

The top's run had ended on every check up to ``drc`` when this record was
written, all passing but ``drc``, which is open on the M4.W.3 ``tool:`` row
(1,635 markers, as at release 1.2):

::

  PASS  frozen       9 of 9 items passed
        note: outline: frozen.except allows 1 changes
  PASS  slack, electrical, routing, ir, lvs, equiv, rtl, bench, gatesim, mutants, ...
  OPEN  drc          3 of 4 items passed
        fail rule/M4.W.3: 1635 of 'M4 vertical width may not be an even integer multiple of
        its minimum width' ... [open: tool: ...]

A first top run failed ``frozen`` on ``outline``: the check reads the start
DEF's core from its rows, which stop at the correlator's west edge (core
0.0 0.54 338.148 94.23 against the database's 0.0 0.27 553.392 94.5). The
configuration now excepts the core box, with that reason, and the die is
still compared.

Project checks on the changed design
------------------------------------

Run with ``make`` in build/eco, which reads the released slice and top and
the changed correlator, and the sign-off folders of the runs above:

===============  ======  ==========================================  ==========================
check            result  release 1.3                                 release 1.2
===============  ======  ==========================================  ==========================
xcheck           PASS    0 unknown samples in 14,304 cycles          0
bench-extra      PASS    4 runs, reset_mid with random ready added   3 runs
flat func SS     PASS    setup 0.0 ps, hold +11.8 ps                 0.0, +11.8
flat func FF     PASS    hold +4.9 ps                                +5.3 ps
flat shift SS    PASS    hold +11.8 ps                               +11.8 ps
flat shift FF    PASS    hold +3.6 ps                                +3.6 ps
hops             PASS    hold at least 100.3 ps at FF                100.3 ps
clock arrivals   PASS    skew 99.9 ps SS, 75.6 ps FF, insertion      99.9, 75.6, 525.8
                         525.8 ps
shares           PASS    hold cells 6.62 / 6.13 / 8.81%, SLVT 0.71%  the same
                         at the correlator
nested markers   PASS    1,635 of 1,635 on nested macro pins         1,635 of 1,635
===============  ======  ==========================================  ==========================

The flat hold at FF in func mode fell from +5.3 to +4.9 ps. Its worst path
is now ``tone3_info[1]`` into ``u_slice3/info[1]_reg`` (6.3 ps at release
1.2), whose cells and wires are unchanged: the input's reference, the
block's mean clock arrival, came out 1.4 ps earlier in the flat session
(257.3 against 258.7 ps of clock network delay). What moved the mean was not
traced. The IR sum and the scan shift had not ended when this record was
written, nor had ``signoff run --release`` on the ECO's configurations or
``make handoff`` of release 1.3 run.
