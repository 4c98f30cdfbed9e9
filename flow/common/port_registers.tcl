set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::port_register_cells {}

# the register behind an output port, with the buffers or inverters between
proc port_driver_chain {bterm} {
  set chain {}
  set net [$bterm getNet]
  for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    lappend chain $inst
    if {[$inst findITerm CLK] ne "NULL"} {
      return $chain
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  error "port registers: no register drives [$bterm getName] through single-input cells"
}

set moved 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set matched 0
  foreach pattern $::env(PORT_REGISTERS) {
    if {[string match $pattern $name]} {
      set matched 1
    }
  }
  if {!$matched} {
    continue
  }
  if {[$bterm getIoType] ne "OUTPUT"} {
    error "port registers: $name is not an output"
  }

  # level with the port and a few microns inside the core, register farthest in
  set box [$bterm getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set y [expr {min(max($port_y, [$core yMin]), [$core yMax] - 2 * $dbu)}]
  set step [expr {6 * $dbu}]
  set offset $step
  foreach inst [port_driver_chain $bterm] {
    if {$port_x >= [$core xMax]} {
      set x [expr {[$core xMax] - $offset}]
    } elseif {$port_x <= [$core xMin]} {
      set x [expr {[$core xMin] + $offset - $step + $dbu}]
    } else {
      set x [expr {min(max($port_x, [$core xMin]), [$core xMax] - $offset)}]
    }
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus LOCKED
    lappend ::port_register_cells $inst
    set offset [expr {$offset + $step}]
  }
  incr moved
}
if {$moved == 0} {
  error "port registers: no port matches $::env(PORT_REGISTERS)"
}
puts "port registers: $moved ports, [llength $::port_register_cells] cells held beside them"
