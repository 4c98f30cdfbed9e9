set corner $::env(TIMING_CORNER)
set design $::env(DESIGN_NAME)
set views $::env(TIMING_VIEWS)

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(TIMING_LEF_FILES)] {
  read_lef $lef
}
foreach lib [concat $::env([string toupper $corner]_LIB_FILES) $::env(TIMING_LIB_FILES)] {
  read_liberty $lib
}

# the project's constraints on the routed database, or the hand-off views
# alone: netlist, parasitics and plain constraints
if {$views eq "project"} {
  read_db $::env(TIMING_DB)
} else {
  read_verilog $::env(TIMING_NETLIST)
  link_design $design
}
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# slack, reconvergence credit, startpoint and endpoint of the worst path over
# every path group; each group reports its own worst path
proc worst {side args} {
  with_output_to_variable text [concat [list report_checks -path_delay $side -digits 3] $args]
  set found "none"
  foreach path [lrange [split [string map [list "Startpoint: " \x01] $text] \x01] 1 end] {
    if {![regexp {^(\S+)} $path -> start] || ![regexp {Endpoint: (\S+)} $path -> end]
      || ![regexp {\n\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $path -> slack]} {
      error "unreadable path report:\n$path"
    }
    # paths under set_max_delay have no credit line
    set credit 0.000
    regexp {\n\s*(-?[0-9.]+)\s+\S+\s+clock reconvergence pessimism} $path -> credit
    if {$found eq "none" || $slack < [lindex $found 0]} {
      set found [list $slack $credit $start $end]
    }
  }
  if {$found eq "none" && ![regexp {No paths found} $text]} {
    error "no path read from:\n$text"
  }
  return [join $found]
}

set figures [open $::env(TIMING_FIGURES) w]
foreach side {max min} {
  puts $figures "$side all [worst $side]"
  puts $figures "$side inputs [worst $side -from [all_inputs -no_clocks]]"
  puts $figures "$side outputs [worst $side -to [all_outputs]]"
}
close $figures
