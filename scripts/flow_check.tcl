# Gate of the flow: no unconstrained endpoint, no constraint that matches nothing, no illegal
# macro and no unconnected supply. Exits non-zero on any miss.
foreach name {IMS_ODB IMS_SDC SLOW_LIB_FILES LAYER_PARASITICS_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flow_check: $name is not set"
    exit 1
  }
}
set misses {}

# DESIGN
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty $file
}
read_db $::env(IMS_ODB)
set block [ord::get_db_block]

# CONSTRAINTS THAT MATCH NOTHING
# Each query of the SDC is counted as it runs.
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::check_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [::check_COMMAND {*}$args]
    if {![llength $found]} { lappend ::unmatched "COMMAND $args" }
    return $found
  }]
}
if {[catch {read_sdc $::env(IMS_SDC)} message]} {
  lappend misses "the SDC stops: $message"
}
foreach query $::unmatched {
  lappend misses "matches nothing: $query"
}

# UNCONSTRAINED ENDPOINTS
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set text [sta::redirect_string_end]
foreach line [split $text "\n"] {
  if {[string trim $line] ne ""} { lappend misses "check_setup: [string trim $line]" }
}

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend misses "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend misses "macro [$inst getName] leaves the core"
  }
  foreach other $macros {
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      lappend misses "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend misses "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[catch {check_power_grid -net [$net getName]} message]} {
    lappend misses "check_power_grid [$net getName]: $message"
  }
}

# VERDICT
foreach miss $misses {
  puts "MISS $miss"
}
if {[llength $misses]} {
  puts "flow_check: [llength $misses] misses"
  exit 1
}
puts "flow_check: clean"
