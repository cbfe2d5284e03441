include = "signoff/itp.limits.toml"
design = "design.json"

[files]
synth = "build/itp/synth.v"
odb = "build/itp/final.odb"
gds = "build/itp/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/itp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/itp_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

# the kit ships this macro's Verilog as an empty stub
[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the functional flops after the floorplan, and the chains are stitched after global placement"

[power]
workload = "test=workload"
