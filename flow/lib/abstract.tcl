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
# write_timing_model gives each setup and hold time one value, at the session's input slew. The model is therefore written at each slew below on every input but clk, and each check becomes a table over the slew at its pin. clk stays ideal, because the top balances its own tree against the view's.
# Once the tree is built, the slew at a further clock input (axi_clk at the top) moves that clock's insertion delay, so its checks, outputs and clock tree paths are indexed by that slew as well. Its points follow the bends of the insertion delay, which they meet within 0.3 ps.
set slews {0 40 80 160 320}
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  lappend data_inputs [get_full_name $port]
}
set clock_inputs {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    if {[get_full_name $port] ne "clk"} {
      lappend clock_inputs [get_full_name $port]
    }
  }
}
set clock_slews {0}
if {$stage >= 4 && [llength $clock_inputs]} {
  set clock_slews {0 40 120 320}
}

# Models by slew
# Data and clock reach the registers by separate paths, so their slews add independently. The clock points are therefore written at ideal data slew alone, and one model with both slews at their highest must match the sum within 0.5 ps.
set points {}
foreach slew $slews {
  lappend points [list 0 $slew]
}
foreach clock_slew [lrange $clock_slews 1 end] {
  lappend points [list $clock_slew 0]
}
set corner_point [list [lindex $clock_slews end] [lindex $slews end]]
if {$corner_point ni $points} {
  lappend points $corner_point
}
set models $out/${design}_${view}_models
file mkdir $models
foreach point $points {
  lassign $point clock_slew slew
  if {[llength $clock_inputs]} {
    set_input_transition $clock_slew [get_ports $clock_inputs]
  }
  set_input_transition $slew [get_ports $data_inputs]
  write_timing_model -library_name ${design}_$view -cell_name $design $models/${clock_slew}_$slew.lib
}
set_input_transition 0 [all_inputs]

# MERGE
proc read_lines {name} {
  set file [open $name]
  set lines [split [read $file] "\n"]
  close $file
  return $lines
}

# The numbers of one table in the model at a clock slew and a data slew
proc table_values {clock_slew slew line} {
  regexp {values\("(.*)"\);} [lindex [dict get $::model $clock_slew $slew] $line] -> values
  return [split [string map {" " ""} $values] ,]
}

proc numbers {values} {
  return [join [lmap value $values {format %.5f $value}] ", "]
}

proc table_lines {indent table name axes values} {
  set lines [list "$indent$table\($name\) \{"]
  set count 0
  foreach axis $axes {
    incr count
    lappend lines "$indent  index_$count\(\"[numbers $axis]\");"
  }
  set rows [lmap row $values {numbers $row}]
  lappend lines {*}[split "$indent  values(\"[join $rows "\", \\\n$indent         \""]\");" "\n"]
  return $lines
}

set model {}
foreach point $points {
  lassign $point clock_slew slew
  dict set model $clock_slew $slew [read_lines $models/${clock_slew}_$slew.lib]
}
set base [dict get $model 0 0]

