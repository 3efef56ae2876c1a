Mudskipper-PRACH interface
==========================

Mudskipper-PRACH takes the frequency-domain PRACH tones of 64 antennas on four
tone buses, combines them into eight fixed beams, accumulates the repetitions
of each occasion and reports detected preambles on a 64-bit valid/ready link.
Configuration packets arrive in band on the tone bus of group 0. Everything
runs on one clock, ``clk``. This note gives what is seen at the ports of each
level, fully enough to verify the block from. The arithmetic behind the
reports is in the plan (doc/plan.rst, section Datapath arithmetic).

Notation: ``C`` is the number of cycles a slice needs for one tone,
``C = 8 * ceil(16 / LANES)``. ``LANES`` is 2 in ``prach_pkg``, so ``C`` is 64
and a beam takes ``ceil(16 / LANES) = 8`` cycles.

Top level ports
---------------

===================  =====  ======  ==============================================
port                 dir    width   description
===================  =====  ======  ==============================================
``clk``              in     1       clock, 1.125 GHz in functional mode
``rst_n``            in     1       reset, active low, asynchronous
``toneN_valid``      in     1       beat on group N (N = 0 to 3)
``toneN_info``       in     16      beat tag, see Tone beats
``toneN_data``       in     512     16 antennas of 16-bit I and Q
``report_valid``     out    1       report word available
``report_ready``     in     1       report word taken when valid and ready
``report_data``      out    64      report word, see Reports
``scan_en``          in     1       scan shift enable
``test_mode``        in     1       test mode: reset bypass for scan
``scan_in``          in     8       scan chain inputs
``scan_out``         out    8       scan chain outputs
===================  =====  ======  ==============================================

The four tone buses are in lockstep: a tone beat is on all four groups in the
same cycle, with the same ``info`` on each, and the front end spaces tone
beats at least ``C`` cycles apart. Configuration beats come on group 0 alone,
in any cycle between tone beats, while groups 1 to 3 are idle. The rules
below also give the outcome when the buses break this.

Tone beats
----------

A beat is the cycle in which ``toneN_valid`` is high. ``toneN_info`` is

=======  ===============  ================================================
bits     field            meaning
=======  ===============  ================================================
15:14    ``kind``         0 tone, 1 configuration, 2 and 3 ignored
13:12    ``occasion``     FDM occasion ``f``, 0 to 3
11:8     ``repetition``   repetition ``r``, 0 to 15
7:0      ``tone``         tone ``t``, 0 to 138 (a tone above 138 is dropped)
=======  ===============  ================================================

In a tone beat, antenna ``a`` of group N (global antenna ``16N + a``) is
``toneN_data[32a+31:32a]``, with I in the upper 16 bits and Q in the lower 16
bits, both two's complement.

A slice accepts a tone beat when all of the following hold, and drops it
otherwise:

* the block is out of reset (see Reset);
* the first arm since reset came at least two cycles earlier (see Register
  sets and the swap);
* at least ``C`` cycles have passed since the slice's last accepted tone beat;
* the tone ``t`` is 138 or below.

A tone beat that meets the first two rules and fails the third is an early
beat and is counted, whatever its tone. A beat that fails only the last rule
is dropped and not counted. A dropped beat never restarts the ``C`` cycles. Beats of kind 2 and 3 are ignored and counted on
every group from the end of reset, before the first arm too, so such a beat
on all four groups counts four times.
Configuration beats on groups 1 to 3 are ignored and not counted. Each slice
judges its own bus, so the four slices can disagree when the buses do not
carry the same beats.

Configuration packets
---------------------

A configuration beat (kind 1 on group 0) carries one packet in
``tone0_data[127:0]``; the other data bits and the tag's other fields are not
read. Packets are taken in beat order, and one packet may come in every
cycle.

========  =========  =============================================
bits      field      meaning
========  =========  =============================================
127:124   ``unit``   0 to 3 slice 0 to 3, 4 correlator, 7 top
123:72    reserved   not read
71:64     ``addr``   register address in the unit
63:0      ``data``   register value
========  =========  =============================================

The top refuses and counts a packet for unit 5, 6 or 8 to 15, a packet for
unit 7 at any address but 0x00, and a packet for an address that its unit
does not have.

