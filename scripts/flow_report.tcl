# Timing, size and congestion of one stage's database, in the func mode as sign-off reads it.
foreach name {IMS_ODB IMS_SDC SLOW_LIB_FILES FAST_LIB_FILES LAYER_PARASITICS_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flow_report: $name is not set"
    exit 1
  }
}

# DESIGN
define_corners slow fast
foreach corner {slow fast} {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $file
  }
}
read_db $::env(IMS_ODB)
if {![regexp {^(\d)_} [file tail $::env(IMS_ODB)] -> stage]} {
  puts "flow_report: no stage number in [file tail $::env(IMS_ODB)]"
  exit 1
}
if {$stage >= 4} {
  set ::clock_tree_built 1
}
read_sdc $::env(IMS_SDC)

# PARASITICS
# As the flow reads each stage: placement estimates up to the tree, global routes after, and
# the final layout's own extraction where it has one. Each corner reads the SPEF itself, or the
# fast corner keeps the slow one's.
source $::env(LAYER_PARASITICS_FILE)
set spef [file rootname $::env(IMS_ODB)].spef
if {$stage >= 6 && [file exists $spef]} {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
} elseif {$stage >= 5} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# TIMING
puts "\n== worst setup paths, slow corner"
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1
# Failing endpoints by the registers' names without their bits, so that each group of paths
# shows once with its worst slack and its count.
puts "\n== failing setup paths by start and end, slow corner"
set groups {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
  set from [regsub -all {\[\d+\]|_\d+_|\$.*} [get_full_name [get_property $path startpoint]] {}]
  set to [regsub -all {\[\d+\]|_\d+_|\$.*} [get_full_name [get_property $path endpoint]] {}]
  set slack [get_property $path slack]
  set key "$from -> $to"
  if {![dict exists $groups $key]} { dict set groups $key [list $slack 0] }
  lassign [dict get $groups $key] worst count
  dict set groups $key [list [expr {min($worst, $slack)}] [expr {$count + 1}]]
}
foreach entry [lsort -real -index 1 [lmap {key value} $groups { list $key [lindex $value 0] [lindex $value 1] }]] {
  puts [format "%9.1f %6d  %s" [lindex $entry 1] [lindex $entry 2] [lindex $entry 0]]
}

puts "\n== worst hold paths, fast corner"
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

set setup [worst_slack -max -corner slow]
set total [total_negative_slack -max -corner slow]
set hold [expr {min([worst_slack -min -corner fast], [worst_slack -min -corner slow])}]

# SIZE
set block [ord::get_db_block]
set cells 0
set slvt 0
set area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
    continue
  }
  if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
  incr cells
  set area [expr {$area + $size}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]

puts [format "\nSUMMARY wns_ps %.1f tns_ps %.1f hold_ps %.1f cells %d slvt_pct %.1f cell_area_um2 %.0f macro_area_um2 %.0f core_area_um2 %.0f" \
  [expr {min(0.0, $setup)}] $total $hold $cells [expr {100.0 * $slvt / max(1, $cells)}] $area $macro_area $core_area]
puts [format "SLACK setup_ps %.1f hold_ps %.1f" $setup $hold]
