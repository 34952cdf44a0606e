include = "signoff/fbc_core.limits.toml"
design = "designs/fbc_core.json"
patience = 4

# views of the routed partition; early runs point this at the placed one
[vars]
port_views = "build/fbc_port/final"

[files]
synth = "build/fbc_core/1_synth.v"
def = "build/fbc_core/final/fbc_core.def"
gds = "build/fbc_core/final/fbc_core.gds"

[[mode]]
name = "func"
sdc = ["constraints/fbc_core_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fbc_core_shift.sdc"]

# ZQ codes drive the host-side drivers, which settle for many cycles
[[timing.port]]
name = ["zq_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# scan chain 1 of the top runs on apb_clk
[[timing.port]]
name = ["scan_in[1]", "scan_out[1]"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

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

[[macro]]
name = "fbc_port"
lef = "$port_views/fbc_port.lef"
gds = "build/fbc_port/final/fbc_port.gds"
lib = { slow = "$port_views/fbc_port_slow.lib", typical = "$port_views/fbc_port_typical.lib", fast = "$port_views/fbc_port_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"
