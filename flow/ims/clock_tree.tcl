# PORT REGISTER BRANCH
# The tree builder keeps the registers' bulk and the partitions' trunk, which it balances with
# the insertion delay of the partitions' views. Its slew repair after balancing left the strip's
# port registers up to 140 ps behind the mean arrival (run r12), so they are taken off its
# leaves and get a branch of their own here, fed from its delayed register tree and built and
# padded by measured steps.

set block [ord::get_db_block]
set ::ims_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set dbu $::ims_dbu
set buffers $::env(CTS_BUF_LIST)
set leaf_buffer [lindex $buffers 1]
set zone_buffer [lindex $buffers 2]
set root_buffer [lindex $buffers 2]
set pad_buffer [lindex $buffers 0]
set ::ims_buffer_count 0

# The port budgets count from the mean arrival, which the SDC measures once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(IMS_SDC)
source $::env(LAYER_PARASITICS_FILE)

proc ims_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / $::ims_dbu}] [expr {$y / $::ims_dbu}]]
}

# Halves a list of {item x y} across the longer side of its box until every group spans at
# most span um (half-perimeter) and holds at most count items.
proc ims_groups {items span count} {
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] < 2 || ($width + $height <= $span && [llength $items] <= $count)} {
    return [list $items]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [ims_groups [lrange $sorted 0 [expr {$half - 1}]] $span $count] \
    [ims_groups [lrange $sorted $half end] $span $count]]
}

proc ims_centre {items} {
  set x [expr {[tcl::mathop::+ {*}[lmap item $items { lindex $item 1 }]] / [llength $items]}]
  set y [expr {[tcl::mathop::+ {*}[lmap item $items { lindex $item 2 }]] / [llength $items]}]
  return [list $x $y]
}

# Puts a buffer in front of the given iterms, which share one net, and returns it.
proc ims_buffer {cell iterms location name} {
  set pins {}
  foreach iterm $iterms {
    lappend pins {*}[get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  if {[llength $pins] != [llength $iterms]} {
    utl::error FLW 951 "clock tree: [llength $pins] of [llength $iterms] pins found for $name"
  }
  set name ${name}_[incr ::ims_buffer_count]
  insert_buffer -buffer_cell $cell -load_pins $pins -location $location -buffer_name $name \
    -net_name ${name}_net
  set inst [[[lindex $iterms 0] getNet] getFirstOutput]
  [[lindex $iterms 0] getNet] setSigType CLOCK
  return [$inst getInst]
}

proc ims_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return [$inst findITerm A]
}

proc ims_unbuffer {inst} {
  set input [[ims_input $inst] getNet]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} { $load disconnect; $load connect $input }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    return
  }
}

# The nets of the buffer tree of clk, from its port down to the first register or gate
proc ims_tree_nets {} {
  set nets {}
  set todo [list [[ord::get_db_block] findNet clk]]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend todo [$out getNet] }
      }
    }
  }
  return $nets
}

# The mean arrival of each group of register clock pins at both corners, and then the mean
# arrival of all registers of clk, in ps: {{slow fast} ...} {slow fast}
proc ims_arrivals {groups} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure clk] name pins means
  set result {}
  foreach iterms $groups {
    set sums {0.0 0.0}
    set count 0
    foreach iterm $iterms {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {![dict exists $pins $pin]} continue
      set sums [list [expr {[lindex $sums 0] + [dict get $pins $pin slow]}] \
        [expr {[lindex $sums 1] + [dict get $pins $pin fast]}]]
      incr count
    }
    if {!$count} { utl::error FLW 953 "clock tree: a group of registers has no clock arrival" }
    lappend result [lmap sum $sums { expr {$sum / $count * 1e12} }]
  }
  return [list $result [list [expr {[dict get $means slow] * 1e12}] [expr {[dict get $means fast] * 1e12}]]]
}

# How far a group's arrival lies from a target at the worse of the two corners, in ps
proc ims_miss {arrival target} {
  return [expr {max(abs([lindex $arrival 0] - [lindex $target 0]), abs([lindex $arrival 1] - [lindex $target 1]))}]
}

# CLOCK TREE OF CLK
set_propagated_clock [all_clocks]
set tree_nets [ims_tree_nets]

