# Derivation aid for the flow's per-layer wire resistance (not a check). On the routed database
# before the ECO, it times the 1,000 worst setup paths at the slow corner under OpenRCX and under
# the global-route estimate, once with the flow's table and once for each fraction in
# IMS_FIT_FRACTIONS, where each layer's resistance is moved that fraction of the way from the
# table's value to the resistance per um that OpenRCX gives the layer's routed wire segments.
# Capacitance stays the table's, which the RC correlation check holds to the extraction per layer.
# For each setting it prints the median path difference and the count beyond 5%, as
# scripts/check_rc.tcl measures them.
foreach name {IMS_ODB IMS_LEVEL IMS_SDC IMS_OUT IMS_RCX_RULES SLOW_LIB_FILES LAYER_PARASITICS_FILE
              MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "rc_fit: $name is not set"
    exit 1
  }
}
set fractions [expr {[info exists ::env(IMS_FIT_FRACTIONS)] ? $::env(IMS_FIT_FRACTIONS) : "0.25 0.5 0.75 1.0"}]
set label "rc_fit $::env(IMS_LEVEL)"
set tolerance 0.05
set path_count 1000
file mkdir $::env(IMS_OUT)

foreach file $::env(SLOW_LIB_FILES) {
  read_liberty $file
}
read_db $::env(IMS_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set ::clock_tree_built 1
read_sdc $::env(IMS_SDC)
set_propagated_clock [all_clocks]

# The table's own values, in the units of set_layer_rc, are caught as the file sets them.
rename set_layer_rc ims_set_layer_rc
proc set_layer_rc {args} {
  if {[dict exists $args -layer] && [dict exists $args -resistance]} {
    dict set ::table_rc [dict get $args -layer] [list [dict get $args -resistance] [dict get $args -capacitance]]
  }
  ims_set_layer_rc {*}$args
}
set table_rc {}
source $::env(LAYER_PARASITICS_FILE)
rename set_layer_rc {}
rename ims_set_layer_rc set_layer_rc

set layers {}
set inside 0
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  if {[$layer getName] eq $::env(MIN_ROUTING_LAYER)} { set inside 1 }
  if {$inside} { lappend layers [$layer getName] }
  if {[$layer getName] eq $::env(MAX_ROUTING_LAYER)} break
}
foreach layer $layers {
  if {![dict exists $table_rc $layer]} {
    puts "$label: the table sets no resistance for $layer"
    exit 1
  }
}

proc path_facts {path} {
  set points [get_property $path points]
  set start [get_property [lindex $points 0] pin]
  set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
  return [list $delay $start [get_property $path endpoint]]
}

# Delay of the path from the reference setting's startpoint into each reference endpoint
proc delays_of {reference} {
  set found {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {[dict exists $reference $endpoint]} { dict set found $endpoint [path_facts $path] }
  }
  set delays {}
  dict for {endpoint facts} $reference {
    lassign $facts - start end
    if {[dict exists $found $endpoint] && [get_full_name [lindex [dict get $found $endpoint] 1]] eq [get_full_name $start]} {
      dict set delays $endpoint [lindex [dict get $found $endpoint] 0]
      continue
    }
    set from [expr {[$start is_top_level_port] ? "-from" : "-through"}]
    set paths [find_timing_paths -path_delay max $from $start -to $end]
    if {[llength $paths]} { dict set delays $endpoint [lindex [path_facts [lindex $paths 0]] 0] }
  }
  return $delays
}

proc worst_paths {} {
  set delays {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
    if {[dict size $delays] >= $::path_count} break
    dict set delays [get_full_name [get_property $path endpoint]] [path_facts $path]
  }
  return $delays
}

