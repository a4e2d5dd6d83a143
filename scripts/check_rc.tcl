# Both figures are taken on the routed database before the ECO, so its swaps never enter them.
# Per routed layer, the flow's table times the routed length on the layer must lie within 5% of
# the capacitance that OpenRCX gives the same wire shapes. The delay of each of the 1,000 worst
# setup paths at the slow corner under the global-route estimate must lie within 5% of its delay
# under OpenRCX, measured from the startpoint's pin.
foreach name {IMS_ODB IMS_LEVEL IMS_SDC IMS_OUT IMS_RCX_RULES SLOW_LIB_FILES LAYER_PARASITICS_FILE
              MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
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
set tech [ord::get_db_tech]
set ::clock_tree_built 1
read_sdc $::env(IMS_SDC)
set_propagated_clock [all_clocks]
set scene [sta::cmd_scene]
source $::env(LAYER_PARASITICS_FILE)

# ROUTED LAYERS
set layers {}
set inside 0
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  if {[$layer getName] eq $::env(MIN_ROUTING_LAYER)} { set inside 1 }
  if {$inside} { lappend layers [$layer getName] }
  if {[$layer getName] eq $::env(MAX_ROUTING_LAYER)} break
}
if {[lindex $layers end] ne $::env(MAX_ROUTING_LAYER)} {
  puts "$label: no routing layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER) in the technology"
  exit 1
}

# PROCS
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

# GLOBAL-ROUTE ESTIMATE
# The global router's guides are kept in the database. read_guides would drop the estimate back
# to placement (GRT-0008), so the guides of the database are used.
set guides 0
foreach net [$block getNets] {
  incr guides [llength [$net getGuides]]
}
if {$guides == 0} {
  puts "$label: the database holds no global-route guides"
  exit 1
}
estimate_parasitics -global_routing
set estimated_wns [worst_slack -max]
set estimated_delays [path_delays]
if {[dict size $estimated_delays] == 0} {
  puts "$label: no setup path is timed"
  exit 1
}
puts [format "%s: global-route estimate from %d guides, setup WNS %.1f ps" $label $guides $estimated_wns]

# EXTRACTION
# Segments are not merged, so that every segment of OpenRCX maps to one wire shape and its layer.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(IMS_RCX_RULES) -max_res 0

# CAPACITANCE BY LAYER
# A segment's capacitance holds its ground and coupling parts, as the SPEF gives them to timing.
set extracted {}
set length {}
set nets {}
set lost 0
set routed 0
set units [$block getDbUnitsPerMicron]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [set wire [$net getWire]] eq "NULL"} continue
  incr routed
  set seen {}
  foreach segment [$net getRSegs] {
    set id [$segment getShapeId]
    set capacitance [$segment getCapacitance 0 1.0]
    if {$id <= 0} {
      set lost [expr {$lost + $capacitance}]
      continue
    }
    set shape [$wire getShape $id]
    if {[$shape isVia]} {
      set lost [expr {$lost + $capacitance}]
      continue
    }
    set layer [[$shape getTechLayer] getName]
    dict set extracted $layer [expr {([dict exists $extracted $layer] ? [dict get $extracted $layer] : 0.0) + $capacitance}]
    dict set length $layer [expr {([dict exists $length $layer] ? [dict get $length $layer] : 0.0) +
                                   max([$shape getDX], [$shape getDY]) / double($units)}]
    dict set seen $layer 1
  }
  foreach layer [dict keys $seen] {
    dict incr nets $layer
  }
}
if {$routed == 0} {
  puts "$label: the database has no routed net"
  exit 1
}
set spef $::env(IMS_OUT)/rcx_$::env(IMS_LEVEL).spef
write_spef $spef
read_spef $spef
lassign [parasitic_gaps] unannotated partial
set extracted_wns [worst_slack -max]
set extracted_delays [path_delays $estimated_delays]
puts [format "%s: OpenRCX with %s, %d routed nets, setup WNS %.1f ps, %.1f fF on vias or unmapped segments, %s" \
  $label [file tail $::env(IMS_RCX_RULES)] $routed $extracted_wns $lost $spef]

