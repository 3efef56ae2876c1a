Mudskipper-PRACH design review
==============================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases was worked through the
plan later. Each row gives the failing case, its severity, the fix now in the
specification (doc/plan.rst and doc/interface.rst) and the test or run that
covers it. Bench runs are named by their plusargs (``test=NAME``). A run
marked "planned" has not been made yet, and the row stays open until it has.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - With Ncs = 13, preamble 1 with no delay peaks at lag 126 (bin 232), which the
       plan's mirrored windows reported as preamble 9 with an advance of 16. Ncs = 0 gave
       empty windows and Ncs = 2 gave 69 windows for a 64-entry merge table.
     - high
     - Window v starts at lag (139 - v Ncs) mod 139 and spans Ncs lags upward. There are
       min(floor(139 / Ncs), 64) windows, and Ncs = 0 is one window over all bins.
     - ``test=windows`` (every window at delay 0 and Ncs - 1; Ncs = 0, 2, 139)
   * - DR2
     - A long reset in mid-occasion left the previous occasion's sums in unwritten slots,
       so old preambles were reported again. A lost closing beat meant no detection at all.
     - high
     - Written-slot maps (one bit per slot and half) make an unwritten slot a write and
       read it as zero. Tones are discarded until an opening beat. Detection also starts
       on the idle timeout and on a new occasion. Incomplete and overrun are flagged.
     - ``test=reset_mid``, ``test=errors``, ``test=overrun``. An occasion that opens
       while one is open (its closing beat lost) closes the open one with every job
       lost, so it gives no detection, and its end markers flag the overrun and its
       own unwritten slots (doc/interface.rst). The case lost_close covers it and
       passes on the RTL when run alone, but it is not one of the twelve sign-off
       runs (doc/verification.rst).
   * - DR3
     - At FF a partial-sum hop tolerates about 43 ps of skew. Taps 25 ps off in opposite
       directions give -7 ps of hold slack on 84 bits, seen only in flat timing.
     - high
     - psum_in and psum_out carry a -min budget of about 50 ps at FF in the partition
       SDC, the hop registers of a partition sit within 10 ps of each other, and flat
       timing judges every hop.
     - flat hold on every hop in both modes at both corners, tenth pass (build G,
       release 1.2): met, at least 100.3 ps at FF; release 1.1 84.1 ps, sixth pass 86.4
       ps, fifth pass 88.0 ps, fourth pass 85.4 ps (runs/flat/, runs/tenth_pass.rst)
   * - DR4
     - The target window of 420 to 520 ps was the whole 100 ps, and the tap tolerance
       and macro lead came on top, so 150 ps of skew passed every sub-budget.
     - high
     - One skew table of 100 ps at each corner: taps within 10 ps of budget, partition
       sinks within 60 ps, macro lead at most 15 ps, top flops in the same window.
     - skew table from the flat extraction, tenth pass (build G, release 1.2): 99.9 ps
       at SS and 75.6 ps at FF, met with 0.1 ps to spare; correlator flops 388.5 to 465.0
       ps with its pin 14 ps after its budget, top flops 417.3 to 488.3 ps (release 1.1
       93.4 ps, sixth pass 108.9 ps with the correlator's pin at its budget, fifth pass
       138.3 ps, fourth pass 115.5 ps); the correlator's own spread, which the branch
       moves took from 109.0 to 76.6 ps, is the largest item of the table
       (runs/flat/clock_arrivals.rst, runs/tenth_pass.rst)
   * - DR5
     - For u = 5 a single accumulator gives a linear phase, which is a delay, so no
       correlation peak forms, and nothing produced u^-1.
     - medium
     - Two cascaded modulo-139 accumulators driven by w = u^-1 mod 139, which is taken
       from a table when the root is written.
     - ``make model`` (true DFT against the closed form for every root), ``test=windows``
       (u = 1, 138 and others)
   * - DR6
     - The swap took effect on the opening beat, after beam 0 of the first tone had been
       fetched from the old set. Correlator parameters could change during detection.
     - medium
     - The swap follows the closing beat, and a tone uses the set that was active after
       every beat before it. Correlator parameters have two sets, an occasion copy and
       a detection copy.
     - ``test=config_swap``, ``test=params_detect``
   * - DR7
     - With the bank on address bit 0, the span-2 stage reads both operands from one
       macro, and 32 inverse DFTs take 75,800 cycles.
     - medium
     - Bank = XOR of all eight address bits, address in bank = addr[7:1].
     - RTL assertion that no cycle reads one macro twice; ``FIGURE report_cycles`` in
       ``test=workload``
   * - DR8
     - LANES = 5 gives K = 4, so lane 4 owns antennas 16 to 19, which do not exist.
     - medium
     - LANES takes 2, 3, 4 or 6, and elaboration fails for any other value.
     - the ``lanes_5`` fault of signoff/prach_slice.toml: with LANES = 5 patched in,
       ``make xcheck`` stops at the missing guard module, and sign-off's faults check
       passed on that entry (commit after 6278d87, 189 s)
   * - DR9
     - With synchronous resets, a gated flop is reset only if its gate opens, so after a
       short idle reset the FIFO pointers and run bits kept stale values.
     - medium
     - Every clock-gate wrapper opens while reset is asserted, every enable is masked by
       reset, and the minimum reset of 8 cycles covers the synchronizer, the re-register
       stage, one gated edge and the longest unreset pipeline.
     - ``test=reset_min``; the four-state Icarus run (``make xcheck``, in CI)
   * - DR10
     - One beat marked as a tone on group 3 alone filled slice 3's buffer, and every later
       sum mixed two tones.
     - medium
     - Slices realign on the tag: a local entry with no partner is dropped after its
       fixed wait, an upstream beam with no partner passes alone, and both are counted.
     - ``test=chain``
   * - DR11
     - The assumed latencies were SS figures, but the extracted FF arrival at a slice pin
       is about 150 to 165 ps, outside the 25 ps window.
     - medium
     - Each partition's assumed latency is budgeted at SS and at FF.
     - arrival table from the flat extraction, tenth pass (build G, release 1.2): every
       clk pin within 25 ps of its budget at both corners, slices 233.6 to 235.9 ps at SS
       and 148.0 to 150.0 ps at FF, the correlator 134.0 and 78.8 ps, which the top's ECO
       aims 15 ps after its budget at SS (runs/flat/clock_arrivals.rst)
   * - DR12
     - The correlator's macros reach 2.5 W/mm2, so the top's drop over the correlator is
       about 1.9 to 2.2% against a 2% share, while a partition drops about 0.2%.
     - medium
     - 0.5% per partition and 2.5% at the top, bumps at 40 um per rail.
     - signoff's ir check, tenth pass (build G): the top's VDD 1.980% and VSS 2.049% within 2.5%
       with the bump lattice centred on the correlator; the slice 0.242% and 0.290%; the
       correlator's VDD 0.299% with its rail mend (sign-off at commit 0c5afb6,
       runs/sixth_pass.rst; 0.574% before it, where one rail met no strap), passes;
       ``make ir-sum`` passes at 2.279% on VDD and 2.339% on VSS against 3%

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SR1
     - Parameters armed "like the weights" swapped on the closing beat, before detection
       latched its copy, so the occasion sent with root 5 was detected with root 7.
     - high
     - The correlator takes an occasion copy of the active parameters when the occasion
       opens, and detection copies it when it starts, however the occasion closed.
     - ``test=params_detect``
   * - SR2
     - After reset the swap waited for a closing beat judged by N and F that were never in
       use, and the active set had never been written and refused writes.
     - high
     - After reset no set is active and both accept writes. The first arm is applied at
       once and activates set 0, and tones are dropped until then.
     - ``test=first_config``
   * - SR3
     - A lost closing beat on group 2 left slice 2 on the old set for a whole occasion,
       and it then refused the writes meant for the next update.
     - high
     - The swap is judged once, in the top, from group 0, and broadcast to every partition
       with the set that becomes active.
     - ``test=chain``
   * - SR4
     - Realignment by the older tag failed when the tags wrapped from (11, 3, 138) to
       (0, 0, 0), and the buffer stayed blocked for a whole occasion.
     - high
     - Local entries are dropped by time, after their fixed wait. Tags are compared for
       equality only.
     - ``test=chain``
   * - SR5
     - With a 37,500-cycle timeout and F = 4, a lost closing beat gave the last report about
       85,000 cycles after the last tone.
     - medium
     - The timeout is 26,000 cycles when F = 4 and 37,500 otherwise. Jobs run every 1,600
       cycles, so the last report leaves about 77,400 cycles after the last tone.
     - ``test=errors`` (lost closing beat with F = 4)

