# CLOCK
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# The functional mode holds the scan enable low. Its transitions come from the tester at the shift clock and are timed in the shift mode.
set_case_analysis 0 [get_ports scan_en]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM VIEW
# The macro has a typical view only. Its arcs are scaled by the ratio of the kit's own cells between corners: 1.45 from TT to SS (late, with its setup and hold checks) and 0.73 from TT to FF (early), and by 10% the other way. A session without a named corner, such as the flow's with both corners loaded, takes the pessimistic side of each delay and the slow setup time, but keeps the hold time at its typical value, since hold binds at the fast corner and a scaled hold time there would pad every SRAM input with delay cells.
set sram [get_lib_cells */fakeram_256x64]
if {[info exists ::SIGNOFF_ROLE]} {
  set role $::SIGNOFF_ROLE
} elseif {[info exists ::env(SIGNOFF_ROLE)]} {
  set role $::env(SIGNOFF_ROLE)
} else {
  set role any
}
switch $role {
  slow {
    set_timing_derate -late 1.45 -cell_delay $sram
    set_timing_derate -early 0.90 -cell_delay $sram
    set_timing_derate -late 1.45 -cell_check $sram
    set_timing_derate -early 1.45 -cell_check $sram
  }
  fast {
    set_timing_derate -late 1.10 -cell_delay $sram
    set_timing_derate -early 0.73 -cell_delay $sram
  }
  typical {
    set_timing_derate -late 1.10 -cell_delay $sram
    set_timing_derate -early 0.90 -cell_delay $sram
  }
  default {
    set_timing_derate -late 1.45 -cell_delay $sram
    set_timing_derate -early 0.73 -cell_delay $sram
    set_timing_derate -late 1.45 -cell_check $sram
  }
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# Every bank port is registered at the boundary, both here and in the top. The top launches a command or broadcast bit from its west-strip register (clock-to-Q about 112 ps at SS) over at most 400 um of trunk (four BUFx4 stages of 100 um on M5, about 330 ps with the wire), which is about 465 ps with the 5% derate. Inputs get 600 ps, leaving 541 ps after uncertainty for the pin-to-register path inside the bank.
# For hold, the top's launch register gives at least 29 ps of clock-to-Q and one 15 ps trunk buffer at FF, 41 ps after the early derate. It may stand up to 30 ps before the mean arrival, which leaves 11 ps.
# Read data leaves the bank's output register and crosses at most 400 um and four AND-OR stages to the top's steering register (about 480 ps at SS with derate and setup). Outputs get 600 ps, leaving the bank 541 ps for clock-to-Q and its output buffer.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set distribution 600
set steering 600
set launch 11
# The flow's own session, which names no corner, repairs hold for scan shift as well, where the inputs have no minimum delay.
if {$role eq "any"} {
  set launch 0
}

# Load command
set command [get_ports {load_valid load_row* load_rotate*}]
set_input_delay {*}$outside -max $distribution $command
set_input_delay {*}$outside -min $launch $command

# Fill
set fill [get_ports {fill_valid fill_row* fill_data*}]
set_input_delay {*}$outside -max $distribution $fill
set_input_delay {*}$outside -min $launch $fill

# Store and commit
set store [get_ports {store_valid store_row* store_data* store_be* commit_valid}]
set_input_delay {*}$outside -max $distribution $store
set_input_delay {*}$outside -min $launch $store

# Reset
# The top registers a copy of the reset for each bank.
set_input_delay {*}$outside -max $distribution [get_ports rst_n]
set_input_delay {*}$outside -min $launch [get_ports rst_n]

# Scan
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max $distribution $scan_inputs
set_input_delay {*}$outside -min $launch $scan_inputs
set_output_delay {*}$outside -max $distribution [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Read data
set read [get_ports {rd_data* rd_valid}]
set_output_delay {*}$outside -max $steering $read
set_output_delay {*}$outside -min 0 $read
