Mudskipper-PRACH verification
=============================

The block is verified at the top level by one self-checking testbench
(tb/prach_tb.sv). Its stimulus and expected reports come from the Python
reference model (model/), which is written from doc/interface.rst and
doc/plan.rst and not from the RTL. The model writes each case into
tests/cases/NAME/, and those files are committed with the model that made
them.

Case files
----------

Each case has two files of hexadecimal words, read with ``$readmemh``.

``stimulus.hex`` has one event a line, 2,140 bits (535 hex digits), most
significant first:

============  ===========  =========================================================
bits          field        meaning
============  ===========  =========================================================
2139:2136     ``event``    0 beat, 1 idle, 2 reset, 15 end of case
2135:2132     ``flags``    bit 0: this beat is the last tone of an occasion
2131:2116     ``count``    beat: cycles after the previous event's cycle (at least 1);
                           idle: cycles to wait; reset: cycles with ``rst_n`` low
2115:2112     ``valid``    ``toneN_valid`` of group N in bit N (beat)
2111:2048     ``info``     ``toneN_info`` of group N in bits ``16N+15:16N`` (beat)
2047:0        ``data``     ``toneN_data`` of group N in bits ``512N+511:512N`` (beat)
============  ===========  =========================================================

A beat is driven for one cycle. Between beats every ``toneN_valid`` is low.
A reset event holds ``rst_n`` low for ``count`` cycles and releases it a
quarter period after a falling edge, so the next rising edge is edge 1; the
next event's ``count`` is counted from edge 1.

``expected.hex`` has one word a line, 68 bits (17 hex digits):

========  ==========  ======================================================
bits      field       meaning
========  ==========  ======================================================
67:64     ``kind``    0 report, 3 report that ends an occasion (the end-of-
                      occasion report of ``f = F - 1``), 1 end of segment,
                      2 end of segment cut short by a reset
63:0      ``word``    the report (kinds 0 and 3)
========  ==========  ======================================================

A segment is the run of reports between two reset events, or between the
start or end of the case and a reset. Kind 1 closes a segment whose reports
must all arrive, in order, and no others. Kind 2 closes a segment that a reset
cut short: the reports that arrived must be the first ones of the list, in
order. The final segment always ends with kind 1.

Figures
-------

The workload run prints

* ``FIGURE tone_cycles N``: cycles from the first to the last tone beat that it
  drives, divided by the number of tone beats less one;
* ``FIGURE report_cycles N``: the worst occasion, from the cycle of the beat
  flagged as its last tone to the cycle in which its kind-3 report is taken.

Runs
----

Sign-off takes twelve runs of the bench, with a random ``report_ready`` in one
of them. The other committed cases run in ``make bench-extra`` instead (see
Runs beyond sign-off). tests/cases/MANIFEST.txt gives each case's seed, events
and what it covers. Every committed case is made at ``LANES = 2``
(``C = 64``), and ``make bench-lanes6`` makes its own at ``LANES = 6`` (see
Runs at LANES = 6).

=========================================  ==============================================================
run                                        covers
=========================================  ==============================================================
``test=workload +bus=hold``                sustained beats at spacing ``C``, ``F = 4``, ``N = 2``, runs over
                                           adjacent beams, one preamble in two separate runs, beams 7 and
                                           0 kept apart; prints the two figures
``test=ready_low +ready=random +seed=7``   ``N = 1`` and 24 preambles in FDM occasion 0, so that report
                                           bursts fill the queue while ``report_ready`` is low
``test=config_swap``                       shadow writes in traffic, refused writes to the active set
                                           before and after the closing beat, the old set at closing +
                                           ``C - 1`` (refused) and + ``C``, the arm on the cycle before the
                                           closing beat, the next occasion on the new weights in every beam
``test=errors``                            refused packets of every kind, early beats, kinds 2 and 3, a
                                           dropped tone, a lost closing beat with ``F = 4`` closed by the
                                           idle timeout, ``Ncs = 1``, and ``Ncs = 200`` refused, so that
                                           FDM occasion 1 keeps ``Ncs = 0``
``test=ncs_refused``                       ``Ncs`` of 140, 200 and 255 refused and counted, set 1's
                                           ``Ncs`` of 19 kept across a refused 200 and the swap, 139 and
                                           0 taken over an earlier 23, a bad ``Ncs`` to the active set
                                           counted once, thresholds whose low byte is above 139
``test=chain``                             a tone on group 3 alone, a missing closing beat on group 2 and
                                           on group 0 (tags wrap), group 1 alone ``K`` and ``K / 2``
                                           cycles ahead of the same tag and one cycle ahead of another
``test=overrun``                           a new occasion between the reads of jobs 3 and 4
``test=reset_mid``                         resets in accumulation and in detection, beats in the first
                                           cycles after reset, traffic resuming in mid-occasion
