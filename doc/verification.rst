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

The bench has twelve runs, one per case and two with a random
``report_ready``. tests/cases/MANIFEST.txt gives each case's seed, events and
what it covers.

====================================  =============================================================
run                                   covers
====================================  =============================================================
``test=workload +bus=hold``           sustained beats at spacing ``C``, ``F = 4``, ``N = 2``, runs
                                      over adjacent beams; prints the two figures
``test=windows``                      every window at delay 0 and ``Ncs - 1`` with ``Ncs = 2``,
                                      ``Ncs = 0`` and 139, roots 1, 138, 2 and 70
``test=ready_low +ready=random``      report bursts that fill the queue with ``report_ready`` low
``test=config_swap``                  shadow writes in traffic, refused writes, the arm on the last
                                      beat before the close, the old set at ``C - 1`` and ``C``
``test=params_detect``                root 5 active and root 7 armed, packets during detection
``test=errors``                       early beats, kinds 2 and 3, a dropped tone, a lost closing
                                      beat closed by the timeout with ``F = 4``
``test=chain``                        one group alone, a missing closing beat on one group and on
                                      group 0 (tags wrap), group 1 ahead by ``K`` and ``K / 2``
``test=first_config``                 ``F = 2`` and ``N = 1`` before the first arm, tones before it
``test=overrun``                      a new occasion in the middle of detection
``test=reset_mid``                    resets in accumulation and detection, a beat at edge 1
``test=reset_mid +ready=random``      the same, with a word waiting when reset comes
``test=reset_min``                    8-cycle resets after random traffic, back to back, beats in
                                      the last cycle of reset and the first after it
====================================  =============================================================

Between beats the bus carries random data, and random beats of every kind
are driven during reset, except in the workload run.

Mutants
-------

``signoff run signoff/prach_top.toml --only mutants`` caught 28 of 30
mutants over all modules and 18 of 20 in control logic, and 28 of 30 and 19
of 20 after the chain run was extended. The survivors were:

* ``prach_slice_chain`` line 98, the beam compare of the local match stuck at
  1. The chain run now has beats on group 1 alone ahead of the same tag on
  every group, and the next draw caught it.
* ``prach_slice_chain`` line 133, a due-time bit of buffer entry 2 stuck at 1.
  Local beams come every ``K = 8`` cycles and wait at most 7, so at
  ``LANES = 2`` only entry 0 is ever occupied. The four entries are needed at
  ``LANES = 6``, and no input at ``LANES = 2`` reaches entry 2. It stays a
  survivor.
* ``prach_corr_register`` line 28, a bit of the schedule's head register reset
  value inverted. The head register is only read while its valid bit is set,
  so no port shows the change.
* ``prach_corr_accum`` line 371, ``modify_valid`` stuck at 0 in ``drained``.
  Detection would then start one cycle earlier after the last beam of an
  occasion. The first job reads the slots of FDM occasion 0, never the slot
  of that last beam, so no report changes, and we found no test that shows
  it.

After the lockup latches and the ring report queue went in, the same run
passed with the two survivors above in the correlator. With the latches
first instantiated as kit cells, a third survived (a latch clock stuck at 1),
since the bench runs in functional mode, where the chains carry nothing that a
port checks. The chains, latches included, are exercised by the scan shift
simulation on the netlists (``make scan-shift``), not by the bench.
