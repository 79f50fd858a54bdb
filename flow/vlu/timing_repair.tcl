# SETUP AND HOLD REPAIR
# The clock stage and the eco stage source this in place of the flow's own repair. Every input path needs about 60 ps of hold at FF against the reference register, which is about 160 ps at SS. The flow's hold repair put that delay on nets that the long paths share: on the run of commit 5ee2403, four HB4 cells sat on the request inputs' paths into the arbiter's fault index (-212.7 ps setup after the tree). Delay cells on failing setup paths are therefore taken out, setup is repaired, and each hold miss then gets its delay on the pin of its shortest path that has the most setup slack, where it delays the fewest long paths.
source flow/vlu/delay_cells.tcl

# Instance pins of a path's data part, from its start to its end. The timer's path runs on back through the launch clock's tree, and a delay cell there moves the launching registers' clock: on the build of commit fa1ebbb, 44 cells stood on clock nets and delayed the captures of other paths into hold misses. The walk back from the end therefore stops at the launching clock pin (the clock input of a register, clock gate or macro) or the input port.
proc path_pins {path_end} {
  set block [ord::get_db_block]
  set pins {}
  set first 1
  foreach pin [[$path_end path] pins] {
    set name [get_full_name $pin]
    if {!$first} {
      if {[string first / $name] < 0} break
      # The database escapes the brackets of instance names, not those of pin names.
      set slash [string last / $name]
      set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]]
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$slash + 1}] end]]}]
      if {$iterm eq "NULL"} {
        utl::error FLW 92 "timing repair: no pin $name in the database"
      }
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && ([$master isSequential] || ([$master isBlock] && [[$iterm getMTerm] getSigType] eq "CLOCK"))} break
    }
    set first 0
    if {[string first / $name] >= 0} {
      lappend pins $pin
    }
  }
  return [lreverse $pins]
}

# DELAY CELLS ON FAILING SETUP PATHS
set removed {}
foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  foreach pin [path_pins $path_end] {
    set cell [get_cells -of_objects $pin]
    if {[string match HB* [get_property $cell ref_name]] && [get_property $pin direction] eq "input"} {
      dict set removed [get_full_name $cell] 1
    }
  }
}
set removed [dict keys $removed]
if {[llength $removed]} {
  remove_buffers {*}$removed
}
utl::info FLW 81 "timing repair: [llength $removed] delay cells taken off failing setup paths"

# SETUP
repair_timing -setup -setup_margin 5 -skip_last_gasp

# HOLD AT THE SHORT PATHS' OWN PINS
unset_dont_use $hold_cells
set inserted 0
set unfixed 0
for {set pass 0} {$pass < 6} {incr pass} {
  set plan {}
  set unfixed 0
  # Path ends go stale once the timer updates, so the paths are read out before any slack is asked for.
  set misses {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pins {}
    foreach pin [path_pins $path_end] {
      if {[get_property $pin direction] eq "input"} {
        lappend pins [get_full_name $pin]
      }
    }
    lappend misses [expr {$hold_margin - [$path_end slack] * 1e12}] $pins
  }
  foreach {need pins} $misses {
    set best {}
    set best_setup -1e9
    foreach name $pins {
      set setup [get_property [get_pins $name] slack_max]
      if {$setup eq "INF"} {
        set setup 1e9
      }
      if {$setup > $best_setup} {
        set best $name
        set best_setup $setup
      }
    }
    set choice [delay_cell_for $need $best_setup]
    if {$choice eq {}} {
      incr unfixed
      continue
    }
    if {![dict exists $plan $best]} {
      dict set plan $best $choice
    }
  }
  if {![dict size $plan]} break
  insert_delay_cells $plan eco_hold
  incr inserted [dict size $plan]
}
set_dont_use $hold_cells
# The count without room is the last pass's; the endpoints still under the margin are counted afresh, since the passes can run out with misses left.
set left [llength [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1]]
utl::info FLW 82 "timing repair: $inserted delay cells at the short paths' pins; $left hold endpoints under the margin, $unfixed of them without room in the last pass"
