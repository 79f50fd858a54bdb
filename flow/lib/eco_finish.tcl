set corners {SS TT FF}
source flow/lib/platform.tcl
source flow/lib/report.tcl

read_db $out/5_eco.odb
set_layer_parasitics
set ::clock_tree_built 1
read_constraints flow/$level/func.sdc
set block [ord::get_db_block]

# FILL AND SUPPLIES
# Supplies are joined with the dont_touch spares released, as in the finish stage. The start database already carries the finish stage's V1 landings.
filler_placement $fill_cells
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
check_placement -verbose

source flow/lib/names.tcl

# VIEWS
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v

# REPORTS ON EXTRACTED WIRES
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $out/6_final.spef
}
report_stage eco_finish

# READY, GRANT AND W CAPTURE
# The groups of the design review's ready reserve, at SS, so that each ECO shows what it took from them.
proc group_pins {patterns} {
  set pins {}
  foreach cell [get_cells -quiet $patterns] {
    set pin [expr {[string match ICG* [get_property $cell ref_name]] ? "ENA" : "D"}]
    lappend pins {*}[get_pins -quiet [get_full_name $cell]/$pin]
  }
  return $pins
}
set groups [list \
  ready [get_ports {req0_ready req1_ready st_ready fill_ready}] \
  grant [group_pins {bank_load_valid* bank_load_row* bank_load_rotate* bank_fill_valid* bank_commit_valid* bank_store_valid* pipe_*
                     u_write_in.u_store_bus_gate* u_write_in.u_fill_bus_gate*}] \
  w_capture [group_pins {u_arbiter.replay_* u_arbiter.u_replay_gate*}]]
utl::teeFileBegin $out/reports/eco_finish_groups.rpt
foreach {group pins} $groups {
  set worst ""
  foreach path [find_timing_paths -corner SS -to $pins -path_delay max -group_path_count [llength $pins] -endpoint_path_count 1] {
    if {$worst eq "" || [$path slack] < [$worst slack]} {
      set worst $path
    }
  }
  puts "$group: [format %.1f [expr {[$worst slack] * 1e12}]] ps from [get_full_name [get_property $worst startpoint]] to [get_full_name [$worst pin]]"
}
utl::teeFileEnd
