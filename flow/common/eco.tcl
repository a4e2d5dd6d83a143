# ECO on the routed database: setup, hold, slew and capacitance repair against extracted
# parasitics, then incremental routing of what changed. Reads IMS_ECO_IN and its extraction
# IMS_ECO_SPEF (from eco_extract.tcl), writes IMS_ECO_OUT and a report of the slacks before and
# after beside it. extract_parasitics drops the router's patches from the database in memory,
# so this session writes its database before it extracts.
foreach name {IMS_ECO_IN IMS_ECO_SPEF IMS_ECO_OUT IMS_SDC SLOW_LIB_FILES FAST_LIB_FILES IMS_CELLS_TCL IMS_RCX_RULES
    MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER FILL_CELLS LAYER_PARASITICS_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "eco: $name is not set"
    exit 1
  }
}

# DESIGN
define_corners slow fast
foreach corner {slow fast} {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $file
  }
}
read_db $::env(IMS_ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(IMS_SDC)
source $::env(IMS_CELLS_TCL)
# Layer and wire RC, which repair needs for the wires of the cells that it adds.
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::ims_dont_use

proc ims_extract {} {
  extract_parasitics -ext_model_file $::env(IMS_RCX_RULES)
}

proc ims_slacks {label} {
  set setup [worst_slack -max -corner slow]
  set hold [expr {min([worst_slack -min -corner fast], [worst_slack -min -corner slow])}]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  puts [format "ECO %s setup_ps %.1f hold_ps %.1f slew_violations %d cap_violations %d" $label $setup $hold $slew $cap]
  return [list $setup $hold $slew $cap]
}

# The cells that drive a pin over its slew limit at any corner, under the extraction read in:
# a list of odb instances. The resizer's repair_design judges slew from its own wire estimate,
# under which these pins pass, so it leaves them (run r14).
proc ims_slew_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 4
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line - name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    if {$pin eq ""} { error "eco: slew violator $name not found" }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach other [get_pins -of_objects $net] {
      if {[get_property $other direction] ne "output"} continue
      set inst [sta::sta_to_db_inst [get_cells -of_objects $other]]
      dict set drivers [$inst getName] $inst
    }
  }
  return [dict values $drivers]
}

# The master of the same cell and size in the fastest Vt flavour, or ""
proc ims_fastest_vt {master} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} [$master getName] - base vt]} { return "" }
  if {$vt eq "SL"} { return "" }
  set fast [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$fast eq "NULL" || [$fast getWidth] != [$master getWidth] || [$fast getHeight] != [$master getHeight]} { return "" }
  return $fast
}

# The next stronger master of the same function in the fastest Vt flavour, or "": BUFx12f to
# BUFx16f, INVx3 to INVx4 and so on.
proc ims_stronger {master} {
  if {![regexp {^(.*x)(\d+)(p\d+)?(f?)_ASAP7_75t_(L|R|SL)$} [$master getName] - stem whole frac suffix vt]} { return "" }
  set size [expr {$whole + ($frac eq "" ? 0.0 : double("0.[string range $frac 1 end]"))}]
  set best ""
  set best_size 1e9
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if {![regexp {^(.*x)(\d+)(p\d+)?(f?)_ASAP7_75t_SL$} [$other getName] - ostem owhole ofrac osuffix]} continue
      if {$ostem ne $stem} continue
      # no cell that the flow bars, unless the cell in place is barred alike (the scan flops)
      set barred 0
      foreach pattern $::ims_dont_use {
        if {[string match $pattern [$other getName]] && ![string match $pattern [$master getName]]} { set barred 1 }
      }
      if {$barred} continue
      set osize [expr {$owhole + ($ofrac eq "" ? 0.0 : double("0.[string range $ofrac 1 end]"))}]
      if {$osize > $size && $osize < $best_size && $osize <= 2 * $size + 4} { set best $other; set best_size $osize }
    }
  }
  return $best
}

