include = "signoff/parakeet.limits.toml"
name = "parakeet-$rev"
design = "design.json"
# about 150,000 cells after the tree and repair, so every tool gets four times its time-out
patience = 4

[vars]
rev = "a0"

[files]
synth = "build/flow/$rev/synth/parakeet.v"
odb = "build/flow/$rev/final/parakeet.odb"
gds = "build/flow/$rev/final/parakeet.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# sector alignment: the low five address bits are ignored on the L2 request and are zero on the DRAM request
[[allow]]
what = "constant_output"
names = ["dram_req_addr[0]", "dram_req_addr[1]", "dram_req_addr[2]", "dram_req_addr[3]", "dram_req_addr[4]"]
reason = "DRAM requests are whole 32-byte sectors, so address bits 4 to 0 are tied low"

[[allow]]
what = "unread_input"
names = ["l2_req_addr[0]", "l2_req_addr[1]", "l2_req_addr[2]", "l2_req_addr[3]", "l2_req_addr[4]"]
reason = "L2 requests name a 32-byte sector, so address bits 4 to 0 are ignored"

# register port crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.bridge_req", "u_regs.core_ack"]
reason = "four-phase handshake: the request and acknowledge levels each pass a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.bridge_write", "u_reg_bridge.bridge_addr", "u_reg_bridge.bridge_wdata"]
to = ["u_regs.access_write", "u_regs.access_addr", "u_regs.access_wdata"]
reason = "held stable while the request is high, and captured in the core on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata"]
to = ["u_reg_bridge.reg_rdata"]
reason = "held stable while the acknowledge is high, and captured by the bridge on the synchronized acknowledge"

# resets, which scan shift bypasses
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1"]
modes = ["func"]
reason = "the core reset is released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_bridge_reset_sync.stage1", "u_reg_reset_sync.stage1"]
modes = ["func"]
reason = "the register-port reset is released through one synchronizer in each clock domain"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched into chains after global placement"

# scan ports, idle in the functional mode
[[timing.port]]
name = ["scan_in", "scan_out"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# functional ports in scan shift, which only their own registers see
[[timing.port]]
name = ["l2_req_*", "l2_ret_*", "dram_req_*", "dram_rsp_*", "xbar_in", "xbar_out", "fault_irq", "reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
