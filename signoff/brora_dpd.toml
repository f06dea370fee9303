include = ["signoff/brora_dpd.limits.toml", "signoff/brora_dpd.bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/brora_dpd/synth/brora_dpd.v"
odb = "build/brora_dpd/final/brora_dpd.odb"
gds = "build/brora_dpd/final/brora_dpd.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[mode]]
name = "func_f1"
sdc = ["constraints/func_f1.sdc"]

[[mode]]
name = "func_f2"
sdc = ["constraints/func_f2.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout; the RTL ties scan_out low and leaves scan_in unread, and operation holds test_mode and scan_en low"
