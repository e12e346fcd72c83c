include = "signoff/cormorant_trm.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/cormorant_trm/1_2_yosys.v"
odb = "build/cormorant_trm/6_final.odb"
gds = "build/cormorant_trm/6_final.gds"

[[mode]]
name = "fast"
sdc = ["constraints/cormorant_trm.sdc"]

[[mode]]
name = "reduced"
sdc = ["constraints/cormorant_trm.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cormorant_trm.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace plain ones after floorplan and the chains are stitched after global placement"

[power]
workload = "test=workload"
