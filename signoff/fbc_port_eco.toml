include = "signoff/fbc_port.limits.toml"
name = "fbc_port-eco"
design = "designs/fbc_port_eco.json"

[files]
synth = "build/eco/fbc_port/1_synth.v"
def = "build/eco/fbc_port/final/fbc_port.def"
gds = "build/eco/fbc_port/final/fbc_port.gds"

# patch on the frozen routed partition
[frozen]
start = "build/fbc_port/final/fbc_port.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_15504_", "_15506_", "_15509_", "_15511_", "_15514_", "_15535_", "_15687_", "_15689_", "_15692_", "_15693_", "_15503_", "_15500_", "_15505_", "_15507_", "_15508_", "_15510_", "_15512_", "_15513_", "_15533_", "_15534_", "_15499_", "_15532_", "_15688_", "_15676_", "_15497_", "_15502_", "_15498_", "_15531_", "_15482_", "_15496_", "_15487_", "_15495_", "_15494_", "_15493_", "_15491_", "_15490_", "_15488_", "u_port_dp.u_duty_loop.step_valid$_SDFF_PP0_", "_25853_"]
reason = "the old cones of loop_code and step and the step_valid register, which the patched netlist no longer has, are taken out"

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
model = ["build/eco/src/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco/src/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["build/eco/src/models/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "dp_rst_n"]
to = ["u_core_reset_sync.stage*", "u_core_reset_dp_sync.stage*", "u_dp_reset_sync.stage*", "u_dp_reset_core_sync.stage*"]
modes = ["func"]
reason = "each raw reset is released through a two-flop synchronizer in every domain that must see it"

# Shift leaves scan_en free, so its capture cycle sees the same synchronizers, with the resets held high by the tester.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "dp_rst_n"]
to = ["u_core_reset_sync.stage*", "u_core_reset_dp_sync.stage*", "u_dp_reset_sync.stage*", "u_dp_reset_core_sync.stage*"]
modes = ["shift"]
reason = "in the capture cycle after shift each raw reset still reaches only its two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["dp_rb_n"]
to = ["u_spine_if.u_rb_n_sync.stage1"]
reason = "ready/busy of the dies is an asynchronous pin, synchronized bit by bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_dp_sync.stage2"]
to = ["u_core_release_sync.stage1"]
reason = "the port clock side's view of the core release returns to the core side, so the port shows up only once both sides run"

[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_fifo.read_gray", "u_cmd_fifo.write_gray", "u_rd_fifo.read_gray", "u_rd_fifo.write_gray", "u_wr_stage.u_drain_fifo.read_gray", "u_wr_stage.u_drain_fifo.write_gray"]
reason = "Gray-coded FIFO pointers: one bit changes per step, so each synchronized value is an old or a new pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_port_dp.u_duty_loop.hist_ready", "u_port_dp.u_sequencer.port_idle"]
reason = "single status levels that change at most once per port clock and are read as levels"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.request_toggle", "u_reg_bridge.acknowledge_toggle"]
reason = "request and acknowledge toggles of the register handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_wr_stage.skip_toggle"]
to = ["u_wr_stage.u_skip_sync.stage1"]
reason = "toggle of a write burst that ends before its bank's last word, so that the core side frees the bank"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_fifo.storage", "u_wr_stage.u_drain_fifo.storage", "u_rd_fifo.mask_store"]
reason = "FIFO words are read only behind the synchronized write pointer, so they are stable when read"

[[crossing]]
scheme = "qualified"
from = ["u_wr_stage.skip_bank", "u_wr_stage.skip_generation"]
reason = "the bank and fill count of a cut-short burst are written with its toggle and held until the next write burst ends, many port clocks after the core side has taken them"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.held_write", "u_reg_bridge.held_address", "u_reg_bridge.held_data", "u_reg_bridge.read_data"]
reason = "register access fields and read data are held from before the toggle that announces them until the answer"

[[allow]]
what = "unread_input"
names = ["sp_reg_wdata[28]", "sp_reg_wdata[29]", "sp_reg_wdata[30]", "sp_reg_wdata[31]"]
reason = "no port register has a field in write data bits 31 to 28; the spine carries the full word to every port"
