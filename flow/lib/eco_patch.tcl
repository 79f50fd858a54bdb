set corners {SS}
source flow/lib/platform.tcl
source flow/lib/report.tcl

# Wall-clock time of each step, in the log.
set step_start [clock seconds]
proc step_done {step} {
  global step_start
  set now [clock seconds]
  utl::info FLW 89 "eco: $step took [expr {$now - $step_start}] s"
  set step_start $now
}

read_db $::env(SOURCE)
set_layer_parasitics
set ::clock_tree_built 1
read_constraints flow/$level/func.sdc
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
source $::env(PATCH)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# START STATE
proc net_pins {net} {
  concat [lsort [lmap iterm [$net getITerms] {concat [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]] \
    [lsort [lmap bterm [$net getBTerms] {$bterm getName}]]
}
proc is_fill {inst} {
  expr {[[$inst getMaster] getType] eq "CORE_SPACER"}
}
set before [dict create]
foreach net [$block getNets] {
  dict set before [$net getName] [net_pins $net]
}
set placed [dict create]
foreach inst [$block getInsts] {
  if {![is_fill $inst]} {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}

remove_fillers
global_route -start_incremental
step_done "global route of the start"

# PATCH NETS
# A patch net that names a routed net is that net. The others are created, and each may stand for a routed net that it drives or joins.
set alias [dict create]
proc patch_net {name} {
  global alias block
  while {[dict exists $alias $name]} {
    set name [dict get $alias $name]
  }
  if {$name eq "1'b0" || $name eq "1'b1"} {
    return [constant_net $name]
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    set port [$block findBTerm $name]
    if {$port ne "NULL" && [$port getNet] eq "NULL"} {
      $port connect $net
    }
  }
  return $net
}
set constants [dict create]
proc constant_net {value} {
  global constants block patch_prefix
  if {![dict exists $constants $value]} {
    set master [expr {$value eq "1'b1" ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
    set pin [expr {$value eq "1'b1" ? "H" : "L"}]
    set name ${patch_prefix}_tie_[string index $value end]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm $pin] connect $net
    dict set constants $value [list $inst $net]
  }
  return [lindex [dict get $constants $value] 1]
}

# Location of a net's routed pins, as the mean of its instances.
proc net_centre {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    return {}
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {$xs eq ""} {
    return {}
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# SPARES
# A new register takes the nearest spare flop of its clock. Spare flops already sit on clock leaves and scan chains, so only the data input and the readers of the output change.
set spare_flops {clk {} axi_clk {}}
set spare_gates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_arbiter_*_flop $name] || [string match spare_regs_*_flop_core $name]} {
    dict lappend spare_flops clk $inst
  } elseif {[string match spare_regs_*_flop_axi $name]} {
    dict lappend spare_flops axi_clk $inst
  } elseif {[string match spare_* $name] && [$inst isDoNotTouch]} {
    lappend spare_gates $inst
  }
}
set used_spares {}
proc nearest {candidates location limit} {
  global used_spares
  set best {}
  set best_distance {}
  foreach inst $candidates {
    if {[lsearch -exact $used_spares $inst] >= 0} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - [lindex $location 0]) + abs($y - [lindex $location 1])}]
    if {($limit eq "" || $distance <= $limit) && ($best eq "" || $distance < $best_distance)} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}
set default_site [[lindex [dict get $spare_flops clk] 0] getLocation]

set flop_count 0
foreach flop $patch_flops {
  lassign $flop register clock data output
  set location [net_centre $data]
  if {$location eq ""} {
    set location $default_site
  }
  set spare [nearest [dict get $spare_flops $clock] $location {}]
  if {$spare eq ""} {
    utl::error FLW 80 "eco: no spare flop on $clock is left for $register"
  }
  lappend used_spares $spare
  set data_pin [$spare findITerm D]
  $data_pin disconnect
  $data_pin connect [patch_net $data]
  dict set alias $output [[[$spare findITerm QN] getNet] getName]
  utl::info FLW 81 "eco: $register in spare flop [$spare getName]"
  # Equivalence pairs registers by name, so the spare flop takes the register's name.
  $spare rename $register
  incr flop_count
}

# RE-DRIVEN NETS
# The old driver of each re-driven net is cut off, and the patch's output drives the net from now on. Where the patch gates the old value, the old driver keeps a net of its own for it.
set cut_drivers {}
foreach drive $patch_drives {
  lassign $drive name source old_output
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      if {$old_output ne ""} {
        $iterm connect [patch_net $old_output]
      } else {
        lappend cut_drivers [$iterm getInst]
      }
    }
  }
  while {[dict exists $alias $source]} {
    set source [dict get $alias $source]
  }
  if {[$block findNet $source] eq "NULL" && ![string match "1'b*" $source]} {
    dict set alias $source $name
  } else {
    set target [patch_net $source]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $target
    }
    foreach bterm [$net getBTerms] {
      $bterm connect $target
    }
  }
}

