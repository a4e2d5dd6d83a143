# Holds a placed database and the flow settings to the floorplan and scan targets of its level.
# Exits non-zero on any miss, and when it can't run.
foreach name {IMS_ODB IMS_LEVEL MIN_ROUTING_LAYER MAX_ROUTING_LAYER IMS_UTILIZATION IMS_UTILIZATION_TOLERANCE IMS_SUPPLY_PIN_LAYER MACRO_ROWS_HALO_X
              IMS_PIN_TRACKS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "check_floorplan: $name is not set"
    exit 1
  }
}
if {![file exists $::env(IMS_ODB)]} {
  puts "check_floorplan: no database $::env(IMS_ODB)"
  exit 1
}
source [file join [file dirname [info script]] check_procs.tcl]
read_db $::env(IMS_ODB)
set block [ord::get_db_block]
set level $::env(IMS_LEVEL)
set misses {}
set checked 0

proc expect {condition message} {
  incr ::checked
  if {![uplevel 1 [list expr $condition]]} { lappend ::misses $message }
}

set die [$block getDieArea]
set core [$block getCoreArea]

# INSTANCES
set macros {}
set cells {}
set plain {}
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
    if {[regexp {^(DFF|DHL|DLL|ASYNC)} [$master getName]]} { lappend plain [$inst getName] }
    if {[regexp {^SDF} [$master getName]]} { incr flops }
  }
}

# SCAN
expect {[llength $plain] == 0} "[llength $plain] registers are no scan flops: [lrange $plain 0 4]"
expect {$flops > 0} "the design has no scan flop"

# UTILIZATION
set utilization [dict get [level_areas $block] utilization]
# A placed design has no tree or hold buffers yet, so only the upper bound applies here. The
# utilization script holds the final layout to both bounds.
expect {$utilization <= $::env(IMS_UTILIZATION) + $::env(IMS_UTILIZATION_TOLERANCE)} \
  [format "utilization %.1f%% is over the %s%% target by more than %s points" $utilization $::env(IMS_UTILIZATION) $::env(IMS_UTILIZATION_TOLERANCE)]
puts [format "utilization %.1f%% (target %s%%, at most %s points over)" $utilization $::env(IMS_UTILIZATION) $::env(IMS_UTILIZATION_TOLERANCE)]

# KEEP-OUTS
# No cell within the rows' halo of a macro
set halo [expr {int($::env(MACRO_ROWS_HALO_X) * 1000) - 1}]
set crowded {}
foreach macro $macros {
  set box [$macro getBBox]
  foreach inst $cells {
    set other [$inst getBBox]
    if {[$other xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$other xMax] &&
        [$other yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$other yMax]} {
      lappend crowded "[$inst getName] at [$macro getName]"
    }
  }
}
expect {[llength $crowded] == 0} "[llength $crowded] cells inside a macro halo: [lrange $crowded 0 2]"

# MACROS
if {$level eq "ims_part"} {
  set srams [lsort [lmap inst $macros { $inst getName }]]
  expect {[llength $srams] == 2} "expected two SRAMs, found [llength $srams]"
  lassign [place_of [lindex $srams 0]] orient_a ax0 ay0 ax1 ay1
  lassign [place_of [lindex $srams 1]] orient_b bx0 by0 bx1 by1
  expect {$orient_a eq "MY" && $orient_b eq "R0"} "SRAM orientations $orient_a and $orient_b, not MY and R0"
  set gap [expr {$bx0 - $ax1}]
  expect {abs($gap - $::env(IMS_SRAM_CHANNEL)) < 1.0} [format "the SRAM channel is %.2f um, not %s" $gap $::env(IMS_SRAM_CHANNEL)]
  expect {$ax0 - [um [$core xMin]] < 1.0 && $ay0 - [um [$core yMin]] < 1.0} "the outer SRAM is not at the core's south-west corner"
} else {
  lassign [place_of u_part0] o0 x0 y0 X0 Y0
  lassign [place_of u_part1] o1 x1 y1 X1 Y1
  lassign [place_of u_part2] o2 x2 y2 X2 Y2
  lassign [place_of u_part3] o3 x3 y3 X3 Y3
  expect {"$o0 $o1 $o2 $o3" eq "R0 R0 MX MX"} "partition orientations $o0 $o1 $o2 $o3, not R0 R0 MX MX"
  expect {$x0 < $x1 && $x2 < $x3 && $y0 < $y2 && $y1 < $y3} "partitions are not SW, SE, NW, NE"
  foreach width [partition_channels] name {"west spine" "east spine" "south column gap" "north column gap"} {
    expect {$width <= $::env(IMS_CHANNEL) + 0.01 && $width > 0} [format "the %s is %.2f um" $name $width]
  }
  set top_srams {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne "ims_part"} { lappend top_srams [[$inst getMaster] getName] }
  }
  set top_srams [lsort $top_srams]
  expect {$top_srams eq [lsort {fakeram_256x64 fakeram_256x64 fakeram_256x64 fakeram7_64x28}]} \
    "expected three fakeram_256x64 and one fakeram7_64x28 in the top, found [llength $top_srams]: $top_srams"
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne "ims_part"} {
      lassign [place_of [$inst getName]] orient sx0 sy0 sx1 sy1
      expect {$sx1 <= $x0 && $orient eq "MY"} "SRAM [$inst getName] is not in the west strip facing east"
    }
  }
}

