set level $::env(LEVEL)
set database $::env(DATABASE)

# VERDICTS
# Each item prints PASS or FAIL with its figure. An item whose figure can't be taken fails.
set failures 0
set skips 0

proc verdict {item holds figure limit} {
  if {$holds} {
    puts "PASS $item $figure"
  } else {
    puts "FAIL $item $figure $limit"
    incr ::failures
  }
}

proc measure {item script} {
  if {[catch {uplevel 1 $script} message]} {
    verdict $item 0 "not measured: $message" "a figure"
  }
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# Routing level of a layer range such as M2-M5.
proc layer_levels {range} {
  if {![regexp {^(M[0-9]+)-(M[0-9]+)$} $range -> bottom top]} {
    error "layer range '$range' is not of the form Mx-My"
  }
  return [list [[$::tech findLayer $bottom] getRoutingLevel] [[$::tech findLayer $top] getRoutingLevel]]
}

# Edge of the die that a port's shapes touch.
proc pin_edge {bterm} {
  set box [$bterm getBBox]
  set die [$::block getDieArea]
  if {[llength [$bterm getBPins]] == 0 || [$box xMax] < [$box xMin]} {
    return unplaced
  }
  if {[$box xMin] <= [$die xMin]} {
    return west
  }
  if {[$box xMax] >= [$die xMax]} {
    return east
  }
  if {[$box yMax] >= [$die yMax]} {
    return north
  }
  if {[$box yMin] <= [$die yMin]} {
    return south
  }
  return inside
}

# Ports of a side: which are there, and the first few that are not.
proc pin_side {item bterms side} {
  set wrong {}
  foreach bterm $bterms {
    set edge [pin_edge $bterm]
    if {$edge ne $side} {
      lappend wrong "[$bterm getName]:$edge"
    }
  }
  set count [llength $bterms]
  verdict $item [expr {$count > 0 && ![llength $wrong]}] \
    [string trim "[expr {$count - [llength $wrong]}] of $count on $side [lrange $wrong 0 4]"] "all on $side"
}

proc signal_ports {} {
  set ports {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {SIGNAL CLOCK}} {
      lappend ports $bterm
    }
  }
  return $ports
}

