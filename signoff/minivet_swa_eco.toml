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
# 19 cells of the select tree and 5 of the new enables: 382 cells.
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

# The nets whose pins the change touched (941). The detailed router also
# rewires neighbours while it repairs them (263 more in run 11), which the
# statement of work does not allow, so this goal stays at what the change needs.
[[goal]]
figure = "nets_rerouted"
max    = 950