Register map
~~~~~~~~~~~~

Addresses are 8 bits, most significant bit first. Bit 7 is 0 for every
register, and bit 6 (``S``) names the register set for every register that
has two sets. Registers are written by packets only and cannot be read back.
A write to the set that is active is refused (see Register sets and the swap).

====  ============  =========  ===============================================  ======  =====================
unit  addr          name       data                                             access  reset
====  ============  =========  ===============================================  ======  =====================
0-3   ``0S0bbbqq``  weight     antennas ``4q`` to ``4q+3`` of beam ``b``, set   write   none, held in the
                               ``S``, antenna ``4q+i`` in bits ``16i+15:16i``           weight macros
4     ``0S0000ff``  root       ``u`` of FDM occasion ``ff`` in bits 7:0         write   ``w = 0``, no valid
                                                                                        root
4     ``0S0001ff``  cyclic     ``Ncs`` of FDM occasion ``ff`` in bits 7:0       write   0
4     ``0S0010ff``  threshold  factor of FDM occasion ``ff``, unsigned 8.8, in  write   0
                               bits 15:0
4     ``0S001100``  occasion   ``N - 1`` in bits 3:0, ``F - 1`` in bits 5:4,    write   ``N - 1 = 11``,
                               input shift ``s`` in bits 11:8                           ``F - 1 = 3``, ``s = 0``
7     ``00000000``  arm        arms a swap of every unit's register set         write   none, a command
====  ============  =========  ===============================================  ======  =====================

Data bits not named in the table are not read. A weight word uses all 64
bits, and the arm reads none. In a weight word the 8-bit I weight is the upper
byte of the antenna's 16 bits and the 8-bit Q weight the lower byte.

The root register keeps ``w = u^-1 mod 139``, derived from ``u`` when the
packet is taken, so its reset value ``w = 0`` belongs to no root. A root ``u``
of 0 or above 138 is refused and counted, and so is an ``Ncs`` above 139. The
register then keeps its value. ``Ncs`` from 0 to 139 is taken.

Register sets and the swap
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every unit holds two register sets, one active and one shadow. Packets name
their set. A packet that names the active set is refused and counted, and the
register keeps its value. After reset no set is active and both accept
writes.

An arm packet arms a swap. The swap is judged once, in the top, and is
broadcast to the four slices and the correlator in the same cycle, naming the
set that becomes active:

* The first arm after reset is applied at once and activates set 0. A tone
  beat from the second cycle after the arm's beat is accepted, and one on the
  cycle after it is dropped and not counted.
* A later arm waits for the closing beat of the occasion: a tone beat on group
  0 with ``r = N - 1``, ``f = F - 1`` and ``t = 138``, judged with the active
  ``N`` and ``F``, whether or not the slices accept it. The swap then activates
  the other set.
* An arm while a swap is armed has no further effect, and is not counted.

A tone uses the weight set that was active after every beat before it, and a
beat on group 0 in the same cycle does not count for it. The closing tone
therefore uses the old set in all eight beams, and the next tone
uses the new set in all eight beams, even one cycle after an early closing
beat that the slices drop. Only group 0's beats are judged, so a closing tag
on another group changes no set. Because packets and swaps are taken in
beat order, a weight write on a beat before the closing beat lands in the set
that becomes active and is used by the next tone, and one after it that names
the new active set is refused. The closing tone still reads the old set for ``C`` cycles after its
beat, so a weight write that names the old set on a beat less than ``C``
cycles after the closing beat is refused and counted too. From ``C`` cycles
after the closing beat the old set is the shadow set and takes writes. The
correlator has no such window, and its old set takes parameter writes from the
closing beat on.

The correlator keeps a copy of the active parameters for each occasion, taken
when the occasion opens, and detection takes its own copy from it when it
starts. An armed swap therefore changes nothing for the occasion that it
closes, and a parameter packet during detection changes nothing until the next
occasion opens.

Occasions
---------

An occasion is ``N`` repetitions of ``F`` FDM occasions of 139 tones. Slot
``s = 139 f + t`` holds the accumulated value of tone ``t`` of FDM occasion
``f``, per beam.

