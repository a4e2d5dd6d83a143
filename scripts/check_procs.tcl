proc um {value} { expr {$value / 1000.0} }

# UTILIZATION
# Cells, taps and SRAMs over the core, less the partitions' footprints at the top. Fill and
# decap cells (CORE SPACER) are left out, so that the figure of a finished layout means the same
# as at placement.
proc level_areas {block} {
  set areas [dict create cells 0.0 macros 0.0 partitions 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getName] eq "ims_part"} {
      dict set areas partitions [expr {[dict get $areas partitions] + $area}]
    } elseif {[$master isBlock]} {
      dict set areas macros [expr {[dict get $areas macros] + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
      dict set areas cells [expr {[dict get $areas cells] + $area}]
    }
  }
  set core [$block getCoreArea]
  dict set areas core [expr {[um [$core dx]] * [um [$core dy]]}]
  dict set areas utilization [expr {100.0 * ([dict get $areas cells] + [dict get $areas macros]) /
                                    ([dict get $areas core] - [dict get $areas partitions])}]
  return $areas
}

# PARTITIONS
proc place_of {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { return {} }
  set box [$inst getBBox]
  return [list [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Widths of the spine west and east, and of the column gap south and north, in um
proc partition_channels {} {
  foreach index {0 1 2 3} {
    if {[place_of u_part$index] eq ""} { error "no partition u_part$index" }
    lassign [place_of u_part$index] - x($index) y($index) X($index) Y($index)
  }
  return [list [expr {$y(2) - $Y(0)}] [expr {$y(3) - $Y(1)}] [expr {$x(1) - $X(0)}] [expr {$x(3) - $X(2)}]]
}

# SLVT
# Standard cells of the _SL flavour against all, taps, end caps, fill and decap aside
proc slvt_share {block} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  }
  return [list $cells $slvt [expr {100.0 * $slvt / max(1, $cells)}]]
}

# PARASITICS
# Drivers of loaded nets with no parasitics, and drivers with parasitics for only some loads. A
# driver with no net or no other pin on its net (an unused output) has nothing to annotate.
proc parasitic_gaps {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially unannotated drivers} $text -> count list partial]} {
    error "can't read the parasitic annotation report"
  }
  set loaded 0
  foreach name [split [string trim $list] "\n"] {
    set name [string trim $name]
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && ![$pin is_top_level_port]} {
      set net [$pin net]
      if {$net eq "NULL"} continue
    } else {
      # A port's net carries the port's name.
      set net [sta::find_net $name]
    }
    if {$net eq "NULL" || [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      incr loaded
    }
  }
  return [list $loaded $partial]
}
