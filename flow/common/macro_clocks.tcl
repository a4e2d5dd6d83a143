# MACRO CLOCK PINS ON THE REGISTER TREE
# Each macro clock pin that flow/common/pre_cts.tcl took off goes to the leaf net of its own
# clock net's tree whose registers lie nearest the pin, so that the macro is clocked with the
# registers around it. The leaf nets are found by walking down from the original net through
# the buffers and inverters of the tree that drive no register themselves.

set block [ord::get_db_block]

# A register's or clock gate's clock pin.
proc ims_is_sink {iterm} {
  return [expr {[[$iterm getMTerm] getName] eq "CLK" &&
    [regexp {^(SDF|DFF|ICG)} [[[$iterm getInst] getMaster] getName]]}]
}

proc ims_leaf_nets {net} {
  set leaves {}
  set todo [list $net]
  set seen {}
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master] && [$iterm isInputSignal]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend todo [$out getNet] }
        }
      } elseif {[ims_is_sink $iterm]} {
        incr sinks
      }
    }
    if {$sinks} { lappend leaves $net }
  }
  return $leaves
}

proc ims_sink_center {net} {
  set sx 0.0
  set sy 0.0
  set n 0
  foreach iterm [$net getITerms] {
    if {![ims_is_sink $iterm]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} { set box [[$iterm getInst] getBBox]; set x [$box xMin]; set y [$box yMin] }
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    incr n
  }
  return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

set report [open $::env(REPORTS_DIR)/4_macro_clocks.txt w]
puts $report "# Macro clock pins after the tree, by flow/common/macro_clocks.tcl: instance pin net distance_um"
set hung {}
foreach entry $::ims_macro_clocks {
  lassign $entry name pin net_name
  set inst [$block findInst $name]
  set iterm [$inst findITerm $pin]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { utl::error FLW 931 "macro clocks: net $net_name of $name/$pin is gone" }
  set distance 0.0
  lassign [$iterm getAvgXY] found px py
  if {!$found} { set box [$inst getBBox]; set px [$box xMin]; set py [$box yMin] }
  set best ""
  foreach leaf [ims_leaf_nets $net] {
    lassign [ims_sink_center $leaf] x y
    set d [expr {hypot($x - $px, $y - $py)}]
    if {$best eq "" || $d < $distance} { set best $leaf; set distance $d }
  }
  if {$best eq ""} { utl::error FLW 932 "macro clocks: net $net_name has no register leaf for $name/$pin" }
  set target $best
  $iterm connect $target
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lappend hung [list "$name/$pin" [expr {$px / $dbu}] [expr {$py / $dbu}]]
  puts $report [format "%s %s %s %.1f" $name $pin [$target getName] [expr {$distance / $dbu}]]
}
# Each pin then gets a buffer of its own beside it, driven from that leaf: a fakeram_256x128
# clock pin is 25 fF, and two of them on one leaf of thirty registers brought those registers'
# clock pins to 98 ps of slew at TT against 60 (run r13, global route). The connections above
# bypass the resizer, so the parasitics are estimated again before it inserts.
estimate_parasitics -placement
foreach entry $hung {
  lassign $entry pin_name x y
  insert_buffer -buffer_cell [lindex $::env(CTS_BUF_LIST) 1] -load_pins [get_pins $pin_name] \
    -location [list $x $y] -buffer_name clkmacro -net_name clkmacronet
}
# The new nets are clock nets for the global router.
foreach net [$block getNets] {
  if {[string match clkmacronet* [$net getName]]} { $net setSigType CLOCK }
}
close $report
utl::info FLW 933 "clock tree: [llength $::ims_macro_clocks] macro clock pins hung on the register tree"
