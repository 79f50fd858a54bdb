# ECO TIMING
# Long nets near the slew limit get a repeater halfway before the timing repair.
source flow/vlu/long_wires.tcl
long_wire_repeaters BUFx4_ASAP7_75t_L 60 0.9
set masters [eco_masters]
source flow/vlu/timing_repair.tcl

# RESIZED CELLS ON LONG NETS
# A cell that the timing repair resized takes its old master back where one of its nets spans more than 100 um, since that net would lose the route that the repair timed (eco_restore_long_nets in flow/lib/eco_state.tcl). The clock-slew and design repairs before this keep their changes.
set restored [eco_restore_long_nets 100 $masters]
utl::info FLW 105 "eco timing: [llength $restored] cells resized on nets over 100 um take their old masters back: $restored"

# HOLD AT DATA PINS
# The path-aware pass delays one short path into an endpoint each round. An endpoint fed by many inputs, such as the arbiter's fault index, a priority encoder of the request's mask bits, keeps misses after every round: on the ea35145 build, req1_fault_mask[21] into u_arbiter.issue1_fault_index[1] missed by 7.7 ps at FF with 89.6 ps of setup slack at the data pin. A delay cell at the data pin covers every short path into it, where that pin's setup slack allows the cell.
unset_dont_use $hold_cells
set data_pin_cells 0
for {set pass 0} {$pass < 3} {incr pass} {
  set misses {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1] {
    lappend misses [get_full_name [$path_end pin]] [expr {$hold_margin - [$path_end slack] * 1e12}]
  }
  set plan {}
  foreach {name need} $misses {
    set choice [delay_cell_for $need [get_property [get_pins $name] slack_max]]
    if {$choice ne {}} {
      lappend plan $name $choice
    }
  }
  if {![llength $plan]} break
  insert_delay_cells $plan eco_data_hold
  incr data_pin_cells [expr {[llength $plan] / 2}]
}
set_dont_use $hold_cells
set left [llength [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1]]
utl::info FLW 89 "eco timing: $data_pin_cells delay cells at endpoint pins; $left hold endpoints under the margin"
