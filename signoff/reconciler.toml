# Sign-off configuration of the reconciler, flat block
include = ["signoff/reconciler.limits.toml", "signoff/crossings.toml", "signoff/coverage.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/reconciler/1_synth.v"
odb = "build/reconciler/8_final.odb"
gds = "build/reconciler/8_final.gds"

# Functional mode first, then scan shift
[[mode]]
name = "func"
sdc = ["constraints/reconciler_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/reconciler_shift.sdc"]

# Macro models with the LEF pins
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

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are swapped and stitched by the flow after placement"

# Register port address bits below the word
[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "The register port takes byte addresses of 32-bit registers and ignores the two low bits, as the interface states."

# Project bench cases, from tests/bench.patch without its probes of RTL names
[[extra_bench]]
top = "reconciler_extra_tb"
files = [
  "models/fakeram_256x64.v",
  "models/fakeram7_256x32.v",
  "models/fakeregfile_64x64.v",
  "models/fakeregfile_128x64.v",
  "tb/reconciler_model.sv",
  "tb/reconciler_stimulus.sv",
  "tests/reconciler_extra_tb.sv"
]
plusargs = ["+test=head_order_f +seed=1", "+test=edge_carry +seed=1", "+test=latency_phase +seed=1", "+test=run_start_status +seed=1"]
