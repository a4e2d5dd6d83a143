# Liberty and LEF of a partition, for one mode (IMS_MODE, func unless set) and one corner in
# this session: from the placement estimate (IMS_TREE set once the clock tree is built), or from
# IMS_SPEF on a routed layout.
foreach name {IMS_ODB IMS_SDC IMS_CORNER IMS_OUT LAYER_PARASITICS_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flow_abstract: $name is not set"
    exit 1
  }
}
set corner $::env(IMS_CORNER)
set mode [expr {[info exists ::env(IMS_MODE)] ? $::env(IMS_MODE) : "func"}]
if {$mode ni {func shift}} {
  puts "flow_abstract: unknown mode $mode"
  exit 1
}
file mkdir $::env(IMS_OUT)

# A block view inside this level is read in the same mode, so the shift model of the top
# takes the shift models of its partitions.
foreach file $::env([string toupper $corner]_LIB_FILES) {
  if {$mode eq "shift" && [regexp "^(.*)_${corner}\\.lib\$" $file -> stem]} {
    set file ${stem}_shift_$corner.lib
    if {![file exists $file]} {
      puts "flow_abstract: no shift model $file"
      exit 1
    }
  }
  read_liberty $file
}
read_db $::env(IMS_ODB)
set design [[ord::get_db_block] getName]

# The view leaves out the port driver, which write_timing_model would count into every arc.
# Only the partition's func SDC asks for IMS_ABSTRACT, so set_driving_cell is also muted
# while the SDC is read.
set ::env(IMS_ABSTRACT) 1
if {[info exists ::env(IMS_SPEF)] || [info exists ::env(IMS_TREE)]} {
  set ::clock_tree_built 1
}
rename set_driving_cell ims_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(IMS_SDC)
rename set_driving_cell {}
rename ims_set_driving_cell set_driving_cell

# SCAN ENABLE
if {$mode eq "shift"} {
  source [file join [file dirname [info script]] scan_enable.tcl]
  lassign [hold_scan_enable_at_loads] held freed
  puts "flow_abstract: scan_en held at $held pins, $freed clock gate SE pins left free"
  if {$held == 0} {
    puts "flow_abstract: scan_en reaches no load"
    exit 1
  }
}

if {[info exists ::env(IMS_SPEF)]} {
  read_spef $::env(IMS_SPEF)
} else {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# PIN SLEW BUDGET
# The model's checks are single values at one input slew. At no slew the top's wires into a
# partition looked 155 ps faster than flat timing read through the hold buffer at the pin
# (u_part1/fill_data[82], 386 ps of slew, release run rel1), so with IMS_PIN_SLEW set the model
# is timed at that slew at SS and TT, and at none at FF, where hold binds. The same value is
# every input pin's limit in the model, so that the level above repairs to it.
set pin_slew [expr {[info exists ::env(IMS_PIN_SLEW)] && $::env(IMS_PIN_SLEW) ne "" ? $::env(IMS_PIN_SLEW) : ""}]
if {$pin_slew ne "" && $corner ne "fast"} {
  set_input_transition $pin_slew [all_inputs -no_clocks]
}

set model [expr {$mode eq "func" ? "${design}_$corner" : "${design}_shift_$corner"}]
write_timing_model -library_name $model -cell_name $design $::env(IMS_OUT)/$model.lib
if {$pin_slew ne ""} {
  set file [open $::env(IMS_OUT)/$model.lib]
  set text [read $file]
  close $file
  # The timer takes a library's default limit for output pins only, so each input pin gets its own.
  # Every input direction outside a bus header must belong to a pin that gets one.
  set inputs [regexp -all {direction : input;} $text]
  set buses [regexp -all {\n +bus\("[^"]+"\) \{\n[^\n]*\n +direction : input;} $text]
  if {![regexp {\n  time_unit *: "1ps";\n} $text]
      || [regsub -all {\n( +)pin\("[^"]+"\) \{\n +direction : input;\n} $text "&\\1  max_transition : [format %.1f $pin_slew];\n" text] != $inputs - $buses} {
    puts "flow_abstract: $model.lib has no time unit of 1ps, or input pins that take no limit"
    exit 1
  }
  set file [open $::env(IMS_OUT)/$model.lib w]
  puts -nonewline $file $text
  close $file
}
if {$mode eq "func" && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(IMS_OUT)/$design.lef
  # A layer under a signal keep-out is blocked only where the partition's signals may run on
  # it: the rest is left open to the level above, beside the supply pins.
  if {[info exists ::env(IMS_KEEPOUT_LAYER)] && $::env(IMS_KEEPOUT_LAYER) ne ""} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set open_x [$die xMax]
    set open_y [$die yMax]
    set found 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] ne $::env(IMS_KEEPOUT_LAYER)} continue
      incr found
      if {[$box yMin] == [$die yMin]} { set open_x [expr {min($open_x, [$box xMin])}] }
      if {[$box xMin] == [$die xMin]} { set open_y [expr {min($open_y, [$box yMin])}] }
    }
    if {$found == 0} {
      puts "flow_abstract: no keep-out on $::env(IMS_KEEPOUT_LAYER) in $::env(IMS_ODB)"
      exit 1
    }
    set dbu [$block getDbUnitsPerMicron]
    set rect [format "RECT %.3f %.3f %.3f %.3f ;" [expr {double([$die xMin]) / $dbu}] \
      [expr {double([$die yMin]) / $dbu}] [expr {double($open_x) / $dbu}] [expr {double($open_y) / $dbu}]]
    set file [open $::env(IMS_OUT)/$design.lef]
    set lines [split [read $file] "\n"]
    close $file
    # In the OBS section, the layer's RECT lines give way to the one rectangle.
    set out {}
    set section ""
    set layer ""
    set replaced 0
    foreach line $lines {
      if {$line eq "  OBS"} { set section obs }
      if {$section eq "obs" && [regexp {^    LAYER (\S+) ;$} $line -> layer]} {
        lappend out $line
        if {$layer eq $::env(IMS_KEEPOUT_LAYER)} {
          lappend out "     $rect"
          incr replaced
        }
        continue
      }
      if {$section eq "obs" && $layer eq $::env(IMS_KEEPOUT_LAYER) && [string match "     RECT *" $line]} continue
      if {$line eq "  END"} { set section "" ; set layer "" }
      lappend out $line
    }
    if {$replaced != 1} {
      puts "flow_abstract: $replaced obstruction sections on $::env(IMS_KEEPOUT_LAYER) in the abstract, not 1"
      exit 1
    }
    set file [open $::env(IMS_OUT)/$design.lef w]
    puts -nonewline $file [join $out "\n"]
    close $file
    puts "flow_abstract: $::env(IMS_KEEPOUT_LAYER) blocked only at $rect"
  }
}
