# Boxes of a database for scripts/flow_image.py: the die, macros, cells by kind, and pins.
foreach name {IMS_ODB IMS_BOXES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flow_image: $name is not set"
    exit 1
  }
}
read_db $::env(IMS_ODB)
set block [ord::get_db_block]
set out [open $::env(IMS_BOXES) w]

proc box {out kind rect} {
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$rect xMin] / 1000.0}] [expr {[$rect yMin] / 1000.0}] \
    [expr {[$rect xMax] / 1000.0}] [expr {[$rect yMax] / 1000.0}]]
}

box $out die [$block getDieArea]
box $out core [$block getCoreArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP}} {
    set kind tap
  } elseif {[regexp {^(SDF|DFF|ICG)} $name]} {
    set kind flop
  } elseif {[regexp {^(BUF|HB|INV|CKINV)} $name]} {
    set kind buffer
  } else {
    set kind logic
  }
  if {[$inst isPlaced]} { box $out $kind [$inst getBBox] }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] { box $out pin [$bpin getBBox] }
}
close $out