``test=reset_min``                         8-cycle resets after random traffic, alone and back to back,
                                           beats in the first cycles after each, then a short occasion
``test=scale_edges``                       input scaling of negative chain sums at both edges of the band
                                           that scales to -32,768 and just outside it, for ``s`` = 1, 2, 5,
                                           8, 12 and 13, and of positive sums at the rounding and
                                           saturation edges for ``s`` = 1, 8 and 12, one sum a beam, each
                                           occasion on its own ``s``
``test=early_close``                       a later arm whose closing beat comes ``C - d`` cycles after the
                                           last accepted tone, for ``d`` = 1, 2, 3, 4, 7, 9, 11, 12 and 13,
                                           the tone ``C`` to ``C + 3`` cycles after the last accepted one on
                                           the new set in every beam, and the closing beat ``C`` cycles
                                           later, with writes to beam 0 of the new set 9 to 16 cycles before
                                           that tone, group 1 a cycle ahead and group 2 a cycle behind, the
                                           closing tag on group 1 alone with no swap, and a write to beam 0
                                           of the new set on slices 1 to 3 on the beat before the closing
                                           beat
``test=waiting``                           four short occasions that close while the detection before them
                                           runs its last job, three of them lost while they wait, with
                                           ``F = 1`` and ``F = 2``, twice, split by a reset
=========================================  ==============================================================

In scale_edges beams 0, 2, 4 and 6 carry the sums and the odd beams are
zero, so each sum gives its own detection report. Every sum is written into
slot 0 in repetition 0, and repetition 1 adds 255 to a negative slot or takes
255 from a positive one. The slot then lies one count from a step of the
power's ``>> 8``, and the reported power tells the expected slot from one
that is a count off. Chain sums reach the band of -32,768 for ``s`` up to 13
only (at ``s = 14`` the band starts below the most negative chain sum of
-536,862,720), and scale_edges reaches ``s = 13`` with Q = -I on weights of
-128 in both parts.

In early_close set 0 drives the even beams and set 1 the odd ones, from one
antenna in each slice, so a tone combined with the wrong set in any slice
changes the reports, and each end-of-occasion report must count the four
early beats of its closing beat. Besides the nine gaps, the case holds:

* writes of a new value to beam 0, quad 0 of the new set in every slice, 9 to
  12 cycles before the tone after the early closing beat at ``d = 1``, and 13
  to 16 cycles before it at ``d = 3``. The tone must use the new words;
* a write to beam 0 of the shadow set in every cycle from the arm to the next
  tone, on slice 0 at ``d = 1`` and on slice 2 at ``d = 2``. The next tone is
  accepted on the active set;
* a command to one slice on the fourth cycle after the arm's beat, in five
  occasions and on every slice (the first write of a stream above, a write of
  an unchanged word, or the refused write below);
* an occasion at ``d = 1`` with group 1 a cycle ahead of group 0 and group 2 a
  cycle behind on every beat. Slice 1's tone then comes in the cycle of group
  0's closing beat and keeps the old set, the other slices take the new one,
  and the chain still joins every part;
* an occasion in which the closing tag first comes on group 1 alone while the
  swap is armed. It swaps nothing, so the tone one cycle later and the tone
  after it take the active set in every slice, and the real closing beat at
  ``d = 2`` is followed by a tone on the new set in every slice. A refused
  write on slice 1 follows the arm, so that occasion counts five early beats
  and one refused packet;
* three occasions at ``d = 9`` in which group 1, 2 or 3 runs a cycle ahead of
  group 0 on every beat, and group 0 alone carries a write to beam 0 of that
  slice's new set (quad 1, 2 or 3) on the beat before its closing beat. The
  slice's next tone comes 9, 11 and 12 cycles after the write's beat and must
  use the new word, which the tone drives on the written antenna.

The case's check in model/make_cases.py reruns the model with the set of each
slice flipped for every tone that it checks, and with each write to beam 0
left out, and each change must alter the expected reports. arm_close,
write_close and lone_close are built the same way and checked the same way
(see Runs beyond sign-off).

Between beats the bus carries random data, and random beats of every kind
are driven from the third cycle of each reset, except in the workload run.

Besides the report words, every run checks at the port:

* ``report_valid`` is known from the first reset on, and low from the third
  edge of a reset to the sixteenth edge after its release;
* a word offered with ``report_ready`` low is held, with ``report_data``
  unchanged, until it is taken;
* reserved bits are zero, and a detection report's best beam lies inside its
  run;
* with ``report_ready`` held high, the report that ends an occasion is taken
  within 80,000 cycles of the beat flagged as its last tone;
* a watchdog ends a run that stops producing reports.

Detection timing in the model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Where a report depends on how far detection has gone, the model decides it
from the bounds below and refuses a case in which an event comes within 300
cycles of one of them.

