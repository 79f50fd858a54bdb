# ECO STATE
# The stages that change a routed database (the eco stage, and the round on a routed result) note each net's pins and each cell's master and place before they change anything, lock the cells that they left alone while the new and resized ones are legalized, and afterwards take the wires off every net whose pins changed or whose cells are new, resized or moved, so that only those nets are routed again.
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {concat [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}

proc eco_snapshot {} {
  set block [ord::get_db_block]
  set ::eco_pins [dict create]
  foreach net [$block getNets] {
    dict set ::eco_pins [$net getName] [net_pins $net]
  }
  set ::eco_places [dict create]
  foreach inst [$block getInsts] {
    dict set ::eco_places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}

# Whether a cell stood in the snapshot with the master that it has now.
proc eco_same_master {inst} {
  set name [$inst getName]
  expr {[dict exists $::eco_places $name] && [lindex [dict get $::eco_places $name] 0] eq [[$inst getMaster] getName]}
}

# Locks every placed cell that keeps its master, and returns them for eco_unlock.
proc eco_lock_unchanged {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[eco_same_master $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc eco_unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Takes the wires off every signal net whose pins changed or one of whose cells is new, resized or moved, and returns how many nets of more than one pin are left without wires.
proc eco_unroute_changed {} {
  set touched 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set redo [expr {![dict exists $::eco_pins $name] || [dict get $::eco_pins $name] ne [net_pins $net]}]
    if {!$redo} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set now [list [[$inst getMaster] getName] [$inst getLocation]]
        if {![dict exists $::eco_places [$inst getName]] || [dict get $::eco_places [$inst getName]] ne $now} {
          set redo 1
          break
        }
      }
    }
    if {$redo && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr touched
    }
  }
  return $touched
}

# RESIZED CELLS ON LONG NETS
# A repair on routed wires times a resized cell with the wires that its nets had, but the resized cell's nets lose those wires and are routed again, and a long net's new route need not be what was timed. On the top built from commit bd19ba8 the eco stage's setup repair made one change of size: rebuffer39027 (BUFx10 to BUFx12f), which drives the 138.6 um enable of the result queue's g_buffer[0] row gate, timed on the old wire (-12.8 to -0.8 ps in flow terms). Its new route ran on the same layers with 66 VIA67 and 24 VIA56 where the old one had 30 and 4, and the enable read -26.8 ps in flow terms. Each cell that a timing repair resized therefore takes the master that it had before the repair back when one of its nets spans more than span um between its pins (2,885 of the top's nets at that build spanned more than 100 um). Returns the names of those cells.
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] < 2} {
    return 0
  }
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# The master of each cell, taken before a repair, for eco_restore_long_nets.
proc eco_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc eco_restore_long_nets {span masters} {
  set block [ord::get_db_block]
  set limit [expr {$span * [$block getDbUnitsPerMicron]}]
  set restored {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] eq [[$inst getMaster] getName]} {
      continue
    }
    set longest 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        set longest [expr {max($longest, [net_span $net])}]
      }
    }
    if {$longest > $limit} {
      $inst swapMaster [[ord::get_db] findMaster [dict get $masters $name]]
      lappend restored $name
    }
  }
  return $restored
}
