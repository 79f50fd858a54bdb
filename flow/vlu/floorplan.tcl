set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

# BANKS
# The instances of the hardened block, in index order from south to north.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
set bank_count [llength $banks]
set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]

# OUTLINE
# One column of banks between the west and east strips, with the north band above it. The bank pitch is a whole number of M4 tracks, so that the pins on every bank's edges sit on the top's M4 tracks.
set site [[$db findMaster $site_cell] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set m4_pitch [expr {[[$tech findLayer M4] getPitch] / double($dbu)}]
set bank_pitch [expr {ceil(($bank_height + $bank_channel) / $m4_pitch) * $m4_pitch}]
set column_height [expr {($bank_count - 1) * $bank_pitch + $bank_height}]
set core_width [expr {ceil(($west_strip + $bank_width + $east_strip) / $site_width) * $site_width}]
set core_height [expr {ceil(($column_height + $m4_pitch + $north_band) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "bank %.2f x %.2f um at a pitch of %.3f um, core %.2f x %.2f um, die %.2f x %.2f um" \
  $bank_width $bank_height $bank_pitch $core_width $core_height $die_width $die_height]

initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# BANK COLUMN
# Bank 0 stands at the south edge of the core. The column's x is on the site grid and on the M5 track pitch, and each bank's y on the M4 track pitch.
set site_dbu [$site getWidth]
set m5_dbu [[$tech findLayer M5] getPitch]
set x_grid $site_dbu
while {$x_grid % $m5_dbu} {
  incr x_grid $site_dbu
}
set x_grid [expr {$x_grid / double($dbu)}]
set bank_x [expr {ceil(($core_margin + $west_strip) / $x_grid) * $x_grid}]
set column_y [expr {ceil($core_margin / $m4_pitch) * $m4_pitch}]
for {set index 0} {$index < $bank_count} {incr index} {
  set name [lindex $banks $index]
  place_macro -macro_name $name -location [list $bank_x [expr {$column_y + $index * $bank_pitch}]] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
}
set column_bottom $column_y
set column_top [expr {$column_y + $column_height}]
set column_middle [expr {($column_bottom + $column_top) / 2}]

# Keep-outs
# A hard blockage over each bank and its halo keeps standard cells off the banks. The channels between banks get soft blockages: the global placer keeps logic out of them, and repair may still put buffers there.
set bank_east [expr {$bank_x + $bank_width}]
for {set index 0} {$index < $bank_count} {incr index} {
  set bottom [expr {$column_y + $index * $bank_pitch}]
  set top [expr {$bottom + $bank_height}]
  create_blockage -region [list [expr {$bank_x - $bank_halo}] [expr {$bottom - $bank_halo}] [expr {$bank_east + $bank_halo}] [expr {$top + $bank_halo}]]
  if {$index < $bank_count - 1} {
    create_blockage -region [list $bank_x $top $bank_east [expr {$bottom + $bank_pitch}]] -soft
  }
}

# PINS
source flow/lib/pins.tcl

# West edge
# Store data and byte enables by byte lane at the south end, fill data by byte lane at the north end, and the two request ports between them. The control bits of all four interfaces and their ready outputs stand together in the middle, beside the arbiter that reads them in the ready and grant paths. The element and fault masks only feed the issue registers, so they stand outside that group, interleaved bit by bit.
set west_pins {}
set store_lanes [llength [bus_ports st_be]]
for {set lane 0} {$lane < $store_lanes} {incr lane} {
  lappend west_pins {*}[lane_ports st_data $lane 8] {*}[lane_ports st_be $lane 1]
}
set mask_bits [llength [bus_ports req0_elem_mask]]
for {set bit 0} {$bit < $mask_bits} {incr bit} {
  lappend west_pins {*}[lane_ports req0_elem_mask $bit 1] {*}[lane_ports req0_fault_mask $bit 1]
}
foreach bus {st_set st_way st_half st_valid req0_id req0_offset req0_next_way req0_way req0_set req0_wide req0_valid} {
  lappend west_pins {*}[bus_ports $bus]
}
foreach bus {req0_ready req1_ready st_ready fill_ready} {
  lappend west_pins {*}[bus_ports $bus]
}
foreach bus {req1_valid req1_set req1_way req1_next_way req1_offset req1_id fill_valid fill_half fill_way fill_set} {
  lappend west_pins {*}[bus_ports $bus]
}
for {set bit 0} {$bit < $mask_bits} {incr bit} {
  lappend west_pins {*}[lane_ports req1_elem_mask $bit 1] {*}[lane_ports req1_fault_mask $bit 1]
}
set fill_lanes [expr {[llength [bus_ports fill_data]] / 8}]
for {set lane 0} {$lane < $fill_lanes} {incr lane} {
  lappend west_pins {*}[lane_ports fill_data $lane 8]
}
place_edge_pins west $edge_pin_layer $west_pins $column_bottom $column_top

# East edge
# The result ports face the join and the result queue in the middle of the column, port 0 below port 1, with the flags of both and the shared ready between their data.
set east_pins [bus_ports res0_data]
foreach bus {res0_id res0_wide res0_fault res0_fault_index res0_valid res_ready res1_valid res1_fault_index res1_fault res1_wide res1_id res1_data} {
  lappend east_pins {*}[bus_ports $bus]
}
place_edge_pins east $edge_pin_layer $east_pins [expr {$column_middle - $result_pin_span / 2}] [expr {$column_middle + $result_pin_span / 2}]

# North edge
# Clock, reset and scan above the west strip, where the clock trunk starts, and the AXI4-Lite port with its own clock and reset above the register block, channel by channel.
set core_left $core_margin
set entry_pins [concat [bus_ports scan_in] [bus_ports rst_n] [bus_ports clk] [bus_ports scan_en] [bus_ports scan_out]]
place_edge_pins north $north_pin_layer $entry_pins $core_left [expr {$core_left + $west_strip}]
set axi_pins [concat [bus_ports axi_clk] [bus_ports axi_rst_n]]
foreach channel {aw w b ar r} {
  foreach port [lsort -dictionary [get_ports s_axi_${channel}*]] {
    lappend axi_pins [get_full_name $port]
  }
}
place_edge_pins north $north_pin_layer $axi_pins $bank_x $bank_east

foreach port [$block getBTerms] {
  if {[$port getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 10 "port [$port getName] has no place on the outline"
  }
}

# SCAN ENABLE BUFFER
# The functional constraints hold the scan enable by case analysis, and buffer_ports skips such an input, so its port buffer is inserted here. It is left unplaced for the global placer.
set enable_loads [get_pins -of_objects [get_nets scan_en] -filter "direction == input"]
insert_buffer -net scan_en -load_pins $enable_loads -buffer_cell BUFx2_ASAP7_75t_L -buffer_name scan_enable_port
foreach iterm [[$block findNet scan_en] getITerms] {
  [$iterm getInst] setPlacementStatus NONE
}

# TAPS
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $bank_halo \
  -halo_width_y $bank_halo

# POWER GRID
# M1 rails under the rows of the strips and the band, joined by M5 straps as in the bank. The mesh of M8 and M9 covers the whole block, with via stacks from M8 down to the M5 straps of the strips and to the M5 supply pins of each bank, and the block's supply pins on M9. M6 and M7 carry no straps, since they are the only layers over the banks for the top's signals.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width [dict get $m5_strap width] -spacing [dict get $m5_strap spacing] -pitch [dict get $m5_strap pitch] -offset [dict get $m5_strap offset]
add_pdn_stripe -grid core -layer M8 -width [dict get $m8_strap width] -spacing [dict get $m8_strap spacing] -pitch [dict get $m8_strap pitch] -offset [dict get $m8_strap offset]
add_pdn_stripe -grid core -layer M9 -width [dict get $m9_strap width] -spacing [dict get $m9_strap spacing] -pitch [dict get $m9_strap pitch] -offset [dict get $m9_strap offset]
add_pdn_connect -grid core -layers {M1 M5}
# The default via arrays of the upper layers break the cut spacing of the rule deck, so their cut pitch is widened. The M5-to-M8 stacks keep two rows of cuts: a full array under a 1.6 um M8 strap lands 1.536 um of M6, where the deck allows at most 640 nm (M6.W.2), and two rows land 110 to 132 nm.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The core grid stops short of each bank by pdn_halo, less than the placement halo, so that the M5 straps reach every rail of the rows beside a bank. With the placement halo there, the top rail of the channel between u_bank6 and u_bank7 lay 4 nm inside it, got no via and fed its cells from the strips 70 um away (6.43% VSS drop).
define_pdn_grid -name bank -macro -cells [$bank_master getName] -halo [list $pdn_halo $pdn_halo $pdn_halo $pdn_halo]
add_pdn_connect -grid bank -layers {M5 M8} -cut_pitch 0.078 -max_rows 2
pdngen

# The kit gives M8 and M9 no resistance, which the drop analysis needs.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
