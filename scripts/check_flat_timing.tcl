foreach name {IMS_MODE IMS_CORNER IMS_SDC IMS_OUT IMS_TOP_RESULTS IMS_PART_RESULTS IMS_TOP_SIGNOFF IMS_PART_SIGNOFF
              SLOW_LIB_FILES FAST_LIB_FILES PART_SLOW_LIB_FILES PART_FAST_LIB_FILES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "check_flat_timing: $name is not set"
    exit 1
  }
}
set mode $::env(IMS_MODE)
set corner $::env(IMS_CORNER)
set label "check_flat_timing $mode $corner"
file mkdir $::env(IMS_OUT)
set report $::env(IMS_OUT)/flat_${mode}_$corner.rpt
source [file join [file dirname [info script]] check_procs.tcl]

# SOURCES
# Sign-off's own netlist and extraction where its last whole run left them for this layout,
# else the flow's. Its SPEF goes only with its netlist, since it renames escaped slashes.
proc sources {level results signoff} {
  set spef $signoff/parasitics/[dict get {slow SS fast FF} $::corner].spef
  set netlist $signoff/layout/final.v
  set odb $results/6_final.odb
  if {![file exists $odb]} { error "$level has no final database $odb" }
  if {[file exists $spef] && [file exists $netlist] && [file mtime $spef] >= [file mtime $odb]} {
    puts "$::label: $level, sign-off's netlist and extraction, $spef"
    return [list $netlist $spef]
  }
  foreach file [list $results/6_final.v $results/6_final.spef] {
    if {![file exists $file]} { error "$level has no $file" }
  }
  puts "$::label: $level, the flow's netlist and extraction, $results/6_final.spef (sign-off left none for this layout)"
  return [list $results/6_final.v $results/6_final.spef]
}
lassign [sources ims $::env(IMS_TOP_RESULTS) $::env(IMS_TOP_SIGNOFF)] top_netlist top_spef
lassign [sources ims_part $::env(IMS_PART_RESULTS) $::env(IMS_PART_SIGNOFF)] part_netlist part_spef

# Names are read with the divider that each file declares. The top's file goes first: each
# partition's wires at its pins are then joined to the top's nets.
proc read_parasitics {} {
  foreach {file path} [list $::top_spef {} $::part_spef u_part0 $::part_spef u_part1 $::part_spef u_part2 $::part_spef u_part3] {
    sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
    read_spef {*}[expr {$path eq "" ? "" : "-path $path"}] $file
    sta::set_path_divider /
  }
}

# DESIGN
# The partition's own timing views are left out, so that its netlist stands for it.
set key [string toupper $corner]_LIB_FILES
foreach file [lsort -unique [concat $::env($key) $::env(PART_$key)]] {
  if {![string match ims_part_* [file tail $file]]} { read_liberty $file }
}
read_verilog $part_netlist
read_verilog $top_netlist
link_design ims
set partitions [get_cells -quiet {u_part0 u_part1 u_part2 u_part3}]
if {[llength $partitions] != 4 || [get_property [lindex $partitions 0] is_hierarchical] != 1} {
  puts "$label: the top does not hold the partition's netlist at u_part0 to u_part3"
  exit 1
}

# CONSTRAINTS
# The top's port delays count from the register that its sign-off found nearest the mean
# arrival. Here that mean would also count the partitions' registers.
set facts $::env(IMS_TOP_SIGNOFF)/timing/$mode/[dict get {slow SS fast FF} $corner]/sta.tsv
if {[catch {open $facts} file]} {
  puts "$label: no reference registers, $facts cannot be read"
  exit 1
}
foreach line [split [read $file] "\n"] {
  lassign [split $line "\t"] kind clock pin
  if {$kind eq "reference"} { set ::ims_reference($clock) $pin }
}
close $file
foreach clock {clk ring_clk} {
  if {![info exists ::ims_reference($clock)] || [get_pins -quiet $::ims_reference($clock)] eq ""} {
    puts "$label: no reference register for $clock in $facts"
    exit 1
  }
  puts "$label: $clock port delays from $::ims_reference($clock), as in the top's sign-off"
}
set ::clock_tree_built 1
read_sdc $::env(IMS_SDC)
if {$mode eq "shift"} {
  source [file join [file dirname [info script]] scan_enable.tcl]
  lassign [hold_scan_enable_at_loads] held freed
  puts "$label: scan_en held at $held pins, $freed clock gate SE pins left free"
  if {$held == 0 || $freed == 0} {
    puts "$label: scan_en reaches no load or no clock gate"
    exit 1
  }
  # The freed SE pins only let the clock through. scan_en is constant while the chains shift, so
  # its gating checks at the clock gates are not timed.
  set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
  if {[llength $gates] != $freed} {
    puts "$label: [llength $gates] clock gates, but $freed SE pins left free"
    exit 1
  }
  set_disable_timing -from CLK -to SE $gates
}
# The top's SDC derates only its own SRAMs. The partition's SDC gives its typical-only SRAM the
# same 10%, so it is added here.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
# Parasitics are read once, after the SDC, so that its port loads reach each net's delay model.
# Read before and after it with no timing update between, they left a partition path at -357.9
# ps that reads -93.9 ps from a single read (release run rel1's layouts).
read_parasitics

# ANNOTATION
lassign [parasitic_gaps] unannotated partial

# TIMING
report_checks -path_delay max -group_path_count 10 -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -digits 1 >> $report
report_parasitic_annotation -report_unannotated >> $report
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_total [total_negative_slack -max]
set hold_total [total_negative_slack -min]

# VERDICT
set misses {}
if {$unannotated > 0} { lappend misses "$unannotated drivers of loaded nets have no parasitics" }
if {$partial > 0} { lappend misses "$partial drivers have parasitics for only some of their loads" }
foreach {check slack} [list setup $setup hold $hold] {
  if {abs($slack) > 1e20} {
    lappend misses "no $check path is timed"
  } elseif {$slack < 0} {
    lappend misses [format "negative %s slack %.1f ps" $check $slack]
  }
}
puts [format "%s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
  $label [expr {min(0.0, $setup)}] $setup_total [expr {min(0.0, $hold)}] $hold_total]
puts [format "%s: worst setup slack %.1f ps, worst hold slack %.1f ps, paths in %s" $label $setup $hold $report]
foreach miss $misses {
  puts "$label: MISS $miss"
}
puts "$label: [expr {[llength $misses] ? "fail" : "pass"}]"
exit [expr {[llength $misses] ? 1 : 0}]