Third review
------------

Three rules were mended after release 1.3: input scaling below the range, a
tone just after an early closing beat, and an occasion that closes while
another waits. The mended rules went to a reviewer who had only the
requirements and the plan, and who worked the cases below through them. Each
fix is in the specification as it stands.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - TR1
     - A 16-entry queue of lost waiting occasions was claimed to hold every close while
       ``report_ready`` is high. Tone beats tagged (0, 0, 0) every ``C`` cycles during a
       detection's last job close one occasion a beat by replacement: 19 closes at
       ``C = 64``, so two occasions were dropped with no word.
     - medium
     - The merge takes an end marker with no open run in one cycle, so a lost occasion
       leaves the queue within ``2F`` cycles, less than ``C``. The queue holds
       ``floor(2048 / C)`` lost occasions, against at most ``floor(1600 / C) - 1`` that
       wait while ``report_ready`` is high (doc/plan.rst, Waiting occasions). Only a held
       report link can fill it, and the drop is stated.
     - ``test=waiting`` (three lost occasions waiting at once); no case makes the
       19 closes of the failing case
   * - TR2
     - A weight write on the beat before an early closing beat reaches the macro after a
       tone one cycle later has read it, and the "requests that meet" table and the
       sentence that the write delay cannot be seen said otherwise. A tone dropped for
       weights not yet staged was neither an early beat nor accepted.
     - medium
     - The command of a beat is on the partitions' ports from the edge that takes the
       beat, and a slice keeps beam 0 of both sets in registers written with the
       command, so the next tone uses the write in every case. No exception remains.
     - ``test=early_close``
   * - TR3
     - With group 2 one cycle late, slice 2's own closing beat comes a cycle after group
       0's, and the two set-apart cases gave opposite sets for its next tone.
     - medium
     - Only group 0's beats are judged, in the top. The swap command is on every slice's
       port in the cycle after group 0's closing beat, and a slice takes the next tone's
       set from it in that cycle, whatever its own bus carries.
     - ``test=early_close``
   * - TR4
     - A closing tag on one group alone ended that slice's watch for good, so at the real
       closing beat it used the old set.
     - low
     - A slice no longer watches its own bus. A closing tag on another group changes no
       set.
     - ``test=early_close``
   * - TR5
     - The spacing rule put every beat on all four groups at least ``C`` apart, which
       forbids packets between tones.
     - low
     - Tone beats are ``C`` apart; configuration beats come on group 0 alone between them.
     - every case with packets
   * - TR6
     - With no beat on group 2, each beam passes slice 2 alone: one chain event, where
       the text gave two.
     - low
     - Two events a beam when slice ``k`` accepted its beat, one when it did not.
     - ``test=chain``
   * - TR7
     - A local entry one cycle early waits ``2k + 1`` cycles, which the buffer rule of
       ``2k`` would drop.
     - low
     - The wait is ``2k + 1`` cycles, and the window in port terms is for slices 1 to 3.
     - ``test=chain``
   * - TR8
     - Close said detection starts within ``C + 64`` cycles of the closing beat, Waiting
       that it waits for the detection before.
     - low
     - The ``C + 64`` holds when no earlier detection runs or waits.
     - ``test=waiting``
   * - TR9
     - Reset cleared "every register set" but kept the weights, and left out the open and
       waiting occasions.
     - low
     - Reset clears the parameter registers, the active and armed state, the open
       occasion and the waiting occasions, and keeps the weights.
     - ``test=reset_mid``, ``test=reset_min``

Changes found by runs
---------------------

These changes to the plan came from runs, not from a review. They have not
been through a review of their own.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RN1
     - With the 11 um south band the top's global route overflowed on 74,705 gcell edges
       and detailed routing stood at 551,896 violations, because M7 over the partitions
       runs north to south and every east-west wire of the top must stay in a band.
     - high
     - South band 25 um deep, slices 79.5 x 66 um at the same area, die 551.3 um long.
     - top global route with no overflow (runs/top_band.rst)
   * - RN2
     - The correlator's own tree takes about 348 ps at SS, so a 230 ps pin budget puts its
       flops about 110 ps after the slices'.
     - high
     - Correlator budget 120 and 75 ps at its pin, 345 and 210 ps inside. Its branch
       leaves the root along the north band.
     - arrival table from the flat extraction: the correlator's pin at 135/79 ps against
       120/75 (runs/flat/clock_arrivals.rst)
