# CLOCK WIRES
# The trees run on M4 to M7 under the trunk's spacing rule. The model takes the figures of the extracted trunk: on the route of commit a03cb8a, the 13 two-pin BUFx16f trunk nets over 20 um had 0.01535 kohm and 0.1156 fF per um of their pins' span. The platform's M5 figures (0.0193 and 0.1716), used before, put the top's clk registers 126 ps later than extraction did (929.4 against 802.8 ps at SS), and the groups balanced on them spread over 160 ps once routed (678 to 840 ps), where the fitted figures read the same route within 41 ps a group and the register mean within 13 ps.
set_wire_rc -clock -resistance 1.535e-02 -capacitance 1.156e-01

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# BANK LATENCY
# The mean arrival at the bank's registers from its clock pin at the slow corner, which the abstract stage writes beside the slow view. The midpoint of the view's shortest and longest clock tree paths was used before; the shortest path ends at a clock gate, so that midpoint fell about 17 ps short of the registers' mean.
set file [open $block_views/vlu_bank_SS.latency]
set bank_latency [string trim [read $file]]
close $file
if {![string is double -strict $bank_latency]} {
  utl::error FLW 67 "no bank latency in $block_views/vlu_bank_SS.latency"
}
utl::info FLW 60 [format "bank latency %.1f ps from its clock pin to its registers" $bank_latency]

# CLOCK GATES
# Their registers' pins are kept for the balance below. The tree builder moves each gate to the middle of its registers.
set gate_registers {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set pins {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  dict set gate_registers [$inst getName] $pins
}

# SINKS
# Every sink leaves the clock port's net: the banks' clock pins, the clock gates and the free registers. The trunk and spines below are built in their place.
set clock_net [[$block findBTerm clk] getNet]
set bank_pins {}
set gate_pins {}
set register_pins {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend bank_pins $iterm
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gate_pins $iterm
  } else {
    lappend register_pins $iterm
  }
  $iterm disconnect
}
set bank_pins [lsort -command {apply {{a b} {expr {[lindex [$a getAvgXY] 2] - [lindex [$b getAvgXY] 2]}}}} $bank_pins]

# A clock buffer at a location in um, driving a new net of its own name.
proc clock_buffer {name cell x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend ::clock_wires $net
  return $net
}

# A straight clock wire from a driver at (x0, y0) to a buffer at (x1, y1), with repeaters at most span um apart.
proc clock_wire {name input x0 y0 x1 y1} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set segments [expr {max(1, int(ceil($length / $::clock_span)))}]
  set net $input
  for {set index 1} {$index < $segments} {incr index} {
    set x [expr {$x0 + ($x1 - $x0) * $index / $segments}]
    set y [expr {$y0 + ($y1 - $y0) * $index / $segments}]
    set net [clock_buffer ${name}_repeater_$index $::trunk_cell $x $y $net]
  }
  return [clock_buffer $name $::trunk_cell $x1 $y1 $net]
}

# A spine along x from a driver at height y: a buffer at the middle of the targets, which splits them into halves, down to one buffer at each target. Both halves of a node have wires of the same length, so every target is reached through the same number of buffers and the same wire. Returns the net of each target.
proc clock_spine {name input x y targets} {
  set middle [expr {([lindex $targets 0] + [lindex $targets end]) / 2.0}]
  set net [clock_wire $name $input $x $y $x $middle]
  if {[llength $targets] == 1} {
    return [list $net]
  }
  set half [expr {[llength $targets] / 2}]
  return [concat [clock_spine ${name}_0 $net $x $middle [lrange $targets 0 [expr {$half - 1}]]] \
    [clock_spine ${name}_1 $net $x $middle [lrange $targets $half end]]]
}

set clock_wires {}
set clock_span 120.0
set trunk_cell BUFx16f_ASAP7_75t_L

# Geometry of the column
set bank_x [expr {[[[[lindex $bank_pins 0] getInst] getBBox] xMin] / double($dbu)}]
set bank_east [expr {[[[[lindex $bank_pins 0] getInst] getBBox] xMax] / double($dbu)}]
set core [$block getCoreArea]
set bank_levels [lmap pin $bank_pins {expr {[lindex [$pin getAvgXY] 2] / double($dbu)}}]
set middle [expr {([lindex $bank_levels 0] + [lindex $bank_levels end]) / 2.0}]

