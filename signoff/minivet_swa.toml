# ----------------------------------------------------------------------------
# minivet_swa.toml : sign-off configuration of the flat block
# ----------------------------------------------------------------------------

include = ["signoff/minivet_swa.limits.toml", "signoff/minivet_swa.block.toml"]
design  = "design.json"
patience = 4

[files]
synth = "build/minivet_swa/1_synth.v"
odb   = "build/minivet_swa/6_final.odb"
gds   = "build/minivet_swa/6_final.gds"
