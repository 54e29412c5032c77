# ==============================================================================
#  layout_image.tcl  outline, macros and cells by unit, for a picture
# ==============================================================================
# Writes one rectangle a line (kind lx ly ux uy, um) for layout_image.py.
# Cells are named by the first level of their instance path, so the flops of
# each unit show where it was placed. Cells that synthesis named afresh have
# no path and are drawn as glue.

read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [open $::env(IMAGE_RECTS) w]

proc put_box {out kind box dbu} {
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

put_box $out die [$block getDieArea] $dbu
put_box $out core [$block getCoreArea] $dbu
foreach blockage [$block getBlockages] {
  put_box $out blockage [$blockage getBBox] $dbu
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    put_box $out macro [$inst getBBox] $dbu
    continue
  }
  if {[$inst getPlacementStatus] eq "NONE"} { continue }
  set name [$inst getName]
  if {[regexp {^(TAP|PHY_|FILLER|DECAP)} $name] || [string match TAPCELL* [$master getName]]} {
    set kind tap
  } elseif {[regexp {^(clkbuf|delaybuf|clone)_} $name]} {
    # Tree buffers carry the gated net's name, which holds a unit's dots
    set kind glue
  } elseif {[regexp {^([A-Za-z\\][^.]*)\.} $name -> unit]} {
    set kind "unit:[string map {\\ {}} $unit]"
  } else {
    set kind glue
  }
  put_box $out $kind [$inst getBBox] $dbu
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  foreach bpin [$bterm getBPins] {
    put_box $out pin [$bpin getBBox] $dbu
  }
}
close $out