# TRUNK
# A strong buffer under the north clock pin, and a trunk straight down the west strip to the hub at mid-height of the column.
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set trunk_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set trunk_top [expr {[$port_box yMin] / double($dbu) - 2.0}]
set root [clock_buffer clock_root $trunk_cell $trunk_x $trunk_top $clock_net]
set hub [clock_wire clock_hub $root $trunk_x $trunk_top $trunk_x $middle]

# BANK SPINE
# Beside the banks' west edges, with a buffer at each bank's clock pin.
set bank_spine_x [expr {$bank_x - 3.0}]
set taps [clock_spine clock_bank $hub $bank_spine_x $middle $bank_levels]
foreach tap $taps pin $bank_pins {
  $pin connect $tap
}

# REGISTER SPINE
# It runs up the middle of the column over the banks, on the layers above them, with its buffers in the channels. Its leaves stand in every other channel, from the one above bank 0, and each drives two ribs of the same length through its channel: one to the west strip and one to the east strip, so that both strips are reached through the same buffers and wire. The top leaf drives a third rib of about that length up into the north band. Each rib ends in a feed buffer. Clock gates hang on the nearest feed, and the free registers on a region buffer beside it, so that every group of registers has an entry of its own for the balance below. The region buffers' nets are the tree builder's roots.
set channel_levels {}
set banks [lmap pin $bank_pins {$pin getInst}]
for {set index 0} {$index + 1 < [llength $banks]} {incr index 2} {
  set below [expr {[[[lindex $banks $index] getBBox] yMax] / double($dbu)}]
  set above [expr {[[[lindex $banks [expr {$index + 1}]] getBBox] yMin] / double($dbu)}]
  lappend channel_levels [expr {($below + $above) / 2.0}]
}
set register_spine_x [expr {($bank_x + $bank_east) / 2.0}]
set west_x [expr {([$core xMin] / double($dbu) + $bank_x) / 2.0}]
set east_x [expr {($bank_east + [$core xMax] / double($dbu)) / 2.0}]
set column_top [expr {[[[lindex $banks end] getBBox] yMax] / double($dbu)}]
set north_y [expr {($column_top + [$core yMax] / double($dbu)) / 2.0}]

# The name of the place nearest to a pin, from a list of {name x y} in um.
proc nearest {iterm places} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  set best {}
  set distance {}
  foreach place $places {
    lassign $place name place_x place_y
    set here [expr {abs($x / double($dbu) - $place_x) + abs($y / double($dbu) - $place_y)}]
    if {$distance eq {} || $here < $distance} {
      set best $name
      set distance $here
    }
  }
  return $best
}

# Sink assignment
set places {}
for {set index 0} {$index < [llength $channel_levels]} {incr index} {
  set height [lindex $channel_levels $index]
  lappend places [list west_$index $west_x $height] [list east_$index $east_x $height]
}
set north_xs {}
foreach pin $register_pins {
  lassign [$pin getAvgXY] found x y
  if {$y / double($dbu) > $column_top} {
    lappend north_xs [expr {$x / double($dbu)}]
  }
}
if {[llength $north_xs]} {
  set north_x [expr {([tcl::mathfunc::min {*}$north_xs] + [tcl::mathfunc::max {*}$north_xs]) / 2.0}]
  lappend places [list north $north_x $north_y]
}
set register_sinks {}
foreach pin $register_pins {
  dict lappend register_sinks [nearest $pin $places] $pin
}
set gate_sinks {}
foreach pin $gate_pins {
  dict lappend gate_sinks [nearest $pin $places] $pin
}

# A rib from a spine leaf to a feed buffer, with the clock gates of its place and a region buffer for its free registers.
proc clock_rib {place input x0 y0 x1 y1} {
  set feed [clock_wire clock_feed_$place $input $x0 $y0 $x1 $y1]
  if {[dict exists $::gate_sinks $place]} {
    foreach pin [dict get $::gate_sinks $place] {
      $pin connect $feed
    }
  }
  if {[dict exists $::register_sinks $place]} {
    set region [clock_buffer clock_region_$place $::trunk_cell $x1 [expr {$y1 + 1.0}] $feed]
    foreach pin [dict get $::register_sinks $place] {
      $pin connect $region
    }
    lappend ::regions $region
  }
}