# Apart from the tables' values, every model must match the ideal one line by line.
set length [llength $base]
dict for {clock_slew row} $model {
  dict for {slew lines} $row {
    if {[llength $lines] != $length} {
      utl::error FLW 42 "$models: the model at $clock_slew and $slew ps has other arcs than the ideal one."
    }
    for {set line 0} {$line < $length} {incr line} {
      set text [lindex $base $line]
      if {![string match {*values(*} $text] && [lindex $lines $line] ne $text} {
        utl::error FLW 42 "$models: the model at $clock_slew and $slew ps differs from the ideal one at line [expr {$line + 1}]."
      }
    }
  }
}

set merged {}
set added {}
set pin {}
set related {}
for {set line 0} {$line < $length} {incr line} {
  set text [lindex $base $line]
  regexp {^\s*(?:pin|bus)\("([^"]+)"\)} $text -> pin
  if {[regexp {^\s*timing\(\) \{} $text]} {
    set related $pin
  }
  regexp {related_pin : "([^"]+)"} $text -> related
  if {![regexp {^(\s*)(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\((\w+)\) \{$} $text -> indent table template]} {
    lappend merged $text
    continue
  }

  # A check takes the slew of its own pin, and that of its clock where the clock is swept. A delay takes the slew of the pin that it starts from.
  set check [string match *_constraint $table]
  set by_clock [expr {[llength $clock_slews] > 1 && $related in $clock_inputs}]
  set by_slew [expr {$check || $related in $data_inputs}]
  set values_line [expr {$template eq "scalar" ? $line + 1 : $line + 2}]
  set ideal [table_values 0 0 $values_line]
  set slew_shift {}
  foreach slew $slews {
    lappend slew_shift [lmap value [table_values 0 $slew $values_line] start $ideal {expr {$value - $start}}]
  }
  set clock_shift {}
  foreach clock_slew $clock_slews {
    lappend clock_shift [lmap value [table_values $clock_slew 0 $values_line] start $ideal {expr {$value - $start}}]
  }
  set grid {}
  foreach clock_step $clock_shift {
    set row {}
    foreach slew_step $slew_shift {
      lappend row [lmap start $ideal a $clock_step b $slew_step {expr {$start + $by_clock * $a + $by_slew * $b}}]
    }
    lappend grid $row
  }

  # Every model must agree with the table.
  set checked [list $corner_point]
  foreach clock_slew $clock_slews {
    lappend checked [list $clock_slew 0]
  }
  foreach slew $slews {
    lappend checked [list 0 $slew]
  }
  foreach point $checked {
    lassign $point clock_slew slew
    set expected [lindex $grid [lsearch $clock_slews $clock_slew] [lsearch $slews $slew]]
    foreach value [table_values $clock_slew $slew $values_line] reference $expected {
      if {abs($value - $reference) > 0.5} {
        utl::error FLW 43 "$pin: the $table table of its arc from $related at $clock_slew and $slew ps is [format %.1f $value] ps, where the merged view gives [format %.1f $reference] ps."
      }
    }
  }
  if {!$by_clock && !$by_slew} {
    lappend merged $text
    continue
  }

  # The table, its template added once
  set loads {}
  if {$template ne "scalar"} {
    regexp {index_1\("(.*)"\);} [lindex $base [expr {$line + 1}]] -> loads
    set loads [split [string map {" " ""} $loads] ,]
  }
  if {$check && $by_clock} {
    set name clock_input_slew_check
    dict set added $name [list related_pin_transition $clock_slews constrained_pin_transition $slews]
    lappend merged {*}[table_lines $indent $table $name [list $clock_slews $slews] [lmap row $grid {lmap item $row {lindex $item 0}}]]
  } else {
    set axis [expr {$by_clock ? $clock_slews : $slews}]
    set values [expr {$by_clock ? [lmap row $grid {lindex $row 0}] : [lindex $grid 0]}]
    set prefix [expr {$by_clock ? "clock" : "input"}]
    if {$check} {
      set name input_slew_check
      dict set added $name [list constrained_pin_transition $axis]
      lappend merged {*}[table_lines $indent $table $name [list $axis] [list [concat {*}$values]]]
    } elseif {$template eq "scalar"} {
      set name ${prefix}_slew
      dict set added $name [list input_net_transition $axis]
      lappend merged {*}[table_lines $indent $table $name [list $axis] [list [concat {*}$values]]]
    } else {
      set name ${prefix}_slew_$template
      dict set added $name [list input_net_transition $axis total_output_net_capacitance $loads]
      lappend merged {*}[table_lines $indent $table $name [list $axis $loads] $values]
    }
  }
  set line $values_line
}

# Templates of the new tables, after the model's own
set at [lsearch -regexp $merged {^  (type|cell) ?\(}]
dict for {name body} $added {
  set lines [list "  lu_table_template($name) \{"]
  set count 0
  foreach {variable axis} $body {
    incr count
    lappend lines "    variable_$count : $variable;"
  }
  set count 0
  foreach {variable axis} $body {
    incr count
    lappend lines "    index_$count\(\"[numbers $axis]\");"
  }
  lappend lines "  \}"
  set merged [linsert $merged $at {*}$lines]
  incr at [llength $lines]
}
set file [open $out/${design}_$view.lib w]
set note "write_timing_model at [join $slews {, }] ps of input slew"
if {[llength $clock_slews] > 1} {
  append note " and [join $clock_slews {, }] ps at [join $clock_inputs {, }]"
}
puts $file "/* Generated by flow/lib/abstract.tcl from $note. */"
puts -nonewline $file [join $merged "\n"]
close $file
file delete -force $models

# INPUT SLEW
# The tables end at 320 ps of input slew. At the top, fill and store data once reached the banks with 0.5 to 1.6 ns of slew, which stretched the delay cells behind the pins by up to 200 ps, and the top read +200 ps where flat timing read -33.3 ps. Each input but clk therefore takes the kit's limit of 320 ps as its max_transition, so that the top's repairs and its sign-off keep the slew within the tables.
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
