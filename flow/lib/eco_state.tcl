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
