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
# The patch removes the 39 gates of the old copy logic that drive nothing once the new cones are in
# (build/eco/reports/eco_cells.txt), and adds nine flops on ingress clock leaves: the core reset's
# delay line and the copy's counter.
except = [
  "place11947", "_126526_", "_126527_", "_126528_", "_126529_", "_126531_",
  "_126532_", "_126533_", "_126534_", "_126535_", "_126536_", "_126537_",
  "_126538_", "_126539_", "_126540_", "_126542_", "_126543_", "_126544_",
  "_126545_", "_126546_", "_126547_", "_126548_", "_126549_", "_126550_",
  "_126551_", "_146407_", "_146408_", "_146418_", "_146419_", "_146429_",
  "_146430_", "_146431_", "_148034_", "_148035_", "_148036_", "_148039_",
  "_148040_", "_148041_", "_148042_",
  "u_ingress.limit_quiet[0]$_SDFFE_PP0P_",
  "u_ingress.limit_quiet[1]$_SDFFE_PP1P_",
  "u_ingress.limit_quiet[2]$_SDFFE_PP1P_",
  "u_ingress.reset_delay[0]$_DFF_P_",
  "u_ingress.reset_delay[1]$_DFF_P_",
  "u_ingress.reset_delay[2]$_DFF_P_",
  "u_ingress.reset_delay[3]$_DFF_P_",
  "u_ingress.reset_delay[4]$_DFF_P_",
  "u_ingress.reset_late$_DFF_P_",
]
reason = "The credit limit fix of release 1.2 replaces the logic of the held copies, which removes these dead gates, and adds the reset delay line and the counter as scan flops on leaves of the ingress gate's tree (Design review, Credit limit fix for release 1.2)."

# Ceilings from the patch's own size: the edit adds 127 cells (118 gates, 9 flops) and creates or
# reconnects 231 nets (127 new, 104 changed). The repair of the new paths may add as many cells
# again, and the repair's nets, the DRT-1231 retries and the neighbours that the router moves may
# reroute as many nets again. The sweep removes exactly the 39 dead gates, and no start cell moves
# or changes size.
[[goal]]
figure = "cells_added"
max = 254

[[goal]]
figure = "cells_removed"
max = 39

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 462
