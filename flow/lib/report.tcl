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

# Wire parasitics for estimates. The platform's figures come first, then the level's layer_rc table, fitted to its own sign-off extraction by scripts/fit_layer_rc.py. On the routed levels the platform's figures understated long nets by a third to a half (bank_load_valid[7] at the top: 38.7 fF estimated, 59.6 fF extracted), so repairs left them over the slew limit.
proc set_layer_parasitics {} {
  source $::platform/setRC.tcl
  if {![info exists ::layer_rc]} return
  dict for {layer figures} $::layer_rc {
    lassign $figures ohms farads
    set_layer_rc -layer $layer -resistance $ohms -capacitance $farads
  }
}

# Hold delay at scan inputs. A scan input that is short of the margin gets delay cells of its own, so that functional paths keep their timing. Its setup slack must cover the added delay twice over.
proc repair_scan_hold {margin} {
  set cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
  set inserted 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set count 0
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == SI"] {
      set hold [get_property $pin slack_min]
      if {$hold eq "INF" || $hold >= $margin} continue
      set setup [get_property $pin slack_max]
      set gap [expr {$margin - $hold}]
      set cell [lindex $cells [expr {min(3, int($gap / 15.0))}]]
      if {$setup ne "INF" && $setup < 2 * $gap + $margin} continue
      set location [lrange [[sta::sta_to_db_pin $pin] getAvgXY] 1 2]
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      insert_buffer -load_pins $pin -buffer_cell $cell -buffer_name scan_hold \
        -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
      incr count
    }
    incr inserted $count
    if {!$count} break
    estimate_parasitics -global_routing
  }
  utl::info FLW 69 "$inserted delay cells at scan inputs for a hold margin of $margin ps"
}
