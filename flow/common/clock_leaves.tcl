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

# The leaf nets: clock nets whose every load is a register's clock pin
set ims_leaves {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
  set sinks {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    # The tree builder's dummy loads, which balance a leaf, stay where they are.
    if {[string match clkload* [[$iterm getInst] getName]]} continue
    set sink [ims_leaf_sink $iterm]
    if {$sink eq ""} { set leaf 0; break }
    lappend sinks $sink
  }
  if {$leaf && [llength $sinks] >= 2 && [ims_leaf_span $sinks] > $::ims_leaf_span} {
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