# LAYERS
set misses {}
if {$unannotated + $partial > 0} {
  lappend misses "$unannotated drivers of loaded nets have no extracted parasitics, $partial have them for only some loads"
}
if {$lost > 0.001 * [tcl::mathop::+ 0.0 {*}[dict values $extracted]]} {
  lappend misses [format "%.1f fF of the extraction maps to no wire shape" $lost]
}
foreach layer [dict keys $extracted] {
  if {$layer ni $layers} {
    lappend misses "$layer carries routed wire but is not a routing layer of the level"
  }
}
foreach layer $layers {
  if {![dict exists $nets $layer] || [dict get $length $layer] <= 0} {
    puts "$label: $layer no routed wire"
    lappend misses "$layer has no routed wire to compare"
    continue
  }
  set table [expr {1e15 * 1e-6 * [est::layer_capacitance [$tech findLayer $layer] $scene]}]
  set flow [expr {$table * [dict get $length $layer]}]
  set rcx [dict get $extracted $layer]
  set difference [expr {($flow - $rcx) / $rcx}]
  puts [format "%s: %-3s %6d nets %10.1f um, table %.4f fF/um, flow %9.1f fF, extracted %9.1f fF (%.4f fF/um), %+6.1f%%" \
    $label $layer [dict get $nets $layer] [dict get $length $layer] $table $flow $rcx \
    [expr {$rcx / [dict get $length $layer]}] [expr {100 * $difference}]]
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
  set rcx [expr {[dict exists $extracted_delays $endpoint] ? [dict get $extracted_delays $endpoint] : ""}]
  set worst_start [expr {$rcx eq "" ? "none" : [get_full_name [lindex $rcx 1]]}]
  if {$worst_start ne [get_full_name $start]} {
    incr moved
    set rcx [same_path $start $end]
  }
  if {$rcx eq ""} {
    incr missing
    continue
  }
  set rcx_delay [lindex $rcx 0]
  set difference [expr {$rcx_delay > 0 ? ($flow_delay - $rcx_delay) / $rcx_delay : 1.0}]
  if {abs($difference) > $tolerance} { incr over }
  lappend rows [list [expr {abs($difference)}] $difference $flow_delay $rcx_delay $endpoint [get_full_name $start] $worst_start]
}
set table $::env(IMS_OUT)/rc_paths_$::env(IMS_LEVEL).txt
set file [open $table w]
puts $file "difference_pct flow_ps extracted_ps endpoint startpoint extracted_worst_startpoint"
set rows [lsort -real -decreasing -index 0 $rows]
foreach row $rows {
  puts $file [format "%+.1f %.1f %.1f %s %s %s" [expr {100 * [lindex $row 1]}] {*}[lrange $row 2 end]]
}
close $file
set differences [lsort -real [lmap row $rows { lindex $row 1 }]]
set median [expr {[llength $differences] ? [lindex $differences [expr {[llength $differences] / 2}]] : 0.0}]
set worst 0.0
set worst_endpoint none
if {[llength $rows]} { lassign [lindex $rows 0] - worst - - worst_endpoint }
puts [format "%s: %d worst setup paths, %d beyond %.0f%%, median %+.1f%%, largest %+.1f%% at %s, %d whose worst path starts elsewhere under extraction, table in %s" \
  $label [dict size $estimated_delays] $over [expr {100 * $tolerance}] [expr {100 * $median}] [expr {100 * $worst}] \
  $worst_endpoint $moved $table]
if {$missing > 0} { lappend misses "$missing paths are not timed under extraction" }
if {$over > 0} { lappend misses "$over path delays differ by more than [expr {round(100 * $tolerance)}]%" }

# VERDICT
foreach miss $misses {
  puts "$label: MISS $miss"
}
puts "$label: [expr {[llength $misses] ? "fail" : "pass"}]"
exit [expr {[llength $misses] ? 1 : 0}]
