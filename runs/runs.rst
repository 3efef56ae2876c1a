Run table
=========

Setup figures are at SS (0.63 V, 100 C) with 5% derates and 30 ps of
uncertainty, with ideal clocks at the assumed latency before the clock tree.
Area is the placed design area, standard cells and macros, as report_design_area gives it. Overflow is from a global route after
placement. A dash is a figure that the stage does not give.

=================================  =============  =======  ========  =====  ========  =======  =========
run                                stage          WNS, ps  TNS, ps   hold   overflow  DRC      area, um2
=================================  =============  =======  ========  =====  ========  =======  =========
slice, LANES = 4, LVT              placement      +2.8     0         -      0         -        -
slice, LANES = 2, LVT              placement      +96.7    0         -      0         -        3,048
correlator, LVT                    placement      -183.3   -22,265   -      -         -        14,583
correlator, SLVT in repair         placement      -95.6    -7,315    -      0         -        14,561
correlator, RTL fixes (4 paths)    placement      +32.2    0         -      0         -        13,816
top, LANES = 4 partitions          placement      +2.4     0         -      0         -        -
correlator, committed flow         placement      +32.2    0         -      -         -        13,816
top, LANES = 2 partitions          placement      -38.8    -5,072    -      -         -        -
top, 11 um south band              global route   -1,536   -800,069  -373   74,705    -        -
top, 11 um band, detailed route    route          -        -         -      -         551,896  -
slice, 66 um tall, new grid        placement      +85.8    0         -      0         -        -
slice, 66 um tall, new grid        ECO            -16.2    -16.2     -2.3   0         0        -
slice, sign-off                    final          -19.2    -20.9     -2.1   -         0        2,638
correlator, 350 ps tree            ECO            -10.2    -176.8    -1.4   0         0        -
correlator, sign-off               final          -10.2    -176.8    -1.4   -         0        5,242
top, 25 um band, placed abstracts  placement      +86.0    0         -      0         -        -
top, 25 um band, placed abstracts  global route   -8.4     -15.8     +1.8   0         -        -
top, final views, waits            tree           -16.1    -292.5    -75.8  -         -        -
top, final views, waits            global route   -76.5    -2,753.3  +10.2  0         -        -
top, final views, waits            route, 3 it.   -        -         -      -         9,236    -
top t1, adjustment and padding     route, 12 it.  -        -         -      0         449      -
top t3, one-cut stacks, clearance  route, 8 it.   -        -         -      0         83       -
slice, third pass                  final          +19.1    0         +5.9   -         0        2,689
correlator, third pass             final          -32.0    -987.6    +6.4   -         0        5,246
correlator, clock ECO              final          -0.2     -0.2      +5.1   -         0        5,249
correlator, clock ECO, 5 ps reach  final          +3.5     0         +5.5   -         0        5,249
top, third pass                    global route   -280.6   -1,718.2  -47.8  0         -        -
top, third pass                    ECO            -265.5   -1,026.1  +10.0  -         7        -
top, third pass                    final          -89.3    -173.5    -15.9  -         7        -
top, fourth pass                   global route   -47.9    -3,513.9  -74.9  -         -        -
top, fourth pass                   routed         -482.4   -4,039.2  -3.4   -         0        -
top, fourth pass                   ECO            -74.3    -2,120.4  +9.5   -         0        -
top, fourth pass                   final          -87.6    -2,239.0  +9.5   -         0        3,544
correlator, branch moves           final          -0.7     -0.7      +5.8   -         0        5,249
correlator, branch moves, sizing   final          +6.1     0         +5.8   -         0        5,249
top, fifth pass A                  global route   -14.6    -87.4     +11.6  -         -        -
top, fifth pass A                  routed         -55.5    -6,340.6  +1.9   -         0        -
top, fifth pass A                  ECO, 3 rounds  -18.6    -331.1    +9.6   -         0        -
top, fifth pass A                  final          -18.4    -319.6    met    -         -        -
top, fifth pass B                  global route   -92.3    -337.2    +12.9  -         -        -
top, fifth pass B                  routed         -154.0   -1,088.9  -28.9  -         0        -
top, fifth pass B                  ECO, 5 rounds  met      0         +10.0  -         0        -
top, fifth pass B                  final          -10.4    -36.5     met    -         -        -
top, fifth pass B2                 ECO, round 2   -3.6     -         +9.4   -         -        -
top, fifth pass B3                 ECO, 3 rounds  met      0         +8.3   -         0        -
top, fifth pass B3                 final          -10.4    -35.9     +10.1  -         0        -
correlator, rail mend              final          +3.2     0         +5.6   -         0        5,249
top, sixth pass trial A            global route   -30.0    -1,406.2  -48.1  -         -        -
top, sixth pass trial A            routed         -12.2    -199.1    -4.1   -         0        -
top, sixth pass trial A            ECO, 5 rounds  -18.2    -19.0     +10.0  -         0        -
top, sixth pass B                  global route   -33.6    -915.3    -53.9  -         -        -
top, sixth pass B                  routed         -35.6    -1,431.6  -2.3   -         0        -
top, sixth pass B                  ECO, 5 rounds  0        0         +10.1  -         0        -
top, sixth pass B                  final          0        0         +4.8   -         0        -
top, seventh pass C                ECO, 3 rounds  0        0         +10.0  -         0        -
top, seventh pass C                final          0        0         +10.0  -         0        -
top, seventh pass D                ECO, 3 rounds  0        0         +10.3  -         0        -
top, seventh pass D                final          0        0         +10.3  -         0        -
slice E1, core margin 0.81         final          +30.8    0         +8.6   -         0        2,706
slice E, core margin 0.9           global route   -32.5    -539.3    +2.0   0         -        -
slice E, core margin 0.9           ECO            -30.8    -753.6    +9.4   -         0        -
slice E, core margin 0.9           final          +11.7    0         +6.2   -         0        2,687
top, eighth pass E                 global route   -37.5    -714.3    -49.4  -         -        -
top, eighth pass E                 routed         -11.5    -51.4     +0.8   -         0        -
top, eighth pass E                 ECO, round 1   -621.1   -18,977   +8.6   -         0        -
top, eighth pass E2                ECO, round 1   -2,114   -36,469   +9.3   -         0        -
top, ninth pass E3                 ECO, round 1   -3.2     -7.7      +9.7   -         0        -
top, ninth pass E3                 ECO, 3 rounds  0        0         +10.1  -         0        -
top, ninth pass E3                 final          0        0         +10.1  -         0        3,466
slice F, core margin 0.918         final          +19.4    0         +8.6   -         0        2,697
top, tenth pass F                  routed         -19.9    -33.0     -33.4  -         0        -
top, tenth pass F                  ECO, round 1   -3.5     -17.1     +3.3   -         0        -
top, tenth pass F                  ECO, 4 rounds  0        0         +10.0  -         0        -
top, tenth pass F                  final          0        0         +10.0  -         0        3,426
top, tenth pass G                  7_ports        0        0         +10.0  -         0        -
correlator ECO, plain reroute      detailed route -        -         -      -         0        -
correlator ECO, held route         final          +3.2     0         +5.6   -         5        5,251
correlator ECO, held route, patch  route          -        -         -      -         5        -
correlator ECO, repair round 1     final          +3.2     0         +5.6   -         0        5,251
top rebuilt from empty             final          0        0         +10.0  -         0        3,426
slice 1.4 swap, port-judged set    CTS            -2.5     -2.5      +4.4   -         -        -
slice 1.4 swap, registered accept  global route   -61.1    -3,645.5  -3.1   -         -        -
slice 1.4 swap, bit-7 swap decode  CTS            -3.2     -6.2      +4.3   -         -        -
slice 1.4 swap, registered refusal global route   -69.0    -6,844.5  -35.2  -         -        -
slice 1.4 swap, registered select  ECO            -85.0    -1,479.3  +7.8   -         0        -
correlator 1.4, mend after ECO     rail mend      -        -         -      -         514      -
correlator 1.4, mend on the grid   global route   -67.8    -2,698.8  -11.4  -         -        -
correlator 1.4, trim within 45 ps  global route   +14.8    0         +5.0   -         -        -
slice 1.4, beam 0 from write regs  final          +34.7    0         +3.3   -         0        2,953
correlator 1.4, trim within 45 ps  final          +5.2     0         -1.2   -         0        5,491
top 1.4 trial, gate on the decode  tree           -106.4   -6,053.2  -8.5   -         -        -
top 1.4 trial, gate on port valid  tree           -39.2    -111.2    -14.3  -         -        -
top 1.4 trial, bypass at the pin   tree           -36.8    -73.9     -19.8  -         -        -
top 1.4 trial, load enable         tree           0.0      0         -24.6  -         -        -
top 1.4, correlator at 0.50        tree           -42.8    -315.6    -9.6   -         -        -
top 1.4 trial, registered tag      tree           0.0      0         -7.8   -         -        -
top 1.4 trial, registered tag      global route   -27.0    -148.7    +12.0  -         -        -
correlator 1.4 at 0.52             CTS            +14.5    0         +4.9   -         -        -
correlator 1.4 at 0.52             global route   -67.6    -1,734.8  +3.6   0         -        -
correlator 1.4 at 0.52, trimmed    global route   -145.5   -9,660.8  -37.4  0         -        -
slice 1.4, from an empty folder     final          +34.7    0         +5.1   -         0        2,956
correlator 1.4 at 0.52             routed         -53.3    -901.2    -9.6   -         0        -
correlator 1.4 at 0.52             ECO            -52.2    -559.4    +6.6   -         0        -
correlator 1.4 at 0.52             clock ECO      +5.3     0         -10.0  -         219      -
correlator 1.4 at 0.52             hold ECO       -2.1     -2.1      +4.5   -         0        -
=================================  =============  =======  ========  =====  ========  =======  =========

