foreach name {IMS_ODB IMS_SPEF IMS_SDC IMS_MODE IMS_OUT SLOW_LIB_FILES TYPICAL_LIB_FILES FAST_LIB_FILES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "handoff_sdc: $name is not set"
    exit 1
  }
}
set mode $::env(IMS_MODE)
set case [dict get {func 0 shift 1} $mode]

# The flow's copy of the SDC leaves scan_en free, so that shift paths get their hold repair.
# The hand-off holds it in each mode.
if {[info exists ::env(IMS_FLOW)]} {
  puts "handoff_sdc: IMS_FLOW is set, so the SDC would leave scan_en free"
  exit 1
}

# CORNERS
define_corners slow typical fast
foreach corner {slow typical fast} {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $file
  }
}
read_db $::env(IMS_ODB)
set design [[ord::get_db_block] getName]
read_spef $::env(IMS_SPEF)

# MODE
# With the tree built, at_mean_arrival gives each port budget the register nearest the mean
# clock arrival of the final layout as its reference pin, as the flow does after its tree.
set ::clock_tree_built 1
read_sdc $::env(IMS_SDC)
set_propagated_clock [all_clocks]

set file $::env(IMS_OUT)/${design}_$mode.sdc
write_sdc -no_timestamp $file

# CHECK
set handle [open $file]
set text [read $handle]
close $handle
if {![regexp "set_case_analysis $case \[^\n\]*scan_en" $text]} {
  puts "handoff_sdc: $file does not hold scan_en at $case"
  exit 1
}
set references [regexp -all -- {-reference_pin} $text]
if {$references == 0} {
  puts "handoff_sdc: no port delay in $file counts from a register"
  exit 1
}
puts "handoff_sdc: $file, [llength [all_clocks]] clocks, $references port delays from a reference register"
