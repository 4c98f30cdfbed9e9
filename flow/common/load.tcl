proc read_libraries {corner} {
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(EXTRA_LEF_FILES)] {
    read_lef $lef
  }
  set libs [concat $::env([string toupper $corner]_LIB_FILES) $::env(EXTRA_LIB_FILES)]
  foreach lib $libs {
    read_liberty $lib
  }
}

proc read_constraints {sdc} {
  read_sdc $sdc
  source $::env(SET_RC_TCL)
  set_dont_use $::env(DONT_USE_CELLS)
}

proc set_layers {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock M4-$::env(MAX_ROUTING_LAYER)
}

proc save_stage {name} {
  global_connect
  write_db $::env(OUT)/$name.odb
  write_def $::env(OUT)/$name.def
  write_verilog $::env(OUT)/$name.v
}

proc report_stage {name} {
  set reports $::env(OUT)/reports
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/${name}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/${name}_hold.rpt
  report_checks -path_delay max -group_path_count 20000 -format summary -digits 1 > $reports/${name}_ends.rpt
  report_worst_slack -max -digits 1 > $reports/${name}_summary.rpt
  report_worst_slack -min -digits 1 >> $reports/${name}_summary.rpt
  report_tns -digits 1 >> $reports/${name}_summary.rpt
  report_design_area >> $reports/${name}_summary.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${name}_drv.rpt
}

# every corner in one session: setup is repaired at the slow corner and hold
# at the fast one, and the typical corner is there for the clock slew limit
proc read_corner_libraries {} {
  define_corners slow typical fast
  set ::all_corners_loaded 1
  foreach corner {slow typical fast} {
    set libs $::env([string toupper $corner]_LIB_FILES)
    foreach lib $::env(EXTRA_LIB_FILES) {
      lappend libs [string map [list _slow.lib _$corner.lib] $lib]
    }
    foreach lib $libs {
      read_liberty -corner $corner $lib
    }
  }
}

# setup at the slow corner and hold at the fast one
proc write_figures {path} {
  set figures [open $path w]
  foreach {corner side} {slow max fast min} {
    set scene [sta::find_scene $corner]
    puts $figures [format "%s %s worst %.1f tns %.1f" $corner $side \
      [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
  }
  close $figures
}
