First synthesis and the choice of LANES
=======================================

The slice was synthesized at full size with the project's own script
(flow/synth.tcl: Yosys with read_slang, ASAP7 LVT at SS, the RTL's own clock
gates, scan-replaceable flops) at four values of ``LANES``, on copies of the
RTL under build/ that differed only in the package value. The correlator and
the top were synthesized once.

=====================  ===========  ======================  =============
level                  cells        area, um2 (synthesis)   estimate
=====================  ===========  ======================  =============
slice, LANES = 2       19,124       2,812                   21,000
slice, LANES = 3       26,128       3,557                   21,000
slice, LANES = 4       32,346       4,302                   21,000
slice, LANES = 6       44,888       5,736                   21,000
correlator             40,748       13,603 (with macros)    20,000
top, partitions boxed  10,910       1,953                   11,000
=====================  ===========  ======================  =============

``LANES = 2`` comes nearest 21,000 cells per slice, so the package value was
set to 2. A tone then takes ``C = 64`` cycles, within the 67 that four FDM
occasions at 30 kHz allow, and the bench's workload measures 64.

Each lane costs about 6,200 cells. Its complex 16 x 8 multiply is mapped for
delay at 888 ps, which is why the slice grows so fast with the lane count.

The correlator is about twice its estimate. The detection engine alone is
about 26,000 cells, and its shared complex multiplier (the butterfly) about
17,000 of them. The correlator stays within 1.5 times the 40,000 cells of its
limits file, so the size check allows it. We neither padded nor cut it.
