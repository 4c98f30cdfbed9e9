source $::env(FLOW_COMMON)/load.tcl

# One corner a session, as sign-off times it. With every corner loaded, the
# port budgets take the slow and fast arrivals only, and a divided clock's
# latency mixes the corners.
set corner $::env(FIGURE_CORNER)
set side $::env(FIGURE_SIDE)
foreach lib [concat $::env([string toupper $corner]_LIB_FILES) \
  [string map [list _slow.lib _$corner.lib] $::env(EXTRA_LIB_FILES)]] {
  read_liberty $lib
}
read_db $::env(OUT)/final.odb
read_spef $::env(OUT)/final.spef
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set reports $::env(OUT)/reports
report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $reports/final_${side}_$corner.rpt
set figures [open $reports/final_figures.txt a]
puts $figures [format "%s %s worst %.1f tns %.1f" $corner $side [worst_slack -$side] [total_negative_slack -$side]]
close $figures
