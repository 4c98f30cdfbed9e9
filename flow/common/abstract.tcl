source $::env(FLOW_COMMON)/load.tcl

set corner $::env(CORNER)
set design $::env(DESIGN_NAME)
set abstract_dir $::env(OUT)/abstract

read_libraries $corner
read_db $::env(OUT)/final.odb

# write_timing_model counts the port driver into every arc, so the views are
# timed from a copy of the constraints without set_driving_cell
set source [open $::env(SDC_FILE)]
set copy [open $abstract_dir/${design}_$corner.sdc w]
set skipping 0
while {[gets $source line] >= 0} {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    set skipping 1
  }
  if {!$skipping} {
    puts $copy $line
  }
  if {$skipping && ![regexp {\\$} $line]} {
    set skipping 0
  }
}
close $source
close $copy

# the port budgets in the constraints count from the built tree
set ::clock_tree_built 1
read_spef $::env(OUT)/final.spef
read_constraints $abstract_dir/${design}_$corner.sdc
set_propagated_clock [all_clocks]
set_layers

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/$design.lef
}
write_timing_model -library_name ${design}_$corner $abstract_dir/${design}_$corner.lib
