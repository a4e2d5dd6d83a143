foreach name {IMS_ODB IMS_LEVEL} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "check_slvt: $name is not set"
    exit 1
  }
}
if {![file exists $::env(IMS_ODB)]} {
  puts "check_slvt: no database $::env(IMS_ODB)"
  exit 1
}
source [file join [file dirname [info script]] check_procs.tcl]
read_db $::env(IMS_ODB)
set label "check_slvt $::env(IMS_LEVEL)"
set limit 35.0

lassign [slvt_share [ord::get_db_block]] cells slvt share
if {$cells == 0} {
  puts "$label: the database holds no standard cell"
  exit 1
}
puts [format "%s: SLVT %d of %d standard cells, %.1f%%, at most %.0f%%" $label $slvt $cells $share $limit]
if {$share > $limit} {
  puts "$label: MISS the SLVT share is over the limit"
  puts "$label: fail"
  exit 1
}
puts "$label: pass"
