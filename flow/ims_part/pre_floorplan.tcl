source $::env(IMS_FLOW_DIR)/common/scan_swap.tcl

# CORE SIZE
# The core holds the scan netlist grown by IMS_GROWTH percent and the SRAMs at IMS_UTILIZATION
# percent, with the aspect ratio of the partition's place in the top.
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area * (1 + $::env(IMS_GROWTH) / 100.0) + $macro_area) / ($::env(IMS_UTILIZATION) / 100.0)}]

set site 0.054
set row 0.27
set margin 1.08
proc die_for {core_area} {
  upvar site site row row margin margin
  set core_height [expr {ceil(sqrt($core_area / $::env(IMS_ASPECT)) / $row) * $row}]
  set core_width [expr {ceil($core_area / $core_height / $site) * $site}]
  return [list $core_width $core_height [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]
}
lassign [die_for $core_area] core_width core_height die_width die_height

# DIE GOAL
# The die must stay within the specification's goal. Synthesis alone moved the netlist by 0.5%
# between two runs of the same RTL (release runs rel1 and rel2), and rel2's die came out at
# 26,807 um2, so where the goal would be passed the core shrinks until it fits, and the
# utilization rises by as much, inside its tolerance.
set goal $::env(IMS_DIE_GOAL)
while {$die_width * $die_height > $goal} {
  set core_area [expr {$core_area * 0.999}]
  lassign [die_for $core_area] core_width core_height die_width die_height
}
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

set report [open $::env(REPORTS_DIR)/2_sizing.txt w]
puts $report [format "scan_cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "core_um %.3f x %.3f" $core_width $core_height]
puts $report [format "die_um %.3f x %.3f" $die_width $die_height]
close $report
utl::info FLW 910 [format "core %.2f x %.2f um from %.0f um2 of scan cells and %.0f um2 of macros" $core_width $core_height $cell_area $macro_area]