# PINS
proc pins_on {side} {
  set die [[ord::get_db_block] getDieArea]
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set edge [dict get {west xMin east xMax south yMin north yMax} $side]
    if {[$box $edge] == [$die $edge]} {
      set position [expr {$side in {west east} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
      lappend found [list $position [$bterm getName] [[[lindex [$bterm getBPins] 0] getBoxes] getTechLayer]]
    }
  }
  return [lsort -integer -index 0 $found]
}
proc in_order {pins groups} {
  set last -1
  foreach pin $pins {
    regexp {^([^\[]+)(?:\[(\d+)\])?$} [lindex $pin 1] -> base bit
    set rank [lsearch -exact $groups $base]
    if {$rank < $last} { return "[lindex $pin 1] is out of order" }
    set last $rank
  }
  return ""
}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} { incr signal_pins }
}
if {$level eq "ims_part"} {
  set north [pins_on north]
  expect {[llength $north] == $signal_pins} "[expr {$signal_pins - [llength $north]}] pins are off the north edge"
  set order {clk rst_n part_id fill_valid fill_ref fill_bank fill_addr fill_data cu_valid cu_ready cu_x cu_y cu_size
             cu_bank cu_far cu_left_avail cu_above_avail cu_ar_count cu_bl_count cu_ref_count mpm_valid mpm_modes
             rank_valid rank_first rank_cost rank_mode rank_line rank_slot stat_far_wait scan_en scan_in scan_out}
  set problem [in_order $north $order]
  expect {$problem eq ""} "north pins: $problem"
  set core [$block getCoreArea]
  expect {[um [lindex $north 0 0]] >= [um [$core xMin]] && [um [lindex $north end 0]] <= [um [$core xMax]]} \
    "the pins reach past the core's ends"
  set gaps [lmap a [lrange $north 0 end-1] b [lrange $north 1 end] { expr {[lindex $b 0] - [lindex $a 0]} }]
  expect {[um [tcl::mathfunc::min {*}$gaps]] >= $::env(IMS_PIN_TRACKS) * 0.048 - 0.001} \
    "pins closer than $::env(IMS_PIN_TRACKS) M5 tracks"
  foreach pin $north {
    expect {[[lindex $pin 2] getName] eq $::env(IMS_PIN_LAYER_V)} "pin [lindex $pin 1] is not on $::env(IMS_PIN_LAYER_V)"
  }
} else {
  set west [lreverse [pins_on west]]
  set south [pins_on south]
  expect {[llength $west] + [llength $south] == $signal_pins} "pins are off the west and south edges"
  set problem [in_order $west {luma_tdata luma_tvalid luma_tready luma_tlast luma_tuser clk rst_n
                               recon_data recon_valid recon_ready list_data list_valid list_ready}]
  expect {$problem eq ""} "west pins, north to south: $problem"
  set problem [in_order $south {ring_clk ring_rst_n ring_frame_in ring_in ring_frame_out ring_out scan_en scan_in scan_out}]
  expect {$problem eq ""} "south pins: $problem"
  lassign [place_of u_part0] - strip_end
  expect {[llength $south] == 0 || [um [lindex $south end 0]] <= $strip_end} "south pins reach past the strip"
}

# LAYERS
set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set top [lsearch $layers $::env(MAX_ROUTING_LAYER)]
expect {$::env(MAX_ROUTING_LAYER) eq [dict get {ims_part M6 ims M7} $level]} "signals may use up to $::env(MAX_ROUTING_LAYER)"
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        expect {[[$box getTechLayer] getName] eq $::env(IMS_SUPPLY_PIN_LAYER)} "supply pin [$bterm getName] on [[$box getTechLayer] getName], not $::env(IMS_SUPPLY_PIN_LAYER)"
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [lsearch $layers [$layer getName]] > [lsearch $layers $::env(IMS_SUPPLY_PIN_LAYER)]} {
        expect 0 "supply wire of [$net getName] on [$layer getName]"
        break
      }
    }
  }
}

# VERDICT
foreach miss [lsort -unique $misses] {
  puts "MISS $miss"
}
puts "check_floorplan $level: $checked checks, [llength [lsort -unique $misses]] misses"
exit [expr {[llength $misses] ? 1 : 0}]
