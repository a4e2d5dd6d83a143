# Swaps every plain flip-flop for its scan twin, so that placement and timing see scan flops.
# ASAP7's scan_replace fails, so the swap is done on the database. DFFHQN and SDFH share D, CLK
# and QN, and SDFH gives QN = !D with SE low, so function and polarity stay. With SE high it gives
# QN = !SI, so a stitched chain inverts at every stage.
#
# Until the chains are stitched, each SI is tied to its own QN: the load and the shift-mode hold
# path are then close to a stitched neighbour's, and no tie cells are added.

source $::env(IMS_CELLS_TCL)

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "scan swap: no net scan_en in [$block getName]"
}

set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $::ims_scan_twin $name]} {
    if {[regexp {^(DFF|DHL|DLL|ASYNC)} $name]} { lappend left "[$inst getName] ($name)" }
    continue
  }
  set twin [$db findMaster [dict get $::ims_scan_twin $name]]
  if {$twin eq "NULL"} {
    utl::error FLW 902 "scan swap: [dict get $::ims_scan_twin $name] is not loaded"
  }

  # dbInst swapMaster refuses a master with more pins, so the twin is a new instance that
  # takes over the nets and then the name of the old one.
  set register [$inst getName]
  set scan [odb::dbInst_create $block $twin "${register}_scan"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" && $pin eq "QN"} {
      set net [odb::dbNet_create $block "${register}_qn"]
    }
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect [[$scan findITerm QN] getNet]
  odb::dbInst_destroy $inst
  $scan rename $register
  incr swapped
}

if {[llength $left]} {
  utl::error FLW 904 "scan swap: [llength $left] registers have no scan twin: [lrange $left 0 9]"
}
utl::info FLW 905 "scan swap: $swapped flip-flops now scan flip-flops"
