source $::env(FLOW_COMMON)/load.tcl

read_libraries slow
read_db $::env(OUT)/floorplan.odb
read_constraints $::env(SDC_FILE)
set_layers

# first placement, for the scan order
global_placement -density $::env(PLACE_DENSITY)

# registers of the listed output ports are held beside their ports, where
# the placer left them near their inputs and the output budget ran short
set port_registers [expr {[info exists ::env(PORT_REGISTERS)] && $::env(PORT_REGISTERS) ne ""}]
if {$port_registers} {
  source $::env(FLOW_COMMON)/port_registers.tcl
}

# registers that feed a partition's inputs are held beside the pins they
# drive, where the placer left them near their own inputs and the
# partition's input budget ran short
set partition_registers [expr {[info exists ::env(PARTITION_REGISTERS)] && $::env(PARTITION_REGISTERS) ne ""}]
if {$partition_registers} {
  source $::env(FLOW_COMMON)/partition_registers.tcl
}

# scan chains by location
source $::env(SCAN_DIR)/stitch.tcl

# timing-driven placement
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY)
if {$port_registers} {
  foreach inst $::port_register_cells {
    $inst setPlacementStatus PLACED
  }
}
if {$partition_registers} {
  foreach inst $::partition_register_cells {
    $inst setPlacementStatus PLACED
  }
}
estimate_parasitics -placement

# the functional constraints hold scan_en at 0, and port buffering and repair
# pass over a net under case analysis, so the case is lifted while the enable
# gets its port buffer and tree
unset_case_analysis [get_ports scan_en]
buffer_ports

# timing repair removes buffers it finds idle, port buffers among them, so
# levels that set KEEP_PORT_BUFFERS hold the net between each signal port
# and its buffer
if {[info exists ::env(KEEP_PORT_BUFFERS)] && $::env(KEEP_PORT_BUFFERS) eq "1"} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }

  # supply nets stay free, since a held net takes no new cell's supply pin
  set held 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
      continue
    }
    [$bterm getNet] setDoNotTouch 1
    incr held
  }
  puts "port buffers: $held port nets held"
}
repair_design
set_case_analysis 0 [get_ports scan_en]
source $::env(SCAN_DIR)/enable_tree.tcl
detailed_placement

repair_timing -setup
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage place
save_stage place
