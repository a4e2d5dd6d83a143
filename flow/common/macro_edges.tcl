# MACRO EDGE TRACKS
# A V2 on the first M3 track outside a macro's west or east edge puts its M2 landing within the
# M2 spacing of the macro's obstruction (VIA23 reaches 14 nm either side, the spacing is 18 nm).
# The detailed router left four such violations at the SRAMs' east edges and a partition's west
# edge (release run rel1). An M3 blockage one wire wide sits on every track closer than a pitch
# to those edges, so that neither router uses it.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M3]
set tracks [[$block findTrackGrid $layer] getGridX]
set pitch [$layer getPitch]
set half [expr {[$layer getWidth] / 2}]
set blocked 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  foreach {edge outward} [list [$box xMin] -1 [$box xMax] 1] {
    foreach x $tracks {
      set distance [expr {($x - $edge) * $outward}]
      if {$distance >= 0 && $distance < $pitch} {
        odb::dbObstruction_create $block $layer [expr {$x - $half}] [$box yMin] [expr {$x + $half}] [$box yMax]
        incr blocked
      }
    }
  }
}
utl::info FLW 941 "global route: $blocked M3 tracks blocked beside macro edges"