# CLOCK GATES
# The builder hangs the clock gates on the partitions' trunk, which it balances with the insertion
# delay of the partitions' views, so the registers behind them came out 32 ps before the other
# registers at SS and 34 ps at FF (trial t17). The gates on each trunk net get delay buffers, one
# in each round, kept only while they bring their registers closer to the other registers' mean
# at both corners. The gated registers are port registers too, and a pad kept for FF alone put
# one group 17 ps past the mean at SS and a port register 64.6 ps from it (trial h7c).
# This comes before the branch, whose target mean moves with it.
proc ims_registers_below {net} {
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

set ungated {}
set gate_groups {}
foreach net [dict values $tree_nets] {
  set gates {}
  set gated {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} { lappend ungated $iterm }
    if {![string match ICG* $master] || [[$iterm getMTerm] getName] ne "CLK"} continue
    set below [ims_registers_below [[[$iterm getInst] findITerm GCLK] getNet]]
    if {![llength $below]} continue
    lappend gates $iterm
    lappend gated {*}$below
  }
  if {[llength $gates]} { lappend gate_groups [list $gates $gated] }
}

set gate_pads 0
set heads [lmap group $gate_groups { lindex $group 0 }]
set open [lsearch -all [lrepeat [llength $gate_groups] 1] 1]
set sets [concat [lmap group $gate_groups { lindex $group 1 }] [list $ungated]]
lassign [ims_arrivals $sets] before
while {[llength $open]} {
  set pads {}
  foreach index $open {
    set inputs [lindex $heads $index]
    set location [ims_centre [lmap iterm $inputs { list $iterm {*}[ims_point $iterm] }]]
    dict set pads $index [ims_buffer $pad_buffer $inputs $location clkgate_pad]
  }
  lassign [ims_arrivals $sets] after
  set target [lindex $after end]
  set still {}
  dict for {index pad} $pads {
    set closer 1
    foreach corner {0 1} {
      set miss_before [expr {abs([lindex $before $index $corner] - [lindex $target $corner])}]
      set miss_after [expr {abs([lindex $after $index $corner] - [lindex $target $corner])}]
      if {$miss_after >= $miss_before} { set closer 0 }
    }
    if {$closer} {
      lset heads $index [list [ims_input $pad]]
      lappend still $index
      incr gate_pads
    } else {
      ims_unbuffer $pad
    }
  }
  set open $still
  lassign [ims_arrivals $sets] before
}
set tree_nets [ims_tree_nets]
utl::info FLW 957 [format "clock tree: %d delay buffers before %d groups of clock gates; gated registers\
  %s ps against %.1f at SS, %s against %.1f at FF" $gate_pads [llength $gate_groups] \
  [join [lmap a [lrange $before 0 end-1] { format %.1f [lindex $a 0] }] /] [lindex $before end 0] \
  [join [lmap a [lrange $before 0 end-1] { format %.1f [lindex $a 1] }] /] [lindex $before end 1]]

# PORT REGISTERS
# Registers whose D comes from an input or whose Q reaches an output through logic alone, and
# whose clock pin is on the tree of clk itself (a register behind a clock gate stays there).
# Scan enable reaches every register, so it is left out.
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk ring_clk scan_en}} { lappend inputs $port }
}
set port_pins [concat [get_fanout -from $inputs -endpoints_only -flat] \
  [get_fanin -to [all_outputs] -startpoints_only -flat]]
set registers {}
foreach pin $port_pins {
  if {[$pin is_top_level_port]} continue
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  if {![dict exists $tree_nets [[$clock getNet] getName]]} continue
  dict set registers [$inst getName] $clock
}

# BRANCH REGISTERS BY NAME
# IMS_BRANCH_REGISTERS, where set: registers on clk's own tree whose names match one of these
# glob patterns join the branch as well. The fill bus registers lay on a leaf that the builder
# feeds from a spine buffer 100 um east of them, and were clocked 62 ps after the mean at FF
# (trial t17).
set named 0
if {[info exists ::env(IMS_BRANCH_REGISTERS)]} {
  foreach inst [$block getInsts] {
    if {[dict exists $registers [$inst getName]]} continue
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set match 0
    foreach pattern $::env(IMS_BRANCH_REGISTERS) {
      if {[string match $pattern [$inst getName]]} { set match 1; break }
    }
    if {!$match} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    if {![dict exists $tree_nets [[$clock getNet] getName]]} continue
    dict set registers [$inst getName] $clock
    incr named
  }
  if {!$named} { utl::error FLW 955 "clock tree: no register matches IMS_BRANCH_REGISTERS ($::env(IMS_BRANCH_REGISTERS))" }
}
set registers [dict values $registers]
if {![llength $registers]} { utl::error FLW 952 "clock tree: no port register found on clk" }