# DATABASE AND SETTINGS
if {![file exists $database]} {
  puts "FAIL database $database missing"
  exit 1
}
read_db $database
if {[catch {source flow/$level/setup.tcl} message]} {
  verdict settings 0 "not read: $message" "flow/$level/setup.tcl"
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "check_floorplan $level on $database"

# ROUTING LAYERS
# The flow's settings, and the range that the database keeps for the router.
if {$level eq "vlu_bank"} {
  set top_layer M5
} else {
  set top_layer M7
}
measure routing_layers {
  set top_level [[$tech findLayer $top_layer] getRoutingLevel]
  lassign [layer_levels $signal_layers] signal_bottom signal_top
  lassign [layer_levels $clock_layers] clock_bottom clock_top
  if {[$block getMaxRoutingLayer] > 0} {
    set stored "[[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]-[[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]"
  } else {
    set stored unset
  }
  set holds [expr {$signal_bottom >= 1 && $clock_bottom >= 1 && $signal_top <= $top_level && $clock_top <= $top_level
                   && [$block getMaxRoutingLayer] > 0 && [$block getMaxRoutingLayer] <= $top_level}]
  verdict routing_layers $holds "signal $signal_layers, clock $clock_layers, database $stored" "M1-$top_layer"
}

# BANK
if {$level eq "vlu_bank"} {

  # Utilization
  # The outline's figure is taken at placement: the standard cells of the scan netlist, the taps and the SRAMs over the core, each flop not yet swapped for scan counted at its scan twin's size, as the floorplan counts it. It comes from the placement database beside the one checked, before the scan-enable tree, the clock tree and the hold and repair buffers of later stages. The floorplan sizes the core at 47% of the synthesized cells and SRAMs, and the taps, port buffers and placement repair add about 2 points, so 47% is held to within 2 points. The figure of the checked or final database is printed beside it and not judged.
  proc cell_area {block} {
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
      if {[regexp {^DFFHQN(x[0-9])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> drive flavour]} {
        set master [[ord::get_db] findMaster SDFH${drive}_$flavour]
      }
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
    return $area
  }

  proc read_block {file} {
    if {[file normalize $file] eq [file normalize $::database]} {
      return $::block
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    return [[$db getChip] getBlock]
  }

  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set placed_database [file join [file dirname $database] 3_place.odb]
  if {[info exists ::env(PLACED_DATABASE)]} {
    set placed_database $::env(PLACED_DATABASE)
  }
  measure utilization {
    if {![file exists $placed_database]} {
      error "placement database $placed_database missing"
    }
    set placed [read_block $placed_database]
    # Names that the scan, clock tree and later stages give their cells
    set later [lmap inst [$placed getInsts] {
      if {![regexp {^(scan_enable|clkbuf|clkload|clock_|hold|delaybuf)} [$inst getName]]} continue
      $inst getName
    }]
    if {[llength $later]} {
      error "$placed_database holds [llength $later] cells of later stages, such as [lindex $later 0]"
    }
    set percent [expr {100.0 * [cell_area $placed] / $core_area}]
    verdict utilization [expr {$percent >= 45.0 && $percent <= 49.0 && $core_utilization == 0.47}] \
      [format "%.1f%% at placement (%s, setting %.0f%%)" $percent [file tail $placed_database] [expr {100 * $core_utilization}]] "47% within 2 points"
  }

  set final_database $database
  if {[file normalize $database] eq [file normalize $placed_database]} {
    set final_database [file join [file dirname $database] 6_final.odb]
  }
  if {[info exists ::env(ROUTED_DATABASE)]} {
    set final_database $::env(ROUTED_DATABASE)
  }
  if {[file exists $final_database]} {
    puts [format "INFO utilization %.1f%% in %s, every cell there but fill (not judged)" \
      [expr {100.0 * [cell_area [read_block $final_database]] / $core_area}] [file tail $final_database]]
  } else {
    puts "INFO utilization after placement not read, $final_database missing"
  }

  # Aspect
  # Whole rows and sites move the ratio by under 1%, so about 1.8 is held to 5%.
  measure core_aspect {
    set aspect [expr {double([$core dx]) / [$core dy]}]
    verdict core_aspect [expr {abs($aspect / 1.8 - 1.0) <= 0.05 && $core_aspect == 1.8}] \
      [format "%.3f (%.2f x %.2f um, setting %.2f)" $aspect [microns [$core dx]] [microns [$core dy]] $core_aspect] "1.8 within 5%"
  }

  # Pin sides
  measure input_pins_west {
    set inputs {}
    foreach bterm [signal_ports] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend inputs $bterm
      }
    }
    pin_side input_pins_west $inputs west
  }
  measure output_pins_east {
    set outputs {}
    foreach bterm [signal_ports] {
      if {[$bterm getIoType] ne "INPUT"} {
        lappend outputs $bterm
      }
    }
    pin_side output_pins_east $outputs east
  }

  # Clock pin
  # The clock pin sits among the command pins at mid-height of the west edge, within a tenth of the core height.
  measure clock_pin {
    set clock [$block findBTerm clk]
    set box [$clock getBBox]
    set height [expr {([$box yCenter] - [$core yMin]) / double([$core dy])}]
    verdict clock_pin [expr {[pin_edge $clock] eq "west" && abs($height - 0.5) <= 0.1}] \
      [format "%s at %.0f%% of the core height" [pin_edge $clock] [expr {100 * $height}]] "west at 40% to 60%"
  }

  # Pin order
  # Each bus runs in bit order from south to north along its edge.
  measure pin_order {
    set buses {}
    foreach bterm [signal_ports] {
      if {[regexp {^(\w+)\[([0-9]+)\]$} [$bterm getName] -> bus bit]} {
        dict lappend buses $bus [list $bit [[$bterm getBBox] yCenter]]
      }
    }
    set wrong {}
    dict for {bus bits} $buses {
      set previous -1
      foreach pair [lsort -integer -index 0 $bits] {
        if {[lindex $pair 1] <= $previous} {
          lappend wrong $bus
          break
        }
        set previous [lindex $pair 1]
      }
    }
    verdict pin_order [expr {[dict size $buses] > 0 && ![llength $wrong]}] \
      [string trim "[expr {[dict size $buses] - [llength $wrong]}] of [dict size $buses] buses in bit order $wrong"] "every bus south to north"
  }

  # SRAMs
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend srams $inst
    }
  }

  # The row's y is snapped to the M4 track grid, so its top may stand up to one cell row below the core edge.
  measure sram_row {
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set wrong {}
    foreach inst $srams {
      set box [$inst getBBox]
      if {[$box yMax] > [$core yMax] || [$core yMax] - [$box yMax] > $row_height} {
        lappend wrong [$inst getName]
      }
    }
    verdict sram_row [expr {[llength $srams] == 4 && ![llength $wrong]}] \
      [string trim "[llength $srams] SRAMs, [expr {[llength $srams] - [llength $wrong]}] at the north core edge $wrong"] "4 along the north edge"
  }

  measure sram_orientation {
    set orientations {}
    set turned {}
    foreach inst $srams {
      dict incr orientations [$inst getOrient]
      if {[$inst getOrient] ne "R0"} {
        lappend turned [$inst getName]
      }
    }
    verdict sram_orientation [expr {[llength $srams] == 4 && ![llength $turned]}] [string trim "$orientations [join $turned]"] "all R0"
  }

  # Keep-outs
  # Each SRAM needs a placement blockage along its pin edge for the full height of the SRAM, and no cell within the flow's halo.
  measure sram_keepouts {
    set pin_edges {}
    set channels {}
    set cells_in_halo 0
    set wrong {}
    foreach inst $srams {
      set box [$inst getBBox]
      set west 0
      set east 0
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        incr west [expr {[[$iterm getBBox] xMin] == [$box xMin]}]
        incr east [expr {[[$iterm getBBox] xMax] == [$box xMax]}]
      }
      set pin_edge [expr {$west && !$east ? "west" : $east && !$west ? "east" : "mixed"}]
      set channel 0
      foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {$pin_edge eq "west" && [$area xMax] == [$box xMin] && [$area yMin] <= [$box yMin]
            && [$area yMax] >= min([$box yMax], [$core yMax])} {
          set channel [expr {max($channel, [$area getDX])}]
        }
      }
      set halo [expr {round($sram_halo * $dbu)}]
      set intruders 0
      foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock]} continue
        set cell_box [$cell getBBox]
        if {[$cell_box xMax] > [$box xMin] - $halo && [$cell_box xMin] < [$box xMax] + $halo
            && [$cell_box yMax] > [$box yMin] - $halo && [$cell_box yMin] < [$box yMax] + $halo} {
          incr intruders
        }
      }
      lappend pin_edges $pin_edge
      lappend channels [format %.2f [microns $channel]]
      incr cells_in_halo $intruders
      if {$pin_edge ne "west" || $channel == 0 || $intruders > 0 || $sram_halo <= 0} {
        lappend wrong [$inst getName]
      }
    }
    verdict sram_keepouts [expr {[llength $srams] == 4 && ![llength $wrong]}] \
      [string trim [format "pins %s, channels %s um, %d cells within the %.2f um halo %s" [join $pin_edges /] [join $channels /] $cells_in_halo $sram_halo [join $wrong]]] \
      "a pin-edge blockage and no cell in the halo of each SRAM"
  }
}

