# PORT-REGISTER REPEATERS ON THE ROUTED TOP
# The tree stage balances the port-register branch's zones on placement estimates. On the routed
# top of run rel8, under extraction at SS, the zones that the branch's root drives without a
# delay buffer came out 39 to 50 ps before the mean arrival of the registers of clk, and sign-off
# read 49.5 ps for u_ingest.fill_data[71] against its limit of 47.3 ps (5% of the period), with
# 19 port registers over it. The padded zone beside them read 22 to 25 ps early, and at FF every
# zone lay within 15 ps of the mean.
#
# This stage reads the router's database and its extraction, before the ECO, measures every
# register below each clkport_zone buffer against the mean arrival at both corners, and puts a
# repeater, a copy of the zone buffer, after each zone whose earliest register lies more than
# three quarters of the limit before the mean: the zone buffer then drives the repeater alone,
# and the repeater the zone's leaves. The repeater goes after the zone, not before it, so that the
# root's net keeps its load and its wires: a pad put before two zones took their inputs off the
# root's net, which was routed again, and the branch's other zones came 5 to 12 ps earlier at SS
# (trial t41). A zone is repeated where the shift keeps its latest register inside the bound at
# both corners and leaves setup slack on the paths that the zone launches to registers and ports
# outside it. The shift takes hold slack from the paths that the zone captures from outside it
# (in trial t41 such paths into the early zones kept 14 to 22 ps at FF), which the ECO after this
# stage repairs under its own extraction, as it does every hold miss. Only the new cells move in
# legalization; the nets of the zones, of the new cells and of their neighbours within 1 um lose
# their wires and are routed again.
#
# The shift is known only once a round is routed and extracted, so the stage runs in rounds, each
# a session of its own on the last round's database and extraction, until a round finds no zone
# to repeat (the Makefile's loop).
#
# Reads IMS_ECO_IN and its extraction IMS_ECO_SPEF, writes IMS_ECO_OUT with its extraction beside
# it (the same name, .spef), or, where it repeats no zone, the database unchanged and a file
# IMS_ECO_OUT.unchanged. IMS_PADS_ROUND numbers the round's repeaters. It reports before and
# after, with lines that begin with PADS.
foreach name {IMS_ECO_IN IMS_ECO_SPEF IMS_ECO_OUT IMS_SDC SLOW_LIB_FILES FAST_LIB_FILES IMS_CELLS_TCL IMS_RCX_RULES
    MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER FILL_CELLS LAYER_PARASITICS_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "pads: $name is not set"
    exit 1
  }
}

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
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::ims_dont_use
read_spef $::env(IMS_ECO_SPEF)

set round [expr {[info exists ::env(IMS_PADS_ROUND)] ? $::env(IMS_PADS_ROUND) : 1}]
file delete -force $::env(IMS_ECO_OUT).unchanged
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set corners {slow fast}
set period [expr {[get_property [get_clocks clk] period]}]
set limit [expr {0.05 * $period}]
# IMS_PADS_BOUND_PS, where set, takes the place of three quarters of the limit, for trials.
set bound [expr {[info exists ::env(IMS_PADS_BOUND_PS)] ? $::env(IMS_PADS_BOUND_PS) : 0.75 * $limit}]
# Slack that a pad must leave on the paths that it shifts, in ps (IMS_PADS_KEEP_PS, for trials)
set keep [expr {[info exists ::env(IMS_PADS_KEEP_PS)] ? $::env(IMS_PADS_KEEP_PS) : 5.0}]

# The register clock pins below a net, through buffers and inverters
proc pads_registers_below {net} {
  set found {}
  set todo [list $net]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|INV)} $master]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend todo [$out getNet] }
        }
      }
    }
  }
  return $found
}

proc pads_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc pads_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  error "pads: [$inst getName] drives no net"
}

proc pads_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  error "pads: [$inst getName] has no input net"
}

# The names of the cells that a buffer drives
proc pads_load {inst} {
  set names {}
  foreach iterm [[[pads_output $inst] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend names [[$iterm getInst] getName] }
  }
  return [join $names {, }]
}

# The clock arrival of clk at a pin for each corner, in ps, midway between early and late
proc pads_arrival {pin} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found clk]} { error "pads: no arrival of clk at [get_full_name $pin]" }
  return [dict map {corner time} [dict get $found clk] { expr {$time * 1e12} }]
}