* **Open.** An occasion opens at the first beam of a tone with
  ``r = 0, f = 0, t = 0`` that reaches the correlator after the first arm
  since reset. Every slot becomes unwritten, and the active parameters are
  copied for the occasion. Beams that reach the correlator while no occasion
  is open are discarded.
* **Accumulate.** A beam for an unwritten slot is written as it comes.
  Otherwise it is added to the slot, with saturation. Every beam that comes
  while an occasion is open is accumulated, whatever its repetition, and the
  beams of an FDM occasion at or above ``F`` are accumulated but never read.
* **Close.** Detection starts, and the occasion closes, at the first of:
  beam 7 of the closing tone (``r = N-1, f = F-1, t = 138``, with ``N`` and
  ``F`` from the occasion's own copy) has been accumulated; no beam has come
  for the timeout (26,000 cycles when the copy's ``F`` is 4, 37,500
  otherwise) while an occasion is open; or a new occasion opens. A swap at an
  early closing beat therefore leaves the open occasion to its own ``N`` and
  ``F``. After a closing beat at the ports, detection starts within
  ``C + 64`` cycles when no earlier occasion runs its detection or waits
  (see Waiting). An occasion closed by the opening of the next one loses
  every job, because the new occasion writes the same accumulation (see
  Overrun). It gives no detection reports, and each of its end markers flags
  the overrun with all eight beams lost.
* **Detect.** For each FDM occasion ``f`` below ``F`` and each beam 0 to 7 in
  that order, the 139 slots are read, an unwritten slot reading as zero, and
  the window test gives the detections of that beam. After beam 7 the FDM
  occasion ends with an end marker. Beam ``b`` of FDM occasion ``f`` is job
  ``j = 8f + b``. Job ``j`` starts exactly ``1600 j`` cycles after detection
  starts, and its reads of the accumulation, one slot a cycle, take at least
  139 cycles and end within 200 cycles of its start. A cycle in which the correlator's two-word output is full and a
  detection or end marker waits delays every later job by one cycle.
* **Overrun.** If an occasion opens while detection still has beams to read,
  every job whose reads have not ended is lost. Lost jobs give no detections,
  and their FDM occasion's end marker flags the overrun and names them in its
  lost mask. Once jobs are lost, every later end marker is sent as soon as the
  job that runs is done, without waiting for the lost jobs' slots.
* **Waiting.** A closed occasion waits until the detection before it has sent
  its last end marker. Another occasion can close only after opening, and its
  opening overwrites the accumulation of the one that waits, so that one
  loses every job. It keeps its place, and when its turn comes it sends its
  ``F`` end markers at once, each flagging the overrun with all eight beams
  lost. The correlator keeps up to ``floor(2048 / C)`` such occasions (32 at
  ``LANES = 2``) besides the newest. An occasion that closes while that many
  lost ones and a newer one wait, in a cycle in which none of them begins its
  turn, drops the newer one, which then sends no word. With ``report_ready``
  high this never happens. The detection in front ends within 1,600 cycles of
  the opening that cut it short, so at most ``floor(1600 / C) - 1`` lost
  occasions (24 at ``LANES = 2``) wait when it ends, and each of them then
  leaves within ``2F`` cycles, less than ``C`` (doc/plan.rst, Waiting
  occasions).
* **Incomplete.** A slot is kept in two halves, beams 0 to 3 and beams 4 to 7.
  An FDM occasion with any half of a slot unwritten at the occasion's close is
  flagged incomplete. A beam missing from a written half reads as zero and is
  not flagged.

Reports
-------

``report_data`` carries two kinds of word, told apart by bit 63. A word is
taken in each cycle in which ``report_valid`` and ``report_ready`` are both
high. ``report_valid`` stays high, and ``report_data`` is held, until the word
is taken. The report queue holds eight words, and when it is full the
detection path stalls without losing anything.

Detection report (bit 63 = 0), one for each run of adjacent beams in which a
preamble was detected:

=======  =============  ==============================================
bits     field          meaning
=======  =============  ==============================================
63       ``type``       0
62       reserved       0
61:60    ``occasion``   FDM occasion ``f``
59:54    ``preamble``   window index ``v``
53:51    ``best``       beam with the highest peak power in the run
50:48    ``first``      first beam of the run
47:45    ``last``       last beam of the run
44:37    ``advance``    timing advance of the best beam, in IDFT bins
36:5     ``power``      peak power of the best beam
4:0      reserved       0
=======  =============  ==============================================

End-of-occasion report (bit 63 = 1), one for each FDM occasion ``f`` below
``F``, after that FDM occasion's detection reports:

=======  ==============  ====================================================
bits     field           meaning
=======  ==============  ====================================================
63       ``type``        1
62       reserved        0
61:60    ``occasion``    FDM occasion ``f``
59:53    ``runs``        detection reports sent for this FDM occasion,
                         saturating at 127
52       ``incomplete``  some slot half of this FDM occasion was never
                         written
51       ``overrun``     a new occasion opened before its beams were read
50:43    ``lost``        beams not read, one bit a beam
42:35    ``chain``       chain realignment events
34:27    ``early``       early tone beats dropped
26:19    ``ignored``     beats of kind 2 or 3
18:11    ``refused``     configuration packets refused
10:0     reserved        0
=======  ==============  ====================================================

The four counters count events summed over every slice and unit since the
previous end-of-occasion report (or reset), saturate at 255, and restart from
zero after each end-of-occasion report. An event that comes as a report takes
the counts goes into the next report, so each event is counted in exactly one
end-of-occasion report unless its counter saturates or a reset clears it.
Early and ignored beats and chain events are counted per slice, refused
packets in the slices, the correlator and the top's decoder, each once.

Merging across beams
~~~~~~~~~~~~~~~~~~~~

Detections of one FDM occasion come beam by beam, beams 0 to 7. Within a beam
they come in increasing order of the window's first bin (window 0, then window
``W-1`` down to window 1). For each preamble ``v`` the top keeps an open run:

