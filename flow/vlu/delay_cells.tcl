# DELAY CELLS
# Shared by the clock stage's hold passes and by the timing repair of the clock and eco stages. The table gives each delay cell and its delay at the slow corner, in ps, with a light load.
set delay_cell_table {HB1xp67_ASAP7_75t_L 39.0 HB2xp67_ASAP7_75t_L 55.0 HB3xp67_ASAP7_75t_L 70.0 HB4xp67_ASAP7_75t_L 85.0}
set fast_ratio 2.6
set setup_guard 10.0

# The smallest cell whose fast-corner delay covers the hold need, among those that the pin's setup slack takes with the guard; the largest that fits where none covers it, and none where none fits.
proc delay_cell_for {need setup} {
  if {$setup eq "INF"} {
    set setup 1e9
  }
  set choice {}
  foreach {cell delay} $::delay_cell_table {
    if {$delay + $::setup_guard > $setup} break
    set choice $cell
    if {$delay / $::fast_ratio >= $need} break
  }
  return $choice
}

# One delay cell in front of each pin of a plan, given as pin names and cells in turn, each placed at its pin.
proc insert_delay_cells {plan buffer_name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach {name cell} $plan {
    lassign [[sta::sta_to_db_pin [get_pins $name]] getAvgXY] found x y
    insert_buffer -load_pins [get_pins $name] -buffer_cell $cell -buffer_name $buffer_name \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