# TOP
if {$level eq "vlu"} {

  # Outline
  # The outline follows from the bank and strip sizes, which move it by a few percent, so about 3.5 is held to 5%.
  measure block_aspect {
    set aspect [expr {double([$die dy]) / [$die dx]}]
    verdict block_aspect [expr {abs($aspect / 3.5 - 1.0) <= 0.05}] \
      [format "%.3f (%.2f x %.2f um)" $aspect [microns [$die dx]] [microns [$die dy]]] "3.5 within 5%"
  }

  # Banks
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "vlu_bank" && [regexp {u_bank([0-9]+)$} [$inst getName] -> index]} {
      dict set banks $index $inst
    }
  }
  set banks [lsort -integer -index 0 -stride 2 $banks]

  measure bank_count {
    verdict bank_count [expr {[dict keys $banks] eq {0 1 2 3 4 5 6 7}}] "[dict size $banks] ([dict keys $banks])" "u_bank0 to u_bank7"
  }

  measure bank_column {
    set columns {}
    dict for {index inst} $banks {
      dict lappend columns [$inst getLocation] $index
    }
    set columns [lsort -unique [lmap location [dict keys $columns] {lindex $location 0}]]
    set width [[[dict get $banks 0] getBBox] getDX]
    verdict bank_column [expr {[llength $columns] == 1 && [$die dx] < 2 * $width}] \
      [format "%d column(s), block %.2f um wide for a %.2f um bank" [llength $columns] [microns [$die dx]] [microns $width]] \
      "one column, one bank deep"
  }

  measure bank_orientation {
    set orientations {}
    dict for {index inst} $banks {
      dict lappend orientations [$inst getOrient] $index
    }
    verdict bank_orientation [expr {[dict size $banks] == 8 && [dict keys $orientations] eq "R0"}] "banks by orientation $orientations" "all R0"
  }

  measure bank_order {
    set order [lmap pair [lsort -integer -index 1 [lmap {index inst} $banks {list $index [[$inst getBBox] yMin]}]] {lindex $pair 0}]
    verdict bank_order [expr {[dict size $banks] == 8 && [lindex $order 0] == 0}] "south to north $order" "bank 0 south"
  }

  # Channels
  measure bank_channels {
    set boxes [lsort -integer -index 0 [lmap {index inst} $banks {list [[$inst getBBox] yMin] [[$inst getBBox] yMax]}]]
    set gaps {}
    for {set index 1} {$index < [llength $boxes]} {incr index} {
      lappend gaps [microns [expr {[lindex $boxes $index 0] - [lindex $boxes $index-1 1]}]]
    }
    set widest [tcl::mathfunc::max {*}$gaps]
    verdict bank_channels [expr {[llength $gaps] == 7 && $widest <= 12.0}] \
      [format "widest %.2f um, narrowest %.2f um" $widest [tcl::mathfunc::min {*}$gaps]] "at most 12 um"
  }

  # Pin sides
  # Requests, store data, fills and their readies on the west edge, results and res_ready on the east edge, AXI4-Lite, clocks, resets and scan on the north edge.
  measure top_pins {
    set sides {west {} east {} north {} unknown {}}
    foreach bterm [signal_ports] {
      set name [$bterm getName]
      if {[regexp {^(req[01]_|st_|fill_)} $name]} {
        dict lappend sides west $bterm
      } elseif {[regexp {^res} $name]} {
        dict lappend sides east $bterm
      } elseif {[regexp {^(s_axi_|clk$|rst_n$|axi_clk$|axi_rst_n$|scan_)} $name]} {
        dict lappend sides north $bterm
      } else {
        dict lappend sides unknown $name
      }
    }
    pin_side west_pins [dict get $sides west] west
    pin_side east_pins [dict get $sides east] east
    pin_side north_pins [dict get $sides north] north
    verdict pin_interfaces [expr {![llength [dict get $sides unknown]]}] \
      [string trim "[llength [dict get $sides unknown]] ports of no interface [lrange [dict get $sides unknown] 0 4]"] "every port in an interface"
  }

  # Supply layers
  # M8 and M9 carry the supply mesh, and no signal may use them.
  measure power_layers {
    set layers {}
    foreach net [$block getNets] {
      if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {![$wire isVia]} {
            dict set layers [[$wire getTechLayer] getName] 1
          }
        }
      }
    }
    set layers [lsort -dictionary [dict keys $layers]]
    verdict power_layers [expr {"M8" in $layers && "M9" in $layers}] "supply on $layers" "M8 and M9 in the supply mesh"
  }
}