* A detection of ``v`` in beam ``b`` extends the open run of ``v`` when that run
  ended at beam ``b - 1``. The run's best beam, advance and power change only
  when the new power is strictly higher.
* Otherwise the open run of ``v``, if any, is reported, and a new run opens at
  beam ``b``. Beams 7 and 0 are not adjacent.
* At the FDM occasion's end marker every open run is reported, in increasing
  ``v``, and then the end-of-occasion report follows.

Reset
-----

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer, whose output is registered again next to each partition. Every
partition and the top's own logic leave reset in the same cycle.

* The minimum reset is 8 cycles of ``clk`` with ``rst_n`` low. It covers the
  two synchronizer stages, the re-register stage, one gated clock edge and the
  longest unreset pipeline, which is four stages.
* While reset is asserted every port is idle from the third rising edge
  after ``rst_n`` falls: ``report_valid`` is low, and no beat or packet is
  taken. A report word can still be taken at the first two edges, because
  the reset reaches the report queue through the synchronizer's asynchronous
  clear and the re-register stage.
* When ``rst_n`` rises at least a setup time before a rising edge of ``clk``,
  that edge is edge 1, and beats are taken from edge 4. A beat at edges 1 to 3
  is dropped and not counted.
* Reset clears the report queue, the open runs, the counters, the parameter
  registers of both sets, the active and armed state of every unit, the open
  occasion, the waiting occasions (which send no word), the accumulation map
  and the detection in progress. The memories keep their contents. Weights written by packets
  taken at least four edges before ``rst_n`` falls are still valid after
  reset and need not be written again, and a weight packet taken later may be
  lost. Slots read as unwritten until they are written.
* Register reset values: every parameter is 0, except ``N - 1 = 11`` and
  ``F - 1 = 3``. The weights are held in the memories and are not reset.

In test mode (``test_mode`` high) ``rst_n`` drives the internal reset directly,
so that scan controls it.

Partition ports
---------------

Slice (``prach_slice``, four instances ``u_slice0`` to ``u_slice3``)