proc wanted {place} {
  return [expr {[dict exists $::gate_sinks $place] || [dict exists $::register_sinks $place]}]
}

set leaves [clock_spine clock_register $hub $register_spine_x $middle $channel_levels]
set regions {}
for {set index 0} {$index < [llength $leaves]} {incr index} {
  set leaf [lindex $leaves $index]
  set height [lindex $channel_levels $index]
  if {[wanted west_$index]} {
    clock_rib west_$index $leaf $register_spine_x $height $west_x $height
  }
  if {[wanted east_$index]} {
    clock_rib east_$index $leaf $register_spine_x $height $east_x $height
  }
  if {$index == [llength $leaves] - 1 && [wanted north]} {
    clock_rib north $leaf $register_spine_x $height $north_x $north_y
  }
}

# Spine buffers that drive nothing are taken out again, leaf first.
set removed 1
while {$removed} {
  set removed 0
  foreach net $clock_wires {
    if {[llength [$net getITerms]] != 1} continue
    set driver [[lindex [$net getITerms] 0] getInst]
    set clock_wires [lsearch -all -inline -not -exact $clock_wires $net]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set removed 1
    break
  }
}

# NON-DEFAULT RULE
# The trunk, spines and ribs get double spacing at the minimum width. The deck forbids widths of an even multiple of the minimum on M4 to M7 (M4.W.3, M6.W.2): double-width trunk wires gave 2,135 sign-off markers and 678 rect-only router markers that no pass removed.
create_ndr -name clock_trunk -width {*1} -spacing {*2}
foreach net $clock_wires {
  if {$net in $regions} continue
  assign_ndr -ndr clock_trunk -net [$net getName]
}
detailed_placement

set region_registers {}
foreach net $regions {
  dict set region_registers [$net getName] [lmap pin [$net getITerms] {if {![$pin isInputSignal]} continue; format "%s/%s" [[$pin getInst] getName] [[$pin getMTerm] getName]}]
}

# INPUT REGISTER BRANCHES
# An input register's hold time needs a delay of about a tenth of the tree's latency after its port, because the port's budget counts from the mean arrival with no common path to share. Hold repair puts that delay on the net that the register shares with the port's logic, and so on the logic's setup path too. Wherever a net of an input port's buffers feeds both registers and logic, the registers get a buffer of their own, and the hold delay then lands on that branch alone.
set branch_cell [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set branch_count 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getSigType] eq "CLOCK" || [$port getName] in {clk axi_clk scan_en}} continue
  set nets [list [$port getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set registers {}
    set logic 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|HB)} [$master getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[regexp {^(SDF|DFF)} [$master getName]] && [[$iterm getMTerm] getName] eq "D"} {
        lappend registers $iterm
      } else {
        set logic 1
      }
    }
    if {!$logic || ![llength $registers]} continue
    set xs [lmap iterm $registers {lindex [$iterm getAvgXY] 1}]
    set ys [lmap iterm $registers {lindex [$iterm getAvgXY] 2}]
    set branch [odb::dbInst_create $block $branch_cell input_register_branch_$branch_count]
    set branch_net [odb::dbNet_create $block input_register_branch_$branch_count]
    [$branch findITerm A] connect $net
    [$branch findITerm Y] connect $branch_net
    foreach iterm $registers {
      $iterm disconnect
      $iterm connect $branch_net
    }
    $branch setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $branch setPlacementStatus PLACED
    incr branch_count
  }
}
utl::info FLW 66 "$branch_count input register branches"
detailed_placement

# LEAF TREES
# The tree builder builds the region nets, the clock gates' outputs and the AXI clock, and leaves the trunk, spines and ribs as they are.
set leaf_nets [lmap net $regions {$net getName}]
foreach gate [dict keys $gate_registers] {
  lappend leaf_nets [[[[$block findInst $gate] findITerm GCLK] getNet] getName]
}
lappend leaf_nets [[[$block findBTerm axi_clk] getNet] getName]
# The store bus gate's registers stand beside the banks that they feed, over 600 um of the west strip. Unbounded clusters put leaves 180 um apart on one buffer (127 ps of clock slew at TT on the route of commit abadb78), so a leaf spans at most 40 um.
clock_tree_synthesis \
  -clk_nets [join $leaf_nets] \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -sink_clustering_max_diameter 40 \
  -sink_clustering_size 20 \
  -balance_levels
