set corners {SS FF}
source flow/lib/platform.tcl
source flow/lib/report.tcl

# The ECO stages finish their own routed database under a stage name of their own.
# A level whose eco stage ends in a round on the routed wires names that round's database in FINISH_SOURCE.
if {![info exists finish_source]} {
  set finish_source [expr {[info exists ::env(FINISH_SOURCE)] ? $::env(FINISH_SOURCE) : "$out/5_2_eco.odb"}]
  set finish_stage finish
}
read_db $finish_source
set_layer_parasitics
set ::clock_tree_built 1
read_constraints flow/$level/func.sdc

# RAIL VIA END-CAPS
# The M2 landing of each M1 rail via array ends exactly 5 nm past its outer V1 cut, which the deck does not count as an end-cap, so a signal V1 on the next M2 track breaks V1.S.3 (30 nm corner to corner). A 6 nm landing puts such a pair under V1.S.4 (27 nm), which its 28.5 nm meets. Only the grid's via definitions change, so no wire is routed again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach via [$block getVias] {
  if {![$via hasParams]} {
    continue
  }
  set params [$via getViaParams]
  if {[[$params getCutLayer] getName] eq "V1"} {
    $params setXTopEnclosure [expr {round(0.006 * $dbu)}]
    $via setViaParams $params
  }
}

# FILL AND SUPPLIES
# global_connect leaves dont_touch cells alone, which left the spare gates' supply pins on no net. They are released around it.
filler_placement $fill_cells
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
check_placement -verbose

source flow/lib/names.tcl

# VIEWS
# The database and the DEF are written before extraction, which rewrites the routed wires that it measures.
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v

# REPORTS ON EXTRACTED WIRES
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $out/6_final.spef
}
report_stage $finish_stage
