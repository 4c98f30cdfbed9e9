# the register file macros have their M4 pins in one column at an edge, with
# supply bars on M4 from 0.024 um further in. a via on the M5 track just
# inside the column puts its M4 enclosure on those bars, so M5 is closed over
# that strip and the pins are reached from the track outside the macro
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
set strip [ord::microns_to_dbu 0.076]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(MACRO_NAMES)} {
    continue
  }
  set pins_lx {}
  set pins_ux {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [[$inst getITerm $mterm] getBBox]
    lappend pins_lx [$pin_box xMin]
    lappend pins_ux [$pin_box xMax]
  }
  set box [$inst getBBox]
  set column_lx [tcl::mathfunc::min {*}$pins_lx]
  set column_ux [tcl::mathfunc::max {*}$pins_ux]
  if {$column_lx == [$box xMin]} {
    odb::dbObstruction_create $block $m5 $column_ux [$box yMin] [expr {$column_ux + $strip}] [$box yMax]
  } else {
    odb::dbObstruction_create $block $m5 [expr {$column_lx - $strip}] [$box yMin] $column_lx [$box yMax]
  }
}
