# CLOCKS
# Scan shift runs both clock ports at 100 MHz.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]
set_clock_uncertainty -setup 35 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# The tester drives and samples every port 3 ns from the clock, the scan chains included.
# The scan enable is not held here. The tester changes it at the shift clock, so its tree into the top's flops and the banks is timed as an input with the same budget, and both the shift and the capture paths of every flop are timed at 10 ns.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

set core_inputs [get_ports -filter "direction == input" {req* st_* fill_* res_ready scan_en scan_in*}]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [get_ports -filter "direction == output" {req* st_* fill_* res* scan_out*}]
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi -max 3000 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 3000 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# RESETS
# Both resets stay asynchronous at the pins in shift mode, each entering a two-flop synchroniser on its own clock. They keep their functional budget and bound, counted from the clock edge at the pin: no outside register launches them, and a reference pin would add the whole tree latency to the launch, which -ignore_clock_latency does not take off again.
set_input_delay -clock clk -max 530 [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
set_input_delay -clock axi_clk -max 530 [get_ports axi_rst_n]
set_input_delay -clock axi_clk -min 0 [get_ports axi_rst_n]
# The synchroniser resolves the reset edge in whichever cycle it lands, so the path to its first stage is bounded to one functional clk period from the clock edge at the pin, whatever the tree latency, instead of being timed against the clock.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
# A reset edge close to the clock edge only moves its release by one cycle in the synchroniser, so there is no hold requirement.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
