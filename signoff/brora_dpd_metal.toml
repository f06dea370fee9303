include = ["signoff/brora_dpd.limits.toml", "signoff/brora_dpd.bumps.toml", "signoff/brora_dpd.common.toml"]
design = "$eco/design.json"
patience = 4

# the base layout and the metal change's build folder; -D base=... and
# -D eco=... name other builds
[vars]
base = "build/brora_dpd"
eco = "build/metal_eco"

[files]
synth = "$eco/synth/brora_dpd.v"
odb = "$eco/final/brora_dpd.odb"
gds = "$eco/final/brora_dpd.gds"

[frozen]
start = "$base/final/brora_dpd.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]

# the change's hand-off views, written by make metal-handoff and kept by
# make metal-views

[[rebuilt]]
committed = "views/brora_dpd.lef"
built = "$eco/handoff/brora_dpd.lef"

[[rebuilt]]
committed = "views/brora_dpd.pins.tsv"
built = "$eco/handoff/brora_dpd.pins.tsv"

[[rebuilt]]
committed = "views/brora_dpd_*.sdc"
built = "$eco/handoff/brora_dpd_*.sdc"

[[rebuilt]]
committed = "views/brora_dpd_*.lib"
built = "$eco/handoff/brora_dpd_*.lib"
