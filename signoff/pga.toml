include = "signoff/pga.limits.toml"
design = "design.json"
# Every tool's time-out is doubled. The rtl check took 1,041 s in run I of the
# eighth pass and 2,005 s in run J of the ninth, on the same kind of netlist
# and with the same verdict, as the checks beside it loaded the machine. Run
# F's failed rtl check in the fifth full pass took about 40 minutes on a
# shared machine and left a second reading of the RTL in its folder; that
# run's log was not kept, so whether a time-out started it is not known.
patience = 2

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

# Hand-off views: the committed abstract, timing models, constraints and
# clock arrival table equal the ones that make handoff has just built.
[[rebuilt]]
committed = "handoff/pga.lef"
built = "build/pga/handoff/pga.lef"

[[rebuilt]]
committed = "handoff/*.lib"
built = "build/pga/handoff/*.lib"

[[rebuilt]]
committed = "handoff/*.sdc"
built = "build/pga/handoff/*.sdc"

[[rebuilt]]
committed = "handoff/clock_arrivals.csv"
built = "build/pga/handoff/clock_arrivals.csv"