* The beams of a tone beat reach the correlator from 1 to ``C + 64`` cycles
  after the beat.
* Detection starts within ``C + 64`` cycles of the closing beat. A closed
  occasion waits for the last end marker of the detection before it, and
  starts within ``C + 64`` cycles of it.
* Job ``j`` starts ``1600 j`` cycles after detection starts, later by up to 200
  cycles of output stalls with ``report_ready`` high. Only a word that waits in
  the output stalls a job, so the jobs up to the first one that gives a word
  keep their slots exactly. The plan allows up to 64 cycles a job, which add
  up over the jobs (doc/plan.rst, Detection budget), so the model's bound is
  short for a case whose jobs give many detections: its last reports in
  deadline_f3 and deadline_f4 come 515 and 963 cycles after the model's
  bound. Such a case passes, because the bench waits for every expected
  word, but the model's own check of the 80,000-cycle limit is then no proof;
  the bench's is. The model was not changed, because with 64 cycles a job
  and its other allowances it refuses deadline_f4.
* A job's reads end within 200 cycles of its start, and no sooner than 139
  cycles after it, one slot a cycle in step with the root generator. A job
  that cannot have read every slot by the latest cycle in which an opening can
  arrive is lost, however close its start, so this bound is used without the
  300-cycle margin. Its FDM occasion's end marker leaves no sooner than 1,419
  cycles after its start, the time of its 139 reads, eight butterfly stages
  and two passes over the power delay profile in doc/plan.rst (Detection
  budget).
* An occasion that lost every job sends its end markers at most 400 cycles
  after its detection would have started. When the occasion before it also
  lost every job, it sends them at most ``C`` cycles after that one's, since
  openings can come every ``C`` cycles and every occasion must report. This
  bound is the model's own.

In the waiting case the first detection of each part gives its only report in
beam 7, so its last job keeps its slot. That job's reads end at most 11,528
cycles after the closing beat, and its end marker leaves at least 12,620
cycles after it. The four openings that follow reach the correlator between
the two, about 320 cycles from each. ``make model`` checks on an occasion that
waits alone that the model refuses such an opening 130 cycles closer to the
first bound. After the second bound the waiting occasion's first job reads
for at least 139 cycles, so an opening there loses every job of it, and the
model refuses an opening only 130 cycles past the end of those reads. At
``LANES = 4`` and 6 the opening always comes sooner, and the check expects
every job lost instead. The second part is the first one after a reset, one
cycle later against the detection before it, so each lost occasion waits an
odd number of cycles more or less than in the first part.

Weight sets in the model
~~~~~~~~~~~~~~~~~~~~~~~~

The model takes group 0's beats in beat order. In each cycle the slices judge
their beats first, and then group 0's packet or swap of that cycle is taken,
so that:

* a tone that a slice accepts is combined with the set that was active after
  every earlier beat on group 0, with every weight write of those beats that
  the rules take, whatever the slice's own bus carries;
* the first arm activates set 0 at once. A tone beat on the next cycle is
  dropped and not counted, and one from the second cycle after the arm's beat
  is accepted on set 0;
* slice ``k``'s part joins group 0's tone when its beat comes from one cycle
  before to ``2k - 1`` cycles after group 0's beat with the same tag.

``make model`` checks the rule on buses in step and a cycle apart, a missing
closing beat on group 2, an arm one and three cycles before the closing beat,
a write to the new set on the beat before the closing beat and eight cycles
before the tone, a closing tag on group 0 alone and on group 1 alone, and
tones one and two cycles after the first arm, each alone and one after the
other. It also checks that an opening every ``C`` cycles with ``F = 4`` gives
four end markers an occasion, all but the last with every beam lost, and
that a closing beat ``C`` cycles before each opening loses every job at
``LANES = 6`` and is refused at ``LANES = 2``, where the first job's reads can
end before the opening arrives.

Not covered
~~~~~~~~~~~

The model refuses to make a case in which a slot is written for some beams
only, or a beat of kind 2 or 3 comes before the first arm. No case exercises
those paths, which doc/interface.rst describes from the RTL.

Runs beyond sign-off
~~~~~~~~~~~~~~~~~~~~

Ten cases are made and replayed by the model like the others, but are not
among sign-off's twelve runs. They run in ``make bench-extra`` on the RTL (see
Project checks), and so do lost_close and reset_mid with a random
``report_ready``.

=============================================  ==========================================================
run                                            covers
=============================================  ==========================================================
``test=lost_close``, also with                 a lost closing beat and the next occasion opening ``C``
``+ready=random +seed=5``                      cycles after the last tone, described below
``test=reset_mid +ready=random +seed=3``       reset_mid with a word waiting on ``report_ready`` when
                                               reset comes
``test=windows``                               every window at delay 0 and ``Ncs - 1`` with ``Ncs = 2``
                                               (64 windows), ``Ncs = 0`` and 139 at delays 0 and 138,
                                               roots 1, 138, 2 and 70
