set view $::env(VIEW)
set source $::env(SOURCE)
if {$view eq "lef"} {
  set corners {SS}
} else {
  set corners [list $view]
}
source flow/lib/platform.tcl
source flow/lib/report.tcl

read_db $source
source $platform/setRC.tcl

# ABSTRACT
# Every layer that the block uses is closed over its whole outline, so the top routes across it only above its top layer.
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  exit
}

# CONSTRAINTS
# write_timing_model counts a port's driving cell into every arc, so the views are written from the block's own SDC less its driving cells. The SRAM derate follows the corner's role.
# The views carry the plain budgets and uncertainties, not the margins that a level's flow adds in its own repairs.
unset -nocomplain ::ready_reserve ::gate_setup_margin
set roles {SS slow TT typical FF fast}
set ::SIGNOFF_ROLE [dict get $roles $view]
set file [open flow/$level/func.sdc]
set text [read $file]
close $file
regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
set file [open $out/${design}_$view.sdc w]
puts -nonewline $file $text
close $file

# A database from the clock tree stage on has a built tree, one from global route has the router's guides, and one from detailed route on has wires to extract. The global-route estimate put the bank's register clock 10 ps later at SS than its extracted routed tree (287.9 against 277.5 ps).
set stage [lindex [split [file tail $source] _] 0]
if {$stage >= 4} {
  set ::clock_tree_built 1
}
read_constraints $out/${design}_$view.sdc
if {[string match 5_1_* [file tail $source]]} {
  estimate_parasitics -global_routing
} elseif {$stage >= 5} {
  # extract_parasitics fills the database only; the timer sees the wires once their SPEF is read. Without that, the routed views had pin loads alone: the clock tree's nets lost up to five sixths of their load, and the output arcs were up to 60 ps early at FF against the same bank timed with its extracted wires.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/${design}_$view.spef
  read_spef $out/${design}_$view.spef
} else {
  estimate_parasitics -placement
}

# TIMING VIEW
write_timing_model -library_name ${design}_$view -cell_name $design $out/${design}_$view.lib

# INPUT SLEW
# The view's setup and hold times hold at the slew of the bank's own SDC, whatever the slew at the pin. At the top, fill and store data reached the banks with 0.5 to 1.6 ns of slew, which stretched the delay cells behind the pins by up to 200 ps, and the top read +200 ps where flat timing read -33.3 ps. Each input but the clock takes the kit's 320 ps limit, so that the top's repairs and its sign-off hold the slew there.
set file [open $out/${design}_$view.lib]
set lines [split [read $file] "\n"]
close $file
set text {}
set name {}
foreach line $lines {
  regexp {^\s*(?:pin|bus)\("([^"]+)"\)} $line -> name
  lappend text $line
  if {[regexp {^(\s*)direction : input;} $line -> indent] && $name ne "clk"} {
    lappend text "${indent}max_transition : 320;"
  }
}
set file [open $out/${design}_$view.lib w]
puts -nonewline $file [join $text "\n"]
close $file

# REGISTER LATENCY
# The view's clock tree paths give the shortest and the longest path from the clock pin, and the shortest ends at a clock gate, well ahead of the registers. The mean arrival at the registers, from the clock pin without a driving cell, is written beside the view for a top that balances its own registers to it. A block without a tree gives 0.
set file [open $out/${design}_$view.latency w]
if {$stage >= 4} {
  puts $file [format "%.1f" [mean_clock_arrival clk $view]]
} else {
  puts $file 0.0
}
close $file

# Without a tree the clock is ideal and the arcs start at the registers' clock pins. OpenSTA still writes clock tree paths, taken from the bare clock net, and a top that reads the view with ideal clocks subtracts them from every output arc. Such a view therefore goes without them.
if {$stage < 4} {
  set file [open $out/${design}_$view.lib]
  set text [read $file]
  close $file
  regsub -all {\n\s*timing\(\) \{\n\s*timing_sense : \w+;\n\s*timing_type : \w+_clock_tree_path;\n(\s*cell_(rise|fall)\(scalar\) \{\n\s*values\([^)]*\);\n\s*\}\n)+\s*\}} $text {} text
  set file [open $out/${design}_$view.lib w]
  puts -nonewline $file $text
  close $file
}
