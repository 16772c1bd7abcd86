include = "signoff/smlc.limits.toml"
design = "design.json"
patience = 3

[vars]
stage = "final"

[files]
synth = "build/smlc/synth.v"
def = "build/smlc/$stage.def"
gds = "build/smlc/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]
lef = "build/smlc/views/fakeregfile_128x64.lef"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]
lef = "build/smlc/views/fakeregfile_64x64.lef"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in and stitched by the flow after placement"

[power]
workload = "test=workload"