set_propagated_clock [all_clocks]

# LEAF SPLIT
# The builder clusters each net's sinks after scaling x and y to the same unit range, and its diameter limit is taken in the shorter span's units. For the tall, narrow register columns here (the store and fill bus registers along the west edge, the steering and result registers beside the banks) the limit therefore binds nothing, and leaves came out up to 220 um tall, with 60 fF and 4.6 kohm of wire: 211 ps of clock slew at TT on the route of commit ea35145, and a port register 70 ps after the register mean. Each leaf whose registers span more than leaf_span is cut along its longer side into runs of at most that length. The run nearest the leaf buffer keeps it, and each other run gets a copy of the buffer on the same input net, at the run's centre, so that no level is added.
set leaf_span 40.0
proc split_leaves {span} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$span * $dbu}]
  set split 0
  set added 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || [$input getNet] eq "NULL"} continue
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
    if {[llength $sinks] < 2} continue
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$height >= $width ? 2 : 1}]
    if {max($width, $height) <= $limit} continue
    # Runs along the longer side, each at most the limit long.
    set runs {}
    set run {}
    set start {}
    foreach sink [lsort -integer -index $axis $sinks] {
      set here [lindex $sink $axis]
      if {$start ne {} && $here - $start > $limit} {
        lappend runs $run
        set run {}
        set start {}
      }
      if {$start eq {}} {
        set start $here
      }
      lappend run $sink
    }
    lappend runs $run
    # The run nearest the buffer keeps it.
    lassign [$output getAvgXY] found bx by
    set keep 0
    set nearest {}
    set index 0
    foreach run $runs {
      set cx [expr {[tcl::mathop::+ {*}[lmap sink $run {lindex $sink 1}]] / double([llength $run])}]
      set cy [expr {[tcl::mathop::+ {*}[lmap sink $run {lindex $sink 2}]] / double([llength $run])}]
      set distance [expr {abs($cx - $bx) + abs($cy - $by)}]
      if {$nearest eq {} || $distance < $nearest} {
        set nearest $distance
        set keep $index
      }
      incr index
    }
    set master [$inst getMaster]
    set index 0
    foreach run $runs {
      if {$index != $keep} {
        set name "[$inst getName]_split_$index"
        set copy [odb::dbInst_create $block $master $name]
        set copy_net [odb::dbNet_create $block "[$net getName]_split_$index"]
        $copy_net setSigType CLOCK
        if {[$net getNonDefaultRule] ne "NULL"} {
          $copy_net setNonDefaultRule [$net getNonDefaultRule]
        }
        [$copy findITerm A] connect [$input getNet]
        [$copy findITerm Y] connect $copy_net
        foreach sink $run {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $copy_net
        }
        set cx [expr {[tcl::mathop::+ {*}[lmap sink $run {lindex $sink 1}]] / double([llength $run])}]
        set cy [expr {[tcl::mathop::+ {*}[lmap sink $run {lindex $sink 2}]] / double([llength $run])}]
        $copy setLocation [expr {round($cx - [$master getWidth] / 2)}] [expr {round($cy - [$master getHeight] / 2)}]
        $copy setPlacementStatus PLACED
        incr added
      }
      incr index
    }
    incr split
  }
  utl::info FLW 88 "leaf split: $split leaves over $span um, $added buffers added"
}
split_leaves $leaf_span
detailed_placement
estimate_parasitics -placement

