set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [expr {[$core xMin] / 1000.0}]
set core_bottom [expr {[$core yMin] / 1000.0}]

# SRAMS
# The two quadrant memories stand at the west end, pin edge to pin edge around a channel
# that holds their drivers. The outer one is mirrored so that its pins face the channel.
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} { lappend memories [$inst getName] }
}
set memories [lsort $memories]
if {[llength $memories] != 2} {
  utl::error FLW 911 "floorplan: expected two fakeram_256x128, found [llength $memories]"
}
set memory_width [expr {[[[$block findInst [lindex $memories 0]] getMaster] getWidth] / 1000.0}]
place_macro -macro_name [lindex $memories 0] -location [list $core_left $core_bottom] -orientation MY
place_macro -macro_name [lindex $memories 1] \
  -location [list [expr {$core_left + $memory_width + $::env(IMS_SRAM_CHANNEL)}] $core_bottom] -orientation R0
foreach name $memories {
  [$block findInst $name] setPlacementStatus FIRM
}

# PINS
# Every pin is on the north edge, grouped by interface and each bus from bit 0, spread from the
# west end over the whole edge at a whole number of M5 tracks, IMS_PIN_TRACKS at least. Packed
# into the edge's west 49 um (run r11), they drew every bus and the top's distribution logic
# into the spine's west end, where the top's detailed route left 6,438 violations.
set order {
  clk rst_n part_id
  fill_valid fill_ref fill_bank fill_addr fill_data
  cu_valid cu_ready cu_x cu_y cu_size cu_bank cu_far cu_left_avail cu_above_avail
  cu_ar_count cu_bl_count cu_ref_count
  mpm_valid mpm_modes
  rank_valid rank_first rank_cost rank_mode rank_line rank_slot
  stat_far_wait
  scan_en scan_in scan_out
}
set pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base bit
  set rank [lsearch -exact $order $base]
  if {$rank < 0} {
    utl::error FLW 912 "floorplan: port $name has no place in the pin order"
  }
  lappend pins [list $rank [expr {$bit eq "" ? 0 : $bit}] $name]
}
set pins [lsort -integer -index 1 $pins]
set pins [lsort -integer -index 0 $pins]

set core_right [expr {[$core xMax] / 1000.0}]
set x [expr {$core_left + 1.0}]
set x [expr {0.012 + ceil(($x - 0.012) / 0.048) * 0.048}]
set tracks [expr {int(floor(($core_right - 1.0 - $x) / [llength $pins] / 0.048))}]
set tracks [expr {max($tracks, $::env(IMS_PIN_TRACKS))}]
set pitch [expr {$tracks * 0.048}]
set top [expr {[$die yMax] / 1000.0}]
foreach pin $pins {
  place_pin -pin_name [lindex $pin 2] -layer $::env(IMS_PIN_LAYER_V) -location [list $x $top] \
    -pin_size {0.024 0.4} -force_to_die_boundary
  set x [expr {$x + $pitch}]
}
if {$x - $pitch > $core_right} {
  utl::error FLW 914 [format "floorplan: the pins reach x = %.1f um, past the core's east end" [expr {$x - $pitch}]]
}
utl::info FLW 913 [format "%d pins on the north edge, %d tracks apart, up to x = %.1f um" \
  [llength $pins] $tracks [expr {$x - $pitch}]]