# GATES
# Each gate takes the nearest spare of its kind within spare_radius, or else is added beside its nets.
set spare_radius [expr {round(30.0 * $dbu)}]
set gate_sites {}
foreach gate $patch_gates {
  lassign $gate master pins
  set xs {}
  set ys {}
  foreach {pin name} $pins {
    set centre [net_centre $name]
    if {$centre ne ""} {
      lappend xs [lindex $centre 0]
      lappend ys [lindex $centre 1]
    }
  }
  lappend gate_sites [expr {$xs eq "" ? {} : [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]}]
}
# Gates between patch nets only are placed at the mean of their placed neighbours.
for {set round 0} {$round < 4} {incr round} {
  set site_of_net [dict create]
  foreach gate $patch_gates site $gate_sites {
    if {$site eq ""} continue
    foreach {pin name} [lindex $gate 1] {
      dict lappend site_of_net $name $site
    }
  }
  set next {}
  foreach gate $patch_gates site $gate_sites {
    if {$site eq ""} {
      set points {}
      foreach {pin name} [lindex $gate 1] {
        if {[dict exists $site_of_net $name]} {
          lappend points {*}[dict get $site_of_net $name]
        }
      }
      if {$points ne ""} {
        set site [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
          [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
      }
    }
    lappend next $site
  }
  set gate_sites $next
}

set spare_count 0
set added {}
set index 0
foreach gate $patch_gates site $gate_sites {
  lassign $gate master pins
  if {$site eq ""} {
    set site $default_site
  }
  set inst [nearest [lmap spare $spare_gates {if {[[$spare getMaster] getName] eq $master} {set spare} else continue}] $site $spare_radius]
  if {$inst ne ""} {
    lappend used_spares $inst
    $inst setDoNotTouch 0
    incr spare_count
  } else {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${patch_prefix}_cell_$index]
    $inst setLocation [expr {round([lindex $site 0])}] [expr {round([lindex $site 1])}]
    $inst setPlacementStatus PLACED
    lappend added $inst
  }
  foreach {pin name} $pins {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect [patch_net $name]
  }
  incr index
}

# RECONNECTED ENDPOINTS
# An output port that stepping A drives through its port buffer keeps that buffer: the patch net drives the buffer's input. The ECO of commit ac9f3f6 moved the ports req0_ready and req1_ready onto the patch nets themselves, which took the port buffers out of the path and left each old buffer, kept in place as a dead gate, driving the net that bears the port's name; in the written netlist that net is the port, so the port had two drivers, and sign-off failed structure (drivers), electrical (port_buffers) and equiv on it.
proc port_buffer_input {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] != 1 || [llength [$net getITerms]] != 1} {
    return NULL
  }
  set driver [lindex [$net getITerms] 0]
  set master [[$driver getInst] getMaster]
  if {![$driver isOutputSignal] || ![string match BUF* [$master getName]]} {
    return NULL
  }
  return [[$driver getInst] findITerm A]
}
set cut_nets {}
set port_buffers_kept 0
foreach point $patch_points {
  lassign $point inst_name pin name
  if {$inst_name eq ""} {
    set bterm [$block findBTerm $pin]
    set input [port_buffer_input $bterm]
    if {$input ne "NULL"} {
      lappend cut_nets [$input getNet]
      $input disconnect
      $input connect [patch_net $name]
      incr port_buffers_kept
    } else {
      lappend cut_nets [$bterm getNet]
      $bterm connect [patch_net $name]
    }
    continue
  }
  set iterm [[$block findInst $inst_name] findITerm $pin]
  lappend cut_nets [$iterm getNet]
  $iterm disconnect
  $iterm connect [patch_net $name]
}

utl::info FLW 107 "eco: $port_buffers_kept output ports keep their port buffers, whose inputs take the patch nets"