``test=params_detect``                         root 5 active and root 7 armed, packets during detection,
                                               the next occasions on roots 7 and 9
``test=first_config``                          ``F = 2``, ``N = 1`` and both sets written before the
                                               first arm, tones before it dropped, then an occasion on
                                               set 1
``test=deadline_f3 +figures``,                 an occasion with ``F = 3`` or ``F = 4`` and ``N = 1`` whose
``test=deadline_f4 +figures``                  closing beat is lost, with every job detecting in all 64
                                               windows (``Ncs = 2``, threshold factor 0), so that the
                                               idle timeout, every job's output stalls and every flush
                                               add up to the longest report deadline; each prints its
                                               ``report_cycles``
``test=arm_close``                             a later arm ``a`` = 1 to 4 cycles before a closing beat
                                               that comes ``d`` = 1 to 4 cycles before the next tone, one
                                               occasion each, then after a reset a tone on the cycle
                                               after the first arm, which is dropped, and the same tag
                                               a cycle later, on set 0
``test=write_close``                           a write to beam 0, and in other occasions to beam 1, of
                                               the new set on one slice 2 to 12 cycles before the tone
                                               that follows an early closing beat, and before that beat
``test=lone_close``                            the closing tag on group ``g`` alone ``d`` = 1 to 6 cycles
                                               before the next tone, for ``g`` = 0 to 3
``test=open_stream``                           ``F = 4``, ``N = 1`` and an opening tone every ``C`` cycles,
                                               120 tones and nothing else
=============================================  ==========================================================

Leaving windows, params_detect and first_config out of sign-off costs no
line, branch or mutant. On the RTL of this tree the other nine of the earlier
twelve runs reach 99.6% of the top's lines (1120/1124) and 98.3% of its
branches (413/420), as all twelve do, and the mutant runs of the top, the
correlator and the slice leave the same survivors as all twelve
(``signoff run ... --only coverage`` and ``--only mutants``).

In lost_close, with
``F = 2`` and ``N = 2``, FDM occasion 0 misses tone 40 in both repetitions,
the closing beat (1, 1, 138) is lost, and the next occasion opens ``C``
cycles after the last tone. The open occasion then closes with every job
lost. It sends only its two end markers, each with the overrun flag and all
eight beams lost, and with FDM occasion 0 alone flagged incomplete. The next
occasion follows with its 12 detections and two clean end markers. On the RTL
the case passes, with ``report_ready`` held high and with it random.

arm_close, write_close and lone_close use the weights of early_close, set 0 on
the even beams and set 1 on the odd ones, with ``N = F = 1`` in both sets. Each
occasion has tone (0, 0, 0) at edge ``e``, tone (0, 0, 40) at ``e + C``, a
closing beat (0, 0, 138) at ``e + 2C - d``, which every slice that sees it
drops and counts as early, tone (0, 0, 77) at ``e + 2C`` and the closing beat
at ``e + 3C``. Tone 77 drives antenna 0 of every slice, and its reports show
the set of each slice. One swap an occasion alternates the sets, and each
occasion is detected before the next one opens.

* In arm_close the arm comes at ``e + 2C - d - a`` for ``d`` and ``a`` from 1
  to 4, and tone 77 must use the new set. A reset follows, then tone
  (0, 0, 0) with random data on the cycle after the first arm, which must be
  dropped and not counted, and tone (0, 0, 0) on the second cycle, which must
  open an occasion on set 0 with an end marker that counts no early beat. The
  check reruns the model with a tone taken on the cycle after the first arm,
  and the reports must change. This segment comes last, so that a miss there
  leaves the other occasions' reports to compare.
* In write_close the arm follows tone 0 by two cycles, and a packet writes
  antenna 0 of beam 0 (beam 1 in the second half) of the new set on one slice,
  ``x`` cycles before the closing beat, for ``d + x`` from 2 to 12 with ``d``
  from 1 to 3. The slice changes with the distance, its antenna 0 carries 600
  to 800 in tone 77 against 150 to 400 on the others, and the weight moves by
  at least 40, so that the written beam gives its run's best power. Tone 77
  must be taken by every slice on the new set with the written word, and each
  end marker counts four early beats.
* In lone_close the arm follows tone 0 by two cycles, and the closing tag comes
  on group ``g`` alone, which slice ``g`` drops and counts once. For ``g`` from
  1 to 3 group 0 carried no closing beat, so tone 77 keeps the old set in every
  slice and the closing beat at ``e + 3C`` swaps. For ``g = 0`` the swap comes
  with the lone beat, and tone 77 takes the new set in every slice.

