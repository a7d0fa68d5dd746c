# Sign-off configuration of release 1.2: the functional ECO on release 1.1's routed database
include = ["signoff/reconciler.limits.toml", "signoff/crossings.toml", "signoff/coverage_eco.toml"]
name = "reconciler-eco"
design = "eco/design.json"
patience = 4

[files]
synth = "build/eco/1_synth.v"
odb = "build/eco/8_final.odb"
gds = "build/eco/8_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/reconciler_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/reconciler_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are swapped and stitched by the flow after placement, and the ECO's new flops join them"

[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "The register port takes byte addresses of 32-bit registers and ignores the two low bits, as the interface states."

[frozen]
start = "build/reconciler/8_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
