source $::env(FLOW_COMMON)/load.tcl

read_libraries slow
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
read_constraints $::env(SDC_FILE)

# design summary for the level's plan
set block [ord::get_db_block]
set stdcell_area 0.0
set macros {}
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]

  # flops count at the size of the scan twin that replaces them below
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  if {[$master isBlock]} {
    set name [string map {\\ \\\\} [$inst getName]]
    lappend macros [format {{"name": "%s", "master": "%s", "width": %.4f, "height": %.4f}} \
      $name [$master getName] $width $height]
  } else {
    set stdcell_area [expr {$stdcell_area + $width * $height}]
  }
}
set ports {}
foreach bterm [$block getBTerms] {
  set name [string map {\\ \\\\} [$bterm getName]]
  lappend ports [format {{"name": "%s", "direction": "%s", "use": "%s"}} \
    $name [$bterm getIoType] [$bterm getSigType]]
}
set plan_dir $::env(OUT)/plan
file mkdir $plan_dir
set summary [open $plan_dir/design.json w]
puts $summary [format {{"stdcell_area": %.3f, "macros": [%s], "ports": [%s]}} \
  $stdcell_area [join $macros ", "] [join $ports ", "]]
close $summary

puts [exec python3 -B $::env(FLOORPLAN_PLAN) $plan_dir/design.json $plan_dir/outline.tcl $plan_dir/placement.tcl]

# outline, tracks, macros and pins
source $plan_dir/outline.tcl
source $::env(MAKE_TRACKS)
set_layers
source $plan_dir/placement.tcl

# rows around macros, taps
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# power grid
source $::env(PDN_TCL)
pdngen
source $::env(FLOW_COMMON)/macro_access.tcl

# scan flops in place of plain ones
source $::env(SCAN_DIR)/swap.tcl

report_design_area > $::env(OUT)/reports/floorplan_area.rpt
save_stage floorplan