# DEAD GATES
# Gates whose outputs no longer reach anything stay where they are, with their inputs on their routed nets, since stepping A's frozen placement counts a removed cell as a change and a dead gate left in place changes no wire. They are counted, back from the cut drivers and the nets that lost readers; a gate is dead once every reader of its outputs is dead.
set dead_cells [dict create]
proc live_readers {net} {
  global dead_cells
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![dict exists $dead_cells [[$iterm getInst] getName]]} {
      incr count
    }
  }
  return $count
}
set pending [lmap inst $cut_drivers {$inst getName}]
foreach net $cut_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend pending [[$iterm getInst] getName]
    }
  }
}
while {$pending ne ""} {
  set name [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [dict exists $dead_cells $name] || [lsearch -exact $used_spares $inst] >= 0 || [string match spare_* $name] || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} continue
  set dead 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [live_readers [$iterm getNet]] > 0} {
      set dead 0
    }
  }
  if {!$dead} continue
  dict set dead_cells $name 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial]} continue
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lappend pending [[$driver getInst] getName]
      }
    }
  }
}
set swept [dict size $dead_cells]
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
foreach value [dict keys $constants] {
  lassign [dict get $constants $value] inst net
  lappend added $inst
  lassign [net_centre [$net getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# SIZING OF THE PATCH
# The patch tool writes each gate at its smallest drive, and on the ea35145 top one INVx1 of ECO A drove 88 loads (97.5 fF, 1.2 ns of slew at SS), so the patch missed setup by 1.5 ns. Only the patch is repaired: every cell and net of the start database that no patch pin touches is held by dont_touch, and the loads of the patch's nets stay free, as the repair cannot buffer ahead of a held pin. A start cell that the repair sizes up is given its old master back.
set held {}
set patch_nets [dict create]
set free_loads [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set patch_nets [$net getName] 1
    }
  }
}
foreach inst $used_spares {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set patch_nets [$net getName] 1
    }
  }
}
foreach name [dict keys $patch_nets] {
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isInputSignal]} {
      dict set free_loads [[$iterm getInst] getName] 1
    }
  }
}
set is_patch [dict create]
foreach inst [concat $added $used_spares] {
  dict set is_patch $inst 1
}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] || [dict exists $is_patch $inst] || [dict exists $free_loads [$inst getName]]} continue
  $inst setDoNotTouch 1
  lappend held $inst
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $patch_nets [$net getName]]} continue
  $net setDoNotTouch 1
  lappend held $net
}
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
estimate_parasitics -placement
repair_timing -setup -setup_margin 5 -skip_last_gasp -sequence "sizeup,buffer"
foreach object $held {
  $object setDoNotTouch 0
}
# The repair may size up a free load of a patch net. Such a start cell takes its old master back, since stepping A's frozen placement counts a resized cell.
set restored 0
foreach name [dict keys $free_loads] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![dict exists $placed $name]} continue
  set master [lindex [dict get $placed $name] 0]
  if {[[$inst getMaster] getName] ne $master} {
    $inst swapMaster [[ord::get_db] findMaster $master]
    incr restored
  }
}
utl::info FLW 93 "eco: $restored start cells sized by the repair take their old masters back"
# The repair's buffers are new cells, to be legalized with the patch.
foreach inst [$block getInsts] {
  if {![is_fill $inst] && ![dict exists $placed [$inst getName]] && ![dict exists $is_patch $inst]} {
    lappend added $inst
    dict set is_patch $inst 1
  }
}
report_worst_slack -max
step_done "sizing of the patch"

# LEGALIZATION
# Every cell of the start database that keeps its master is locked, so that only the added and the resized cells move.
set is_added [dict create]
foreach inst $added {
  dict set is_added $inst 1
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $is_added $inst] && (![dict exists $placed $name] || [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName])} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {$added ne ""} {
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CELLS ADDED AND MOVED
set moved 0
set new_cells 0
foreach inst [$block getInsts] {
  if {[is_fill $inst]} continue
  set name [$inst getName]
  if {![dict exists $placed $name]} {
    incr new_cells
  } elseif {[lrange [dict get $placed $name] 1 2] ne [list [$inst getLocation] [$inst getOrient]] || [lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]} {
    incr moved
  }
}
set removed [expr {[dict size $placed] + $new_cells - [llength [lmap inst [$block getInsts] {if {[is_fill $inst]} continue; set inst}]]}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lrange [dict get $placed [$inst getName]] 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
    utl::error FLW 85 "eco: bank instance [$inst getName] moved"
  }
}
utl::info FLW 82 "eco: [llength $patch_gates] gates ($spare_count on spares), $flop_count spare flops, $swept dead cells left in place"
utl::info FLW 83 "eco: $new_cells cells added, $moved moved, $removed removed, [expr {$new_cells + $moved}] added or moved"

# WIRES TO REDO
# As in the eco stage, the incremental global route ends before any wire is destroyed here, since it frees tracks in its own usage only for the wires that it destroys itself.
global_route -end_incremental
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set redo [expr {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]}]
  if {!$redo} {
    foreach iterm [$net getITerms] {
      set inst_name [[$iterm getInst] getName]
      if {![dict exists $placed $inst_name] || [lrange [dict get $placed $inst_name] 1 2] ne [list [[$iterm getInst] getLocation] [[$iterm getInst] getOrient]]} {
        set redo 1
        break
      }
    }
  }
  if {$redo && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {$redo} {
    incr touched
  }
}
utl::info FLW 84 "eco: $touched nets to route"
step_done "patch and legalization"
write_db $out/5_eco_placed.odb

# ROUTE
# Each attempt runs in a session of its own, which writes 5_eco.odb. A DRT-1231 stop drops the wires of the net at that pin, and markers left on nets that kept their wires drop those too.
source flow/lib/eco_route.tcl
eco_route_apart $out/5_eco.odb
step_done "detailed route"

# eco_route_apart also returns when every marker left lies on nets that had no wires here, so the last report is counted as well.
set file [open $out/reports/eco_drc.rpt]
set markers [regexp -all {violation type} [read $file]]
close $file
utl::info FLW 90 "eco: $markers detailed-route markers after the last route"
if {$markers > 0} {
  utl::error FLW 91 "eco: the route ends with $markers markers, see $out/reports/eco_drc.rpt"
}