===================  =====  ======  ===========  ===============================================
port                 dir    width   edge         description
===================  =====  ======  ===========  ===============================================
``clk``              in     1       south        clock
``rst_n``            in     1       south        synchronous reset, active low
``tone_valid``       in     1       north        group's beat
``tone_info``        in     16      north        group's tag
``tone_data``        in     512     north        group's antennas
``psum_in_valid``    in     1       west         upstream beam
``psum_in_tag``      in     16      west         its tone's tag
``psum_in_beam``     in     3       west         its beam
``psum_in_re``       in     32      west         partial sum, I
``psum_in_im``       in     32      west         partial sum, Q
``psum_out_valid``   out    1       east         beam passed on
``psum_out_tag``     out    16      east
``psum_out_beam``    out    3       east
``psum_out_re``      out    32      east
``psum_out_im``      out    32      east
``cfg_valid``        in     1       south        command from the top
``cfg_addr``         in     8       south        register address, or bit 7 set for a swap
``cfg_data``         in     64      south        register value, or the new set in bit 0
``status_early``     out    1       south        pulse: early tone beat dropped
``status_ignored``   out    1       south        pulse: beat of kind 2 or 3
``status_refused``   out    1       south        pulse: weight write refused
``status_chain``     out    1       south        pulse: chain realignment event
``slice_id``         in     2       south        strap, tied at the top
``scan_en``          in     1       south
``test_mode``        in     1       south
``scan_in``          in     8       south
``scan_out``         out    8       south
===================  =====  ======  ===========  ===============================================

Correlator (``prach_correlator``, instance ``u_correlator``)

===================  =====  ======  ===========  ===============================================
port                 dir    width   edge         description
===================  =====  ======  ===========  ===============================================
``clk``              in     1       north        clock
``rst_n``            in     1       south-west   synchronous reset, active low
``psum_in_*``        in     84      west         beams from slice 3, as at the slice
``cfg_valid``        in     1       south-west   command from the top
``cfg_addr``         in     8       south-west   register address, or 0x80 for a swap
``cfg_data``         in     64      south-west   register value in bits 15:0, or the new set in
                                                 bit 0
``det_valid``        out    1       south-west   detection word available
``det_ready``        in     1       south-west   taken when valid and ready
``det_data``         out    64      south-west   detection word
``status_refused``   out    1       south-west   pulse: parameter write refused
``scan_en``          in     1       south-west
``test_mode``        in     1       south-west
``scan_in``          in     8       south-west
``scan_out``         out    8       south-west
===================  =====  ======  ===========  ===============================================

Partial-sum hop
~~~~~~~~~~~~~~~

A hop carries one beam in each cycle in which ``valid`` is high: the tone's tag
as received by slice 0, the beam index and the 32-bit I and Q partial sums.
``psum_in`` and ``psum_out`` are port registers. Slice 0 ignores ``psum_in``
and sends its own beams. Slice ``k`` passes a beam on two cycles after it
enters ``psum_in``.

Slice ``k``'s own beam is ready a fixed ``2k`` cycles before its upstream
partner arrives, and waits in a buffer with room for every local beam that
can wait at once (one entry at ``LANES = 2``). When an upstream beam comes,
the oldest local entry is added to it if it has the same tag and beam, and is
removed. Otherwise the upstream beam passes on alone, which is one chain event.
A local entry that has waited longer than ``2k + 1`` cycles is dropped, which is
one chain event. At the ports, slice ``k`` (1 to 3) combines its part of a
tone when group ``k``'s beat comes from one cycle before to ``2k - 1`` cycles
after group 0's beat with the same tag. Otherwise its part is left out of
every beam of that tone. Each beam then counts two chain events when slice
``k`` accepted its beat, since its own beam goes stale and the upstream beam
passes alone, and one when it did not. Tags are never compared by order, so tags that wrap do not
block the buffer. When a stale entry and an unmatched upstream beam meet in one
cycle, both events are counted, and ``status_chain`` pulses for the second one
a cycle after the first.

Configuration commands
~~~~~~~~~~~~~~~~~~~~~~