open_stream and close_stream start ``C`` cycles after the first arm, so that
neither depends on a tone close to it. In open_stream each opening closes the
occasion before it, which loses every job and sends four end markers with the
overrun flag and all eight beams lost. The last occasion closes by the idle
timeout and sends four clean end markers, 480 words in all, and every word
that ends an occasion must be taken within 80,000 cycles of its tone.

Each of these cases, and early_close, failed on the RTL of commit 8530c71 at
``LANES = 2`` and 6. After an arm one to three cycles before a closing beat
one to three cycles before tone 77, or a closing tag on group 0 alone, slices
took the old set. After a closing tag on group ``g`` alone, slice ``g`` took
the other set or dropped the tone. A write shortly before the closing beat
was missed or made its slice drop the tone. open_stream gave 256 of its 480
end reports (396 at ``LANES = 6``) and close_stream 525 of 600.

On the RTL of this tree every run of ``make bench-extra`` and ``make
bench-lanes6`` passes, at both ``LANES`` values.

Runs at LANES = 6
~~~~~~~~~~~~~~~~~

``make bench-lanes6`` (scripts/bench_lanes.sh) copies rtl/, tb/, designs/ and
scripts/bench_extra.sh into ``build/bench_lanes6/project``, sets ``LANES = 6``
in the copy of ``prach_pkg``, and makes the cases there with the model at that
``LANES`` (``C = 24``), with their own manifest. It then runs the model's
checks at ``LANES = 6`` on those cases and the bench on the copy through
scripts/bench_extra.sh. ``BENCH_LANES`` and ``BENCH_LANES_DIR`` choose another
``LANES`` and folder, ``BENCH_LANES_RTL`` another RTL folder, and arguments
choose the runs, as for ``make bench-extra``. The target fails when the model
refuses a case, a model check fails, the bench does not build, or a run fails
or times out.

=============================================  ==========================================================
run                                            covers
=============================================  ==========================================================
``test=workload +bus=hold``                    the control that the copy builds and runs
``test=early_close``                           early_close at ``C = 24``
``test=arm_close``, ``test=write_close``,      as at ``LANES = 2``
``test=lone_close``, ``test=open_stream``
``test=close_stream``                          ``F = N = 1``, tone (0, 0, 0) at ``e + 48i`` and (0, 0, 138)
                                               at ``e + 48i + 24`` for ``i`` from 0 to 599, so that each
                                               opening takes every job of the occasion before it: 600 end
                                               markers, each taken within 80,000 cycles of its closing beat
=============================================  ==========================================================

close_stream is made at ``LANES = 6`` only. At ``LANES = 2`` its opening can
come after the first job of the occasion before it has read every slot, and
the model refuses it.

Sign-off
--------

Each level's sign-off (``signoff run signoff/LEVEL.toml``) runs the twelve
runs on the RTL (bench), on the synthesized and final netlists from three
random starts and from all ones (gatesim), for line and branch coverage, and
against mutants. The slice and the correlator have no bench of their own. Their
configurations run the same top-level bench with the partition in place, as
``prach_tb.dut.u_slice0`` to ``u_slice3`` and ``prach_tb.dut.u_correlator``.
The bars are 90% of lines and of branches, 26 of 30 mutants over all modules
and 14 of 20 in control logic.

The figures below come from runs without scale_edges, early_close and
waiting. They come from the release 1.0 run, ``make signoff`` in a clean clone
of commit 4e5a2c1 on 2026-12-25 (runs/release_1.0.rst), whose reports are
build/signoff/NAME/report.json. The correlator was the third pass's build
there; its clock ECO changes no RTL.

==========  ===============  =====  =======  =================  ===============  ========  ========
level       run              bench  gatesim  lines              branches         mutants,  mutants,
                                                                                 all       control
==========  ===============  =====  =======  =================  ===============  ========  ========
slice       release 1.0      12/12  24/24    100% (198/198)     100% (62/62)     29/30     19/20
correlator  release 1.0      12/12  24/24    99.5% (741/745)    98.9% (282/285)  26/30     14/20
top         release 1.0      12/12  24/24    99.6% (1120/1124)  98.6% (414/420)  29/30     19/20
==========  ===============  =====  =======  =================  ===============  ========  ========

Bench and gatesim count runs and netlist runs that passed. The workload gave
``tone_cycles`` 64 and ``report_cycles`` 51,213 at every level. In the
correlator two more mutants were proved equivalent and one set aside, and in
the slice one more was proved equivalent, so each was drawn again.

The lines and branches that no run reaches are the same at the correlator and
the top: a job aborted while it reads the accumulation (rtl/prach_detect.sv
lines 69 to 72), a detection that starts with every job lost
(rtl/prach_corr_schedule.sv line 144) and a root register at its reset value
(rtl/prach_root_gen.sv line 52). The top adds counter saturation
(rtl/prach_counters.sv line 47) and the test-mode bypasses of the reset
synchronizer and re-register stages.

