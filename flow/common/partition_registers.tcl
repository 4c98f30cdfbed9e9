set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gap [expr {int(($::env(MACRO_HALO) + 2.0) * $dbu)}]
set ::partition_register_cells {}

# the partition input pin that a register's output reaches, through at most
# one inverter or buffer
proc partition_load {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  for {set depth 0} {$depth < 2} {incr depth} {
    set next {}
    foreach net $nets {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        if {[[[$load getInst] getMaster] isBlock]} {
          return $load
        }
        foreach iterm [[$load getInst] getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend next [$iterm getNet]
          }
        }
      }
    }
    set nets $next
  }
  return ""
}

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set matched 0
  foreach pattern $::env(PARTITION_REGISTERS) {
    if {[string match $pattern $name]} {
      set matched 1
    }
  }
  if {!$matched || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set pin [partition_load $inst]
  if {$pin eq ""} {
    error "partition registers: $name drives no partition pin"
  }

  # just outside the partition's halo, level with the pin, on the pin's edge
  set box [[$pin getInst] getBBox]
  set shape [$pin getBBox]
  set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
  set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
  set edges [list \
    [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $gap}]] \
    [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $gap}]] \
    [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $gap}] $y] \
    [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $gap}] $y]]
  set best ""
  foreach {distance place} $edges {
    if {$best eq "" || $distance < $best} {
      set best $distance
      set spot $place
    }
  }
  $inst setLocation [expr {int([lindex $spot 0])}] [expr {int([lindex $spot 1])}]
  $inst setPlacementStatus LOCKED
  lappend ::partition_register_cells $inst
  incr moved
}
if {$moved == 0} {
  error "partition registers: no register matches $::env(PARTITION_REGISTERS)"
}
puts "partition registers: $moved registers held beside the partition pins they drive"
