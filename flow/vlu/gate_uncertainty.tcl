# CLOCK UNCERTAINTY BEHIND THE FLOW'S MARGINS
# The functional SDC puts the flow's setup margins on clock pins: gate_setup_margin on each clock gate's clock input, and ready_reserve on the W-capture registers and their gate. OpenSTA carries a pin's uncertainty down the clock network behind that pin in place of the clock's own, and a pin that is given only a setup figure carries no hold uncertainty at all. Every register behind a clock gate was therefore timed in the flow with the gate's setup margin (55 ps in place of 35) and with no hold uncertainty (in place of 8 ps). On the top built from commit 6ad1649, store_bus_data[86] read +7.67 ps of hold at FF in the flow and -0.33 ps in sign-off on the same extracted wires, and with this correction the flow reads -0.33 ps too.
# read_constraints (flow/lib/report.tcl) sources this after the functional SDC whenever the flow sets its margins, so every stage from the floorplan on times the same constraints. Each pin that carries a flow margin gets its clock's hold uncertainty back, and each clock gate's output gets its clock's own setup and hold uncertainty, so that the margins bind only where the SDC means them: at the gates' enables and at the W-capture registers. The clocks' figures are read from the SDC's own set_clock_uncertainty lines.
proc restore_gate_uncertainty {sdc} {
  set file [open $sdc]
  set text [read $file]
  close $file
  set figures [dict create]
  foreach {line kind value clock} [regexp -all -inline -line {^set_clock_uncertainty -(setup|hold) (\S+) \[get_clocks (\S+)\]$} $text] {
    dict set figures $clock $kind $value
  }
  set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
  set margin_pins [get_pins -quiet -filter "is_clock" -of_objects $gates]
  set w_capture [get_pins -quiet -filter "is_clock" -of_objects [get_cells -quiet {u_arbiter.replay_* u_arbiter.u_replay_gate.u_cell}]]
  set held 0
  foreach pin [concat $margin_pins $w_capture] {
    set clock [get_full_name [get_property $pin clocks]]
    if {![dict exists $figures $clock hold]} {
      utl::error FLW 100 "gate uncertainty: no hold uncertainty for clock '$clock' of [get_full_name $pin] in $sdc"
    }
    set_clock_uncertainty -hold [dict get $figures $clock hold] $pin
    incr held
  }
  set outputs 0
  foreach gate $gates {
    foreach pin [get_pins -of_objects $gate -filter "direction == output"] {
      set clock [get_full_name [get_property [get_pins -of_objects $gate -filter "lib_pin_name == CLK"] clocks]]
      if {![dict exists $figures $clock setup] || ![dict exists $figures $clock hold]} {
        utl::error FLW 101 "gate uncertainty: no uncertainty for clock '$clock' of [get_full_name $gate] in $sdc"
      }
      set_clock_uncertainty -setup [dict get $figures $clock setup] $pin
      set_clock_uncertainty -hold [dict get $figures $clock hold] $pin
      incr outputs
    }
  }
  utl::info FLW 102 "gate uncertainty: hold uncertainty on $held margin pins, the clock's own on $outputs gate outputs"
}
