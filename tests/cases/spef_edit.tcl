lassign $argv input output net action node
if {$action eq ""} {
  puts stderr "usage: spef_edit.tcl INPUT OUTPUT NET|- drop|FACTOR ?NODE?"
  exit 2
}

# Names may stand in a name map, as *N, in nets and in nodes alike.
proc plain {name} {
  if {[regexp {^(\*[0-9]+)(:.*)?$} $name -> key rest] && [dict exists $::names $key]} {
    return [dict get $::names $key]$rest
  }
  return $name
}

set file [open $input]
set lines [split [read $file] \n]
close $file
set names {}
foreach line $lines {
  if {[regexp {^(\*[0-9]+) (\S+)$} $line -> key name]} {
    dict set names $key $name
  }
}

# With the net given as -, the net is the one whose connections hold the node.
if {$net eq "-"} {
  set current ""
  foreach line $lines {
    if {[regexp {^\*D_NET (\S+)} $line -> name]} {
      set current [plain $name]
    } elseif {[regexp {^\*[IP] (\S+)} $line -> pin] && [plain $pin] eq $node} {
      set net $current
      break
    }
  }
}

# The named net's section is left out, or the resistors in it, or those that touch the node, are scaled.
set found 0
set changed 0
set inside 0
set section ""
set kept {}
foreach line $lines {
  if {[regexp {^\*D_NET (\S+)} $line -> name]} {
    set inside [expr {[plain $name] eq $net}]
    set section ""
    incr found $inside
  } elseif {[string match {\*END*} $line] && $inside} {
    set inside 0
    if {$action eq "drop"} continue
  }
  if {$inside && $action eq "drop"} {
    continue
  }
  if {$inside && [regexp {^\*RES} $line]} {
    set section res
  } elseif {$inside && [regexp {^\*(CAP|CONN)} $line]} {
    set section other
  }
  if {$inside && $section eq "res" && [regexp {^([0-9]+) (\S+) (\S+) (\S+)\s*$} $line -> index from to ohms]} {
    if {$node eq "" || [plain $from] eq $node || [plain $to] eq $node} {
      set line "$index $from $to [expr {$ohms * $action}]"
      incr changed
    }
  }
  lappend kept $line
}
if {$found != 1 || ($action ne "drop" && $changed == 0)} {
  puts stderr "net $net found $found times, $changed resistors changed"
  exit 1
}
set file [open $output w]
puts -nonewline $file [join $kept \n]
close $file
puts "$net: [expr {$action eq "drop" ? "section dropped" : "$changed resistors scaled by $action"}]"
