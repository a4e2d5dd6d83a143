foreach name {IMS_ODB IMS_LEVEL IMS_UTILIZATION IMS_UTILIZATION_TOLERANCE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "check_utilization: $name is not set"
    exit 1
  }
}
if {![file exists $::env(IMS_ODB)]} {
  puts "check_utilization: no database $::env(IMS_ODB)"
  exit 1
}
source [file join [file dirname [info script]] check_procs.tcl]
read_db $::env(IMS_ODB)
set block [ord::get_db_block]
set level $::env(IMS_LEVEL)
set label "check_utilization $level"
set misses {}

# UTILIZATION
# The level must sit at its target within the tolerance, both ways: a die that is too large
# fails as well as one that is too full.
set target $::env(IMS_UTILIZATION)
set tolerance $::env(IMS_UTILIZATION_TOLERANCE)
set areas [level_areas $block]
dict with areas {
  puts [format "%s: cells and taps %.0f um2, SRAMs %.0f um2, core %.0f um2, partitions %.0f um2" $label $cells $macros $core $partitions]
  puts [format "%s: utilization %.1f%%, target %s%% within %s points" $label $utilization $target $tolerance]
  if {abs($utilization - $target) > $tolerance} {
    lappend misses [format "utilization %.1f%% is more than %s points from %s%%" $utilization $tolerance $target]
  }
}

# CHANNELS
if {$level eq "ims"} {
  if {![info exists ::env(IMS_CHANNEL)] || $::env(IMS_CHANNEL) eq ""} {
    puts "check_utilization: IMS_CHANNEL is not set"
    exit 1
  }
  set widths [partition_channels]
  puts [format "%s: channels %.2f %.2f um (spine west, east), %.2f %.2f um (column gap south, north), at most %s um" $label {*}$widths $::env(IMS_CHANNEL)]
  foreach width $widths name {"west spine" "east spine" "south column gap" "north column gap"} {
    if {$width <= 0 || $width > $::env(IMS_CHANNEL) + 0.01} {
      lappend misses [format "the %s is %.2f um" $name $width]
    }
  }
}

# VERDICT
foreach miss $misses {
  puts "$label: MISS $miss"
}
puts "$label: [expr {[llength $misses] ? "fail" : "pass"}]"
exit [expr {[llength $misses] ? 1 : 0}]
