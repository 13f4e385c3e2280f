# ----------------------------------------------------------------------------
# minivet_swa_eco.toml : sign-off of the result ready ECO
# ----------------------------------------------------------------------------

include = ["signoff/minivet_swa.limits.toml", "signoff/minivet_swa.block.toml"]
design  = "build/minivet_swa/eco/design.json"
patience = 4

[files]
synth = "build/minivet_swa/eco/1_synth.v"
odb   = "build/minivet_swa/eco/7_final.odb"
gds   = "build/minivet_swa/eco/7_final.gds"

# ----------------------------------------------------------------------------
# Start of the ECO
# ----------------------------------------------------------------------------

# The final database that make rebuilds from the frozen RTL and scripts. Only
# the cells of the old spare gate enable, which drive nothing after the change,
# are removed: its gate and the four buffers that carried it to the gates.
[frozen]
start  = "build/minivet_swa/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_out._57785_", "load_slew10745", "load_slew10747", "wire10746", "wire10748"]
reason = "the old spare gate enable's gate and buffers drive nothing after the change"

# ----------------------------------------------------------------------------
# Size of the change
# ----------------------------------------------------------------------------

# 276 keep gates, an inverter for each head register whose QN drives none (82),
# 20 cells of the select tree (a buffer and an inverter at each of nine head
# gates, the trunk buffer and the feed buffer beside the old enable's driver)
# and 5 of the new enables: 383 cells.
[[goal]]
figure = "cells_added"
max    = 390

[[goal]]
figure = "cells_removed"
max    = 5

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The nets whose pins the change touched (942), and the untouched nets that
# the ECO's routing let go: it holds every untouched wire, and a held net that
# the router's markers still name after a round is given back to the router
# (27 in run 13, each listed in the ECO stage's reports and checked by
# make eco-routes). Those are allowed up to 5% of the touched nets (47).
[[goal]]
figure = "nets_rerouted"
max    = 989
