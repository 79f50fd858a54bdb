include = "signoff/vlu.limits.toml"
design = "designs/vlu_eco_a.json"
related_clocks = [["clk", "axi_clk"]]

# The ECO database and its start, stepping A, as make builds them.
[vars]
bank_views = "build/vlu_bank/views"
eco = "build/eco/a"
start = "build/vlu/6_final.odb"

[files]
synth = "$eco/1_synth.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

# FROZEN DESIGN
# ECO A on stepping A keeps the ports and their pins, the outline, the clock tree and every placed cell, the banks among them. It only adds cells: the gates that its patch leaves without a reader stay in place, and it needs no spare flop.
[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# Each ECO adds or moves at most 200 cells of the top.
[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 200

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
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.capture_q"]
modes = ["shift"]
reason = "in shift the synchroniser's first stage still takes the core reset asynchronously on its shift clock; the tester holds the resets steady while it shifts"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
to = ["u_axi_reset_sync.capture_q"]
modes = ["shift"]
reason = "in shift the synchroniser's first stage still takes the AXI reset asynchronously on its shift clock; the tester holds the resets steady while it shifts"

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

# The arbiter loads bit 0 of each issue register's half-line set with a constant 1 and has no reset there, so synthesis treats the undefined start as don't-care and replaces both registers by the constant. The registers they feed (the store and fill match flags of the issue registers, and the held half's line set) then rest on the random runs.
[[retimed]]
registers = ["u_arbiter.issue0_line_lower[0]", "u_arbiter.issue1_line_need[0]"]
reason = "constant registers without reset: each loads 1 on every issue-clock edge, and synthesis replaces it by that constant"

# POWER
# The feed points stand for the core grid's bumps on M9. Each rail has a bump every 54 um (ten M9 strap pitches) in both directions, with the VSS bumps offset by half a pitch from the VDD bumps, and each bump is a 16 um pad that feeds the M9 straps of its net beneath it. At the block's estimated 1.4 W/mm2, a bump pitch near 50 um with the pad spread over its straps keeps the mesh well inside the top's share of the drop, where one point for each bump at the same pitch already reads about 2.7%.
# Each vlu_bank instance carries the power of the bank's own sign-off run (its SRAMs, cells and clock tree). The bank's timing views state no power, so the IR check adds that figure to every copy, and the mesh is loaded with all eight banks as well as the top's own cells.
[power]
sources.VDD = [
  ["M9", 10.18, 3], ["M9", 15.58, 3], ["M9", 20.98, 3], ["M9", 64.18, 3], ["M9", 69.58, 3], ["M9", 74.98, 3], ["M9", 118.18, 3], ["M9", 123.58, 3], ["M9", 128.98, 3], ["M9", 172.18, 3], ["M9", 177.58, 3], ["M9", 182.98, 3],
  ["M9", 10.18, 57], ["M9", 15.58, 57], ["M9", 20.98, 57], ["M9", 64.18, 57], ["M9", 69.58, 57], ["M9", 74.98, 57], ["M9", 118.18, 57], ["M9", 123.58, 57], ["M9", 128.98, 57], ["M9", 172.18, 57], ["M9", 177.58, 57], ["M9", 182.98, 57],
  ["M9", 10.18, 111], ["M9", 15.58, 111], ["M9", 20.98, 111], ["M9", 64.18, 111], ["M9", 69.58, 111], ["M9", 74.98, 111], ["M9", 118.18, 111], ["M9", 123.58, 111], ["M9", 128.98, 111], ["M9", 172.18, 111], ["M9", 177.58, 111], ["M9", 182.98, 111],
  ["M9", 10.18, 165], ["M9", 15.58, 165], ["M9", 20.98, 165], ["M9", 64.18, 165], ["M9", 69.58, 165], ["M9", 74.98, 165], ["M9", 118.18, 165], ["M9", 123.58, 165], ["M9", 128.98, 165], ["M9", 172.18, 165], ["M9", 177.58, 165], ["M9", 182.98, 165],
  ["M9", 10.18, 219], ["M9", 15.58, 219], ["M9", 20.98, 219], ["M9", 64.18, 219], ["M9", 69.58, 219], ["M9", 74.98, 219], ["M9", 118.18, 219], ["M9", 123.58, 219], ["M9", 128.98, 219], ["M9", 172.18, 219], ["M9", 177.58, 219], ["M9", 182.98, 219],
  ["M9", 10.18, 273], ["M9", 15.58, 273], ["M9", 20.98, 273], ["M9", 64.18, 273], ["M9", 69.58, 273], ["M9", 74.98, 273], ["M9", 118.18, 273], ["M9", 123.58, 273], ["M9", 128.98, 273], ["M9", 172.18, 273], ["M9", 177.58, 273], ["M9", 182.98, 273],
  ["M9", 10.18, 327], ["M9", 15.58, 327], ["M9", 20.98, 327], ["M9", 64.18, 327], ["M9", 69.58, 327], ["M9", 74.98, 327], ["M9", 118.18, 327], ["M9", 123.58, 327], ["M9", 128.98, 327], ["M9", 172.18, 327], ["M9", 177.58, 327], ["M9", 182.98, 327],
  ["M9", 10.18, 381], ["M9", 15.58, 381], ["M9", 20.98, 381], ["M9", 64.18, 381], ["M9", 69.58, 381], ["M9", 74.98, 381], ["M9", 118.18, 381], ["M9", 123.58, 381], ["M9", 128.98, 381], ["M9", 172.18, 381], ["M9", 177.58, 381], ["M9", 182.98, 381],
  ["M9", 10.18, 435], ["M9", 15.58, 435], ["M9", 20.98, 435], ["M9", 64.18, 435], ["M9", 69.58, 435], ["M9", 74.98, 435], ["M9", 118.18, 435], ["M9", 123.58, 435], ["M9", 128.98, 435], ["M9", 172.18, 435], ["M9", 177.58, 435], ["M9", 182.98, 435],
  ["M9", 10.18, 489], ["M9", 15.58, 489], ["M9", 20.98, 489], ["M9", 64.18, 489], ["M9", 69.58, 489], ["M9", 74.98, 489], ["M9", 118.18, 489], ["M9", 123.58, 489], ["M9", 128.98, 489], ["M9", 172.18, 489], ["M9", 177.58, 489], ["M9", 182.98, 489],
  ["M9", 10.18, 543], ["M9", 15.58, 543], ["M9", 20.98, 543], ["M9", 64.18, 543], ["M9", 69.58, 543], ["M9", 74.98, 543], ["M9", 118.18, 543], ["M9", 123.58, 543], ["M9", 128.98, 543], ["M9", 172.18, 543], ["M9", 177.58, 543], ["M9", 182.98, 543],
  ["M9", 10.18, 597], ["M9", 15.58, 597], ["M9", 20.98, 597], ["M9", 64.18, 597], ["M9", 69.58, 597], ["M9", 74.98, 597], ["M9", 118.18, 597], ["M9", 123.58, 597], ["M9", 128.98, 597], ["M9", 172.18, 597], ["M9", 177.58, 597], ["M9", 182.98, 597],
  ["M9", 10.18, 651], ["M9", 15.58, 651], ["M9", 20.98, 651], ["M9", 64.18, 651], ["M9", 69.58, 651], ["M9", 74.98, 651], ["M9", 118.18, 651], ["M9", 123.58, 651], ["M9", 128.98, 651], ["M9", 172.18, 651], ["M9", 177.58, 651], ["M9", 182.98, 651],
  ["M9", 10.18, 705], ["M9", 15.58, 705], ["M9", 20.98, 705], ["M9", 64.18, 705], ["M9", 69.58, 705], ["M9", 74.98, 705], ["M9", 118.18, 705], ["M9", 123.58, 705], ["M9", 128.98, 705], ["M9", 172.18, 705], ["M9", 177.58, 705], ["M9", 182.98, 705],
]
sources.VSS = [
  ["M9", 34.48, 30], ["M9", 39.88, 30], ["M9", 45.28, 30], ["M9", 88.48, 30], ["M9", 93.88, 30], ["M9", 99.28, 30], ["M9", 142.48, 30], ["M9", 147.88, 30], ["M9", 153.28, 30], ["M9", 196.48, 30], ["M9", 201.88, 30], ["M9", 207.28, 30],
  ["M9", 34.48, 84], ["M9", 39.88, 84], ["M9", 45.28, 84], ["M9", 88.48, 84], ["M9", 93.88, 84], ["M9", 99.28, 84], ["M9", 142.48, 84], ["M9", 147.88, 84], ["M9", 153.28, 84], ["M9", 196.48, 84], ["M9", 201.88, 84], ["M9", 207.28, 84],
  ["M9", 34.48, 138], ["M9", 39.88, 138], ["M9", 45.28, 138], ["M9", 88.48, 138], ["M9", 93.88, 138], ["M9", 99.28, 138], ["M9", 142.48, 138], ["M9", 147.88, 138], ["M9", 153.28, 138], ["M9", 196.48, 138], ["M9", 201.88, 138], ["M9", 207.28, 138],
  ["M9", 34.48, 192], ["M9", 39.88, 192], ["M9", 45.28, 192], ["M9", 88.48, 192], ["M9", 93.88, 192], ["M9", 99.28, 192], ["M9", 142.48, 192], ["M9", 147.88, 192], ["M9", 153.28, 192], ["M9", 196.48, 192], ["M9", 201.88, 192], ["M9", 207.28, 192],
  ["M9", 34.48, 246], ["M9", 39.88, 246], ["M9", 45.28, 246], ["M9", 88.48, 246], ["M9", 93.88, 246], ["M9", 99.28, 246], ["M9", 142.48, 246], ["M9", 147.88, 246], ["M9", 153.28, 246], ["M9", 196.48, 246], ["M9", 201.88, 246], ["M9", 207.28, 246],
  ["M9", 34.48, 300], ["M9", 39.88, 300], ["M9", 45.28, 300], ["M9", 88.48, 300], ["M9", 93.88, 300], ["M9", 99.28, 300], ["M9", 142.48, 300], ["M9", 147.88, 300], ["M9", 153.28, 300], ["M9", 196.48, 300], ["M9", 201.88, 300], ["M9", 207.28, 300],
  ["M9", 34.48, 354], ["M9", 39.88, 354], ["M9", 45.28, 354], ["M9", 88.48, 354], ["M9", 93.88, 354], ["M9", 99.28, 354], ["M9", 142.48, 354], ["M9", 147.88, 354], ["M9", 153.28, 354], ["M9", 196.48, 354], ["M9", 201.88, 354], ["M9", 207.28, 354],
  ["M9", 34.48, 408], ["M9", 39.88, 408], ["M9", 45.28, 408], ["M9", 88.48, 408], ["M9", 93.88, 408], ["M9", 99.28, 408], ["M9", 142.48, 408], ["M9", 147.88, 408], ["M9", 153.28, 408], ["M9", 196.48, 408], ["M9", 201.88, 408], ["M9", 207.28, 408],
  ["M9", 34.48, 462], ["M9", 39.88, 462], ["M9", 45.28, 462], ["M9", 88.48, 462], ["M9", 93.88, 462], ["M9", 99.28, 462], ["M9", 142.48, 462], ["M9", 147.88, 462], ["M9", 153.28, 462], ["M9", 196.48, 462], ["M9", 201.88, 462], ["M9", 207.28, 462],
  ["M9", 34.48, 516], ["M9", 39.88, 516], ["M9", 45.28, 516], ["M9", 88.48, 516], ["M9", 93.88, 516], ["M9", 99.28, 516], ["M9", 142.48, 516], ["M9", 147.88, 516], ["M9", 153.28, 516], ["M9", 196.48, 516], ["M9", 201.88, 516], ["M9", 207.28, 516],
  ["M9", 34.48, 570], ["M9", 39.88, 570], ["M9", 45.28, 570], ["M9", 88.48, 570], ["M9", 93.88, 570], ["M9", 99.28, 570], ["M9", 142.48, 570], ["M9", 147.88, 570], ["M9", 153.28, 570], ["M9", 196.48, 570], ["M9", 201.88, 570], ["M9", 207.28, 570],
  ["M9", 34.48, 624], ["M9", 39.88, 624], ["M9", 45.28, 624], ["M9", 88.48, 624], ["M9", 93.88, 624], ["M9", 99.28, 624], ["M9", 142.48, 624], ["M9", 147.88, 624], ["M9", 153.28, 624], ["M9", 196.48, 624], ["M9", 201.88, 624], ["M9", 207.28, 624],
  ["M9", 34.48, 678], ["M9", 39.88, 678], ["M9", 45.28, 678], ["M9", 88.48, 678], ["M9", 93.88, 678], ["M9", 99.28, 678], ["M9", 142.48, 678], ["M9", 147.88, 678], ["M9", 153.28, 678], ["M9", 196.48, 678], ["M9", 201.88, 678], ["M9", 207.28, 678],
  ["M9", 34.48, 732], ["M9", 39.88, 732], ["M9", 45.28, 732], ["M9", 88.48, 732], ["M9", 93.88, 732], ["M9", 99.28, 732], ["M9", 142.48, 732], ["M9", 147.88, 732], ["M9", 153.28, 732], ["M9", 196.48, 732], ["M9", 201.88, 732], ["M9", 207.28, 732],
]
