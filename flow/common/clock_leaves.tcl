# CLOCK LEAVES
# The tree builder splits a gated clock net by its buffers' load alone: a line gate's 32
# registers, spread over up to 100 um, end on leaf nets whose sinks span 40 to 100 um
# (half-perimeter, median 54 um after run r10's tree), and the wire of such a leaf brought its
# far clock pins to 100 ps of slew at TT against 60 (run r10). Its cluster bounds do not reach
# these nets (run r13). So each leaf net whose register clock pins span more than
# IMS_CLOCK_LEAF_SPAN um is split here: its sinks are halved across the longer side of their box
# until each group spans no more, and every group gets a buffer of its own at its centre, so that
# all sinks of the net keep the same number of stages. The tree's balance then moves by one
# small buffer's delay on those nets, which the timing repair after the tree sees.

set ::ims_leaf_span [expr {$::env(IMS_CLOCK_LEAF_SPAN) * 1.0}]
# IMS_CLOCK_LEAF_REACH, where set: a leaf net whose driver lies farther than this many um from
# its registers' box gets a buffer at their centre too (each group of them, if they also span
# more than IMS_CLOCK_LEAF_SPAN). At the top, the reference distributor's entry gates sit at the
# west edge with the first stages of their trees, 70 um from registers that span 25 um, and
# those leaves kept clock pins at 210 ps at TT after the span split (trial t14).
set ::ims_leaf_reach [expr {[info exists ::env(IMS_CLOCK_LEAF_REACH)] && $::env(IMS_CLOCK_LEAF_REACH) ne ""
  ? $::env(IMS_CLOCK_LEAF_REACH) * 1.0 : -1.0}]
set ::ims_leaf_buffer [lindex $::env(CTS_BUF_LIST) 0]
set ::ims_dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# A register's clock pin: its name and its place in um, or nothing
proc ims_leaf_sink {iterm} {
  if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} { return "" }
  set inst [$iterm getInst]
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} { return "" }
  lassign [$iterm getAvgXY] found x y
  if {!$found} { return "" }
  return [list "[$inst getName]/CLK" [expr {$x / $::ims_dbu}] [expr {$y / $::ims_dbu}]]
}

proc ims_leaf_span {sinks} {
  set xs [lmap s $sinks { lindex $s 1 }]
  set ys [lmap s $sinks { lindex $s 2 }]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# How far a point lies outside the registers' box, in um (0 inside it)
proc ims_leaf_reach {sinks x y} {
  set xs [lmap s $sinks { lindex $s 1 }]
  set ys [lmap s $sinks { lindex $s 2 }]
  set dx [expr {max(0.0, [tcl::mathfunc::min {*}$xs] - $x, $x - [tcl::mathfunc::max {*}$xs])}]
  set dy [expr {max(0.0, [tcl::mathfunc::min {*}$ys] - $y, $y - [tcl::mathfunc::max {*}$ys])}]
  return [expr {$dx + $dy}]
}

# Halves a group across the longer side of its box until every group spans the limit at most.
proc ims_leaf_groups {sinks} {
  if {[llength $sinks] < 2 || [ims_leaf_span $sinks] <= $::ims_leaf_span} { return [list $sinks] }
  set xs [lmap s $sinks { lindex $s 1 }]
  set ys [lmap s $sinks { lindex $s 2 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [ims_leaf_groups [lrange $sorted 0 [expr {$half - 1}]]] \
    [ims_leaf_groups [lrange $sorted $half end]]]
}

# The leaf nets: clock nets whose loads are registers' clock pins, and the tree's branch nets,
# whose registers are judged like a leaf's while their clock buffers stay. A register hung on a
# branch beside the leaf buffers read 79 ps at TT from the global routes (run r14). Nets with a
# macro's or a gate's clock pin are left as they are.
set ims_leaves {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
  set sinks {}
  set leaf 1
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {$found} { set driver [list [expr {$x / $::ims_dbu}] [expr {$y / $::ims_dbu}]] }
      continue
    }
    # The tree builder's dummy loads, which balance a leaf, stay where they are.
    if {[string match clkload* [[$iterm getInst] getName]]} continue
    set sink [ims_leaf_sink $iterm]
    if {$sink ne ""} {
      lappend sinks $sink
    } elseif {[lsearch -exact $::env(CTS_BUF_LIST) [[[$iterm getInst] getMaster] getName]] < 0} {
      set leaf 0
      break
    }
  }
  if {!$leaf || [llength $sinks] == 0} continue
  if {([llength $sinks] >= 2 && [ims_leaf_span $sinks] > $::ims_leaf_span)
      || ($::ims_leaf_reach >= 0 && $driver ne "" && [ims_leaf_reach $sinks {*}$driver] > $::ims_leaf_reach)} {
    lappend ims_leaves $sinks
  }
}

set ims_leaf_count 0
set ims_leaf_buffers 0
foreach sinks $ims_leaves {
  foreach group [ims_leaf_groups $sinks] {
    set x [expr {[tcl::mathop::+ {*}[lmap s $group { lindex $s 1 }]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap s $group { lindex $s 2 }]] / [llength $group]}]
    # One name at a time: a list of names with escaped brackets is quoted again and not found.
    set pins {}
    foreach sink $group {
      lappend pins {*}[get_pins [lindex $sink 0]]
    }
    if {[llength $pins] != [llength $group]} {
      utl::error FLW 936 "clock leaves: [llength $pins] of [llength $group] clock pins found"
    }
    insert_buffer -buffer_cell $::ims_leaf_buffer -load_pins $pins -location [list $x $y] \
      -buffer_name clkleaf_$ims_leaf_buffers -net_name clkleafnet_$ims_leaf_buffers
    incr ims_leaf_buffers
  }
  incr ims_leaf_count
}
# The new nets are clock nets for the global router. insert_buffer may add a number to the
# names that it is given, so they are found by their prefix.
foreach net [[ord::get_db_block] getNets] {
  if {[string match clkleafnet_* [$net getName]]} { $net setSigType CLOCK }
}
utl::info FLW 935 [format "clock leaves: %d leaf nets over %.0f um split behind %d %s" \
  $ims_leaf_count $::ims_leaf_span $ims_leaf_buffers $::ims_leaf_buffer]