The top turns each packet into one command for its unit, and each swap into
one command for all five partitions in the same cycle (``cfg_addr = 0x80``,
``cfg_data[0]`` the set that becomes active). Commands reach a unit in beat
order. A partition takes the command in the cycle in which ``cfg_valid`` is
high. With ``cfg_valid`` low, ``cfg_addr`` and ``cfg_data`` carry the last beat
on group 0 and mean nothing; a swap sets ``cfg_addr`` and ``cfg_data[0]``, and
the other data bits then carry its tone beat. The command of a beat taken at edge ``e`` is on the partition's port
from edge ``e``, and the partition takes it at edge ``e + 1``, for packets
and swaps alike. A slice that takes a tone beat at edge ``e + 1`` combines it
with the set that a swap command on its port names. The correlator reads only
``cfg_data[15:0]``.

A slice keeps beam 0 of both sets in registers and reads beams 1 to 7 from its
weight macros while the tone runs. A weight word reaches both one cycle after
the command, and the lanes first read beam 0 one cycle after the tone beat.

Detection words
~~~~~~~~~~~~~~~

``det_ready`` is taken into a port register in the correlator, so a word is
offered with ``det_valid`` high in at most every other cycle. A word that is
not taken is offered again two cycles later with ``det_data`` held, and a
word is taken in a cycle in which ``det_valid`` and ``det_ready`` are both
high.

``det_data`` from the correlator to the top:

==========  ===============  =============================================
bits        field            meaning
==========  ===============  =============================================
63          ``end``          0 detection, 1 end of FDM occasion
62:61       ``occasion``     FDM occasion ``f``
60:58       ``beam``         beam (detection)
57:52       ``preamble``     window index ``v`` (detection)
51:44       ``advance``      peak bin less the window's first bin (detection)
31:0        ``power``        peak power (detection)
60          ``incomplete``   (end)
59          ``overrun``      (end)
58:51       ``lost``         lost beams (end)
==========  ===============  =============================================

Bits not listed are zero.

Requests that meet
------------------

============================================================  =======================================================
case                                                          outcome
============================================================  =======================================================
weight or parameter write to the active set                   refused, counted, the register keeps its value
``Ncs`` above 139 written to the active set                   refused and counted once, the register keeps its value
write to the shadow set while a swap is armed                 taken, and it becomes active at the swap
write and closing beat                                        beat order decides. Before the closing beat it lands in
                                                              the new set, and after it a write to the new set is
                                                              refused
weight write on the beat before a swap                        used by the next tone in every beam, even on the cycle
                                                              after the closing beat
weight write to the old set within ``C`` cycles of closing    refused and counted, because the closing tone still
                                                              reads it
parameter write to the old set after the closing beat         taken
swap while a slice runs a tone taken before the closing beat  that tone keeps the old set in all eight beams, and the
                                                              slice's next tone uses the new set
tone beat one to three cycles after an early closing beat     accepted when ``C`` cycles after the last accepted beat,
                                                              and combined with the new set
closing tag on a group other than 0 alone                     dropped by that slice when early, and no set changes
parameter packet during detection                             taken into the named set, used from the next occasion
arm while armed                                               no effect, not counted
early tone beat                                               dropped by that slice and counted
tone beat with ``t`` above 138                                dropped, and counted only when it is also early
beat at edges 1 to 3 after reset, or during reset             dropped, not counted
tone before the first arm                                     dropped, not counted
tone on the cycle after the first arm                         dropped, not counted
occasion opens while detection reads                          overrun: unread beams lost and flagged
occasion opens while one is open (closing beat lost)          the open one closes and loses every job, and its end
                                                              markers flag the overrun with all beams lost
occasion closes while an earlier one waits for detection      the waiting one has lost every job, keeps its place and
                                                              sends its end markers, all beams lost, in its turn
occasion closes while 32 lost ones and a newer one wait,      the newer one is dropped and sends no word. Only
none beginning its turn in that cycle                         ``report_ready`` held low leads here, because at most
                                                              24 lost ones wait while it is high
stale local entry and unmatched upstream beam in one cycle    two chain events, the second pulse one cycle later
event as an end-of-occasion report takes the counts           counted in the next end-of-occasion report
report queue full                                             the merge stops taking detection words and detection
                                                              stalls, so no word is lost. Later jobs are delayed, and
                                                              those not read when the next occasion opens are lost as
                                                              an overrun
``report_ready`` low                                          ``report_valid`` and ``report_data`` held
============================================================  =======================================================