# BEFORE
read_spef $::env(IMS_ECO_SPEF)
lassign [ims_slacks before] setup hold slew cap
# The ECO repairs on the extraction, so it takes margins of its own rather than the stage
# margins, which cover the estimates before routing.
set setup_margin [expr {[info exists ::env(IMS_ECO_SETUP_MARGIN)] ? $::env(IMS_ECO_SETUP_MARGIN) : 0}]
set hold_margin [expr {[info exists ::env(IMS_ECO_HOLD_MARGIN)] ? $::env(IMS_ECO_HOLD_MARGIN) : 0}]

# Each instance's master and place, and each net's pins, so that the nets that the repair
# touched lose their wires and are routed again.
proc ims_snapshot {block} {
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set pins {}
  foreach net [$block getNets] {
    set names {}
    foreach iterm [$net getITerms] { lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    dict set pins [$net getName] [lsort $names]
  }
  return [list $places $pins]
}

proc ims_touched_nets {block before} {
  lassign $before places pins
  set touched {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set names {}
    set moved 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names [$inst getName]/[[$iterm getMTerm] getName]
      set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      if {![dict exists $places [$inst getName]] || [dict get $places [$inst getName]] ne $now} { set moved 1 }
    }
    if {$moved || ![dict exists $pins [$net getName]] || [dict get $pins [$net getName]] ne [lsort $names]} {
      lappend touched $net
    }
  }
  return $touched
}

# The signal nets of every cell that lies within 1 um of a cell that moved or is new.
proc ims_neighbour_nets {block before touched} {
  lassign $before places pins
  set bin 5000
  set grid {}
  set changed {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
      for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
        dict lappend grid "$x,$y" $inst
      }
    }
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $places [$inst getName]] || [dict get $places [$inst getName]] ne $now} {
      lappend changed $inst
    }
  }
  set nets {}
  foreach net $touched { dict set nets [$net getName] $net }
  foreach inst $changed {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - 1000}]
    set y0 [expr {[$box yMin] - 1000}]
    set x1 [expr {[$box xMax] + 1000}]
    set y1 [expr {[$box yMax] + 1000}]
    for {set x [expr {$x0 / $bin}]} {$x <= $x1 / $bin} {incr x} {
      for {set y [expr {$y0 / $bin}]} {$y <= $y1 / $bin} {incr y} {
        if {![dict exists $grid "$x,$y"]} continue
        foreach other [dict get $grid "$x,$y"] {
          set obox [$other getBBox]
          if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} continue
          foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set nets [$net getName] $net
          }
        }
      }
    }
  }
  puts "ECO [llength $changed] cells moved or new"
  return [dict values $nets]
}

# The pins that the router named in DRT-1231, from its output as captured by the caller. (The
# session's log file is not flushed while the session runs, so it cannot be read here.)
proc ims_pins_without_access {text} {
  set pins {}
  foreach {- name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    lappend pins $name
  }
  return [lsort -unique $pins]
}

# A pin named by the router, as inst/terminal, or NULL.
proc ims_find_iterm {block name} {
  set slash [string last / $name]
  set inst_name [string range $name 0 [expr {$slash - 1}]]
  set term [string range $name [expr {$slash + 1}] end]
  foreach candidate [list $inst_name [string map {\\ {}} $inst_name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} { return [$inst findITerm $term] }
  }
  return NULL
}

