prach_top_eco:drc:rule/M4.W.3        tool: the same markers as prach_top:drc:rule/M4.W.3, since the top's database is the released one and the changed correlator keeps its macros and their grid. The assembled GDS has no layout for the SRAM and register-file macros inside the partitions, which are black boxes with a LEF only, so the M4 enclosures of the partitions' macro-grid vias stand alone there; make nested-markers, run in the patched copy on this GDS, stands in
