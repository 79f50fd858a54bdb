# Read an SDC and stop on a constraint that matches nothing.
proc read_constraints {file} {
  utl::teeStringBegin
  read_sdc $file
  set text [utl::teeStringEnd]
  if {[regexp -line {^\[WARNING STA-[0-9]+\].*not found} $text line]} {
    utl::error FLW 1 "$file names an object that does not exist: $line"
  }
}

# Stop on an unconstrained endpoint, an unclocked register or a combinational loop.
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose -no_clock -unconstrained_endpoints -loops
  set text [string trim [utl::teeStringEnd]]
  if {$text ne ""} {
    utl::error FLW 2 "constraints are incomplete"
  }
}

# Area, slack and the worst paths of a stage, under reports/.
proc report_stage {stage} {
  utl::teeFileBegin $::out/reports/$stage.rpt
  report_design_area
  report_cell_usage
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
  utl::teeFileEnd
  utl::redirectFileBegin $::out/reports/${stage}_paths.rpt
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
  report_checks -path_delay max -from [all_registers] -to [all_registers] -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1
  utl::redirectFileEnd
}

# Run a repair with a level's scan inputs free. A level whose functional constraints hold the scan enable names it in repair_free_inputs; the constant otherwise hides the enable's nets from repair (their slews are not propagated) and the shift paths from hold repair. The case analysis is restored afterwards.
proc repair_with_free_inputs {script} {
  if {[info exists ::repair_free_inputs]} {
    unset_case_analysis [get_ports $::repair_free_inputs]
  }
  uplevel 1 $script
  if {[info exists ::repair_free_inputs]} {
    set_case_analysis 0 [get_ports $::repair_free_inputs]
  }
}