# STRIP CORNER OF THE SPINE
# The strip ends at the west edge of the west partitions, and the spine lies between the rows.
set partitions {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $::env(IMS_TREE_MACROS) [[$inst getMaster] getName]] >= 0} { lappend partitions $inst }
}
set west [expr {[tcl::mathfunc::min {*}[lmap inst $partitions { [$inst getBBox] xMin }]] / $dbu}]
set middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
set spine_south 0
set spine_north 1e9
foreach inst $partitions {
  set box [$inst getBBox]
  if {[$box yMin] < $middle} {
    set spine_south [expr {max($spine_south, [$box yMax] / $dbu)}]
  } else {
    set spine_north [expr {min($spine_north, [$box yMin] / $dbu)}]
  }
}
set corner [list [expr {$west - 3.0}] [expr {($spine_south + $spine_north) / 2}]]

# SPINE PATH
# The nets from the clock port to the leaves of the registers in the spine, that is the tree
# that the branch may share.
set spine_path {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  lassign [ims_point $clock] x y
  if {$x < $west || $y < $spine_south || $y > $spine_north} continue
  set net [$clock getNet]
  while {$net ne "NULL" && [dict exists $tree_nets [$net getName]] && ![dict exists $spine_path [$net getName]]} {
    dict set spine_path [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set net [[ims_input [$driver getInst]] getNet]
  }
}

# OFF THE BUILDER'S LEAVES
# The port registers leave their leaves. Buffers left without a load go, with the builder's
# dummy loads beside them, up to the first stage that still drives something.
set emptied {}
foreach iterm $registers {
  dict set emptied [[$iterm getNet] getName] [$iterm getNet]
  $iterm disconnect
}
set removed 0
set todo [dict values $emptied]
while {[llength $todo]} {
  set net [lindex $todo 0]
  set todo [lrange $todo 1 end]
  set loads {}
  set dummies {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match clkload* [[$iterm getInst] getName]]} { lappend dummies [$iterm getInst] } else { lappend loads $iterm }
  }
  set driver [$net getFirstOutput]
  if {[llength $loads] || $driver eq "NULL"} continue
  set inst [$driver getInst]
  if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
  set above [[ims_input $inst] getNet]
  foreach dummy $dummies { odb::dbInst_destroy $dummy; incr removed }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
  if {$above ne "NULL"} { lappend todo $above }
}
set tree_nets [ims_tree_nets]

