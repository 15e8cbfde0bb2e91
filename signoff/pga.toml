include = "signoff/pga.limits.toml"
design = "design.json"

[files]
synth = "build/pga/synth/pga.synth.v"
odb = "build/pga/final/pga.odb"
gds = "build/pga/gds/pga.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement; scan_out is tied low in the RTL"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"
