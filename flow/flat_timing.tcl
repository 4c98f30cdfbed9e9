set reports $::env(FLAT_REPORTS)
file mkdir $reports

# every level's netlist, setup at the slow corner and hold at the fast one
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design mmu_top
read_sdc $::env(SDC_FILE)

# Parasitics: the top's file, then one file per partition copy. Extracted
# files are read per corner (FLAT_SPEF_slow, FLAT_SPEF_fast), since one file
# read for both corners leaves fast-corner hold a few ps off.
proc read_level_spef {pairs args} {
  foreach {instance spef} $pairs {
    if {$instance eq "top"} {
      read_spef {*}$args $spef
    } else {
      read_spef {*}$args -path $instance $spef
    }
  }
}

if {[info exists ::env(FLAT_SPEF_slow)]} {
  read_level_spef $::env(FLAT_SPEF_slow) -corner slow
  read_level_spef $::env(FLAT_SPEF_fast) -corner fast
} else {
  read_level_spef $::env(FLAT_SPEF)
}
if {[info exists ::env(FLAT_PROPAGATED)] && $::env(FLAT_PROPAGATED)} {
  set_propagated_clock [all_clocks]
}

# whole design
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} \
  -digits 1 > $reports/setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $reports/hold.rpt
set summary [open $reports/summary.rpt w]
puts $summary "setup worst [format %.1f [worst_slack -max -corner slow]] ps"
puts $summary "hold worst [format %.1f [worst_slack -min -corner fast]] ps"
close $summary

# paths across each partition boundary
foreach instance {u_bank0 u_bank1 u_bank2 u_bank3 u_select} {
  report_checks -path_delay max -corner slow -through [get_pins $instance/*] -group_path_count 5 \
    -digits 1 > $reports/boundary_${instance}_setup.rpt
  report_checks -path_delay min -corner fast -through [get_pins $instance/*] -group_path_count 5 \
    -digits 1 > $reports/boundary_${instance}_hold.rpt
}

# dequeue round trip to the farthest bank, register by register. Each
# stage's registers are found from the ports and the bank's pins, so the
# stages follow the netlist whatever its register names.
proc registers_of {pins} {
  get_cells -of_objects $pins
}

proc data_pins {cells} {
  get_pins -of_objects $cells -filter "direction == input && name =~ D"
}

proc fed_by {cells} {
  registers_of [get_fanout -from [get_pins -of_objects $cells -filter "direction == output"] -endpoints_only -flat]
}

proc feeding {cells} {
  registers_of [get_fanin -to [data_pins $cells] -startpoints_only -flat]
}

proc common {first second} {
  set names {}
  foreach cell $second {
    dict set names [get_full_name $cell] 1
  }
  set result {}
  foreach cell $first {
    if {[dict exists $names [get_full_name $cell]]} {
      lappend result $cell
    }
  }
  return $result
}

proc stage_slack {args} {
  set path [find_timing_paths -path_delay max -corner slow {*}$args]
  if {$path eq ""} {
    return "unconstrained"
  }
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  return [format "%8.1f  %s -> %s" [get_property $path slack] $start $end]
}

set bank $::env(FLAT_ROUND_TRIP_BANK)
set requests [get_ports {egr0_req_valid egr0_req_queue* egr1_req_valid egr1_req_queue*}]
set responses [get_ports {egr0_rsp_* egr1_rsp_*}]
set bank_inputs [get_pins "$bank/deq0_valid $bank/deq0_queue* $bank/deq1_valid $bank/deq1_queue*"]
set bank_outputs [get_pins "$bank/deq0_rsp_* $bank/deq1_rsp_*"]

set request_registers [registers_of [get_fanout -from $requests -endpoints_only -flat]]
set crossbar_requests [registers_of [get_fanin -to $bank_inputs -startpoints_only -flat]]
set issue_registers [common [feeding $crossbar_requests] [fed_by $request_registers]]
set bank_input_registers [registers_of [get_fanout -from $bank_inputs -endpoints_only -flat]]
set bank_output_registers [registers_of [get_fanin -to $bank_outputs -startpoints_only -flat]]
set bank_registers [common [fed_by $bank_input_registers] [feeding $bank_output_registers]]
set crossbar_responses [registers_of [get_fanout -from $bank_outputs -endpoints_only -flat]]
set output_registers [registers_of [get_fanin -to $responses -startpoints_only -flat]]
set return_registers [common [feeding $output_registers] [fed_by $crossbar_responses]]

set stages [list \
  1 "east edge, request registered" [list -from $requests -to [data_pins $request_registers]] \
  2 "hub, queue table issue" [list -from $request_registers -to [data_pins $issue_registers]] \
  3 "hub, crossbar request register" [list -from $issue_registers -to [data_pins $crossbar_requests]] \
  4 "bank edge, bank input register" [list -from $crossbar_requests -through $bank_inputs] \
  5 "bank, head and flags" [list -from $bank_input_registers -to [data_pins $bank_registers]] \
  6 "bank edge, bank output register" [list -from $bank_registers -to [data_pins $bank_output_registers]] \
  7 "hub, crossbar response register" [list -from $bank_output_registers -through $bank_outputs] \
  8 "hub east, return register" [list -from $crossbar_responses -to [data_pins $return_registers]] \
  9 "east edge, output register" [list -from $return_registers -to [data_pins $output_registers]] \
  port "east edge, output port" [list -from $output_registers -to $responses]]

set table [open $reports/round_trip.rpt w]
puts $table "dequeue round trip to $bank, setup slack at the slow corner (ps)"
foreach {edge place selection} $stages {
  puts $table [format "%-5s %-33s %s" $edge $place [stage_slack {*}$selection]]
}
close $table
puts [exec cat $reports/summary.rpt $reports/round_trip.rpt]
