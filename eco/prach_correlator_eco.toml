# Release 1.3's correlator: the released configuration, judged on the database
# that eco/correlator_eco.tcl makes from the released one, in the patched copy
# of the project (build/eco), where build/prach_correlator is that database.
include = "signoff/prach_correlator.toml"

# FROZEN
# The released final database is the start. Fillers give way where the new
# cells stand; they are physical cells, which the comparison leaves out.
[frozen]
start = "build/released_prach_correlator/8_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "a functional ECO on the released correlator: new gates in free sites beside the parameter registers, and only their nets routed again"

# ECO SIZE
# The change needs 17 cells: four that test Ncs, one on each of the eight
# cyclic-shift clock-gate enables, three that OR those enables, and two that
# add the refusal. It touches 33 nets: the 17 new ones, and 16 whose pins
# change (the eight enables, six command data bits, the reset branch and the
# refusal flop's input).
[[goal]]
figure = "cells_added"
max = 17

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 40

# FAULTS ON THE CHANGED LINES
# Each one undoes part of the rule, and the bench must catch it (the case
# ncs_refused, and errors for some).
[[fault]]
patch = "eco/faults/ncs_at_139.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/ncs_above_140.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/ncs_taken.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/ncs_not_counted.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/ncs_any_register.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/ncs_every_value.patch"
fails = "bench"
