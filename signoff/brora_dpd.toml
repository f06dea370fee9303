include = ["signoff/brora_dpd.limits.toml", "signoff/brora_dpd.bumps.toml", "signoff/brora_dpd.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/brora_dpd/synth/brora_dpd.v"
odb = "build/brora_dpd/final/brora_dpd.odb"
gds = "build/brora_dpd/final/brora_dpd.gds"

# hand-off views, written by make handoff and kept by make views

[[rebuilt]]
committed = "views/brora_dpd.lef"
built = "build/brora_dpd/handoff/brora_dpd.lef"

[[rebuilt]]
committed = "views/brora_dpd.pins.tsv"
built = "build/brora_dpd/handoff/brora_dpd.pins.tsv"

[[rebuilt]]
committed = "views/brora_dpd_*.sdc"
built = "build/brora_dpd/handoff/brora_dpd_*.sdc"

[[rebuilt]]
committed = "views/brora_dpd_*.lib"
built = "build/brora_dpd/handoff/brora_dpd_*.lib"
