source $::env(FLOW_COMMON)/load.tcl

read_libraries typical
read_db $::env(OUT)/final.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
read_spef $::env(OUT)/final.spef
set_propagated_clock [all_clocks]

# Vectorless estimate: every input toggles at the stated activity and the
# tool propagates it. The partition is fed over its own M6 straps, where the
# top's grid joins it.
set_power_activity -input -activity $::env(IR_INPUT_ACTIVITY)
report_power > $::env(OUT)/reports/ir_power.rpt

set limit $::env(IR_LIMIT_PCT)
set failures 0
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_SUPPLY_V)
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach {net level} [list VDD $::env(IR_SUPPLY_V) VSS 0.0] {
  set voltages $::env(OUT)/reports/ir_$net.csv
  analyze_power_grid -net $net -source_type STRAPS -voltage_file $voltages
  set worst 0.0
  set csv [open $voltages]
  gets $csv
  while {[gets $csv line] >= 0} {
    set drop [expr {abs([lindex [split $line ,] end] - $level)}]
    if {$drop > $worst} {
      set worst $drop
    }
  }
  close $csv
  set percent [expr {100.0 * $worst / $::env(IR_SUPPLY_V)}]
  puts [format "%s worst static drop %.2f%% (limit %.1f%%)" $net $percent $limit]
  if {$percent > $limit} {
    incr failures
  }
}
if {$failures > 0} {
  exit 1
}
