set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

# OUTLINE
# The core is sized from the netlist. Each flop counts at its scan twin's size, since scan swaps every flop before placement.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQN(x[0-9])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> drive flavour]} {
    set master [$db findMaster SDFH${drive}_$flavour]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set site [[$db findMaster $hold_buffer] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_height [expr {ceil(sqrt($core_area / $core_aspect) / $row_height) * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
puts [format "cells %.1f um2, macros %.1f um2, core %.2f x %.2f um" $cell_area $macro_area $core_width $core_height]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# SRAM ROW
# The SRAMs stand along the north edge in byte order from west to east, flush with the north-east corner of the core, so that no short rows are left beside them. Their pins face west into a channel each.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
set sram_master [[$block findInst [lindex $srams 0]] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]

# Channel width
# Room for the hold buffers of every SRAM input at the channel's density, and one vertical M3 or M5 track at half use for each SRAM pin.
set sram_inputs 0
set sram_pins 0
foreach mterm [$sram_master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  incr sram_pins
  if {[$mterm getIoType] eq "INPUT" && [$mterm getName] ne "clk"} {
    incr sram_inputs
  }
}
set buffer [$db findMaster $hold_buffer]
set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight] / ($dbu * $dbu)}]
set buffer_room [expr {$sram_hold_buffers * $sram_inputs * $buffer_area / ($sram_height * $sram_channel_density)}]
set m3_tracks [expr {double($dbu) / [[$tech findLayer M3] getPitch]}]
set m5_tracks [expr {double($dbu) / [[$tech findLayer M5] getPitch]}]
set track_room [expr {$sram_pins / (0.5 * ($m3_tracks + $m5_tracks))}]
set channel [expr {ceil(($buffer_room + $track_room) / $site_width) * $site_width}]
puts [format "SRAM channel %.2f um: hold buffers %.2f, pin tracks %.2f" $channel $buffer_room $track_room]

# Placement
# The row's y is on the M4 track grid, so that the SRAM pins sit on tracks.
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
set m4_pitch [expr {[[$tech findLayer M4] getPitch] / double($dbu)}]
set sram_y [expr {floor(($core_top - $sram_height) / $m4_pitch) * $m4_pitch}]
set count [llength $srams]
for {set index 0} {$index < $count} {incr index} {
  set x [expr {$core_right - ($count - $index) * $sram_width - ($count - 1 - $index) * $channel}]
  set x [expr {floor($x / $site_width) * $site_width}]
  place_macro -macro_name [lindex $srams $index] -location [list $x $sram_y] -orientation R0 -exact
  [$block findInst [lindex $srams $index]] setPlacementStatus FIRM
}

# Channel blockages
# The global placer keeps logic out of the channels, which stay for the SRAM pin wires and the hold buffers added after the clock tree. Legalization and repair may still use them.
for {set index 0} {$index < $count} {incr index} {
  set inst [$block findInst [lindex $srams $index]]
  set west [expr {[[$inst getBBox] xMin] / double($dbu)}]
  create_blockage -region [list [expr {$west - $channel}] $sram_y $west $core_top] -soft
}

# Upper west region
# Logic west of the SRAM row and above its bottom would reach the SRAM pins across the SRAMs, where only M5 is open. The global placer leaves this region to the input registers of the west pins beside it.
set sram_row_west [expr {[[[$block findInst [lindex $srams 0]] getBBox] xMin] / double($dbu)}]
create_blockage -region [list [expr {$core_margin + $west_strip}] $sram_y [expr {$sram_row_west - $channel}] $core_top] -soft

# PINS
# Inputs on the west edge and outputs on the east edge, each bus in bit order from south to north. Fill data feeds the SRAM write data below the SRAM row, so it takes the southern part of the west edge. Store data and byte enables, interleaved by byte lane, feed only the store buffer, so their registers can sit beside the SRAM row's west end and reach down. The clock and the commands lie between.
source flow/lib/pins.tcl
set core_bottom $core_margin
set west_pins [bus_ports fill_data]
foreach bus {scan_in scan_en rst_n commit_valid load_valid load_row load_rotate clk fill_valid fill_row store_valid store_row} {
  lappend west_pins {*}[bus_ports $bus]
}
for {set lane 0} {$lane < [llength [bus_ports store_be]]} {incr lane} {
  lappend west_pins {*}[lane_ports store_data $lane 8] {*}[lane_ports store_be $lane 1]
}
place_edge_pins west $pin_layer $west_pins $core_bottom $core_top

# The SRAM row closes the east edge above its bottom, so the outputs stay below it.
set data_bits [bus_ports rd_data]
set half [expr {[llength $data_bits] / 2}]
set east_pins [concat [lrange $data_bits 0 [expr {$half - 1}]] [bus_ports rd_valid] [bus_ports scan_out] [lrange $data_bits $half end]]
place_edge_pins east $pin_layer $east_pins $core_bottom [expr {$sram_y - $sram_halo}]

# TAPS
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $sram_halo \
  -halo_width_y $sram_halo

# POWER GRID
# M1 rails under the rows, with M3 and M5 straps across them. M3 and M5 both run north to south, so each joins the rails by its own via stacks, and the M5 straps sit midway between the M3 straps. An M3-M5 overlap would need a via array along the whole strap, whose M4 landing would close M4 to west-east wires. The M5 straps are the block's supply pins and also pick up the SRAMs' M4 supply bars.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M3 -width [dict get $m3_strap width] -spacing [dict get $m3_strap spacing] -pitch [dict get $m3_strap pitch] -offset [dict get $m3_strap offset]
add_pdn_stripe -grid core -layer M5 -width [dict get $m5_strap width] -spacing [dict get $m5_strap spacing] -pitch [dict get $m5_strap pitch] -offset [dict get $m5_strap offset] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M3}
add_pdn_connect -grid core -layers {M1 M5}

define_pdn_grid -name sram -macro -cells [$sram_master getName] -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
add_pdn_connect -grid sram -layers {M4 M5}
pdngen

# SRAM supply landings
# The M5 straps land on the SRAMs' 96 nm M4 supply bars with two rows of cuts and an M4 shape as tall as the bar. The deck forbids M4 widths that are an even multiple of 24 nm (M4.W.3), and at the top, where the SRAMs have no layout, that shape stands alone. Each such via gets one row of cuts in a 72 nm landing, which stays inside the bar.
set m4_pitch_unit [expr {round(0.024 * $dbu)}]
set landing [expr {round(0.072 * $dbu)}]
foreach via [$block getVias] {
  if {![$via hasParams] || [[$via getBottomLayer] getName] ne "M4"} continue
  set params [$via getViaParams]
  set height [expr {[$params getNumCutRows] * [$params getYCutSize] + ([$params getNumCutRows] - 1) * [$params getYCutSpacing] + 2 * [$params getYBottomEnclosure]}]
  if {$height % (2 * $m4_pitch_unit) != 0} continue
  $params setNumCutRows 1
  $params setYBottomEnclosure [expr {($landing - [$params getYCutSize]) / 2}]
  $params setYTopEnclosure 0
  $via setViaParams $params
  utl::info FLW 68 "[$via getName]: M4 landing [expr {$height / double($dbu)}] um made [expr {$landing / double($dbu)}] um"
}
