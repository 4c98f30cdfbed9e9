source $::env(FLOW_COMMON)/load.tcl

read_corner_libraries
read_db $::env(OUT)/$::env(FINAL_SOURCE).odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set reports $::env(OUT)/reports

# fillers, then the router's rules over the whole layout
filler_placement $::env(FILL_CELLS)
check_placement -verbose
drt::check_drc -output_file $reports/final_drc.rpt
set drc [open $reports/final_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $drc]]
close $drc
if {$violations > 0} {
  error "$violations router violations, see $reports/final_drc.rpt"
}

save_stage final

# extracted timing, and the parasitics for flat timing at the top
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUT)/final.spef
read_spef $::env(OUT)/final.spef
report_stage final

# the slack figures follow from final_timing.tcl, one corner a session
set figures [open $reports/final_figures.txt w]
puts $figures "router violations $violations"

# slew, load and fanout limits, one corner at a time
foreach corner {slow typical fast} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $corner \
    > $reports/final_drv_$corner.rpt
}

report_clock_skew > $reports/final_skew.rpt
close $figures
