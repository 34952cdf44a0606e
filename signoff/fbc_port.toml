include = "signoff/fbc_port.limits.toml"
design = "designs/fbc_port.json"

[files]
synth = "build/fbc_port/1_synth.v"
def = "build/fbc_port/final/fbc_port.def"
gds = "build/fbc_port/final/fbc_port.gds"

[[mode]]
name = "func"
sdc = ["constraints/fbc_port_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fbc_port_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"
