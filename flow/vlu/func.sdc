# CLOCKS
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# The AXI clock is divided from clk outside the block, with its rising edges on every other clk edge, so the two are timed as synchronous clocks. A path between them gets one clk period.
create_clock -name axi_clk -period 2352 [get_ports axi_clk]
set_clock_uncertainty -setup 70 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

# MODE
# The functional mode holds the scan enable low, so flops load their functional inputs and clock gates follow their enables. The tester changes the enable at the shift clock, so its transitions are timed in the shift mode, where it is free.
set_case_analysis 0 [get_ports scan_en]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# Load requests
set requests [get_ports -filter "direction == input" {req0_* req1_*}]
set_input_delay {*}$core -max 530 $requests
set_input_delay {*}$core -min 0 $requests

# Store data and fills
# The store queue that drives them sits farther away, so they arrive later than the requests.
set writes [get_ports -filter "direction == input" {st_* fill_*}]
set_input_delay {*}$core -max 590 $writes
set_input_delay {*}$core -min 0 $writes

# Ready outputs
set readies [get_ports {req0_ready req1_ready st_ready fill_ready}]
set_output_delay {*}$core -max 410 $readies
set_output_delay {*}$core -min 0 $readies
# Stepping A keeps 120 ps of setup slack on the ready paths for the ECOs (design review, DR-10). The implementation flow sets ready_reserve, and its repairs then see the ready budget that much shorter; sign-off and the hand-off read the budget alone.
# Clock gates take their clock well ahead of their registers, so their enables have the least time of any path from the same launch, and routing took up to 15 ps more from them than the clock stage's estimate: on the route of commit ea35145, res_ready into a result-queue row gate missed by 2.7 ps at SS. The flow sets gate_setup_margin, and its repairs then aim that much short of every gate's clock; sign-off reads the plain uncertainty.
if {[info exists ::gate_setup_margin]} {
  set gate_clocks [get_pins -quiet -filter "is_clock" -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *]]
  if {[llength $gate_clocks]} {
    set_clock_uncertainty -setup [expr {35 + $::gate_setup_margin}] $gate_clocks
    set_clock_uncertainty -hold 8 $gate_clocks
  }
}
if {[info exists ::ready_reserve]} {
  set_output_delay {*}$core -max [expr {410 + $::ready_reserve}] $readies
  # The same reserve holds for the capture of the waiting half into W (the replay registers and their clock gate), which the review names beside the ready and grant paths. The flow adds it to the setup uncertainty at their clock pins. On the route of commit ea35145, whose repairs saw no reserve there, these paths kept 111 ps at SS.
  set w_capture [get_pins -quiet -filter "is_clock" -of_objects [get_cells {u_arbiter.replay_* u_arbiter.u_replay_gate.u_cell}]]
  if {[llength $w_capture]} {
    set_clock_uncertainty -setup [expr {35 + $::ready_reserve}] $w_capture
    set_clock_uncertainty -hold 8 $w_capture
  }
}
# OpenSTA carries a pin's uncertainty down the clock network behind that pin in place of the clock's own, and a pin given only a setup figure carries no hold uncertainty. The margins above therefore give their pins the clock's hold uncertainty too, and each clock gate's output gets the clock's own figures back, so that the margins bind only at the gates' enables and at the W-capture registers. Without these lines every register behind a gate was timed in the flow with 55 ps of setup uncertainty and none for hold: on the top built from commit 6ad1649, store_bus_data[86] read +7.67 ps of hold at FF in the flow and -0.33 ps in sign-off, and with them the flow read -0.33 ps too. Every clock gate is on clk.
if {[info exists ::gate_setup_margin] || [info exists ::ready_reserve]} {
  set gate_outputs [get_pins -quiet -filter "direction == output" -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *]]
  if {[llength $gate_outputs]} {
    set_clock_uncertainty -setup 35 $gate_outputs
    set_clock_uncertainty -hold 8 $gate_outputs
  }
}

# Results
set results [get_ports -filter "direction == output" {res0_* res1_*}]
set_output_delay {*}$core -max 470 $results
set_output_delay {*}$core -min 0 $results
set_input_delay {*}$core -max 530 [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]

# AXI4-Lite
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi -max 1180 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 1180 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# Scan
# Chains 0 to 7 run through the banks on clk. Chain 8 holds the register block's axi_clk flops, so its input is timed on axi_clk.
set scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -max 530 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_input_delay {*}$axi -max 530 [get_ports {scan_in[8]}]
set_input_delay {*}$axi -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$core -max 470 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
# The tester drives the scan inputs and reads the scan outputs only while it shifts, at 10 ns, and the shift constraints time them there. In this mode nothing outside reads the scan outputs, so the paths from the chains' last registers, which run up to 700 um to the north edge, are false. The scan inputs' setup to the banks' first chain registers, as far away, is no requirement either, but their hold is kept.
set_false_path -to [get_ports scan_out*]
set_false_path -setup -from [get_ports scan_in*]

# RESETS
# Both resets are asynchronous at the pins, each entering a two-flop synchroniser on its own clock. No outside register launches them, so their delay counts from the clock edge at the pin and takes no reference pin: one would add the whole tree latency to the launch, which -ignore_clock_latency does not take off again.
set_input_delay -clock clk -max 530 [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
set_input_delay -clock axi_clk -max 530 [get_ports axi_rst_n]
set_input_delay -clock axi_clk -min 0 [get_ports axi_rst_n]
# The synchroniser resolves the reset edge in whichever cycle it lands, so the path to its first stage is bounded to one clk period from the clock edge at the pin, whatever the tree latency, instead of being timed against the clock.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
# A reset edge close to the clock edge only moves its release by one cycle in the synchroniser, so there is no hold requirement.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
