include = "signoff/doradito_cps.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/doradito_cps/synth.v"
odb = "build/doradito_cps/final.odb"
gds = "build/doradito_cps/final.gds"

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/doradito_cps_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/doradito_cps_shift.sdc"]

# scan flops and chains come in at placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after placement, so the RTL holds only the ports"

# both resets pass a two-flop synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous assertion at the port, synchronous release through cps_reset_sync"
