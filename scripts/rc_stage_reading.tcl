# Setup, hold, pin slews and net capacitances of one stage's database in the func mode, read
# with the flow's table as the flow reads that stage, or with the extraction that IMS_SPEF names.
foreach name {IMS_ODB IMS_SDC IMS_OUT SLOW_LIB_FILES FAST_LIB_FILES LAYER_PARASITICS_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "rc_stage_reading: $name is not set"
    exit 1
  }
}
set spef [expr {[info exists ::env(IMS_SPEF)] ? $::env(IMS_SPEF) : ""}]
foreach file [list $::env(IMS_ODB) $::env(LAYER_PARASITICS_FILE) {*}$spef] {
  if {![file exists $file]} {
    puts "rc_stage_reading: no file $file"
    exit 1
  }
}
set name [file rootname [file tail $::env(IMS_ODB)]][expr {$spef eq "" ? "" : "_extracted"}]
file mkdir $::env(IMS_OUT)

# DESIGN
define_corners slow fast
foreach corner {slow fast} {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $file
  }
}
read_db $::env(IMS_ODB)
if {![regexp {^(\d)_} [file tail $::env(IMS_ODB)] -> stage] || $stage < 4} {
  puts "rc_stage_reading: [file tail $::env(IMS_ODB)] is not a database after the tree"
  exit 1
}
set ::clock_tree_built 1
read_sdc $::env(IMS_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)

# PARASITICS
if {$spef ne ""} {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  set source "extraction [file tail $spef]"
} elseif {$stage >= 5} {
  set guides 0
  foreach net [[ord::get_db_block] getNets] {
    incr guides [llength [$net getGuides]]
  }
  if {$guides == 0} {
    puts "rc_stage_reading: [file tail $::env(IMS_ODB)] holds no global-route guides"
    exit 1
  }
  estimate_parasitics -global_routing
  set source "global-route estimate"
} else {
  estimate_parasitics -placement
  set source "placement estimate"
}

# PINS AND NETS
# Slews at the slow corner on every pin, total capacitance of every driven net.
set scene [sta::find_scene slow]
set file [open $::env(IMS_OUT)/$name.slews w]
foreach pin [get_pins -hierarchical *] {
  puts $file "[get_full_name $pin] [get_property $pin slew_max]"
}
close $file
set file [open $::env(IMS_OUT)/$name.caps w]
foreach net [get_nets -hierarchical *] {
  puts $file "[get_full_name $net] [expr {1e15 * [$net capacitance $scene max]}]"
}
close $file

# TIMING
set setup [worst_slack -max -corner slow]
set hold [expr {min([worst_slack -min -corner fast], [worst_slack -min -corner slow])}]
puts [format "READING %s setup_ps %.1f hold_ps %.1f source %s" $name $setup $hold $source]