# TAP CANDIDATES
# Nets of the spine path, latest first, with their drivers' arrival at the slow corner
estimate_parasitics -placement
set candidates {}
foreach name [dict keys $spine_path] {
  if {![dict exists $tree_nets $name]} continue
  set driver [[dict get $tree_nets $name] getFirstOutput]
  if {$driver eq "NULL"} continue
  set arrival [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
  lappend candidates [list $name $arrival]
}
set candidates [lsort -real -decreasing -index 1 $candidates]
set tap [dict get $tree_nets [lindex $candidates 0 0]]
foreach iterm $registers { $iterm connect $tap }
estimate_parasitics -placement

# LEAVES
set leaf_span 20.0
set leaf_count 12
set items [lmap iterm $registers { list $iterm {*}[ims_point $iterm] }]
set leaves {}
foreach group [ims_groups $items $leaf_span $leaf_count] {
  set members [lmap item $group { lindex $item 0 }]
  set inst [ims_buffer $leaf_buffer $members [ims_centre $group] clkport_leaf]
  lappend leaves [list [ims_input $inst] {*}[ims_centre $group] $members]
}

# ZONES
set zones {}
foreach group [ims_groups $leaves 70.0 8] {
  set inst [ims_buffer $zone_buffer [lmap leaf $group { lindex $leaf 0 }] [ims_centre $group] clkport_zone]
  lappend zones [list [ims_input $inst] {*}[ims_centre $group] [concat {*}[lmap leaf $group { lindex $leaf 3 }]]]
}

# ROOT
set root [ims_buffer $root_buffer [lmap zone $zones { lindex $zone 0 }] $corner clkport_root]
set root_input [ims_input $root]

# ZONE BALANCE
# A zone near the corner is early by the wire that the far ones drive. Every zone that is
# early gets one more delay buffer in each round, and keeps it only if that brings it closer
# to the latest zone.
set open [lsearch -all [lrepeat [llength $zones] 1] 1]
while {[llength $open]} {
  lassign [ims_arrivals [lmap zone $zones { lindex $zone 3 }]] before
  set latest [list [tcl::mathfunc::max {*}[lmap a $before { lindex $a 0 }]] \
    [tcl::mathfunc::max {*}[lmap a $before { lindex $a 1 }]]]
  set pads {}
  foreach index $open {
    lassign [lindex $zones $index] input x y
    dict set pads $index [ims_buffer $pad_buffer [list $input] [list $x $y] clkport_pad]
  }
  lassign [ims_arrivals [lmap zone $zones { lindex $zone 3 }]] after
  set still {}
  dict for {index pad} $pads {
    if {[ims_miss [lindex $after $index] $latest] < [ims_miss [lindex $before $index] $latest]} {
      lset zones $index 0 [ims_input $pad]
      lappend still $index
    } else {
      ims_unbuffer $pad
    }
  }
  set open $still
}

# TAP
# The branch's own delay, from the root's input to the port registers, decides the tap: the
# latest net of the spine path from which the branch can still end at the mean, so that strip
# and spine share as much of the tree as they can. A feed buffer beside the tap's driver takes
# the wire to the root: hung on the tap directly, that wire slowed the register tree below it
# by 25 ps against the partitions' clock pins (trial ct1). If the branch still comes out late,
# the tap moves up a stage.
lassign [ims_arrivals [list $registers]] branch mean
set delay [expr {[lindex $branch 0 0] - [get_property [get_pins [$root getName]/A] arrival_max_rise]}]
set feed ""
foreach candidate $candidates {
  lassign $candidate name arrival
  if {$arrival + $delay > [lindex $mean 0]} continue
  if {$feed ne ""} { ims_unbuffer $feed }
  $root_input disconnect
  $root_input connect [dict get $tree_nets $name]
  estimate_parasitics -placement
  set driver [[dict get $tree_nets $name] getFirstOutput]
  set feed [ims_buffer $root_buffer [list $root_input] [ims_point $driver] clkport_feed]
  set tap $name
  lassign [ims_arrivals [list $registers]] branch mean
  if {[lindex $branch 0 0] <= [lindex $mean 0] + 10.0} break
}

# BRANCH AT THE MEAN
# Delay buffers before the root, one at a time, while each brings the branch closer to the mean.
set input $root_input
while {1} {
  lassign [ims_arrivals [list $registers]] before mean
  set pad [ims_buffer $pad_buffer [list $input] $corner clkport_delay]
  lassign [ims_arrivals [list $registers]] after mean
  if {[ims_miss [lindex $after 0] $mean] < [ims_miss [lindex $before 0] $mean]} {
    set input [ims_input $pad]
    continue
  }
  ims_unbuffer $pad
  break
}

# PARTITION CLOCK PINS
# The tree builder balances a partition's clock pin by the insertion delay of its view, but
# the paths into a partition (its reset and fill bus, 125 ps of setup at the pin) are the
# tighter side, while the paths out of it keep over 500 ps of setup and some 16 ps of hold at
# FF (trial ct2). So a pin that misses setup inbound gets one delay buffer in front of it, kept
# if that raises the inbound setup and leaves the outbound hold at 0 or more. It is one at most,
# because setup is judged here before its repair.
proc ims_partition_slack {inst} {
  estimate_parasitics -placement
  set name [$inst getName]
  set setup [get_property [lindex [find_timing_paths -to [get_pins $name/*] -path_delay max -corner slow] 0] slack]
  set hold [get_property [lindex [find_timing_paths -from [get_cells $name] -path_delay min -corner fast] 0] slack]
  return [list $setup $hold]
}

set partition_pads 0
foreach inst $partitions {
  set input [$inst findITerm clk]
  lassign [ims_partition_slack $inst] setup hold
  if {$setup >= 0} continue
  set pad [ims_buffer $pad_buffer [list $input] [ims_point $input] clkpart_delay]
  lassign [ims_partition_slack $inst] padded_setup padded_hold
  if {$padded_setup > $setup && $padded_hold >= 0} {
    incr partition_pads
  } else {
    ims_unbuffer $pad
  }
}

lassign [ims_arrivals [list $registers]] branch mean
utl::info FLW 950 [format "clock tree: %d port registers on %d leaves in %d zones, tapped at %s;\
  branch %.1f ps against the mean %.1f ps at SS, %.1f against %.1f at FF; %d tree cells removed" \
  [llength $registers] [llength $leaves] [llength $zones] $tap [lindex $branch 0 0] [lindex $mean 0] \
  [lindex $branch 0 1] [lindex $mean 1] $removed]
utl::info FLW 954 "clock tree: $partition_pads delay buffers before the partitions' clock pins"
utl::info FLW 956 "clock tree: $named registers joined the branch by name"

# MACRO CLOCKS, LEAVES AND REPAIR
source $::env(IMS_FLOW_DIR)/common/post_cts.tcl
