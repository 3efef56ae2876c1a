# Release 1.3's top: the released configuration with the changed correlator's
# GDS, views and RTL, in the patched copy of the project (build/eco).
include = "signoff/prach_top.toml"

# FROZEN
# The correlator's pins and abstract are unchanged, so the top's routed
# database is the released one, and only the assembled GDS is made again.
# The start is the released DEF, since the check refuses a start that is the
# final database's own file. The check reads a DEF's core from its rows, which
# at the top stop at the correlator's west edge, so the core box is excepted;
# the die is still compared.
[frozen]
start = "build/released_prach_top/8_final.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
except = ["core"]
reason = "the top is not changed by the correlator's ECO; its core box differs only because the start is read from the DEF's rows"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0
