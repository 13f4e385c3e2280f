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

# The released block's routed database. The new cells take the room of fill
# and decap cells beside them, which are removed and placed again.
[frozen]
start  = "build/minivet_swa/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["FILLER_*"]
reason = "fill and decap cells beside the new gates make their room"

# ----------------------------------------------------------------------------
# Size of the change
# ----------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 700

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 1200