The sign-off row's area is the standard-cell area that signoff reports.

Records of the runs that decided something: third_pass.rst (the top's routing,
the trees and the rebuilt partitions), lanes.rst (first synthesis and
``LANES``), correlator_place.rst (the correlator's long paths),
accum_lane_insert.rst (the bench on Yosys's reading of the RTL),
top_band.rst (the top's south band), clock_eco.rst (the correlator's clock
ECO, and its branch moves), fourth_pass.rst (the top on the partitions' final
views), fifth_pass.rst (the top's tone inputs, lockup leaves and ECO rounds,
on the correlator with its clock ECO), sixth_pass.rst (the correlator's
rail mend, the tone repeaters, the late port registers and the skew mends),
seventh_pass.rst (the correlator's tap, the inputs against the block's
mean and the scan enable of the gate copies) eighth_pass.rst (the
nested macros' pins, the slice's outline and the top on it) and
ninth_pass.rst (the top's ECO on the narrower slice, build E3) and
tenth_pass.rst (build F on main, the flat check's rounding, the tone inputs
against the views' missing OCV, build G), rebuild_1.2.rst (release 1.2 from
an empty build folder), ncs_eco.rst (release 1.3's ECO on the
correlator, and its routing trials), eleventh_pass.rst (release 1.4's first
mends and layout) twelfth_pass.rst (the swap and merge mends, the
slice's restarts, the correlator's rail mend on the grid and die area, and
the top's decode trials), thirteenth_pass.rst (the butterfly's clock on
global routes, the rebuild from an empty folder, and the correlator's hold
and setup ECO stages) fourteenth_pass.rst (the port-register skew mend
and a rebuild), fifteenth_pass.rst (the top ECO's stop on RSZ-0074 and
its route mend, and a rebuild) and sixteenth_pass.rst (the top's crossings
and the weighed global route, the top's ECO again, and a trial of the
correlator's trunks).
