include = ["signoff/fbc_core.limits.toml", "signoff/fbc_core_p4_bumps.toml"]
name = "fbc_core-p4-metal"
design = "designs/fbc_core_p4_metal.json"
patience = 4

# the partition after the metal ECO, as a hard macro
[vars]
port_views = "build/metal/fbc_port/final"

[files]
synth = "build/metal/fbc_core_p4/1_synth.v"
def = "build/metal/fbc_core_p4/final/fbc_core.def"
gds = "build/metal/fbc_core_p4/final/fbc_core.gds"

# The top keeps the released four-port database: the released netlist is the start, and make
# metal-tops-unchanged compares the two DEFs.
[frozen]
start = "build/p4/fbc_core/final/fbc_core.v"
keep = ["ports", "netlist", "logic", "clock_tree"]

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
model = ["build/metal/src/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/metal/src/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["build/metal/src/models/fakeram7_64x28.sv"]

[[macro]]
name = "fbc_port"
lef = "$port_views/fbc_port.lef"
gds = "build/metal/fbc_port/final/fbc_port.gds"
report = "build/signoff/fbc_port-metal/report.json"
lib = { slow = "$port_views/fbc_port_slow.lib", typical = "$port_views/fbc_port_typical.lib", fast = "$port_views/fbc_port_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n", "dp_rst_n"]
to = ["u_core_rst_sync.stage*", "u_core_rst_apb_sync.stage*", "u_apb_rst_sync.stage*", "u_apb_rst_core_sync.stage*", "g_station[*].u_station.g_port_reset[*].u_reset_sync.stage*"]
modes = ["func"]
reason = "each raw reset is released through a two-flop synchronizer in every top domain that must see it"

# Shift leaves scan_en free, so its capture cycle sees the same synchronizers, with the resets held high by the tester.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n", "dp_rst_n"]
to = ["u_core_rst_sync.stage*", "u_core_rst_apb_sync.stage*", "u_apb_rst_sync.stage*", "u_apb_rst_core_sync.stage*", "g_station[*].u_station.g_port_reset[*].u_reset_sync.stage*"]
modes = ["shift"]
reason = "in the capture cycle after shift each raw reset still reaches only its two-flop synchronizers"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "dp_rst_n", "dp_rb_n"]
to = ["g_port[*].u_port.core_rst_n", "g_port[*].u_port.dp_rst_n", "g_port[*].u_port.dp_rb_n"]
reason = "raw resets and ready/busy go to the hardened partition, which synchronizes them; its own sign-off checks those synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["zq_comp"]
to = ["u_zq.u_comp_sync.stage1"]
reason = "the ZQ comparator is an asynchronous pin"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.u_bridge.req_toggle", "u_apb_regs.ack_toggle"]
reason = "request and acknowledge toggles of the APB handshake"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_bridge.req_write", "u_apb_regs.u_bridge.req_addr", "u_apb_regs.u_bridge.req_wdata", "u_apb_regs.ack_err", "u_apb_regs.ack_rdata"]
reason = "access fields and the answer are held from before the toggle that announces them until the other side has taken them"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word addressed, so the two byte-address bits are ignored"
