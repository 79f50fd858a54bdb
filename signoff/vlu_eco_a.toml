include = "signoff/vlu.limits.toml"
design = "designs/vlu_eco_a.json"
related_clocks = [["clk", "axi_clk"]]

[vars]
bank_views = "build/vlu_bank/views"

[files]
synth = "build/eco/a/1_synth.v"

[[macro]]
name = "vlu_bank"
lef = "$bank_views/vlu_bank.lef"
lib = { slow = "$bank_views/vlu_bank_SS.lib", typical = "$bank_views/vlu_bank_TT.lib", fast = "$bank_views/vlu_bank_FF.lib" }
gds = "build/vlu_bank/6_final.gds"
model = ["rtl/vlu_bank.sv"]

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["flow/vlu/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/vlu/shift.sdc"]

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_core_reset_sync.*"]
modes = ["func"]
reason = "the core reset is asynchronous at the pin and enters a two-flop synchroniser on clk"

[[crossing]]
scheme = "synchroniser"
from = ["axi_rst_n"]
to = ["u_axi_reset_sync.*"]
modes = ["func"]
reason = "the AXI reset is asynchronous at the pin and enters a two-flop synchroniser on axi_clk"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_bank*.scan_in"]
modes = ["func"]
reason = "the tester drives the scan inputs only while it shifts, and in func the scan enable is low, so each bank chain's first register loads its functional input"

[[allow]]
what = "unread_input"
names = ["req1_elem_mask[32]", "req1_elem_mask[33]", "req1_elem_mask[34]", "req1_elem_mask[35]", "req1_elem_mask[36]", "req1_elem_mask[37]", "req1_elem_mask[38]", "req1_elem_mask[39]", "req1_elem_mask[40]", "req1_elem_mask[41]", "req1_elem_mask[42]", "req1_elem_mask[43]", "req1_elem_mask[44]", "req1_elem_mask[45]", "req1_elem_mask[46]", "req1_elem_mask[47]", "req1_elem_mask[48]", "req1_elem_mask[49]", "req1_elem_mask[50]", "req1_elem_mask[51]", "req1_elem_mask[52]", "req1_elem_mask[53]", "req1_elem_mask[54]", "req1_elem_mask[55]", "req1_elem_mask[56]", "req1_elem_mask[57]", "req1_elem_mask[58]", "req1_elem_mask[59]", "req1_elem_mask[60]", "req1_elem_mask[61]", "req1_elem_mask[62]", "req1_elem_mask[63]"]
reason = "port 1 carries 256-bit loads only, so its masks use elements 31 to 0"

[[allow]]
what = "unread_input"
names = ["req1_fault_mask[32]", "req1_fault_mask[33]", "req1_fault_mask[34]", "req1_fault_mask[35]", "req1_fault_mask[36]", "req1_fault_mask[37]", "req1_fault_mask[38]", "req1_fault_mask[39]", "req1_fault_mask[40]", "req1_fault_mask[41]", "req1_fault_mask[42]", "req1_fault_mask[43]", "req1_fault_mask[44]", "req1_fault_mask[45]", "req1_fault_mask[46]", "req1_fault_mask[47]", "req1_fault_mask[48]", "req1_fault_mask[49]", "req1_fault_mask[50]", "req1_fault_mask[51]", "req1_fault_mask[52]", "req1_fault_mask[53]", "req1_fault_mask[54]", "req1_fault_mask[55]", "req1_fault_mask[56]", "req1_fault_mask[57]", "req1_fault_mask[58]", "req1_fault_mask[59]", "req1_fault_mask[60]", "req1_fault_mask[61]", "req1_fault_mask[62]", "req1_fault_mask[63]"]
reason = "port 1 carries 256-bit loads only, so its masks use elements 31 to 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words, so the two low address bits select nothing"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[3]", "s_axi_wdata[4]", "s_axi_wdata[5]", "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "CTRL is the only writable register, and it holds bits 2 to 0 in byte 0"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every access gets an OKAY response"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan chains are stitched in the layout, and the RTL ties the ninth scan output low"
