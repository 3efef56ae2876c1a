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
  signoff run signoff/prach_top_eco.toml -j 12 --record

``make eco-signoff`` runs the same two and then the project's checks in the
copy, as ``make signoff`` does after the released levels. CI (``.ci/run`` in
a clean clone with an empty HOME) passed 14 of 14 on the ECO's flow, its new
step ``eco_bench`` (the patched bench and the six faults) included.

Verdicts
--------

::

  SIGNOFF OPEN prach_correlator_eco (not signed off): 28 passed; open: routing;
  not applicable: lock, antenna, rebuilt, levels, record

The correlator's routing item is its five ``Corner_Spacing`` markers on M3
(runs/ncs_eco.rst). Its other checks pass, ``frozen`` and ``equiv``
included.

::

  SIGNOFF OPEN prach_top_eco (not signed off): 27 passed; open: drc, levels;
  not applicable: lock, antenna, rebuilt, faults, record

The top's ``drc`` is open on the M4.W.3 ``tool:`` row, 1,635 markers as at
release 1.2. Its ``levels`` is open on two items:

::

  fail prach_slice: .../signoff/prach_slice/report.json says PASS, but changed since: rtl/prach_corr_params.sv
  fail prach_correlator: .../signoff/prach_correlator_eco/report.json says OPEN

The first follows from the copy's build folder, which then showed the
released slice's sign-off run; that run read the released RTL, since the
slice's bench is the top's. ``make eco-signoff`` now signs the slice off
again in the copy. That run, ``signoff run signoff/prach_slice.toml -j 8``
in build/eco, gave

::

  SIGNOFF PASS prach_slice: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

with the figures of release 1.2 (setup +19.445 ps, hold +8.575 ps, 78,132 um
of wire, 20.534 mW). The top's run was then made again, without
``--record``, and ``record`` passed 17 of 17 against the first run's figures:

::

  OPEN  levels       1 of 2 items passed
        fail prach_correlator: .../signoff/prach_correlator_eco/report.json says OPEN
  SIGNOFF OPEN prach_top_eco (not signed off): 28 passed; open: drc, levels;
  not applicable: lock, antenna, rebuilt, faults

The top is now open on the M4.W.3 ``tool:`` row and, through ``levels``, on
the correlator's routing item alone. The second is
the correlator's routing item. Every other check passes at the top: setup
0.0 ps (the lockup latches that borrow, as at release 1.2), hold +10.0 ps
at FF, and ``frozen`` 9 of 9 with the core box excepted (below).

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
IR sum           PASS    2.279% VDD, 2.339% VSS                      2.279, 2.339
scan shift       PASS    2,080 bits compared, 0 wrong                0 wrong
===============  ======  ==========================================  ==========================

The flat hold at FF in func mode fell from +5.3 to +4.9 ps. Its worst path
is now ``tone3_info[1]`` into ``u_slice3/info[1]_reg`` (6.3 ps at release
1.2), whose cells and wires are unchanged: the input's reference, the
block's mean clock arrival, came out 1.4 ps earlier in the flat session
(257.3 against 258.7 ps of clock network delay). The SDC's
``at_mean_arrival`` takes as reference the one register whose arrival lies
nearest the mean at every corner, so a change of a hundredth of a picosecond
in the arrivals can hand that role to another register that stands 1.4 ps
apart at FF. That is the likely cause; which register took the role was not
looked up. ``signoff run --release`` on the ECO's configurations did not run in this
session.

Hand-off
--------

``make handoff`` gathered release 1.3's 31 files into build/handoff from the
patched copy, after the sign-off runs. Its first try stopped on the order
check (``build/prach_correlator/8_final.gds is older than
build/prach_correlator/8_final.odb, and its stamp or DEF does not match``):
the GDS had rightly not been made again for a DEF of the same content, but
its stamp stood where scripts/handoff.sh does not look. With the stamp in
the level's folder, the correlator's and the top's GDS were written again,
from the same DEFs, so they differ from the signed-off ones in their dates
alone. Against release 1.2's hand-off, the files that differ are the
correlator's netlist, SPEF and three Liberty views, the top's GDS and flat
SPEF, and the manifest and README; the other 20 are byte for byte the same.