# REPAIR
# Fill goes first so that new cells find room.
set block [ord::get_db_block]
set changed 0
# IMS_ECO_REPAIR=0 measures only, and passes the router's database on unchanged.
# IMS_ECO_REPAIR=vt swaps cells for faster Vt flavours of the same size alone: their pins and
# outlines are the same, so the routing stands as it is and no cell moves.
# IMS_ECO_REPAIR=hold inserts delay cells for hold alone, where hold under the extraction reads
# below IMS_ECO_HOLD_MARGIN, and routes them as 1 does: no cell is sized for slew or setup, which
# left 356 violations around two stronger drivers in the partition (run r14).
set mode [expr {[info exists ::env(IMS_ECO_REPAIR)] ? $::env(IMS_ECO_REPAIR) : 1}]
set hold_only [expr {$mode eq "hold"}]
set repair [expr {$mode eq "vt" ? 0 : ($hold_only ? 1 : $mode)}]
set swaps {}
file delete -force $::env(IMS_ECO_OUT).swaps
if {$mode eq "vt" && ($setup < 0 || $slew > 0)} {
  set before [ims_snapshot $block]
  # The resizer tells the global router of each swap, so the router's incremental mode is opened
  # for the repair (it stops with a segmentation fault otherwise). Closing it destroyed the
  # detailed wires of the 454 nets on the swapped cells (run r10), so this session only finds
  # the swaps: it writes them to IMS_ECO_OUT.swaps and no database, and eco_swap.tcl makes
  # them on the router's database in a session of its own.
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -start_incremental
  # The skip flags with -match_cell_footprint still let it size an INVx4 up to INVx8 (run r10):
  # the move sequence holds it to Vt swaps.
  if {$setup < 0} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence vt_swap
  }
  # The drivers of pins over their slew limit take the fastest Vt flavour of their size.
  set slew_swaps 0
  foreach inst [ims_slew_drivers] {
    set fast [ims_fastest_vt [$inst getMaster]]
    if {$fast eq ""} continue
    $inst swapMaster $fast
    incr slew_swaps
  }
  puts "ECO $slew_swaps drivers of pins over their slew limit to the fastest Vt"
  # Only swaps between Vt flavours of one cell, in place, go on to eco_swap.tcl. The sequence
  # still sizes a few cells up and swaps pins (4 and 7 on run r11's top): those changes are
  # dropped with this session, and listed here.
  lassign $before places pins
  set swapped 0
  set dropped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name]} { error "eco: $name is new, which a Vt swap never makes" }
    lassign [dict get $places $name] master x y orient
    set new [$inst getMaster]
    lassign [$inst getLocation] nx ny
    if {$nx != $x || $ny != $y || [$inst getOrient] ne $orient} { error "eco: $name moved" }
    if {[$new getName] eq $master} continue
    set old [[ord::get_db] findMaster $master]
    if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]
        || [regsub {_ASAP7_75t_(L|R|SL)$} $master {}] ne [regsub {_ASAP7_75t_(L|R|SL)$} [$new getName] {}]} {
      puts "ECO dropped: $name from $master to [$new getName] is no Vt swap"
      incr dropped
      continue
    }
    incr swapped
    lappend swaps [list $name $master [$new getName]]
  }
  if {[llength [$block getInsts]] != [dict size $places]} { error "eco: cells were removed" }
  puts "ECO $swapped cells to swap to another Vt, $dropped other changes dropped"
  set file [open $::env(IMS_ECO_OUT).swaps w]
  foreach swap $swaps { puts $file $swap }
  close $file
  exit 0
}
if {!$repair && $mode ne "vt"} {
  puts "ECO repair off: the router's database goes on unchanged"
}
# The signal nets that the detailed router's violation report names (IMS_ECO_DRC, where set) are
# routed again in a repair round, with the nets of what the repair changes: the top's router
# ended on one M4 spacing violation between a signal and VSS, which sign-off counted (run rel3).
set drc_nets {}
if {$repair && [info exists ::env(IMS_ECO_DRC)] && $::env(IMS_ECO_DRC) ne ""} {
  if {![file exists $::env(IMS_ECO_DRC)]} { error "eco: no violation report $::env(IMS_ECO_DRC)" }
  set file [open $::env(IMS_ECO_DRC)]
  set text [read $file]
  close $file
  foreach {- sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach source $sources {
      if {![regexp {^net:(.+)$} $source - name]} continue
      set net [$block findNet $name]
      if {$net eq "NULL"} { error "eco: net $name of the violation report is not in the database" }
      if {[$net getSigType] in {POWER GROUND}} continue
      dict set drc_nets $name $net
    }
  }
  puts "ECO [dict size $drc_nets] signal nets in the router's violation report"
}
set needed [expr {$hold_only ? $hold < $hold_margin : ($setup < 0 || $hold < 0 || $slew > 0 || $cap > 0)}]
if {$hold_only && !$needed} {
  puts "ECO hold repair: hold reads [format %.1f $hold] ps, not below the $hold_margin ps margin"
}
if {$repair && !$needed && ![dict size $drc_nets]} {
  puts "ECO nothing to repair: the database goes on unchanged"
}
if {$repair && ($needed || [dict size $drc_nets])} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
  remove_fillers
  set before [ims_snapshot $block]
  global_route -start_incremental
  if {!$hold_only && ($slew > 0 || $cap > 0)} {
    # The drivers are found under the extraction before the repair: each takes the next
    # stronger size in the fastest Vt flavour (a Vt swap alone where that is all it lacks).
    set sized 0
    foreach inst [ims_slew_drivers] {
      set new [ims_fastest_vt [$inst getMaster]]
      if {$new eq ""} { set new [ims_stronger [$inst getMaster]] }
      if {$new eq ""} { puts "ECO no stronger cell for [$inst getName] ([[$inst getMaster] getName])"; continue }
      puts "ECO slew: [$inst getName] from [[$inst getMaster] getName] to [$new getName]"
      $inst swapMaster $new
      incr sized
    }
    puts "ECO $sized drivers of pins over their slew limit made stronger"
    repair_design -slew_margin 0 -cap_margin 0
  }
  if {!$hold_only && $setup < 0} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  }
  if {$hold < ($hold_only ? $hold_margin : 0)} {
    unset_dont_use $::ims_hold_cells
    repair_timing -hold -hold_margin $hold_margin -repair_tns 100
    set_dont_use $::ims_hold_cells
  }
  # Only new and resized cells move in legalization: the others are locked around it, so that
  # the routed neighbourhood stays as it was.
  lassign $before places pins
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $places [$inst getName]]} continue
    if {[dict get $places [$inst getName]] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  puts "ECO [llength $locked] unchanged cells held in place during legalization"
  set touched [ims_touched_nets $block $before]
  # The nets of the cells beside a moved or new cell go too: the detailed router found no access
  # point on an untouched neighbour's pin otherwise (DRT-1231, run r10).
  set touched [ims_neighbour_nets $block $before $touched]
  # The scan flops' SE pins have few access points, and the detailed router, which works out the
  # access of every pin again, found none on such pins of cells that nothing had touched: one
  # more in each of three rounds (DRT-1231, run r14). Their nets are all routed again.
  set names $drc_nets
  foreach net $touched { dict set names [$net getName] $net }
  set scan_enable 0
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm SE]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {![dict exists $names [$net getName]]} { dict set names [$net getName] $net; incr scan_enable }
  }
  set touched [dict values $names]
  puts "ECO $scan_enable scan enable nets routed again as well"
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "ECO [llength $touched] nets routed again"
  # The routed wires count against the global router's capacity here, so it reports congestion
  # that the detailed router does not meet.
  global_route -end_incremental -allow_congestion
  # A pin that still has no access point stops the router. Its net loses its wires too, and
  # the router runs again, five times at most.
  for {set round 1} {1} {incr round} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc [file rootname $::env(IMS_ECO_OUT)]_drc.rpt -verbose 0} message]
    set text [utl::teeStringEnd]
    if {!$failed} break
    set pins [ims_pins_without_access $text]
    if {$round == 5 || ![string match *DRT-1231* $message] || [llength $pins] == 0} {
      error "eco: detailed route failed in round $round: $message"
    }
    set found 0
    foreach name $pins {
      set iterm [ims_find_iterm $block $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { puts "ECO round $round: no net on $name"; continue }
      incr found
      set wire [[$iterm getNet] getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    if {$found == 0} { error "eco: detailed route failed in round $round: none of [join $pins {, }] found" }
    puts "ECO round $round: [llength $pins] pins without access point, their nets routed again"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  set changed 1
}

# AFTER
write_db $::env(IMS_ECO_OUT)
if {$changed} {
  ims_extract
  ims_slacks after
}
