# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM VIEW
# Scaled as in the functional mode: 1.45 from TT to SS and 0.73 from TT to FF, by the kit's own cells, and 10% the other way.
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
# The top gives its scan ports 3 ns each way at 100 MHz. Data ports take the same budget.
# The scan enable is not held here. The tester changes it at the shift clock, so its tree is timed as an input with the scan ports' budget, and both the shift and the capture paths of every flop are timed at 10 ns.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [get_ports {rst_n load_* fill_* store_* commit_valid scan_en scan_in*}]
set_input_delay {*}$outside -max 3000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
