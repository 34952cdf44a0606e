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

# spine: registered on both sides; the station's register and the spine wire take 600 ps
[[timing.port]]
name = ["sp_*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

# scan in functional mode: held off by case analysis, timed against the chain's clock
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

# shift: the tester launches and captures every port at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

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
