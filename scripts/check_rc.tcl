# A net counts to a layer when at least 80% of its routed length lies on it. Per layer, the wire
# capacitance of those nets, estimated from global routing with the flow's layer values, must lie
# within 5% of the extracted one. So must the delay of the worst setup path into each of the 1,000
# endpoints with the worst estimated slack at the slow corner, taken from its startpoint's pin.
foreach name {IMS_ODB IMS_LEVEL IMS_SDC IMS_SIGNOFF IMS_OUT IMS_RCX_RULES SLOW_LIB_FILES LAYER_PARASITICS_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "check_rc: $name is not set"
    exit 1
  }
}
foreach file [list $::env(IMS_ODB) $::env(IMS_RCX_RULES) $::env(LAYER_PARASITICS_FILE)] {
  if {![file exists $file]} {
    puts "check_rc: no file $file"
    exit 1
  }
}
set label "check_rc $::env(IMS_LEVEL)"
set share 0.8
set tolerance 0.05
set path_count 1000
file mkdir $::env(IMS_OUT)
source [file join [file dirname [info script]] check_procs.tcl]

# DESIGN
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty $file
}
read_db $::env(IMS_ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(IMS_SDC)
set_propagated_clock [all_clocks]
set scene [sta::cmd_scene]

# ROUTED LENGTH BY LAYER
set layer_of {}
set lengths_of {}
set routed 0
set walker [odb::dbWirePathItr]
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] in {POWER GROUND} || [$db_net getWire] eq "NULL"} continue
  incr routed
  set lengths {}
  set total 0
  $walker begin [$db_net getWire]
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} continue
      set length [expr {max([$box getDX], [$box getDY])}]
      dict incr lengths [[$shape cget -layer] getName] $length
      incr total $length
    }
  }
  dict for {layer length} $lengths {
    if {$total > 0 && $length >= $share * $total} {
      dict lappend layer_of $layer $net
      lappend lengths_of $lengths
    }
  }
}
if {$routed == 0} {
  puts "$label: the database has no routed net"
  exit 1
}

# PROCS
proc wire_fF {nets} {
  set sum 0.0
  foreach net $nets {
    set sum [expr {$sum + [$net wire_capacitance $::scene max] * 1e15}]
  }
  return $sum
}

# Delay from the startpoint's pin to the endpoint of the worst path into each endpoint, with both
# pins (objects, which outlive the search). Paths are read out at once, since the next search
# frees them.
proc path_delays {{endpoints {}}} {
  set delays {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {[llength $endpoints] ? ![dict exists $endpoints $endpoint] : [dict size $delays] >= $::path_count} continue
    dict set delays $endpoint [path_facts $path]
  }
  return $delays
}

proc path_facts {path} {
  set points [get_property $path points]
  set start [get_property [lindex $points 0] pin]
  set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
  return [list $delay $start [get_property $path endpoint]]
}

# The same path when the worst one into its endpoint starts elsewhere
proc same_path {start endpoint} {
  set from [expr {[$start is_top_level_port] ? "-from" : "-through"}]
  set paths [find_timing_paths -path_delay max $from $start -to $endpoint]
  return [expr {[llength $paths] ? [path_facts [lindex $paths 0]] : ""}]
}

# FLOW RC
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -global_routing
set estimated {}
dict for {layer nets} $layer_of {
  dict set estimated $layer [wire_fF $nets]
}

# The layer values times the routed length, which tells the values from the global routes
set on_routes {}
set metres [expr {1e-6 / [$block getDbUnitsPerMicron]}]
foreach lengths $lengths_of {
  set farads 0.0
  dict for {layer length} $lengths {
    set farads [expr {$farads + [est::layer_capacitance [[ord::get_db_tech] findLayer $layer] $scene] * $length * $metres}]
  }
  set main [lindex [lsort -stride 2 -index 1 -integer -decreasing $lengths] 0]
  set sum [expr {[dict exists $on_routes $main] ? [dict get $on_routes $main] : 0.0}]
  dict set on_routes $main [expr {$sum + $farads * 1e15}]
}
set estimated_delays [path_delays]
if {[dict size $estimated_delays] == 0} {
  puts "$label: no setup path is timed"
  exit 1
}