if {$level ni {vlu_bank vlu}} {
  verdict level 0 $level "vlu_bank or vlu"
}

# SCAN
# The flow's stages up to this database's show whether scan should be in it yet: a scan stage, a script that sources scan.tcl, or the DFT commands. Without a scan step so far and without scan flops, the item is skipped and says so.
set makefile [open Makefile]
regexp -line {^STAGES\s*:=\s*(.*)$} [read $makefile] -> stages
close $makefile
set stage_number [lsearch -exact $stages [regsub {^[0-9]+_} [file rootname [file tail $database]] ""]]
if {$stage_number < 0} {
  set stage_number [llength $stages]
}
set scan_step 0
foreach stage [lrange $stages 0 $stage_number] {
  if {$stage eq "scan"} {
    set scan_step 1
  }
  foreach script [glob -nocomplain flow/lib/$stage.tcl flow/$level/$stage.tcl] {
    set file [open $script]
    if {[regexp {\m(scan_replace|execute_dft_plan|insert_dft)\M|scan\.tcl} [read $file]]} {
      set scan_step 1
    }
    close $file
  }
}

proc is_flop {master} {
  return [regexp {^(DFF|SDF|ASYNC_DFF)} [$master getName]]
}

proc is_scan_flop {master} {
  return [expr {[is_flop $master] && [$master findMTerm SI] ne "NULL"}]
}

# Cells that pass a chain on unchanged or inverted.
proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