No register holds an ``Ncs`` above 139, so the window test's silent arm
(rtl/prach_window.sv line 146) is reached by no case.

Mutants
-------

The slice's survivors in its run of 2026-12-25 are these. Neither has been
answered with a test yet.

* ``prach_lane`` line 70, bit 8 of the select ``32*antenna+16`` stuck at 1 in
  lane 1's ``sample_i``. The select then lies past the lane's 256 sample bits,
  where its value is undefined, so the mutant need not differ from the design.
  We have not checked how Yosys read it.
* ``prach_clock_gate`` line 14, the reset term inverted in lane 0's
  accumulator gate, which then stays open out of reset. The accumulator starts
  again on the first product of every beam and is read only after its last,
  so the extra loads reach no port.

The correlator's first full pass left ten survivors, which have not been
answered with tests yet:

=======  ===============================  =============================================================
draw     place                            change
=======  ===============================  =============================================================
all      ``prach_corr_params`` line 121   threshold load of set 1, FDM occasion 3, stuck at 0
all      ``prach_corr_map`` line 75       completeness count of FDM occasion 3 not restarted at an open
all      ``prach_corr_register`` line 28  bit 5 of the reset value of ``Ncs`` of set 1, FDM occasion 3,
                                          stuck at 1
all      ``prach_corr_schedule`` line 73  ``pending_lost || drained`` stuck at 1, so detection need not
                                          wait for the accumulation to drain
control  ``prach_idft`` line 150          reset value of ``read_bins`` stuck at 0
control  ``prach_window`` line 55         ``setup`` stuck at 1 as the condition that loads ``silent``
control  ``prach_corr_accum`` line 321    ``read_landed`` stuck at 1
control  ``prach_corr_schedule`` line 60  ``replace_snap`` stuck at 1 in ``snapshot``
control  ``prach_corr_accum`` line 152    reset of ``check_open`` lost
control  ``prach_corr_accum`` line 184    bypass compare stuck at 0
=======  ===============================  =============================================================

The top's first full pass caught 29 of 30 and 19 of 20. Both of its
survivors were already left by earlier runs:

* ``prach_corr_register`` line 28, a bit of the schedule's head register reset
  value inverted. The head register is only read while its valid bit is set,
  so no port shows the change.
* ``prach_corr_accum`` line 371, ``modify_valid`` stuck at 0 in ``drained``.
  Detection would then start one cycle earlier after the last beam of an
  occasion. The first job reads the slots of FDM occasion 0, never the slot
  of that last beam, so no report changes, and we found no test that shows
  it.

Before that, ``signoff run signoff/prach_top.toml --only mutants`` had caught
28 of 30 and 18 of 20, and 28 of 30 and 19 of 20 after the chain run was
extended. Their two chain survivors are gone. The beam compare of the local
match stuck at 1 was caught once the chain run had beats on group 1 alone
ahead of the same tag on every group. A due-time bit of buffer entry 2 stuck
at 1 went with the entry, since the buffer now has one entry at
``LANES = 2``. With the lockup latches first instantiated as kit cells, a latch clock stuck
at 1 survived as well, since the bench runs in functional mode and the chains
carry nothing that a port checks.

Survivors of the weight swap and the waiting queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With scale_edges, early_close and waiting first among the twelve runs, six
mutants of the weight swap and the waiting queue survived at the slice, the
correlator and the top. early_close and waiting were then extended as
described under Runs. We ran ``signoff run signoff/LEVEL.toml --only
design,bench,coverage,mutants`` at each level on that tree. The draw was the
same as before, no mutant that had been caught survived, and lines and
branches were unchanged:

==========  =====  =================  ===============  ========  ========  ==========
level       bench  lines              branches         mutants,  mutants,  simulation
                                                       all       control   (s)
==========  =====  =================  ===============  ========  ========  ==========
slice       12/12  100% (270/270)     100% (96/96)     29/30     20/20     10.8
correlator  12/12  99.5% (768/772)    98.0% (295/301)  27/30     14/20     10.9
top         12/12  99.7% (1226/1230)  98.1% (462/471)  29/30     19/20     14.8
==========  =====  =================  ===============  ========  ========  ==========

Simulation is the CPU time of the twelve runs together, on a machine busy
with layout jobs. The six mutants and the reports that now catch them:

===============  ===================================  =====================================================
mutant           change                               caught by
===============  ===================================  =====================================================
slice 17         ``write_landing`` stuck at 0         early_close report 5 (occasion 1, ``d = 1``), beam 0
                                                      at power 2,885 and advance 107 against 5,749 and 24
slice 18         ``cfg_valid`` inverted in            early_close report 5, one run over beams 0 to 7
                 ``arm_command``                      against beam 0 alone
slice 92         ``read_set`` inverted in the         early_close report 5, beam 1 at power 7,873 against
                 spoil compare                        beam 0