# CLOCK GATE ENABLES
# A gate's clock arrives about 200 ps ahead of its registers, and the gates of the input registers take their enables straight from the west-edge ports, up to 200 um away after the builder's move. An enable that comes from more than 50 um away gets a buffer halfway, which keeps its slew and the gate's setup time down.
foreach gate [dict keys $gate_registers] {
  set enable [[$block findInst $gate] findITerm ENA]
  set driver [[$enable getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [$enable getAvgXY] found x y
  lassign [$driver getAvgXY] found driver_x driver_y
  if {abs($x - $driver_x) + abs($y - $driver_y) < 50 * $dbu} continue
  insert_buffer -net [get_nets [[$enable getNet] getName]] -load_pins [get_pins $gate/ENA] -buffer_cell BUFx4_ASAP7_75t_L \
    -location [list [expr {($x + $driver_x) / 2.0 / $dbu}] [expr {($y + $driver_y) / 2.0 / $dbu}]] -buffer_name clock_enable
}
detailed_placement
estimate_parasitics -placement

# BALANCE
# The builder balances each net's own tree, but not the trees against each other. Each group of registers, a region's free registers or a clock gate's, gets delay cells at its entry until its mean arrival is within a few ps of the latest group's. Arrivals are the slow corner's late ones.
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Delay cells in front of an entry pin to fill a gap in ps, each time the cell that leaves the smallest rest, while that is smaller than the gap. Each cell's delay was measured once in place.
proc delay_chain {entry gap} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[sta::sta_to_db_pin [get_pins $entry]] getAvgXY] found x y
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set count 0
  while 1 {
    set best {}
    set rest [expr {abs($gap)}]
    foreach {cell delay} $::delay_cells {
      if {abs($gap - $delay) < $rest} {
        set best $cell
        set rest [expr {abs($gap - $delay)}]
      }
    }
    if {$best eq {}} {
      return $count
    }
    insert_buffer -load_pins [get_pins $entry] -buffer_cell $best -location $location -buffer_name clock_delay
    set gap [expr {$gap - [dict get $::delay_cells $best]}]
    incr count
  }
}

# The delay of each candidate, from about 15 ps to 85 ps at the slow corner, is measured on the first clock gate's entry.
set delay_cells {}
set probe [lindex [dict keys $gate_registers] 0]
set probe_pins [dict get $gate_registers $probe]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set before [mean_arrival $probe_pins]
foreach cell {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L} {
  set delay [insert_buffer -load_pins [get_pins $probe/CLK] -buffer_cell $cell -buffer_name clock_probe]
  estimate_parasitics -placement
  lappend delay_cells $cell [expr {[mean_arrival $probe_pins] - $before}]
  remove_buffers [list $delay]
  estimate_parasitics -placement
}
utl::info FLW 61 "delay cells in ps: $delay_cells"

set groups {}
dict for {name pins} $region_registers {
  dict set groups $name/A $pins
}
dict for {gate pins} $gate_registers {
  dict set groups $gate/CLK $pins
}
set latest 0.0
dict for {entry pins} $groups {
  set latest [expr {max($latest, [mean_arrival $pins])}]
}
for {set pass 0} {$pass < 4} {incr pass} {
  set count 0
  dict for {entry pins} $groups {
    incr count [delay_chain $entry [expr {$latest - [mean_arrival $pins]}]]
  }
  if {!$count} break
  estimate_parasitics -placement
}
dict for {entry pins} $groups {
  utl::info FLW 64 [format "%s: mean arrival %.1f ps, latest group %.1f ps" $entry [mean_arrival $pins] $latest]
}
detailed_placement
estimate_parasitics -placement