# Each zone's registers' offsets from the mean at each corner: {zone {corner {min max}}} and the
# worst offset of any of them
proc pads_measure {zones} {
  lassign [::clock_arrival::measure clk] name pins means
  if {![dict size $means]} { error "pads: clk has no propagated arrival" }
  set result {}
  foreach zone $zones {
    set registers [pads_registers_below [[pads_output $zone] getNet]]
    if {![llength $registers]} { error "pads: no register below [$zone getName]" }
    foreach corner $::corners {
      set offsets {}
      foreach iterm $registers {
        set pin [pads_pin $iterm]
        if {![dict exists $pins $pin $corner]} { error "pads: no arrival at [get_full_name $pin] at $corner" }
        lappend offsets [expr {([dict get $pins $pin $corner] - [dict get $means $corner]) * 1e12}]
      }
      dict set result [$zone getName] $corner [list [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    }
    dict set result [$zone getName] count [llength $registers]
  }
  return $result
}

proc pads_report {label offsets} {
  set worst 0.0
  dict for {zone entry} $offsets {
    set words {}
    foreach corner $::corners {
      lassign [dict get $entry $corner] low high
      lappend words [format "%s %+.1f to %+.1f" $corner $low $high]
      set worst [expr {max($worst, abs($low), abs($high))}]
    }
    puts [format "PADS %s %s: %d registers, %s ps from the mean" $label $zone [dict get $entry count] [join $words {, }]]
  }
  puts [format "PADS %s: worst branch register %.1f ps from the mean, limit %.1f ps" $label $worst $::limit]
}

proc pads_slacks {label} {
  set setup [worst_slack -max -corner slow]
  set hold [expr {min([worst_slack -min -corner fast], [worst_slack -min -corner slow])}]
  puts [format "PADS %s setup_ps %.1f hold_ps %.1f" $label $setup $hold]
}

# The worst slack of the paths between a zone's registers and any point outside the zone, which a
# pad shifts: those that they launch (setup, slow) and those that they capture (hold, both
# corners), in ps. A path inside the zone keeps its slack.
proc pads_outside {path side names} {
  set pin [get_property $path $side]
  if {[$pin is_top_level_port]} { return 1 }
  return [expr {![dict exists $names [get_full_name [$pin instance]]]}]
}

proc pads_zone_slacks {zone} {
  set cells {}
  set names {}
  foreach iterm [pads_registers_below [[pads_output $zone] getNet]] {
    set cell [get_cells -of_objects [pads_pin $iterm]]
    lappend cells $cell
    dict set names [get_full_name $cell] 1
  }
  set setup 1e9
  foreach path [find_timing_paths -from $cells -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1] {
    if {[pads_outside $path endpoint $names]} { set setup [expr {min($setup, [get_property $path slack])}] }
  }
  set hold 1e9
  foreach corner $::corners {
    foreach path [find_timing_paths -to $cells -path_delay min -corner $corner -group_path_count 1000 -endpoint_path_count 10] {
      if {[pads_outside $path startpoint $names]} { set hold [expr {min($hold, [get_property $path slack])}] }
    }
  }
  return [list $setup $hold]
}

# BEFORE
set zones {}
foreach inst [$block getInsts] {
  if {[string match clkport_zone_* [$inst getName]]} { lappend zones $inst }
}
if {![llength $zones]} { error "pads: no clkport_zone buffer in the design" }
set zones [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $zones]
pads_slacks before
set before [pads_measure $zones]
pads_report before $before

# The shift that a repeater brings, at each corner, at most: the largest delay of the zone buffers
# that a pad of the tree stage feeds, since the repeater drives the zone's load from a sharp slew,
# as they do, and the zone buffer before it then drives one pin.
set delay {slow 0.0 fast 0.0}
foreach zone $zones {
  set feeder [[[pads_input $zone] getNet] getFirstOutput]
  if {$feeder eq "NULL" || ![string match clkport_*pad_* [[$feeder getInst] getName]]} continue
  set in [pads_arrival [pads_pin [pads_input $zone]]]
  set out [pads_arrival [pads_pin [pads_output $zone]]]
  foreach corner $corners {
    dict set delay $corner [expr {max([dict get $delay $corner], [dict get $out $corner] - [dict get $in $corner])}]
  }
}
if {[dict get $delay slow] == 0.0} { error "pads: no zone buffer behind a pad to take the shift from" }
puts [format "PADS shift taken as %.1f ps at slow and %.1f ps at fast" [dict get $delay slow] [dict get $delay fast]]

# CHOICE
set chosen {}
foreach zone $zones {
  set name [$zone getName]
  set earliest 1e9
  set late_ok 1
  foreach corner $corners {
    lassign [dict get $before $name $corner] low high
    set earliest [expr {min($earliest, $low)}]
    if {$high + [dict get $delay $corner] > $bound} { set late_ok 0 }
  }
  if {$earliest >= -$bound} continue
  if {!$late_ok} {
    puts [format "PADS %s: %.1f ps early, but a repeater would put its latest register beyond %.1f ps" $name $earliest $bound]
    continue
  }
  lassign [pads_zone_slacks $zone] setup hold
  if {$setup - [dict get $delay slow] < $keep} {
    puts [format "PADS %s: %.1f ps early, but its launch setup %.1f ps leaves no room (capture hold %.1f ps)" \
      $name $earliest $setup $hold]
    continue
  }
  puts [format "PADS round $round, %s: %.1f ps early; launch setup %.1f ps, capture hold %.1f ps; repeated" $name $earliest $setup $hold]
  lappend chosen $zone
}

if {![llength $chosen]} {
  puts "PADS no zone to repeat: the database goes on unchanged"
  write_db $::env(IMS_ECO_OUT)
  close [open $::env(IMS_ECO_OUT).unchanged w]
  exit 0
}

# PADS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
remove_fillers
global_route -start_incremental
set new {}
set nets {}
set count 0
foreach zone $chosen {
  set output [pads_output $zone]
  set net [$output getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [pads_pin $iterm] }
  }
  set box [$zone getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  set name clkport_rep_${round}_[incr count]
  insert_buffer -buffer_cell [[$zone getMaster] getName] -load_pins $loads -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net
  # The buffer may come out under another name: it is the one load left on the zone's net.
  set left {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend left [$iterm getInst] }
  }
  if {[llength $left] != 1 || [lindex $left 0] eq $zone} { error "pads: no repeater was inserted after [$zone getName]" }
  set repeater [lindex $left 0]
  set repeated [[pads_output $repeater] getNet]
  $repeated setSigType CLOCK
  lappend new $repeater
  dict set nets [$net getName] $net
  dict set nets [$repeated getName] $repeated
}

# Only the new cells move in legalization.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $new $inst] >= 0} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# The signal nets of every cell within 1 um of a new cell are routed again too: the router found
# no access point on an untouched neighbour's pin otherwise (DRT-1231, in the ECO stage). Clock
# nets keep their wires, the root's net among them, beside which each repeater sits; a pin that
# the router still cannot reach has its net routed again below.
foreach pad $new {
  set box [$pad getBBox]
  set x0 [expr {[$box xMin] - $dbu}]
  set y0 [expr {[$box yMin] - $dbu}]
  set x1 [expr {[$box xMax] + $dbu}]
  set y1 [expr {[$box yMax] + $dbu}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set other [$inst getBBox]
    if {[$other xMax] < $x0 || [$other xMin] > $x1 || [$other yMax] < $y0 || [$other yMin] > $y1} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      dict set nets [$net getName] $net
    }
  }
  lassign [$pad getLocation] px py
  puts [format "PADS %s at (%.2f, %.2f) driving %s" [$pad getName] [expr {double($px) / $dbu}] \
    [expr {double($py) / $dbu}] [pads_load $pad]]
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "PADS [llength $new] repeaters, [dict size $nets] nets routed again"
global_route -end_incremental -allow_congestion

# A pin without an access point stops the router: its net loses its wires and the router runs
# again, five times at most.
for {set round 1} {1} {incr round} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc [file rootname $::env(IMS_ECO_OUT)]_pads_drc.rpt -verbose 0} message]
  set text [utl::teeStringEnd]
  if {!$failed} {
    set report [file rootname $::env(IMS_ECO_OUT)]_pads_drc.rpt
    if {![file exists $report]} { error "pads: the router wrote no violation report $report" }
    set file [open $report]
    set violations [regexp -all -line {^violation type:} [read $file]]
    close $file
    puts "PADS $violations violations in the router's report $report"
    break
  }
  set names [lsort -unique [lmap {- pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] { set pin }]]
  if {$round == 5 || ![string match *DRT-1231* $message] || ![llength $names]} {
    error "pads: detailed route failed in round $round: $message"
  }
  foreach name $names {
    set slash [string last / $name]
    set inst [$block findInst [string map {\\ {}} [string range $name 0 [expr {$slash - 1}]]]]
    if {$inst eq "NULL"} { error "pads: $name of the router's report is not in the design" }
    set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "PADS round $round: [llength $names] pins without access point, their nets routed again"
}
filler_placement $::env(FILL_CELLS)
global_connect

# AFTER
# extract_parasitics drops the router's patches from the database in memory, so the database is
# written first. Its result reaches the timer only through a SPEF: read after extraction in the
# same session, the timer kept the SPEF read before for the nets that stayed, and no wire at all on
# the nets that the stage changed, which put the padded zones 30 ps early (trial t41).
write_db $::env(IMS_ECO_OUT)
extract_parasitics -ext_model_file $::env(IMS_RCX_RULES)
write_spef [file rootname $::env(IMS_ECO_OUT)].spef
read_spef [file rootname $::env(IMS_ECO_OUT)].spef
pads_slacks after
pads_report after [pads_measure $zones]
