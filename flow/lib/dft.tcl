set corners {SS}
source flow/lib/platform.tcl
source flow/lib/report.tcl

read_db $out/3_place.odb
set_layer_parasitics
read_constraints flow/$level/func.sdc
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# SCAN CHAINS
source flow/lib/scan.tcl

# SCAN ENABLE TREE
# Repair would string the enable's 3,200 flop loads into one chain of buffers, far beyond its budget. The loads are instead cut at the median of their longer spread into groups, with a buffer at each group's centre, level by level toward the port: 16 flops on a BUFx6f, then 16 of those on a BUFx12f. The clock gates stay on the port's own buffer, since their enable is checked against an early clock.
proc split_by_location {pins size} {
  if {[llength $pins] <= $size} {
    return [list $pins]
  }
  set points [lmap pin $pins {concat [list $pin] [lrange [[sta::sta_to_db_pin $pin] getAvgXY] 1 2]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $size] [split_by_location [lrange $sorted $half end] $size]]
}

proc buffer_tree {net loads levels} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach {cell size} $levels {
    if {[llength $loads] <= $size} break
    set inputs {}
    foreach group [split_by_location $loads $size] {
      set xs [lmap pin $group {lindex [[sta::sta_to_db_pin $pin] getAvgXY] 1}]
      set ys [lmap pin $group {lindex [[sta::sta_to_db_pin $pin] getAvgXY] 2}]
      set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $dbu}]
      set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $dbu}]
      set buffer [insert_buffer -net $net -load_pins $group -buffer_cell $cell -location [list $x $y] -buffer_name scan_enable]
      lappend inputs [get_pins -of_objects $buffer -filter "direction == input"]
    }
    set loads $inputs
  }
}

# The enable's port buffer becomes a plain buffer again, since the delay cell that the other inputs get for their hold time only slows it.
set port_buffer [get_cells -of_objects [get_pins -of_objects [get_nets scan_en] -filter "direction == input"]]
replace_cell $port_buffer BUFx4_ASAP7_75t_L
set enable_net [get_nets -of_objects [get_pins -of_objects $port_buffer -filter "direction == output"]]
set flop_enables [get_pins -of_objects $enable_net -filter "direction == input && name == SE"]
set flop_enables [lmap pin $flop_enables {if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue; set pin}]
buffer_tree [get_full_name $enable_net] $flop_enables {BUFx6f_ASAP7_75t_L 16 BUFx12f_ASAP7_75t_L 16}

# ELECTRICAL REPAIR
# Each scan flop is wider than the flop it replaced. The scan inputs are free during repair, so that the enable's own nets are sized: held constant, the top's enable net ran 5.95 ns of slew to its 59 loads after routing.
estimate_parasitics -placement
repair_with_free_inputs {
  repair_design
}

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# SUPPLIES
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# REPORTS
check_constraints
report_stage scan
write_db $out/3_scan.odb
