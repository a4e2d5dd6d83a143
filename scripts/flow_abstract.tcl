# Liberty and LEF of a partition, for one corner in this session: from the placement estimate
# (IMS_TREE set once the clock tree is built), or from IMS_SPEF on a routed layout.
foreach name {IMS_ODB IMS_SDC IMS_CORNER IMS_OUT LAYER_PARASITICS_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flow_abstract: $name is not set"
    exit 1
  }
}
set corner $::env(IMS_CORNER)
file mkdir $::env(IMS_OUT)

foreach file $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $file
}
read_db $::env(IMS_ODB)
set design [[ord::get_db_block] getName]

# The view leaves out the port driver, which write_timing_model would count into every arc.
set ::env(IMS_ABSTRACT) 1
if {[info exists ::env(IMS_SPEF)] || [info exists ::env(IMS_TREE)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(IMS_SDC)
if {[info exists ::env(IMS_SPEF)]} {
  read_spef $::env(IMS_SPEF)
} else {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design}_$corner -cell_name $design $::env(IMS_OUT)/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(IMS_OUT)/$design.lef
}