# Flops of one chain from a scan input, through repeaters and hardened blocks, to the port where it ends.
# Next chain element behind a net: a scan input, a block's scan input or a scan output port. The search runs breadth first through repeaters, since repair can buffer the scan branch of a flop's output apart from its functional loads, and wire repair strings long buffer chains to a far port.
proc scan_successor {start} {
  set queue [list $start]
  set seen [dict create [$start getName] 1]
  while {[llength $queue] && [dict size $seen] < 5000} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_flop [$inst getMaster]] && $pin eq "SI"} {
        return [list flop $inst]
      }
      if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> chain]} {
        return [list block $inst $chain]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![is_repeater [$inst getMaster]]} continue
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal]} continue
        set next [$output getNet]
        if {$next eq "NULL" || [dict exists $seen [$next getName]]} continue
        dict set seen [$next getName] 1
        lappend queue $next
      }
    }
  }
  return {}
}

proc trace_chain {start_net} {
  set net $start_net
  set flops {}
  set blocks {}
  for {set steps 0} {$steps < 200000} {incr steps} {
    set found [scan_successor $net]
    switch -- [lindex $found 0] {
      port {
        return [list $flops $blocks [lindex $found 1]]
      }
      flop {
        set inst [lindex $found 1]
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
      }
      block {
        lassign $found kind inst chain
        lappend blocks "[$inst getName]/$chain"
        set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
      }
      default {
        return [list $flops $blocks "open after [llength $flops] flops"]
      }
    }
    if {$net eq "NULL"} {
      return [list $flops $blocks "open after [llength $flops] flops"]
    }
  }
  return [list $flops $blocks "loop"]
}

# Source port of a flop's clock, back through the tree's buffers and clock gates.
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set steps 0} {$steps < 100} {incr steps} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return undriven
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return "[$driver getName]"
    }
    set net [$input getNet]
  }
  return loop
}

set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  if {[is_flop [$inst getMaster]]} {
    incr flops
    if {[is_scan_flop [$inst getMaster]]} {
      incr scan_flops
    }
  }
}

if {$scan_flops == 0 && !$scan_step} {
  puts "SKIP scan: not yet inserted at this stage ([file tail $database], $flops flops, none with a scan input, no scan step in the flow up to [lindex $stages $stage_number])"
  incr skips
} else {
  measure scan_flops {
    verdict scan_flops [expr {$flops > 0 && $scan_flops == $flops}] "$scan_flops of $flops flops with a scan input" "full scan"
  }

  # Chains
  # Bank i: chain k from scan_in[k] to scan_out[k]. Top: chain i through bank i's chains in series and top flops on clk, chain 8 only axi_clk flops.
  measure scan_chains {
    set inputs [lsort -dictionary [lmap bterm [$block getBTerms] {
      if {[regexp {^scan_in\[[0-9]+\]$} [$bterm getName]]} {$bterm getName} else continue
    }]]
    set on_chains 0
    set wrong {}
    foreach name $inputs {
      regexp {\[([0-9]+)\]} $name -> chain
      lassign [trace_chain [[$block findBTerm $name] getNet]] chain_flops chain_blocks end
      incr on_chains [llength $chain_flops]
      set clocks [lsort -unique [lmap inst $chain_flops {clock_source $inst}]]
      puts "  chain $chain: $name to $end, [llength $chain_flops] flops on clocks {$clocks}, through {$chain_blocks}"
      if {$end ne "scan_out\[$chain\]" || [llength $clocks] > 1} {
        lappend wrong $chain
      }
      if {$level eq "vlu"} {
        set bank_parts [lmap part {0 1 2 3} {set part u_bank$chain/$part}]
        if {$chain < 8 && ($chain_blocks ne $bank_parts || ([llength $clocks] && $clocks ne "clk"))} {
          lappend wrong $chain
        }
        if {$chain == 8 && ([llength $chain_blocks] || $clocks ne "axi_clk")} {
          lappend wrong $chain
        }
      }
    }
    if {$level eq "vlu_bank"} {
      set expected 4
    } else {
      set expected 9
    }
    verdict scan_chains [expr {[llength $inputs] == $expected && ![llength $wrong] && $on_chains == $scan_flops}] \
      "[llength $inputs] chains holding $on_chains of $scan_flops scan flops, wrong [lsort -unique $wrong]" \
      "$expected chains, each to its own scan_out and one clock, every scan flop on one"
  }
}

# SUMMARY
puts "check_floorplan $level: $failures failed, $skips skipped"
if {$failures > 0} {
  exit 1
}
exit 0
