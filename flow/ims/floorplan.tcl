set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [expr {[$core xMin] / 1000.0}]
set core_bottom [expr {[$core yMin] / 1000.0}]
set core_top [expr {[$core yMax] / 1000.0}]
set strip $::env(IMS_STRIP)
set channel $::env(IMS_CHANNEL)
set column_gap $::env(IMS_COLUMN_GAP)

# PARTITIONS
# The south row stands as drawn and the north row mirrored, so that every partition's pin edge
# faces the spine.
set master [[ord::get_db] findMaster ims_part]
set part_width [expr {[$master getWidth] / 1000.0}]
set part_height [expr {[$master getHeight] / 1000.0}]
#
# A partition's pins sit on its own routing tracks, so each copy is placed with its origin on the
# top's tracks: x on 0.432 um (M5 and the site), and the pin edge of each row on 0.192 um (M4
# and M6). The spine and the column gap round down. Off the grid, the router found no access
# to the clock pin, whose wider rule needs a track.
set grid_x 0.432
set grid_y 0.192
set west [expr {ceil(($core_left + $strip) / $grid_x) * $grid_x}]
set east [expr {floor(($west + $part_width + $column_gap) / $grid_x) * $grid_x}]
set south [expr {ceil($core_bottom / $grid_y) * $grid_y}]
set north [expr {floor(($south + 2 * $part_height + $channel) / $grid_y) * $grid_y - $part_height}]
foreach {name x y orient} [list u_part0 $west $south R0 u_part1 $east $south R0 \
                                u_part2 $west $north MX u_part3 $east $north MX] {
  if {[$block findInst $name] eq "NULL"} {
    utl::error FLW 922 "floorplan: no partition $name"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# COLUMN GAP
# No cell goes between the columns outside the spine: the gap carries only the supply.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set gap_west [expr {round(($west + $part_width) * $dbu)}]
set gap_east [expr {round($east * $dbu)}]
odb::dbBlockage_create $block $gap_west [$core yMin] $gap_east [expr {round(($south + $part_height) * $dbu)}]
odb::dbBlockage_create $block $gap_west [expr {round($north * $dbu)}] $gap_east [$core yMax]

# SRAMS
# One column in the west strip, centred on the spine, mirrored so that the pins face east.
set srams {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match fakeram* $name]} { lappend srams [list $name [$inst getName] [expr {[[$inst getMaster] getHeight] / 1000.0}]] }
}
set srams [lsort -index 0 -decreasing [lsort -index 1 $srams]]
set gap 2.16
set column 0.0
foreach sram $srams { set column [expr {$column + [lindex $sram 2] + $gap}] }
set y [expr {$core_bottom + $part_height + $channel / 2.0 + ($column - $gap) / 2.0}]
set x [expr {$core_left + $::env(IMS_SRAM_GAP)}]
foreach sram $srams {
  set y [expr {$y - [lindex $sram 2]}]
  place_macro -macro_name [lindex $sram 1] -location [list $x [expr {floor($y / 0.27) * 0.27}]] -orientation MY
  [$block findInst [lindex $sram 1]] setPlacementStatus FIRM
  set y [expr {$y - $gap}]
}

# PINS
# West edge, north to south: luma, clk and rst_n, recon, list, each bus from bit 0.
# South edge, under the strip: the ring, then scan.
proc pin_list {order} {
  set pins {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    regexp {^([^\[]+)(?:\[(\d+)\])?$} [$bterm getName] -> base bit
    set rank [lsearch -exact $order $base]
    if {$rank >= 0} { lappend pins [list $rank [expr {$bit eq "" ? 0 : $bit}] [$bterm getName]] }
  }
  return [lmap pin [lsort -integer -index 0 [lsort -integer -index 1 $pins]] { lindex $pin 2 }]
}
set west_pins [pin_list {luma_tdata luma_tvalid luma_tready luma_tlast luma_tuser clk rst_n
                         recon_data recon_valid recon_ready list_data list_valid list_ready}]
set south_pins [pin_list {ring_clk ring_rst_n ring_frame_in ring_in ring_frame_out ring_out
                          scan_en scan_in scan_out}]
if {[llength $west_pins] + [llength $south_pins] != [llength [$block getBTerms]]} {
  utl::error FLW 923 "floorplan: some ports have no place in the pin order"
}

set pitch [expr {floor(($core_top - $core_bottom - 2.0) / [llength $west_pins] / 0.048) * 0.048}]
set y [expr {0.012 + floor(($core_top - 1.0 - 0.012) / 0.048) * 0.048}]
foreach name $west_pins {
  place_pin -pin_name $name -layer $::env(IMS_PIN_LAYER_H) -location [list 0 $y] -pin_size {0.4 0.024} -force_to_die_boundary
  set y [expr {$y - $pitch}]
}
set pitch [expr {floor(($strip - 2.0) / [llength $south_pins] / 0.048) * 0.048}]
set x [expr {0.012 + ceil(($core_left + 1.0 - 0.012) / 0.048) * 0.048}]
foreach name $south_pins {
  place_pin -pin_name $name -layer $::env(IMS_PIN_LAYER_V) -location [list $x 0] -pin_size {0.024 0.4} -force_to_die_boundary
  set x [expr {$x + $pitch}]
}