# EXTRACTION: resistance per um of each layer's wire segments
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(IMS_RCX_RULES) -max_res 0
set units [$block getDbUnitsPerMicron]
set resistance {}
set length {}
set via_resistance 0.0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [set wire [$net getWire]] eq "NULL"} continue
  foreach segment [$net getRSegs] {
    set id [$segment getShapeId]
    if {$id <= 0} continue
    set shape [$wire getShape $id]
    if {[$shape isVia]} {
      set via_resistance [expr {$via_resistance + [$segment getResistance 0]}]
      continue
    }
    set layer [[$shape getTechLayer] getName]
    dict set resistance $layer [expr {([dict exists $resistance $layer] ? [dict get $resistance $layer] : 0.0) + [$segment getResistance 0]}]
    dict set length $layer [expr {([dict exists $length $layer] ? [dict get $length $layer] : 0.0) +
                                   max([$shape getDX], [$shape getDY]) / double($units)}]
  }
}
set ratio {}
foreach layer $layers {
  if {![dict exists $length $layer] || [dict get $length $layer] <= 0} {
    puts "$label: $layer has no routed wire"
    exit 1
  }
  set extracted [expr {[dict get $resistance $layer] / [dict get $length $layer]}]
  set table [expr {1000.0 * [lindex [dict get $table_rc $layer] 0]}]
  dict set ratio $layer [expr {$extracted / $table}]
  puts [format "%s: %-3s %10.1f um routed, table %.2f ohm/um, extracted segments %.2f ohm/um (%+.1f%%)" \
    $label $layer [dict get $length $layer] $table $extracted [expr {100 * ($extracted / $table - 1)}]]
}
puts [format "%s: %.0f ohm on via segments" $label $via_resistance]

# GLOBAL-ROUTE ESTIMATES
set settings [concat 0 $fractions]
set estimates {}
foreach fraction $settings {
  foreach layer $layers {
    lassign [dict get $table_rc $layer] r c
    set_layer_rc -layer $layer -resistance [expr {$r * (1 + $fraction * ([dict get $ratio $layer] - 1))}] -capacitance $c
  }
  estimate_parasitics -global_routing
  if {$fraction == 0} {
    set reference [worst_paths]
    if {[dict size $reference] == 0} {
      puts "$label: no setup path is timed"
      exit 1
    }
    set delays {}
    dict for {endpoint facts} $reference { dict set delays $endpoint [lindex $facts 0] }
  } else {
    set delays [delays_of $reference]
  }
  dict set estimates $fraction $delays
  puts [format "%s: fraction %.2f estimated, setup WNS %.1f ps" $label $fraction [worst_slack -max]]
}

# OPENRCX TIMING
set spef $::env(IMS_OUT)/rc_fit_$::env(IMS_LEVEL).spef
write_spef $spef
read_spef $spef
set extracted [delays_of $reference]
puts [format "%s: OpenRCX setup WNS %.1f ps" $label [worst_slack -max]]

set file [open $::env(IMS_OUT)/rc_fit_$::env(IMS_LEVEL).txt w]
puts $file "fraction median_pct beyond_5pct largest_pct timed"
foreach fraction $settings {
  set differences {}
  set over 0
  dict for {endpoint estimate} [dict get $estimates $fraction] {
    if {![dict exists $extracted $endpoint]} continue
    set rcx [dict get $extracted $endpoint]
    if {$rcx <= 0} continue
    set difference [expr {($estimate - $rcx) / $rcx}]
    lappend differences $difference
    if {abs($difference) > $tolerance} { incr over }
  }
  if {![llength $differences]} {
    puts "$label: fraction $fraction has no path timed under both"
    exit 1
  }
  set sorted [lsort -real $differences]
  set median [lindex $sorted [expr {[llength $sorted] / 2}]]
  set largest [lindex [lsort -real -decreasing [lmap d $differences { expr {abs($d)} }]] 0]
  set line [format "%.2f %+.2f %d %.1f %d" $fraction [expr {100 * $median}] $over [expr {100 * $largest}] [llength $differences]]
  puts $file $line
  puts "$label: fraction $line"
}
close $file
exit 0
