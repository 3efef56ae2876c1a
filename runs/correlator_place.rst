Correlator placement and its long paths
=======================================

The first placement of the correlator (flow/place.tcl, LVT only, 888 ps at
SS) missed the period by far:

::

  worst slack max -183.32
  tns max -22265.50
  Startpoint: det_ready (input port clocked by clk)
  Endpoint: u_detect/u_root/conj_cos[2]_reg

We listed the worst path of each end-point group. Almost 200 of the 298
failing end points started at ``det_ready``, whose 444 ps input budget ran
through the schedule's stall into the detection engine's advance logic and on
through the root table. Letting timing repair use SLVT brought the run to
-95.6 ps, which left four structural paths.

=========================================================  ==========  ==========
path                                                       before, ps  after, ps
=========================================================  ==========  ==========
``det_ready`` through the stall into the engine            -95.6       +331.6
written-map lookup to the macro request                    -87         +215.0
butterfly partial-product stage                            -82.4       +32.2
engine start through the 139-entry root table              +4.1        +66.3
=========================================================  ==========  ==========

The fixes, all in the RTL and bit-exact:

* ``det_ready`` goes straight into a port register, and the detection output
  gets a one-word skid entry. A word is now offered at most every other
  cycle, which doc/interface.rst states.
* One register stage separates the written-map lookup from the macro
  request.
* The Booth rows of the butterfly's complex multiplier go through one
  carry-save tree, and the last compressor level and the carry-propagate add
  move into the write stage. The pipeline depth is unchanged, so the
  butterfly stages still run back to back.
* The root table's output has its own register, and a job's start loads only
  the phase-0 entry.

After the four fixes the correlator placed at +32.2 ps WNS and 0 TNS with no
SLVT cells (the run with SLVT in repair needed 3,099, 7.0%), 36,107 placed
cells and 71% utilization. These runs were made in a scratch build folder
with the flow's scripts, and only placement was run: no clock tree, hold or
routing.