# BANKS AGAINST REGISTERS
# The banks' clock pins lead the top's registers by the bank's own latency, late-derated like the arrivals, and by bank_lead besides. Whichever side is early gets a delay chain at its spine's root.
# On the route of commit abadb78 at SS, the paths into the banks kept at least +140 ps and the paths out of them to the steering registers missed by up to 64.7 ps, with the bank registers 55 ps after the top's. Bank registers 30 ps before the top's would leave both sides about 37 ps.
# On the route of commit a03cb8a, the fitted clock wire model above read the lead 10 ps longer than extraction (339.7 against 329.3 ps), so the target adds those 10 ps. The 64 ps added before were measured against the platform's wire model, which read the same lead 60 ps too long.
set bank_lead [expr {30.0 + 10.0}]
set all_registers [concat {*}[dict values $groups]]
set bank_names [lmap pin $bank_pins {format "%s/%s" [[$pin getInst] getName] [[$pin getMTerm] getName]}]
set wanted [expr {1.05 * $bank_latency + $bank_lead}]
for {set pass 0} {$pass < 4} {incr pass} {
  set lead [expr {[mean_arrival $all_registers] - [mean_arrival $bank_names]}]
  if {$lead > $wanted} {
    set count [delay_chain clock_bank/A [expr {$lead - $wanted}]]
  } else {
    set count [delay_chain clock_register/A [expr {$wanted - $lead}]]
  }
  if {!$count} break
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
utl::info FLW 62 [format "clk: registers %.1f ps, bank clock pins %.1f ps, bank latency %.1f ps" \
  [mean_arrival $all_registers] [mean_arrival $bank_names] $bank_latency]

# AXI CLOCK DELAY
# The AXI clock reaches only the register block, so its tree comes out far shorter than the core clock's. A delay chain beside its pin brings its registers to the core clock's mean arrival, so that the paths between the two clocks see no skew.
set axi_net [get_nets [[[$block findBTerm axi_clk] getNet] getName]]
set axi_root [get_full_name [get_pins -of_objects $axi_net -filter "direction == input"]]
set axi_registers [lmap pin [all_registers -clock axi_clk -clock_pins] {get_full_name $pin}]
for {set pass 0} {$pass < 4} {incr pass} {
  if {![delay_chain $axi_root [expr {[mean_arrival $all_registers] - [mean_arrival $axi_registers]}]]} break
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
utl::info FLW 63 [format "mean arrival at the slow corner: clk %.1f ps, axi_clk %.1f ps" [mean_clock_arrival clk SS] [mean_clock_arrival axi_clk SS]]

# SCAN ORDER
# The scan stage strings each chain's flops by place alone, and the chain then changes from one clock gate's tree to another's at almost every flop. Each such hop meets the derate on both trees' separate branches, about 15 ps at the fast corner, and needs a hold buffer. Each chain therefore keeps its flops, its head and its last flop, and is strung again leaf by leaf: leaves in order of nearness from the chain's first flop, and within a leaf the flops in order of nearness. Repair buffers left without a load are removed, and the chain report is written again in the new order.
proc nearest_first {items start} {
  set order {}
  lassign $start x y
  while {[llength $items]} {
    set best 0
    set distance {}
    for {set index 0} {$index < [llength $items]} {incr index} {
      lassign [lindex $items $index] name item_x item_y
      set here [expr {abs($item_x - $x) + abs($item_y - $y)}]
      if {$distance eq {} || $here < $distance} {
        set best $index
        set distance $here
      }
    }
    lassign [lindex $items $best] name x y
    lappend order $name
    set items [lreplace $items $best $best]
  }
  return $order
}

set file [open $out/reports/scan_chains.txt]
set report_lines [split [read $file] "\n"]
close $file
set chain_headers {}
set chain_orders {}
foreach line $report_lines {
  if {[regexp {^chain ([0-9]+) } $line -> chain]} {
    dict set chain_headers $chain $line
    dict set chain_orders $chain {}
  } elseif {[string match "  *" $line]} {
    dict lappend chain_orders $chain [lindex [split [string trim $line] " "] 0]
  }
}

# The flop whose scan input comes from outside the chain's own flops, through any buffers, is its head. A chain report rewritten by an earlier run of this stage then still finds it.
proc scan_source {inst} {
  set driver [[[$inst findITerm SI] getNet] getFirstOutput]
  while {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  if {$driver eq "NULL"} {
    return {}
  }
  return [[$driver getInst] getName]
}

dict for {chain names} $chain_orders {
  set insts [lmap name $names {$block findInst $name}]
  set last [lindex $insts end]
  set heads [lmap inst $insts {if {[scan_source $inst] in $names} continue; set inst}]
  if {[llength $heads] != 1} {
    utl::error FLW 65 "scan chain $chain has [llength $heads] heads in the database"
  }
  set insts [concat $heads [lsearch -all -inline -not -exact $insts [lindex $heads 0]]]
  set leaves {}
  foreach inst [lsearch -all -inline -not -exact $insts $last] {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set leaf_places {}
  dict for {leaf members} $leaves {
    set xs [lmap inst $members {lindex [$inst getLocation] 0}]
    set ys [lmap inst $members {lindex [$inst getLocation] 1}]
    lappend leaf_places [list $leaf [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]]
  }
  set point [[lindex $insts 0] getLocation]
  set order {}
  foreach leaf [nearest_first $leaf_places $point] {
    set members [lmap inst [dict get $leaves $leaf] {concat [list $inst] [$inst getLocation]}]
    set members [nearest_first $members $point]
    lappend order {*}$members
    set point [[lindex $members end] getLocation]
  }
  lappend order $last

  # Restitch
  set net [[[lindex $insts 0] findITerm SI] getNet]
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne $net} {
      $scan_input disconnect
      $scan_input connect $net
    }
    set net [[$inst findITerm QN] getNet]
  }
  dict set chain_orders $chain [lmap inst $order {$inst getName}]
}

# Buffers that the scan stage's repair put on old hops, now without a load
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    if {[llength [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]]} continue
    if {[$net getSigType] eq "CLOCK"} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
}

set report [open $out/reports/scan_chains.txt w]
dict for {chain names} $chain_orders {
  set wire 0.0
  set previous {}
  foreach name $names {
    set here [[$block findInst $name] getLocation]
    if {[llength $previous]} {
      set wire [expr {$wire + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
    }
    set previous $here
  }
  regsub {wire_um [0-9]+} [dict get $chain_headers $chain] [format "wire_um %.0f" [expr {$wire / $dbu}]] header
  puts $report $header
  foreach name $names {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    puts $report [format "  %s %s %.3f %.3f" $name [[$inst getMaster] getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}
close $report
detailed_placement
estimate_parasitics -placement

# SCAN INPUT HOLD
# Every scan input short of 45 ps of hold slack gets a delay cell of its own, chosen on placement estimates in one pass, and the scan inputs of the banks count too. The flow's own pass at global route (30 ps) measures each pin on global-route wires, and there every cell it added re-routed the whole top globally: on the run of commit 763285b it had not finished after 35 minutes. Done here, it leaves that pass only the pins that the routed wires move.
source flow/vlu/delay_cells.tcl
set scan_hold_cells [dict keys $delay_cell_table]
set scan_hold_margin 45.0
set scan_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == SI"]
set scan_inputs [concat $scan_inputs [get_pins -quiet -filter "direction == input" u_bank*/scan_in*]]
set plan {}
foreach pin $scan_inputs {
  set hold [get_property $pin slack_min]
  if {$hold eq "INF" || $hold >= $scan_hold_margin} continue
  set gap [expr {$scan_hold_margin - $hold}]
  set setup [get_property $pin slack_max]
  if {$setup ne "INF" && $setup < 2 * $gap + $scan_hold_margin} continue
  lappend plan [get_full_name $pin] [lindex $scan_hold_cells [expr {min(3, int($gap / 15.0))}]]
}
insert_delay_cells $plan scan_hold
utl::info FLW 79 "[expr {[llength $plan] / 2}] delay cells at scan inputs for a hold margin of $scan_hold_margin ps"
detailed_placement
estimate_parasitics -placement

# REGISTER INPUT HOLD
# Input budgets count from the reference register's late clock, and hold ends at the capture register's early one, so the 5% derates on the tree alone ask about 70 ps of every input path against a -min of 0. The flow's hold repair buffered the input nets ahead of their fanout, and on the run of commit 5ee2403 an HB4 on req0_set[1] drove 15 loads, its long paths among them (-167.5 ps setup after the tree). Every register data pin short of the margin therefore gets delay cells of its own, where its setup slack covers twice the delay. The cells are not marked dont_touch, since the flow's hold repair then stops on their drivers (RSZ-3009, no loads to buffer).
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints flow/$level/func.sdc
set data_hold_cells [dict keys $delay_cell_table]
set data_hold_delays [dict values $delay_cell_table]
set data_hold_margin 20.0
set data_pins [get_pins -of_objects [all_registers -cells] -filter "name == D"]
set data_hold_count 0
for {set pass 0} {$pass < 3} {incr pass} {
  set plan {}
  foreach pin $data_pins {
    set hold [get_property $pin slack_min]
    if {$hold eq "INF" || $hold >= $data_hold_margin} continue
    set gap [expr {$data_hold_margin - $hold}]
    set setup [get_property $pin slack_max]
    set choice 3
    foreach delay $data_hold_delays index {0 1 2 3} {
      if {$delay >= $gap} {
        set choice $index
        break
      }
    }
    if {$setup ne "INF" && $setup < 2 * [lindex $data_hold_delays $choice] + $data_hold_margin} continue
    lappend plan [get_full_name $pin] [lindex $data_hold_cells $choice]
  }
  if {![llength $plan]} break
  insert_delay_cells $plan data_hold
  incr data_hold_count [expr {[llength $plan] / 2}]
  estimate_parasitics -placement
}
utl::info FLW 80 "$data_hold_count delay cells at register data pins for a hold margin of $data_hold_margin ps"
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
# The clock stage repairs setup and hold with the level's own script (see that file).
set clock_timing_script flow/vlu/timing_repair.tcl