# EXTRACTION
# Sign-off's own SPEF where its last whole run left one for this layout, else OpenRCX here. The
# latter keeps the database's via resistance, where sign-off sets the kit's.
set spef $::env(IMS_SIGNOFF)/parasitics/SS.spef
if {[file exists $spef] && [file mtime $spef] >= [file mtime $::env(IMS_ODB)]} {
  puts "$label: extraction of sign-off, $spef"
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(IMS_RCX_RULES)
  set spef $::env(IMS_OUT)/rcx_$::env(IMS_LEVEL).spef
  write_spef $spef
  puts "$label: extraction by OpenRCX with [file tail $::env(IMS_RCX_RULES)], $spef (sign-off left none for this layout)"
}
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
read_spef $spef
sta::set_path_divider /
lassign [parasitic_gaps] unannotated partial
set extracted_delays [path_delays $estimated_delays]

# LAYERS
set misses {}
if {$unannotated + $partial > 0} {
  lappend misses "$unannotated drivers of loaded nets have no extracted parasitics, $partial have them for only some loads"
}
puts [format "%s: %d routed nets, %d of them with %.0f%% of their length on one layer" $label $routed \
  [tcl::mathop::+ 0 {*}[lmap {layer nets} $layer_of { llength $nets }]] [expr {100 * $share}]]
foreach layer [lsort -dictionary [dict keys $layer_of]] {
  set nets [dict get $layer_of $layer]
  set flow [dict get $estimated $layer]
  set extracted [wire_fF $nets]
  set difference [expr {$extracted > 0 ? ($flow - $extracted) / $extracted : 1.0}]
  puts [format "%s: %-3s %6d nets, flow %10.1f fF, extracted %10.1f fF, %+6.1f%% (layer values on the routed wire %+6.1f%%)" \
    $label $layer [llength $nets] $flow $extracted [expr {100 * $difference}] \
    [expr {$extracted > 0 ? 100 * ([dict get $on_routes $layer] - $extracted) / $extracted : 100.0}]]
  if {abs($difference) > $tolerance} {
    lappend misses [format "%s wire capacitance differs by %+.1f%%" $layer [expr {100 * $difference}]]
  }
}

# PATHS
# Every path goes to a table, largest difference first, with the startpoint of the worst path
# into its endpoint under extraction where that differs.
set over 0
set moved 0
set missing 0
set rows {}
dict for {endpoint flow} $estimated_delays {
  lassign $flow flow_delay start end
  set extracted [expr {[dict exists $extracted_delays $endpoint] ? [dict get $extracted_delays $endpoint] : ""}]
  set worst_start [expr {$extracted eq "" ? "none" : [get_full_name [lindex $extracted 1]]}]
  if {$worst_start ne [get_full_name $start]} {
    incr moved
    set extracted [same_path $start $end]
  }
  if {$extracted eq ""} {
    incr missing
    continue
  }
  set extracted_delay [lindex $extracted 0]
  set difference [expr {$extracted_delay > 0 ? ($flow_delay - $extracted_delay) / $extracted_delay : 1.0}]
  if {abs($difference) > $tolerance} { incr over }
  lappend rows [list [expr {abs($difference)}] $difference $flow_delay $extracted_delay $endpoint [get_full_name $start] $worst_start]
}
set table $::env(IMS_OUT)/rc_paths_$::env(IMS_LEVEL).txt
set file [open $table w]
puts $file "difference_pct flow_ps extracted_ps endpoint startpoint extracted_worst_startpoint"
set rows [lsort -real -decreasing -index 0 $rows]
foreach row $rows {
  puts $file [format "%+.1f %.1f %.1f %s %s %s" [expr {100 * [lindex $row 1]}] {*}[lrange $row 2 end]]
}
close $file
set worst 0.0
set worst_endpoint none
if {[llength $rows]} { lassign [lindex $rows 0] - worst - - worst_endpoint }
puts [format "%s: %d worst setup paths, %d beyond %.0f%%, largest difference %+.1f%% at %s, %d whose worst path starts elsewhere under extraction, table in %s" \
  $label [dict size $estimated_delays] $over [expr {100 * $tolerance}] [expr {100 * $worst}] $worst_endpoint $moved $table]
if {$missing > 0} { lappend misses "$missing paths are not timed under extraction" }
if {$over > 0} { lappend misses "$over path delays differ by more than [expr {round(100 * $tolerance)}]%" }

# VERDICT
foreach miss $misses {
  puts "$label: MISS $miss"
}
puts "$label: [expr {[llength $misses] ? "fail" : "pass"}]"
exit [expr {[llength $misses] ? 1 : 0}]
