include = "signoff/ssa.limits.toml"
design = "eco/m1/design.json"
patience = 4


# the 960 MHz revision with the output hold made in metal from spare cells
[files]
synth = "build/m1/synth/1_2_yosys.v"
odb = "build/m1/6_final.odb"
gds = "build/m1/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ssa_func.sdc"]
vars = { CLK_CORE_PERIOD = "1041.7" }

[[mode]]
name = "shift"
sdc = ["constraints/ssa_shift.sdc"]

# the workload's activity at the revision's own clock
[power]
workload = "test=workload +period_ns=1.0417"

[frozen]
start = "build/ssa960/6_final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "The output hold is a metal-only change on the routed 960 MHz database. It uses spare cells alone, so every cell, fill included, stays in place with its master, while pins, clock tree and the supply straps above the signal layers stay."

[[goal]]
figure = "period_clk_core_ns"
max = 1.0417

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/sram_rules.sv", "tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/sram_rules.sv", "tb/macros/fakeram7_256x32.sv"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow swaps every plain flop for a scan flop and stitches the chains after placement. With scan_en low each flop takes its functional D and every scan output is forced low, as in the RTL."

# register bridge handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.cross_req"]
to = ["u_reg_bridge.u_req_sync.stage_first"]
reason = "The request level of the four-phase handshake leaves a clk_reg flop and enters clk_core through a two-flop sync_cell."

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.cross_ack"]
to = ["u_reg_bridge.u_ack_sync.stage_first"]
reason = "The acknowledge level of the four-phase handshake leaves a clk_core flop and enters clk_reg through a two-flop sync_cell."

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.request_hold"]
to = ["u_reg_bridge.access_we", "u_reg_bridge.access_addr", "u_reg_bridge.access_wdata"]
reason = "Write enable, address and write data are held in clk_reg from the edge that raises the request until the synchronized acknowledge is seen. clk_core captures them through a clock gate enabled by the synchronized request."

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.response_hold"]
to = ["u_reg_bridge.reg_rdata"]
reason = "Read data is loaded in clk_core on the edge that raises the acknowledge and held until the next access. clk_reg captures it through a clock gate enabled by the synchronized acknowledge."

# resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.u_reset_sync.*", "u_core_seen_reset.u_reset_sync.*"]
modes = ["func"]
reason = "The core reset is asserted asynchronously and released through the reset_sync of clk_core, and through a second reset_sync in clk_reg that tells the bridge the core is in reset."

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_reg_reset.u_reset_sync.*"]
modes = ["func"]
reason = "The register port reset is asserted asynchronously and released through the reset_sync of clk_reg."

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "In shift, test_mode passes each reset pin around its reset_sync to the first delay flop, whose functional input scan_en deselects, so the pin acts only on the asynchronous reset of the reset_sync flops."

# unread inputs
[[allow]]
what = "unread_input"
names = ["fig_data[24]", "fig_data[25]", "fig_data[26]", "fig_data[27]", "fig_data[28]", "fig_data[29]",
         "fig_data[30]", "fig_data[31]", "fig_data[32]", "fig_data[33]", "fig_data[34]", "fig_data[35]",
         "fig_data[36]", "fig_data[37]", "fig_data[38]", "fig_data[39]", "fig_data[40]", "fig_data[41]",
         "fig_data[42]", "fig_data[43]", "fig_data[44]", "fig_data[45]", "fig_data[46]", "fig_data[47]",
         "fig_data[48]", "fig_data[49]", "fig_data[50]", "fig_data[51]", "fig_data[52]", "fig_data[53]"]
reason = "Bits 53 to 24 of the figure word carry no field. A figure ignores bits 53 to 0 and a segment header ignores bits 125 to 24."

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "Register addresses are byte addresses of 32-bit registers, so the two low bits are ignored."

[[allow]]
what = "unread_input"
names = ["reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]",
         "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "The widest writable field is CHARGE_LIMIT in bits 19 to 0, and a write to a counter clears it whatever the data."
