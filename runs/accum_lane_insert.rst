Bench on Yosys's reading of the RTL
===================================

The first mutant run (``signoff run signoff/prach_top.toml --only mutants``)
stopped before drawing any mutant:

::

  ERROR mutants      0 of 1 items passed, 51 s
        error run: with no mutant on, run test=workload,bus=hold of prach_tb
        does not pass on the RTL as Yosys reads it: BENCH FAIL test=workload
        cycle=84083: report 1 (segment 1, word 1): expected 0052400008d45b20
        (detection f=0 v=1 ...), got 01e4814007aa45a0 (detection f=0 v=7 ...)

Every run failed the same way, while the same bench passed on the RTL in
Verilator. The synthesized netlist comes from the same reading, so this was a
silicon bug and not a bench problem.

Diagnosis
---------

We converted the RTL with the same Yosys passes but kept the hierarchy
(read_slang ``--keep-hierarchy``), then swapped one converted module at a time
into the RTL bench. The bench failed only with the converted accumulation
(``prach_corr_accum``), and passed with its scaling and map submodules
converted. A shadow copy of the converted module, fed the same inputs as the
RTL one and compared every cycle, showed the first difference at once: the
write data of the second, third and fourth beam of each word kept only the
first beam's lane.

The lane was inserted with an indexed part select on the left of a blocking
assignment inside ``always_comb``. As read by Yosys it did not write lanes 1
to 3, so the netlist would have accumulated only beams 0 and 4 of each slot.

Fix
---

Each lane now has its own select between the old lane and the sum. After the
change the shadow comparison showed no difference over the workload, and the
mutant run passed:

::

  PASS  mutants      2 of 2 items passed, 190 s

=====================================  ==========  ==========
figure                                 before      after
=====================================  ==========  ==========
no-mutant runs passing on Yosys RTL    0 of 12     12 of 12
mutants caught (all modules)           not drawn   28 of 30
mutants caught (control)               not drawn   18 of 20
=====================================  ==========  ==========

Four mutants survived, and stay listed in doc/verification.rst. We have not
looked for the same construct in tools other than Yosys and Verilator.
