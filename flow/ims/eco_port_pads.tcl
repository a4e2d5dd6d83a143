# PORT-REGISTER PADS ON THE ROUTED TOP
# The tree stage balances the port-register branch's zones on placement estimates. On the routed
# top of run rel8, under extraction at SS, the zones that the branch's root drives without a
# delay buffer came out 39 to 50 ps before the mean arrival of the registers of clk, and sign-off
# read 49.5 ps for u_ingest.fill_data[71] against its limit of 47.3 ps (5% of the period), with
# 19 port registers over it. The padded zone beside them read 22 to 25 ps early, and at FF every
# zone lay within 15 ps of the mean.
#
# This stage reads the router's database and its extraction, before the ECO, measures every
# register below each clkport_zone buffer against the mean arrival at both corners, and puts one
# delay buffer of the branch's pad size in front of each zone whose earliest register lies more
# than three quarters of the limit before the mean, where the pad's shift keeps the zone's latest
# register inside that bound at both corners and leaves setup slack on the paths that the zone
# launches to registers and ports outside it. A pad takes hold slack from the paths that the
# zone captures from outside it (in trial t41 such paths into the early zones kept 14 to 22 ps
# at FF against a shift of 16 ps), which the ECO after this stage repairs under its own
# extraction, as it does every hold miss. Only the new cells move in legalization; the nets of
# the branch's root, of the new cells and of their neighbours within 1 um lose their wires and are
# routed again.
#
# The shift of the zones that a round pads, and the lighter, rerouted root net, which moved the
# branch's other zones 5 to 12 ps earlier at SS in trial t41, are known only once the round is
# routed and extracted. So the stage runs in rounds, each a session of its own on the last
# round's database and extraction, until a round finds no zone to pad (the Makefile's loop).
#
# Reads IMS_ECO_IN and its extraction IMS_ECO_SPEF, writes IMS_ECO_OUT with its extraction beside
# it (the same name, .spef), or, where it pads no zone, the database unchanged and a file
# IMS_ECO_OUT.unchanged. IMS_PADS_ROUND numbers the round's pads. It reports before and after,
# with lines that begin with PADS.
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

# The shift that a pad brings, at each corner. On the tree stage's pads, every pad that the root's
# long net feeds read 45 to 53 ps at SS under extraction and every pad that another pad feeds 25 to
# 28 ps (trial t41): a pad put in front of a stage takes the root's slow slew from that stage,
# which then runs faster. So the shift is taken as the largest delay of the tree stage's pads that
# another pad feeds, or of all its pads where none is fed so, and the stage reports the arrivals
# that come out. In trial t41 that was 28.3 ps at SS and 15.8 ps at FF, and the two zones padded
# there moved 15.4 and 7.2 ps under extraction, since a pad's smaller input also lightens the
# root's net: the branch's other zones came 8 to 12 ps earlier at SS.
set pad_master ""
set delay {slow 0.0 fast 0.0}
set first {slow 0.0 fast 0.0}
foreach inst [$block getInsts] {
  if {![string match clkport_pad_* [$inst getName]]} continue
  set pad_master [$inst getMaster]
  set in [pads_arrival [pads_pin [pads_input $inst]]]
  set out [pads_arrival [pads_pin [pads_output $inst]]]
  set feeder [[[pads_input $inst] getNet] getFirstOutput]
  set chained [expr {$feeder ne "NULL" && [string match clkport_*pad_* [[$feeder getInst] getName]]}]
  set words {}
  foreach corner $corners {
    set each [expr {[dict get $out $corner] - [dict get $in $corner]}]
    if {$chained} {
      dict set delay $corner [expr {max([dict get $delay $corner], $each)}]
    } else {
      dict set first $corner [expr {max([dict get $first $corner], $each)}]
    }
    lappend words [format "%.1f" $each]
  }
  puts "PADS [$inst getName] before [pads_load $inst]: [join $words { and }] ps[expr {$chained ? ", fed by a pad" : ""}]"
}
if {$pad_master eq ""} { error "pads: no clkport_pad buffer to take the pad size and delay from" }
if {[dict get $delay slow] == 0.0} { set delay $first }
puts [format "PADS pad %s, shift taken as %.1f ps at slow and %.1f ps at fast (a pad on the root's net: %.1f and %.1f)" \
  [$pad_master getName] [dict get $delay slow] [dict get $delay fast] [dict get $first slow] [dict get $first fast]]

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
    puts [format "PADS %s: %.1f ps early, but a pad would put its latest register beyond %.1f ps" $name $earliest $bound]
    continue
  }
  lassign [pads_zone_slacks $zone] setup hold
  if {$setup - [dict get $delay slow] < $keep} {
    puts [format "PADS %s: %.1f ps early, but its launch setup %.1f ps leaves no room (capture hold %.1f ps)" \
      $name $earliest $setup $hold]
    continue
  }
  puts [format "PADS round $round, %s: %.1f ps early; launch setup %.1f ps, capture hold %.1f ps; padded" $name $earliest $setup $hold]
  lappend chosen $zone
}

if {![llength $chosen]} {
  puts "PADS no zone to pad: the database goes on unchanged"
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
  set input [pads_input $zone]
  dict set nets [[$input getNet] getName] [$input getNet]
  set old_driver [[[$input getNet] getFirstOutput] getInst]
  lassign [$input getAvgXY] found x y
  if {!$found} {
    set box [$zone getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set name clkport_eco_pad_${round}_[incr count]
  insert_buffer -buffer_cell [$pad_master getName] -load_pins [list [pads_pin $input]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_net
  # The buffer may come out under another name: it is the new driver of the zone's input.
  set driver [[$input getNet] getFirstOutput]
  if {$driver eq "NULL" || [$driver getInst] eq $old_driver} {
    error "pads: no pad was inserted before [$zone getName]"
  }
  set pad [$driver getInst]
  [$input getNet] setSigType CLOCK
  lappend new $pad
  dict set nets [[$input getNet] getName] [$input getNet]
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

# The nets of every cell within 1 um of a new cell are routed again too: the router found no
# access point on an untouched neighbour's pin otherwise (DRT-1231, in the ECO stage).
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
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set nets [$net getName] $net
    }
  }
  lassign [$pad getLocation] px py
  puts [format "PADS %s at (%.2f, %.2f) before %s" [$pad getName] [expr {double($px) / $dbu}] \
    [expr {double($py) / $dbu}] [pads_load $pad]]
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "PADS [llength $new] pads, [dict size $nets] nets routed again"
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
