prach_top_eco:drc:rule/M4.W.3        tool: the same markers as prach_top:drc:rule/M4.W.3, since the top's database is the released one and the changed correlator keeps its macros and their grid. The assembled GDS has no layout for the SRAM and register-file macros inside the partitions, which are black boxes with a LEF only, so the M4 enclosures of the partitions' macro-grid vias stand alone there; make nested-markers, run in the patched copy on this GDS, stands in
prach_correlator_eco:routing:rules/Corner_Spacing/M3  5 markers (runs/ncs_eco.rst): the ECO's 33 nets are routed with every other net held as the shapes of one special net, and the router checks no corner spacing against a special net's shapes, so five ends of new wires stand diagonally closer than 0.02 um to held ones on M3. A plain detailed route on the whole database rerouted 97 other nets, clock nets among them; routing the nets of each marker again, or growing the held metal near the markers or across the region, did not converge. The markers lie on signal nets of the parameter registers and are the only routing miss
prach_top_eco:levels                  the changed correlator's own run is open on its Corner_Spacing markers (prach_correlator_eco:routing), so the top's levels check takes it as open
