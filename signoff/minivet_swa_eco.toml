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

# The released block's final database. Only the cells of the old gate enables
# that drive nothing after the change are removed.
[frozen]
start  = "build/minivet_swa/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["load_slew10714", "u_out._57785_", "wire10715"]
reason = "buffers and a gate of the old spare gate enable, which drive nothing after the change"

# ----------------------------------------------------------------------------
# Size of the change
# ----------------------------------------------------------------------------

# 276 keep gates, up to 276 inverters for the head registers' values, 19 cells
# of the select tree, 5 of the new enables.
[[goal]]
figure = "cells_added"
max    = 576

[[goal]]
figure = "cells_removed"
max    = 5

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The nets whose pins changed (940 on release 1.0's database) and the
# neighbours that the detailed router moves to repair them (104 there).
[[goal]]
figure = "nets_rerouted"
max    = 1100