top 109          ``write_set == first_set`` stuck at  early_close report 10 (occasion 2, ``d = 2``), beam 1
                 1 in ``u_slice2``                    at power 1,225 and advance 137 against 1,642 and 144
correlator 20    ``lost_last[4]`` inverted            waiting report 6 of segment 1, a second end marker
                                                      of the third lost occasion, where the next one's
                                                      detection report is due
correlator 103   ``replace_snap`` stuck at 1 in       not caught, see below
                 ``snapshot``
===============  ===================================  =====================================================

We replayed the first four on the slice's mutant build with parts of
early_close left out. Slice 17 passes only without the writes to beam 0 ahead
of the tone in occasions 1 and 3, and slice 92 only without the writes in
every cycle in occasions 1 and 2. Slice 18 is caught by each of the commands
after the arm notice, also by occasions 8 and 9 alone. Correlator 20 inverts
the output of one two-bit entry of the lost queue, bit 4 of the flattened
``lost_last`` (bit 0 of entry 2, the third lost occasion since reset), and
that output also feeds the entry's hold path. The stored bit then toggles in
every cycle, so what the detection reads depends on how long the occasion
waited. The first part of waiting caught it as made, and passed with its
openings one cycle later. The two parts of waiting therefore differ by one
cycle, and one of them catches it whatever the count.

A later run of the slice's mutants, after the write registers came to load
on every weight command, left control mutant 98 (rtl/prach_slice_weights.sv
line 224, ``beam0_landing & (landing_set == staged_set)`` stuck at 0, so that
a staged copy of beam 0 stays in use after a write to it lands). early_close's
three occasions at ``d = 9`` with one bus a cycle ahead now catch it: ``signoff
run signoff/prach_slice.toml --only mutants`` on this tree caught 29 of 30 and
20 of 20, with survivor 22 of the list above left.

These mutant runs were made on the slice and top RTL from before the weight
set rule of Register sets and the swap (doc/interface.rst) took its present
form, and the signals named above have since been rewritten. On the present
RTL, ``make ci`` on a clean clone at commit a8de274 drew these mutants
(the slice's and the correlator's draws are those of commit 4c9e59e):

==========  ========  ========  ==================================================================
level       all       control   survivors
==========  ========  ========  ==================================================================
slice       29/30     19/20     16: bit 8 of the lane's sample index stuck at 1 (lane 1); 101: a
                                lane clock gate's reset input inverted
correlator  26/30     14/20     5, 8, 13, 26; 91, 95, 99, 103, 108, 109 (the correlator's RTL is
                                unchanged)
top         28/30     19/20     2: bit 56 of ``~op_select`` stuck at 0 in the merge's open runs; 18:
                                bit 52 of the correlator's detection head register set by reset;
                                90: ``modify_valid`` stuck at 0 in the accumulator's drain flag
==========  ========  ========  ==================================================================

Read from the RTL, top survivor 2 lets a flush in flight leave window 56 among the open runs for
one cycle, so the merge may visit that window again and find it closed. That
costs a cycle and no report, and no case checks the merge's cycle count.
Top survivor 18 sets bit 52 of ``det_data`` in reset. The merge takes
``det_data`` into its word register only with a word, and into its select
register in reset (its gate is open then) and again with each word taken,
before the select is read; the head register is loaded with the first word
when ``det_valid`` first rises. Read from the RTL, no port shows it. No new test
answers these survivors yet.

Correlator 103 takes the waiting occasion's incomplete flags in every cycle
until its detection starts or it moves to the lost queue, instead of at its
close. The flags then differ only when an opening clears the accumulation map
in between, so only for an occasion that waits, and only in an FDM occasion
that was complete at its close. That needs 139 tone beats, at least 138 C =
8,832 cycles after the occasion opens. The detection that it waits for lost
its later jobs at that opening, and ends within about 1,664 cycles of it with
``report_ready`` high (doc/plan.rst, Waiting occasions). A waiting occasion is
therefore incomplete in every FDM occasion, whenever the flags are taken. A
case that shows the mutant needs ``report_ready`` held low for about 10,000
cycles at a chosen time, which neither of the bench's ready modes gives.

Faults of the Ncs rule
~~~~~~~~~~~~~~~~~~~~~~

Each patch in eco/faults/ breaks one construct of the rule on ``Ncs`` above
139 in rtl/prach_corr_params.sv (``bad_ncs`` and its use in ``take`` and
``refused``). We applied each to a copy of the branch and ran
``signoff run signoff/prach_correlator.toml --only bench``. Every one failed
the bench:

====================  ========================================  ==========================
patch                 change                                    runs that fail
====================  ========================================  ==========================
ncs_at_139            compare ``>=``, so 139 is refused         ncs_refused, windows
ncs_above_140         compare against ``TONES + 1``             ncs_refused
ncs_taken             a bad ``Ncs`` taken, and counted          ncs_refused, errors
ncs_not_counted       a bad ``Ncs`` refused, not counted        ncs_refused, errors
ncs_any_register      compare on every register                 ncs_refused
ncs_every_value       compare stuck at 1                        all twelve
====================  ========================================  ==========================

ncs_above_140 and ncs_any_register are caught by ncs_refused alone, the first
by its ``Ncs`` of 140 and the second by its thresholds of 0x1FC8, whose low
byte is above 139.

Project checks
--------------

Seven checks of our own cover what sign-off does not.

* **Four-state run** (``make xcheck``, scripts/xcheck.sh). Icarus compiles
  every RTL file with the kit's cell and fakeram models and runs
  tb/prach_xcheck_tb.sv from an all-X start: a reset of exactly 8 cycles
  (``+reset_cycles``), idle cycles with a random ``report_ready``, the
  configuration and first arm, then a few tones with an early and an ignored
  beat and a closing tone. Sixty control signals are sampled on every falling
  edge after reset, namely ``report_valid``, each partition's reset,
  ``cfg_valid``, hop or detection handshake and status outputs, and the
  enables of every macro. The run fails on any unknown sample, any failed RTL
  assertion, any fakeram access with unknown controls, a time-out or a missing
  verdict.
* **Bench runs beyond sign-off** (``make bench-extra``,
  scripts/bench_extra.sh). Verilator builds tb/prach_tb.sv on the RTL, with
  a copy of the kit's fakeram model whose write stores the data alone (the
  kit's model ORs it into the old word, and every bench case then fails), and
  runs lost_close with ``report_ready`` held high and random, reset_mid with
  it random, windows, params_detect, first_config, deadline_f3, deadline_f4,
  arm_close, write_close, lone_close and open_stream. The workload run, which sign-off makes too, goes first as
  the control that this build agrees with sign-off's. A run fails on
  ``BENCH FAIL``, a missing verdict or a time-out of 300 s.
  ``make bench-extra-test`` alters one expected word of lost_close in a copy
  and requires the run to fail on that report, which it does. CI runs both.
* **Bench runs at LANES = 6** (``make bench-lanes6``, scripts/bench_lanes.sh),
  on a copy of the RTL with its own cases (see Runs at LANES = 6).
* **Scan shift** (``make scan-shift``, scripts/scan_shift.sh). The chains are
  traced through the final netlists of the three levels from their sign-off
  folders, and tb/prach_scan_tb.sv shifts a pattern through all eight chains
  at 100 MHz in test mode. It fails when a scan flop is off the chains, a bit
  comes out wrong or the SDF does not annotate.
* **Flat timing** (``make flat-timing``, scripts/flat_timing.tcl). One sta
  session for each of func and shift at SS and FF reads every level's netlist
  and parasitics as one design. It fails on negative setup or hold slack, on
  any partial-sum hop that misses setup or hold (all 84 bits of each of the
  four hops are timed in func mode), and on a loaded driver without
  parasitics. ``make clock-arrivals`` then writes the clock arrival table from
  the func sessions. Until the tenth pass it judged the worst slack after
  rounding it to 0.1 ps, so that a miss of under 0.05 ps read -0.0 and passed;
  it now judges the slack itself, and on build F it failed with ``hold slack
  -0.043 ps`` in shift mode at FF (runs/tenth_pass.rst).
* **Fault entry** ``lanes_5`` in signoff/prach_slice.toml. The patch
  tests/cases/faults/lanes_5.patch sets ``LANES = 5`` in a copy of the
  project, and ``make xcheck`` must then stop with
  ``prach_slice_lanes_must_be_2_3_4_or_6``, the module that the slice's
  sizing check instantiates for an unsupported value. Sign-off's faults check
  passed on it in the slice's run of 2026-12-25, where the patched copy's
  ``make xcheck`` exited with 2 and printed that name.
* **Nested macro markers** (``make nested-markers``,
  scripts/nested_macro_markers.tcl). It stands in for sign-off's DRC rule
  M4.W.3 at the top, whose assembled GDS has no layout for the macros inside
  the partitions (a ``tool:`` row in signoff/pending). It reads the rule's
  markers from the top's sign-off folder and fails unless every one lies on an
  M4 supply pin of a macro inside a partition, placed as in the partition's
  and the top's databases; a missing file, a line that does not parse or a
  file without markers fails it too. ``make nested-markers-test`` feeds it a
  marker off every pin and a file without markers
  (tests/cases/nested_markers/), and it failed on both in the sixth pass
  (commit cd6ed17); on the sixth pass's build B and in release 1.1's run
  (build D, commit 1c55e8e) it passed with 1,610 of 1,610 markers on such
  pins, and on the tenth pass's builds F and G with 1,635 of 1,635.
