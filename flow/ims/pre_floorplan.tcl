source $::env(IMS_FLOW_DIR)/common/scan_swap.tcl

# CORE SIZE
# Four partitions in two rows east of the west strip, with the spine between the rows and a
# narrow gap between the columns. The strip widens beyond IMS_STRIP when the top's scan cells,
# grown by IMS_GROWTH percent, and its SRAMs need more than the channels give at
# IMS_UTILIZATION percent.
set block [ord::get_db_block]
set cell_area 0.0
set sram_area 0.0
set partition ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master getName] eq "ims_part"} {
    set partition $master
  } elseif {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$partition eq ""} {
  utl::error FLW 920 "floorplan: no ims_part instance"
}
set part_width [expr {[$partition getWidth] / 1000.0}]
set part_height [expr {[$partition getHeight] / 1000.0}]
set channel $::env(IMS_CHANNEL)
set gap $::env(IMS_COLUMN_GAP)

set site 0.054
set row 0.27
set margin 1.08
# The partitions go on the routing grid, which takes up to half a micron each way.
set core_height [expr {ceil((2 * $part_height + $channel + 0.5) / $row) * $row}]
set free_area [expr {($cell_area * (1 + $::env(IMS_GROWTH) / 100.0) + $sram_area) / ($::env(IMS_UTILIZATION) / 100.0)}]
set channel_area [expr {$core_height * (2 * $part_width + $gap) - 4 * $part_width * $part_height}]
set strip [expr {max($::env(IMS_STRIP), ($free_area - $channel_area) / $core_height)}]
set strip [expr {ceil($strip / $site) * $site}]
# Half a micron covers the partitions' snap to the routing grid.
set core_width [expr {ceil(($strip + 2 * $part_width + $gap + 0.5) / $site) * $site}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(IMS_STRIP) $strip

set report [open $::env(REPORTS_DIR)/2_sizing.txt w]
puts $report [format "scan_cell_area_um2 %.1f" $cell_area]
puts $report [format "sram_area_um2 %.1f" $sram_area]
puts $report [format "partition_um %.3f x %.3f" $part_width $part_height]
puts $report [format "strip_um %.3f" $strip]
puts $report [format "core_um %.3f x %.3f" $core_width $core_height]
puts $report [format "die_um %.3f x %.3f" $die_width $die_height]
close $report
utl::info FLW 921 [format "core %.2f x %.2f um with a strip of %.2f um" $core_width $core_height $strip]
