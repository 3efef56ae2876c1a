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
